# Loader top level after placement

QUADRANT_ABSTRACT ?= $(QUADRANT_RESULTS)
QUADRANT_TIMING   ?= $(BUILD)/tlu_quadrant/views
TOP_PLACED        := $(BUILD)/pecan_tlu/placed
TOP_MACRO_LIBERTY := $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib $(QUADRANT_TIMING)/tlu_quadrant_slow.lib
TOP_MACRO_LEFS    := $(QUADRANT_ABSTRACT)/tlu_quadrant.lef $(PLATFORM_LEF)/fakeram7_64x256.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef

.PHONY: timing-top-placed def-top-placed picture-top picture-quadrant

# Slack at the slow corner, cell counts and threshold shares of the placed top
timing-top-placed:
	mkdir -p $(TOP_PLACED)
	$(call placed_timing,$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/3_place.sdc,$(TOP_PLACED),$(TOP_MACRO_LIBERTY))

# DEF of the placed top, for early sign-off
def-top-placed:
	mkdir -p $(TOP_PLACED)
	$(call write_def,$(TOP_RESULTS)/3_place.odb,$(TOP_PLACED)/pecan_tlu_placed.def)

# Pictures of the placed top and partition for the README, 800 pixels wide
picture-top:
	mkdir -p $(TOP_PLACED)
	$(call small_picture,$(TOP_RESULTS)/3_place.odb,$(TOP_PLACED)/pecan_tlu_placed,$(TOP_MACRO_LEFS),800)

picture-quadrant:
	mkdir -p $(TOP_PLACED)
	$(call small_picture,$(QUADRANT_ABSTRACT)/3_place.odb,$(TOP_PLACED)/tlu_quadrant_placed,$(PLATFORM_LEF)/fakeram7_128x64.lef,800)

# Loader top level from placement to GDS

TOP_CONFIG  := $(ROOT)/flow/pecan_tlu/config.mk
TOP_WORK    := $(BUILD)/pecan_tlu
TOP_NETLIST := $(TOP_SYNTH)/pecan_tlu.v

.PHONY: cts-top grt-top congestion-top def-top-global-route route-top finish-top gds-top final-top

# Clock tree, with the SRAMs on the register tree and repair against the built tree
cts-top:
	$(call flow_step,$(TOP_CONFIG),$(TOP_WORK),$(TOP_NETLIST),do-4_1_cts do-4_cts,$(CORES))

# Global route, with repair on its wires
# Hold repair here may use the HB delay cells, which the usual list bars with the other *xp* cells: padding the
# port paths with plain buffers crowded the channel around the west write-back station.
TOP_ROUTE_DONT_USE := *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
                      INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7* \
                      SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx*

grt-top:
	$(call flow_step_cells,$(TOP_CONFIG),$(TOP_WORK),$(TOP_NETLIST),do-5_1_grt,$(CORES),$(TOP_ROUTE_DONT_USE))

# Overflow of the global route by region, with a picture; CONGESTION_SPARES may name the spare coverage check's list
# of the same layout, whose islands the picture then marks
TOP_CONGESTION    := $(TOP_WORK)/congestion
CONGESTION_SPARES ?=
congestion-top:
	mkdir -p $(TOP_CONGESTION)
	$(call write_def,$(TOP_RESULTS)/5_1_grt.odb,$(TOP_CONGESTION)/5_1_grt.def)
	python3 $(ROOT)/flow/pecan_tlu/congestion.py $(TOP_WORK)/reports/asap7/pecan_tlu/base/congestion_post_recover_power.rpt \
	    $(TOP_CONGESTION)/5_1_grt.def '$(TOP_MACRO_LEFS)' $(TOP_CONGESTION)/global_route $(CONGESTION_SPARES)

# DEF of the global route in place of the final one, for the layout checks of sign-off before detailed routing
def-top-global-route:
	$(call write_def,$(TOP_RESULTS)/5_1_grt.odb,$(TOP_RESULTS)/6_final.def)

# Detailed route, antenna check and filler cells
route-top:
	$(call flow_step,$(TOP_CONFIG),$(TOP_WORK),$(TOP_NETLIST),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(CORES))

# Final database, DEF, netlist and parasitics
finish-top:
	$(call flow_step,$(TOP_CONFIG),$(TOP_WORK),$(TOP_NETLIST),do-finish,$(CORES))

# Stream the layout with the partitions' layouts merged and the SRAMs' empty views
gds-top:
	$(call flow_step,$(TOP_CONFIG),$(TOP_WORK),$(TOP_NETLIST),do-gds,$(CORES))

# Every stage after placement, in order
final-top:
	$(MAKE) --no-print-directory cts-top
	$(MAKE) --no-print-directory grt-top
	$(MAKE) --no-print-directory route-top
	$(MAKE) --no-print-directory finish-top
	$(MAKE) --no-print-directory gds-top

# Partition placement, channel, pin sides and order, spine band, SLVT share and pin layers of the routed top
TOP_CHECK_DB ?= $(TOP_RESULTS)/5_1_grt.odb

.PHONY: check-top-floorplan check-top-floorplan-swapped

check-top-floorplan:
	$(call top_floorplan_check,$(TOP_CHECK_DB),$(TOP_CONFIG))

# Check that the top's floorplan check rejects a copy of the pin order with axi_rready and axi_rvalid swapped,
# and for that reason alone
TOP_SWAPPED := $(TOP_WORK)/pin_order_swapped.txt

check-top-floorplan-swapped:
	sed -e 's/^axi_rready /swapped /' -e 's/^axi_rvalid /axi_rready /' -e 's/^swapped /axi_rvalid /' \
	    $(ROOT)/flow/pecan_tlu/pin_order.txt > $(TOP_SWAPPED)
	! cmp -s $(ROOT)/flow/pecan_tlu/pin_order.txt $(TOP_SWAPPED)
	@if CHECK_PIN_ORDER=$(TOP_SWAPPED) $(MAKE) --no-print-directory check-top-floorplan > $(TOP_WORK)/floorplan_swapped.log 2>&1; then \
	    echo "top floorplan: swapped axi_rready and axi_rvalid passed the check FAIL"; exit 1; \
	fi; \
	grep -A 2 '^top floorplan: pin order FAIL' $(TOP_WORK)/floorplan_swapped.log | sed 's/^/  /'; \
	if ! grep -q '^top floorplan: FAIL (pin order)$$' $(TOP_WORK)/floorplan_swapped.log; then \
	    echo "top floorplan: swapped axi_rready and axi_rvalid failed for another reason FAIL"; exit 1; \
	fi; \
	echo "top floorplan: swapped axi_rready and axi_rvalid caught by the pin order check PASS"

# Flat timing of the routed top with the routed partition in each copy, at SS and FF in both modes
FLAT_REPORTS    := $(TOP_WORK)/flat
FLAT_LIBRARIES   = $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib $(ASAP7_LIB)/fakeram7_128x64.lib
FLAT_PARTITION  := $(QUADRANT_RESULTS)/6_final
FLAT_TOP        := $(TOP_RESULTS)/6_final
FLAT_SKEW_PS    := 100

.PHONY: flat-timing

flat-timing:
	@failed=0; \
	for grade in 1200 1060; do \
	    for corner in slow fast; do \
	        if [ $$corner = slow ]; then liberty='$(SLOW_LIBERTY)'; else liberty='$(subst _SS_,_FF_,$(SLOW_LIBERTY))'; fi; \
	        for mode in func shift; do \
	            $(MAKE) --no-print-directory flat-timing-one FLAT_GRADE=$$grade FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	                FLAT_CORNER_LIBERTY="$$liberty" || failed=1; \
	        done; \
	    done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat: FAIL"; exit 1; fi; \
	echo "flat: PASS"

# One grade, corner and mode; the grade selects the core clock's period in both levels' constraints
FLAT_GRADE ?= 1200

flat-timing-one: export SPEED_GRADE = $(FLAT_GRADE)
# In the functional mode the paths of the RTL changes for timing are reported too
flat-timing-one: export FLAT_FIX_PATHS = $(if $(filter func,$(FLAT_MODE)),$(ROOT)/flow/pecan_tlu/timing_fix_paths.txt)
flat-timing-one:
	$(call flat_timing,$(FLAT_CORNER),$(FLAT_MODE),$(FLAT_CORNER_LIBERTY) $(FLAT_LIBRARIES),$(FLAT_TOP).v,$(FLAT_TOP).spef,$(FLAT_PARTITION).v,$(FLAT_PARTITION).spef,$(ROOT)/constraints/tlu_quadrant.sdc,$(FLAT_REPORTS)/$(FLAT_GRADE)_$(FLAT_CORNER)_$(FLAT_MODE),$(FLAT_SKEW_PS))

# Least margin of each partition port group by copy at 833 ps, for the integration notes
.PHONY: port-margins-top

port-margins-top:
	python3 $(ROOT)/flow/pecan_tlu/port_margins.py \
	    "Least margin of each port group by copy at 833 ps, SS and FF, both modes (ps), run $(PORT_MARGINS_RUN)" \
	    $(FLAT_REPORTS)/port_margins.rst $(foreach run,slow_func slow_shift fast_func fast_shift,$(FLAT_REPORTS)/1200_$(run)/partition_pins.txt)

PORT_MARGINS_RUN ?= resets_top

# Supply feed points at the assumed bump pads, from the routed top's grid, for sign-off's IR check
.PHONY: bumps-top

bumps-top:
	python3 $(ROOT)/flow/pecan_tlu/bumps.py $(TOP_RESULTS)/6_final.def $(ROOT)/signoff/pecan_tlu.bumps.toml

# Picture of the routed top for the README, 800 pixels wide
picture-top-routed:
	mkdir -p $(TOP_WORK)/pictures
	$(call small_picture,$(TOP_RESULTS)/6_final.odb,$(TOP_WORK)/pictures/pecan_tlu_routed,$(TOP_MACRO_LEFS),800)

# Top-level cells by unit and kind, at synthesis and after layout
TOP_COUNTS := $(TOP_WORK)/counts

.PHONY: cell-counts-top cell-counts-top-fault cell-counts-doc

cell-counts-top:
	mkdir -p $(TOP_COUNTS)
	$(call cell_counts,$(TOP_RESULTS)/1_synth.odb,$(TOP_COUNTS)/synthesis.rst,Top-level cells at synthesis)
	$(call cell_counts,$(TOP_RESULTS)/6_final.odb,$(TOP_COUNTS)/layout.rst,Top-level cells after layout)

# Copy the tables into the specification
cell-counts-doc: cell-counts-top
	cp $(TOP_COUNTS)/synthesis.rst $(TOP_COUNTS)/layout.rst $(ROOT)/doc/counts/

# Show the count stopping on a latch, a kind it does not know, and on a buffer of no unit
COUNTS_STRAY := u_loader_core.u_distributor.stray_latch DHLx1_ASAP7_75t_R u_spare.stray_buffer BUFx2_ASAP7_75t_R

cell-counts-top-fault:
	mkdir -p $(TOP_COUNTS)/fault
	$(call stray_cells,$(TOP_RESULTS)/1_synth.odb,$(TOP_COUNTS)/fault/1_synth_stray.odb,$(COUNTS_STRAY))
	@if ( $(call cell_counts,$(TOP_COUNTS)/fault/1_synth_stray.odb,$(TOP_COUNTS)/fault/synthesis.rst,Stray cells) ) > /dev/null; then \
	    echo "counts: the stray cells were counted, FAIL"; exit 1; \
	fi; \
	grep '^counts: cannot classify' $(TOP_COUNTS)/fault/synthesis.log; \
	if grep -q '^counts: cannot classify u_loader_core.u_distributor.stray_latch (DHLx1_ASAP7_75t_R' $(TOP_COUNTS)/fault/synthesis.log \
	   && grep -q '^counts: cannot classify u_spare.stray_buffer (BUFx2_ASAP7_75t_R' $(TOP_COUNTS)/fault/synthesis.log; then \
	    echo "counts: both stray cells stopped the count, PASS"; \
	else \
	    echo "counts: the count failed for another reason, FAIL (log $(TOP_COUNTS)/fault/synthesis.log)"; exit 1; \
	fi

# Hand-off views of the finished top: one timing view a corner in the functional mode, the abstract with supply
# pins on M9, where the chip's bumps connect, and the constraints of each mode
# The timing views time the partitions on their views of the same corner. scan_en and test_mode are held in both
# modes, so the functional mode leaves out only their own arcs.
TOP_VIEWS         := $(TOP_WORK)/views
TOP_FINAL         := $(TOP_RESULTS)/6_final
TOP_SRAM_LIBERTY   = $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib
TOP_SUPPLY_LAYER  := M9

.PHONY: views-top modes-top

views-top:
	mkdir -p $(TOP_VIEWS)
	$(call timing_view,$(TOP_FINAL).odb,$(TOP_FINAL).spef,$(ROOT)/constraints/pecan_tlu.sdc,$(SLOW_LIBERTY) $(TOP_SRAM_LIBERTY) $(QUADRANT_TIMING)/tlu_quadrant_slow.lib,pecan_tlu_slow,$(TOP_VIEWS)/pecan_tlu_slow.lib,,func)
	$(call timing_view,$(TOP_FINAL).odb,$(TOP_FINAL).spef,$(ROOT)/constraints/pecan_tlu.sdc,$(subst _SS_,_TT_,$(SLOW_LIBERTY)) $(TOP_SRAM_LIBERTY) $(QUADRANT_TIMING)/tlu_quadrant_typical.lib,pecan_tlu_typical,$(TOP_VIEWS)/pecan_tlu_typical.lib,,func)
	$(call timing_view,$(TOP_FINAL).odb,$(TOP_FINAL).spef,$(ROOT)/constraints/pecan_tlu.sdc,$(subst _SS_,_FF_,$(SLOW_LIBERTY)) $(TOP_SRAM_LIBERTY) $(QUADRANT_TIMING)/tlu_quadrant_fast.lib,pecan_tlu_fast,$(TOP_VIEWS)/pecan_tlu_fast.lib,,func)
	$(call supply_abstract,$(TOP_FINAL).odb,$(TOP_VIEWS)/pecan_tlu.lef,$(TOP_SUPPLY_LAYER))

modes-top:
	mkdir -p $(TOP_VIEWS)
	$(call mode_sdc,$(TOP_FINAL).odb,$(TOP_FINAL).spef,$(SLOW_LIBERTY) $(TOP_SRAM_LIBERTY) $(QUADRANT_TIMING)/tlu_quadrant_slow.lib,$(subst _SS_,_FF_,$(SLOW_LIBERTY)) $(TOP_SRAM_LIBERTY) $(QUADRANT_TIMING)/tlu_quadrant_fast.lib,$(ROOT)/constraints/pecan_tlu.sdc,func,scan_en 0 test_mode 0,$(TOP_VIEWS)/pecan_tlu_func.sdc)
	$(call mode_sdc,$(TOP_FINAL).odb,$(TOP_FINAL).spef,$(SLOW_LIBERTY) $(TOP_SRAM_LIBERTY) $(QUADRANT_TIMING)/tlu_quadrant_slow.lib,$(subst _SS_,_FF_,$(SLOW_LIBERTY)) $(TOP_SRAM_LIBERTY) $(QUADRANT_TIMING)/tlu_quadrant_fast.lib,$(ROOT)/constraints/pecan_tlu.sdc,shift,scan_en 1 test_mode 1,$(TOP_VIEWS)/pecan_tlu_shift.sdc)
