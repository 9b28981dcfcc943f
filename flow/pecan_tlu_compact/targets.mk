# Compact top level from placement to GDS and views

COMPACT_CONFIG   := $(ROOT)/flow/pecan_tlu_compact/config.mk
COMPACT_WORK     := $(BUILD)/pecan_tlu_compact
COMPACT_RESULTS  := $(COMPACT_WORK)/results/asap7/pecan_tlu_compact/base
COMPACT_NETLIST  := $(TOP_SYNTH)/pecan_tlu.v
COMPACT_QUADRANT := $(BUILD)/tlu_quadrant_compact/results/asap7/tlu_quadrant_compact/base
# Give COMPACT_QUADRANT_TIMING=$(BUILD)/tlu_quadrant/views on the command line for trials with release 1.4's views
COMPACT_QUADRANT_TIMING ?= $(BUILD)/tlu_quadrant_compact/views
COMPACT_SRAM_LIBERTY    := $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib
COMPACT_MACRO_LIBERTY   := $(COMPACT_SRAM_LIBERTY) $(COMPACT_QUADRANT_TIMING)/tlu_quadrant_slow.lib
COMPACT_MACRO_LEFS      := $(COMPACT_QUADRANT)/tlu_quadrant.lef $(PLATFORM_LEF)/fakeram7_64x256.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef
COMPACT_PLACED   := $(COMPACT_WORK)/placed

.PHONY: place-top-compact timing-top-compact-placed picture-top-compact

# Floorplan and placement from release 1.4's synthesized top
place-top-compact:
	@test -f $(COMPACT_QUADRANT)/tlu_quadrant.lef || { echo "place-top-compact: no compact partition abstract in $(COMPACT_QUADRANT)"; exit 1; }
	@for view in slow fast; do test -f $(COMPACT_QUADRANT_TIMING)/tlu_quadrant_$$view.lib || \
	    { echo "place-top-compact: no $$view timing view in $(COMPACT_QUADRANT_TIMING)"; exit 1; }; done
	@echo "place-top-compact: partition abstract $(COMPACT_QUADRANT)/tlu_quadrant.lef, timing views $(COMPACT_QUADRANT_TIMING)"
	$(call layout,$(COMPACT_CONFIG),$(COMPACT_WORK),$(COMPACT_NETLIST),$(ROOT)/constraints/pecan_tlu.sdc,place,$(CORES))

# Slack at the slow corner, cell counts and threshold shares of the placed top
timing-top-compact-placed: export SPEED_GRADE = 1060
timing-top-compact-placed:
	mkdir -p $(COMPACT_PLACED)
	$(call placed_timing,$(COMPACT_RESULTS)/3_place.odb,$(COMPACT_RESULTS)/3_place.sdc,$(COMPACT_PLACED),$(COMPACT_MACRO_LIBERTY))

# Picture of the placed top
picture-top-compact:
	mkdir -p $(COMPACT_PLACED)
	$(call picture,$(COMPACT_RESULTS)/3_place.odb,$(COMPACT_PLACED)/pecan_tlu_compact_placed,$(COMPACT_MACRO_LEFS))

.PHONY: cts-top-compact grt-top-compact congestion-top-compact route-top-compact finish-top-compact gds-top-compact final-top-compact

# Clock tree, with the SRAMs on the register tree and repair against the built tree
cts-top-compact:
	$(call flow_step,$(COMPACT_CONFIG),$(COMPACT_WORK),$(COMPACT_NETLIST),do-4_1_cts do-4_cts,$(CORES))

# Global route, with repair on its wires and release 1.4's cell list for it
grt-top-compact:
	$(call flow_step_cells,$(COMPACT_CONFIG),$(COMPACT_WORK),$(COMPACT_NETLIST),do-5_1_grt,$(CORES),$(TOP_ROUTE_DONT_USE))

# Overflow of the global route by region of the compact floorplan, with a picture
COMPACT_CONGESTION := $(COMPACT_WORK)/congestion
congestion-top-compact:
	mkdir -p $(COMPACT_CONGESTION)
	$(call write_def,$(COMPACT_RESULTS)/5_1_grt.odb,$(COMPACT_CONGESTION)/5_1_grt.def)
	python3 $(ROOT)/flow/pecan_tlu/congestion.py --compact \
	    $(COMPACT_WORK)/reports/asap7/pecan_tlu_compact/base/congestion_post_recover_power.rpt \
	    $(COMPACT_CONGESTION)/5_1_grt.def '$(COMPACT_MACRO_LEFS)' $(COMPACT_CONGESTION)/global_route

# Detailed route, antenna check and filler cells
route-top-compact:
	$(call flow_step,$(COMPACT_CONFIG),$(COMPACT_WORK),$(COMPACT_NETLIST),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(CORES))

# Final database, DEF, netlist and parasitics
finish-top-compact:
	$(call flow_step,$(COMPACT_CONFIG),$(COMPACT_WORK),$(COMPACT_NETLIST),do-finish,$(CORES))

# Stream the layout with the compact partition's layout merged and the SRAMs' empty views
gds-top-compact:
	$(call flow_step,$(COMPACT_CONFIG),$(COMPACT_WORK),$(COMPACT_NETLIST),do-gds,$(CORES))

# Every stage after placement, in order
final-top-compact:
	$(MAKE) --no-print-directory cts-top-compact
	$(MAKE) --no-print-directory grt-top-compact
	$(MAKE) --no-print-directory route-top-compact
	$(MAKE) --no-print-directory finish-top-compact
	$(MAKE) --no-print-directory gds-top-compact

# Floorplan check of the compact top, by default on its global route
COMPACT_CHECK_DB ?= $(COMPACT_RESULTS)/5_1_grt.odb

.PHONY: check-top-compact-floorplan check-top-compact-floorplan-bad

check-top-compact-floorplan:
	$(call top_floorplan_check,$(COMPACT_CHECK_DB),$(COMPACT_CONFIG))

# Check that the floorplan check rejects a copy of the compact config whose aspect goal names release 1.4's 2:1
# outline, and for that reason alone; the copy reads the compact pin order from its own folder
COMPACT_BAD := $(COMPACT_WORK)/floorplan_bad

check-top-compact-floorplan-bad:
	mkdir -p $(COMPACT_BAD)
	sed -e 's/^min = 1.320$$/min = 1.990/' -e 's/^max = 1.346$$/max = 2.010/' \
	    $(ROOT)/signoff/pecan_tlu_compact.limits.toml > $(COMPACT_BAD)/outline_2to1.limits.toml
	! cmp -s $(ROOT)/signoff/pecan_tlu_compact.limits.toml $(COMPACT_BAD)/outline_2to1.limits.toml
	sed -e 's|^COMPACT_DIR *:=.*|COMPACT_DIR   := $(ROOT)/flow/pecan_tlu_compact/|' \
	    -e 's|^export CHECK_OUTLINE_GOALS *=.*|export CHECK_OUTLINE_GOALS = $(COMPACT_BAD)/outline_2to1.limits.toml|' \
	    $(COMPACT_CONFIG) > $(COMPACT_BAD)/config.mk
	@if CHECK_PIN_ORDER=$(ROOT)/flow/pecan_tlu_compact/pin_order.txt \
	    $(call top_floorplan_check,$(COMPACT_CHECK_DB),$(COMPACT_BAD)/config.mk) > $(COMPACT_BAD)/check.log 2>&1; then \
	    echo "top floorplan: the compact die against a 2:1 aspect goal passed the check FAIL"; exit 1; \
	fi; \
	grep -A 2 '^top floorplan: outline FAIL' $(COMPACT_BAD)/check.log | sed 's/^/  /'; \
	if ! grep -q '^top floorplan: FAIL (outline)$$' $(COMPACT_BAD)/check.log; then \
	    echo "top floorplan: the compact die against a 2:1 aspect goal failed for another reason FAIL"; exit 1; \
	fi; \
	echo "top floorplan: the compact die against a 2:1 aspect goal caught by the outline check PASS"

# Flat timing of the routed top with the compact partition's routed netlist and parasitics in each copy, at 943 ps
COMPACT_FLAT_REPORTS   := $(COMPACT_WORK)/flat
COMPACT_FLAT_PARTITION := $(COMPACT_QUADRANT)/6_final
COMPACT_FLAT_TOP       := $(COMPACT_RESULTS)/6_final

.PHONY: flat-timing-compact flat-timing-compact-one

flat-timing-compact:
	@failed=0; \
	for corner in slow fast; do \
	    if [ $$corner = slow ]; then liberty='$(SLOW_LIBERTY)'; else liberty='$(subst _SS_,_FF_,$(SLOW_LIBERTY))'; fi; \
	    for mode in func shift; do \
	        $(MAKE) --no-print-directory flat-timing-compact-one FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	            FLAT_CORNER_LIBERTY="$$liberty" || failed=1; \
	    done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat: FAIL"; exit 1; fi; \
	echo "flat: PASS"

flat-timing-compact-one: export SPEED_GRADE = 1060
flat-timing-compact-one: export BUDGET_TABLE = tlu_quadrant_compact_budgets.txt
flat-timing-compact-one:
	$(call flat_timing,$(FLAT_CORNER),$(FLAT_MODE),$(FLAT_CORNER_LIBERTY) $(FLAT_LIBRARIES),$(COMPACT_FLAT_TOP).v,$(COMPACT_FLAT_TOP).spef,$(COMPACT_FLAT_PARTITION).v,$(COMPACT_FLAT_PARTITION).spef,$(ROOT)/constraints/tlu_quadrant.sdc,$(COMPACT_FLAT_REPORTS)/1060_$(FLAT_CORNER)_$(FLAT_MODE),$(FLAT_SKEW_PS))

# Supply feed points at the assumed bump pads, from the routed compact top's grid, for sign-off's IR check
.PHONY: bumps-top-compact

bumps-top-compact:
	python3 $(ROOT)/flow/pecan_tlu/bumps.py $(COMPACT_RESULTS)/6_final.def $(ROOT)/signoff/pecan_tlu_compact.bumps.toml bumps-top-compact

# Hand-off views of the finished compact top, as release 1.4's, at 943 ps
COMPACT_VIEWS := $(COMPACT_WORK)/views
COMPACT_FINAL := $(COMPACT_RESULTS)/6_final

.PHONY: views-top-compact modes-top-compact picture-top-compact-routed check-spares-top-compact

views-top-compact: export SPEED_GRADE = 1060
views-top-compact:
	mkdir -p $(COMPACT_VIEWS)
	$(call timing_view,$(COMPACT_FINAL).odb,$(COMPACT_FINAL).spef,$(ROOT)/constraints/pecan_tlu.sdc,$(SLOW_LIBERTY) $(COMPACT_SRAM_LIBERTY) $(COMPACT_QUADRANT_TIMING)/tlu_quadrant_slow.lib,pecan_tlu_slow,$(COMPACT_VIEWS)/pecan_tlu_slow.lib,,func)
	$(call timing_view,$(COMPACT_FINAL).odb,$(COMPACT_FINAL).spef,$(ROOT)/constraints/pecan_tlu.sdc,$(subst _SS_,_TT_,$(SLOW_LIBERTY)) $(COMPACT_SRAM_LIBERTY) $(COMPACT_QUADRANT_TIMING)/tlu_quadrant_typical.lib,pecan_tlu_typical,$(COMPACT_VIEWS)/pecan_tlu_typical.lib,,func)
	$(call timing_view,$(COMPACT_FINAL).odb,$(COMPACT_FINAL).spef,$(ROOT)/constraints/pecan_tlu.sdc,$(subst _SS_,_FF_,$(SLOW_LIBERTY)) $(COMPACT_SRAM_LIBERTY) $(COMPACT_QUADRANT_TIMING)/tlu_quadrant_fast.lib,pecan_tlu_fast,$(COMPACT_VIEWS)/pecan_tlu_fast.lib,,func)
	$(call supply_abstract,$(COMPACT_FINAL).odb,$(COMPACT_VIEWS)/pecan_tlu.lef,$(TOP_SUPPLY_LAYER))

modes-top-compact: export SPEED_GRADE = 1060
modes-top-compact:
	mkdir -p $(COMPACT_VIEWS)
	$(call mode_sdc,$(COMPACT_FINAL).odb,$(COMPACT_FINAL).spef,$(SLOW_LIBERTY) $(COMPACT_SRAM_LIBERTY) $(COMPACT_QUADRANT_TIMING)/tlu_quadrant_slow.lib,$(subst _SS_,_FF_,$(SLOW_LIBERTY)) $(COMPACT_SRAM_LIBERTY) $(COMPACT_QUADRANT_TIMING)/tlu_quadrant_fast.lib,$(ROOT)/constraints/pecan_tlu.sdc,func,scan_en 0 test_mode 0,$(COMPACT_VIEWS)/pecan_tlu_func.sdc)
	$(call mode_sdc,$(COMPACT_FINAL).odb,$(COMPACT_FINAL).spef,$(SLOW_LIBERTY) $(COMPACT_SRAM_LIBERTY) $(COMPACT_QUADRANT_TIMING)/tlu_quadrant_slow.lib,$(subst _SS_,_FF_,$(SLOW_LIBERTY)) $(COMPACT_SRAM_LIBERTY) $(COMPACT_QUADRANT_TIMING)/tlu_quadrant_fast.lib,$(ROOT)/constraints/pecan_tlu.sdc,shift,scan_en 1 test_mode 1,$(COMPACT_VIEWS)/pecan_tlu_shift.sdc)

# Picture of the routed compact top, 800 pixels wide
picture-top-compact-routed:
	mkdir -p $(COMPACT_WORK)/pictures
	$(call small_picture,$(COMPACT_RESULTS)/6_final.odb,$(COMPACT_WORK)/pictures/pecan_tlu_compact_routed,$(COMPACT_MACRO_LEFS),800)

# Spare cell coverage of the finished compact top
check-spares-top-compact:
	mkdir -p $(SPARES_WORK)
	python3 $(SPARES_SCRIPT) $(COMPACT_RESULTS)/6_final.def $(COMPACT_CONFIG) $(SPARES_CELLS) \
	    $(foreach lef,$(COMPACT_MACRO_LEFS),--lef $(lef)) --clock core_clk --clock ring_clk \
	    --table $(SPARES_WORK)/pecan_tlu_compact.txt --listing $(SPARES_WORK)/pecan_tlu_compact.tsv
