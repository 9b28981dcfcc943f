# Compact partition from placement to GDS and views

QUADRANT_COMPACT_CONFIG := $(ROOT)/flow/tlu_quadrant_compact/config.mk
QUADRANT_COMPACT_WORK := $(BUILD)/tlu_quadrant_compact
QUADRANT_COMPACT_RESULTS := $(QUADRANT_COMPACT_WORK)/results/asap7/tlu_quadrant_compact/base
QUADRANT_COMPACT_VIEWS := $(QUADRANT_COMPACT_WORK)/views
QUADRANT_COMPACT_FINAL := $(QUADRANT_COMPACT_RESULTS)/6_final
QUADRANT_COMPACT_PLACED := $(QUADRANT_COMPACT_RESULTS)/3_3_place_gp.odb

# Release 1.4's synthesized netlist, shared by both products and never synthesized again here
QUADRANT_COMPACT_NETLIST := $(QUADRANT_SYNTH)/tlu_quadrant.v

# Constraints of the compact derivative, for the sessions outside the flow
QUADRANT_COMPACT_GRADE := 1060
QUADRANT_COMPACT_BUDGET := tlu_quadrant_compact_budgets.txt

.PHONY: place-quadrant-compact abstract-quadrant-compact cts-quadrant-compact grt-quadrant-compact \
        route-quadrant-compact finish-quadrant-compact gds-quadrant-compact views-quadrant-compact \
        final-quadrant-compact modes-quadrant-compact timing-quadrant-compact picture-quadrant-compact-routed \
        check-quadrant-compact-floorplan check-quadrant-compact-floorplan-final check-quadrant-compact-floorplan-bad \
        check-spares-quadrant-compact overflow-quadrant-compact

# Floorplan, scan stitching, spares and placement
place-quadrant-compact:
	@test -f $(QUADRANT_COMPACT_NETLIST) || { echo "place-quadrant-compact: no netlist $(QUADRANT_COMPACT_NETLIST); run make synth-quadrant"; exit 1; }
	$(call layout,$(QUADRANT_COMPACT_CONFIG),$(QUADRANT_COMPACT_WORK),$(QUADRANT_COMPACT_NETLIST),$(ROOT)/constraints/tlu_quadrant.sdc,place,$(CORES))

# Early abstract from the placed partition, for the compact top's floorplan
abstract-quadrant-compact:
	$(call flow_step,$(QUADRANT_COMPACT_CONFIG),$(QUADRANT_COMPACT_WORK),$(QUADRANT_COMPACT_NETLIST),do-generate_abstract ABSTRACT_SOURCE=3_place,$(CORES))

# Clock tree, with repair against the built tree
cts-quadrant-compact:
	$(call flow_step,$(QUADRANT_COMPACT_CONFIG),$(QUADRANT_COMPACT_WORK),$(QUADRANT_COMPACT_NETLIST),do-4_1_cts do-4_cts,$(CORES))

# Global route, with repair on its wires
grt-quadrant-compact:
	$(call flow_step,$(QUADRANT_COMPACT_CONFIG),$(QUADRANT_COMPACT_WORK),$(QUADRANT_COMPACT_NETLIST),do-5_1_grt,$(CORES))

# Detailed route, antenna check and filler cells
route-quadrant-compact:
	$(call flow_step,$(QUADRANT_COMPACT_CONFIG),$(QUADRANT_COMPACT_WORK),$(QUADRANT_COMPACT_NETLIST),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(CORES))

# Final database, DEF, netlist and parasitics
finish-quadrant-compact:
	$(call flow_step,$(QUADRANT_COMPACT_CONFIG),$(QUADRANT_COMPACT_WORK),$(QUADRANT_COMPACT_NETLIST),do-finish,$(CORES))

# Stream the layout with the banks' empty views
gds-quadrant-compact:
	$(call flow_step,$(QUADRANT_COMPACT_CONFIG),$(QUADRANT_COMPACT_WORK),$(QUADRANT_COMPACT_NETLIST),do-gds,$(CORES))

# Timing views for the compact top, one corner a session, and the abstract
views-quadrant-compact modes-quadrant-compact timing-quadrant-compact: export SPEED_GRADE = $(QUADRANT_COMPACT_GRADE)
views-quadrant-compact modes-quadrant-compact timing-quadrant-compact: export BUDGET_TABLE = $(QUADRANT_COMPACT_BUDGET)

views-quadrant-compact:
	mkdir -p $(QUADRANT_COMPACT_VIEWS)
	$(call timing_view,$(QUADRANT_COMPACT_FINAL).odb,$(QUADRANT_COMPACT_FINAL).spef,$(ROOT)/constraints/tlu_quadrant.sdc,$(SLOW_LIBERTY) $(QUADRANT_BANK_LIBERTY),tlu_quadrant_slow,$(QUADRANT_COMPACT_VIEWS)/tlu_quadrant_slow.lib,$(QUADRANT_COMPACT_RESULTS)/tlu_quadrant.lef)
	$(call timing_view,$(QUADRANT_COMPACT_FINAL).odb,$(QUADRANT_COMPACT_FINAL).spef,$(ROOT)/constraints/tlu_quadrant.sdc,$(subst _SS_,_TT_,$(SLOW_LIBERTY)) $(QUADRANT_BANK_LIBERTY),tlu_quadrant_typical,$(QUADRANT_COMPACT_VIEWS)/tlu_quadrant_typical.lib,)
	$(call timing_view,$(QUADRANT_COMPACT_FINAL).odb,$(QUADRANT_COMPACT_FINAL).spef,$(ROOT)/constraints/tlu_quadrant.sdc,$(subst _SS_,_FF_,$(SLOW_LIBERTY)) $(QUADRANT_BANK_LIBERTY),tlu_quadrant_fast,$(QUADRANT_COMPACT_VIEWS)/tlu_quadrant_fast.lib,)

# Every stage after placement, in order
final-quadrant-compact:
	$(MAKE) --no-print-directory cts-quadrant-compact
	$(MAKE) --no-print-directory grt-quadrant-compact
	$(MAKE) --no-print-directory route-quadrant-compact
	$(MAKE) --no-print-directory finish-quadrant-compact
	$(MAKE) --no-print-directory gds-quadrant-compact
	$(MAKE) --no-print-directory views-quadrant-compact

# Constraints of each mode for the hand-off, from a session with the finished layout at the slow and fast corners
modes-quadrant-compact:
	mkdir -p $(QUADRANT_COMPACT_VIEWS)
	$(call mode_sdc,$(QUADRANT_COMPACT_FINAL).odb,$(QUADRANT_COMPACT_FINAL).spef,$(SLOW_LIBERTY) $(QUADRANT_BANK_LIBERTY),$(subst _SS_,_FF_,$(SLOW_LIBERTY)) $(QUADRANT_BANK_LIBERTY),$(ROOT)/constraints/tlu_quadrant.sdc,func,scan_en 0 test_mode 0,$(QUADRANT_COMPACT_VIEWS)/tlu_quadrant_func.sdc)
	$(call mode_sdc,$(QUADRANT_COMPACT_FINAL).odb,$(QUADRANT_COMPACT_FINAL).spef,$(SLOW_LIBERTY) $(QUADRANT_BANK_LIBERTY),$(subst _SS_,_FF_,$(SLOW_LIBERTY)) $(QUADRANT_BANK_LIBERTY),$(ROOT)/constraints/tlu_quadrant.sdc,shift,scan_en 1 test_mode 1,$(QUADRANT_COMPACT_VIEWS)/tlu_quadrant_shift.sdc)

# Placed timing at SS and a picture of the placement
timing-quadrant-compact:
	mkdir -p $(QUADRANT_COMPACT_WORK)/timing
	$(call placed_timing,$(QUADRANT_COMPACT_RESULTS)/3_place.odb,$(QUADRANT_COMPACT_RESULTS)/3_place.sdc,$(QUADRANT_COMPACT_WORK)/timing,$(QUADRANT_BANK_LIBERTY))
	$(call picture,$(QUADRANT_COMPACT_RESULTS)/3_place.odb,$(QUADRANT_COMPACT_WORK)/timing/placed,$(PLATFORM_LEF)/fakeram7_128x64.lef)

# Picture of the routed partition for the run records
picture-quadrant-compact-routed:
	mkdir -p $(QUADRANT_COMPACT_WORK)/pictures
	$(call small_picture,$(QUADRANT_COMPACT_FINAL).odb,$(QUADRANT_COMPACT_WORK)/pictures/tlu_quadrant_compact_routed,$(PLATFORM_LEF)/fakeram7_128x64.lef,800)

# Global-route overflow, from the router's own count in the stage's log and its congestion reports
overflow-quadrant-compact:
	mkdir -p $(QUADRANT_COMPACT_WORK)/overflow
	python3 $(ROOT)/flow/common/overflow.py $(subst /results/,/logs/,$(QUADRANT_COMPACT_RESULTS))/5_1_grt.log \
	    $(subst /results/,/reports/,$(QUADRANT_COMPACT_RESULTS)) $(QUADRANT_COMPACT_WORK)/overflow/tlu_quadrant_compact.txt \
	    --count '$(ROUTE_OVERFLOW_COUNT)'

# Floorplan and scan check on the placed partition, and on the finished one but for the utilization and chain ends
check-quadrant-compact-floorplan:
	$(call floorplan_check,$(QUADRANT_COMPACT_PLACED),$(QUADRANT_COMPACT_CONFIG))

check-quadrant-compact-floorplan-final:
	CHECK_STAGE=final $(call floorplan_check,$(QUADRANT_COMPACT_FINAL).odb,$(QUADRANT_COMPACT_CONFIG))

# Check that the floorplan check rejects a copy of the compact pin order with scan_en and test_mode swapped, and
# for that reason alone
QUADRANT_COMPACT_SWAPPED := $(QUADRANT_COMPACT_WORK)/checks/pin_order_swapped.txt

check-quadrant-compact-floorplan-bad:
	mkdir -p $(dir $(QUADRANT_COMPACT_SWAPPED))
	sed -e 's/^scan_en /swapped /' -e 's/^test_mode /scan_en /' -e 's/^swapped /test_mode /' \
	    $(ROOT)/flow/tlu_quadrant_compact/pin_order.txt > $(QUADRANT_COMPACT_SWAPPED)
	! cmp -s $(ROOT)/flow/tlu_quadrant_compact/pin_order.txt $(QUADRANT_COMPACT_SWAPPED)
	@if CHECK_PIN_ORDER=$(QUADRANT_COMPACT_SWAPPED) $(MAKE) --no-print-directory check-quadrant-compact-floorplan \
	        > $(dir $(QUADRANT_COMPACT_SWAPPED))floorplan_swapped.log 2>&1; then \
	    echo "floorplan: swapped scan_en and test_mode passed the compact check FAIL"; exit 1; \
	fi; \
	grep -A 2 '^floorplan: pin order FAIL' $(dir $(QUADRANT_COMPACT_SWAPPED))floorplan_swapped.log | sed 's/^/  /'; \
	if ! grep -q '^floorplan: FAIL (pin order)$$' $(dir $(QUADRANT_COMPACT_SWAPPED))floorplan_swapped.log; then \
	    echo "floorplan: swapped scan_en and test_mode failed the compact check for another reason FAIL"; exit 1; \
	fi; \
	echo "floorplan: swapped scan_en and test_mode caught by the compact pin order check PASS"

# Spare coverage within 25 um on the finished compact partition
check-spares-quadrant-compact:
	mkdir -p $(QUADRANT_COMPACT_WORK)/spares
	python3 $(SPARES_SCRIPT) $(QUADRANT_COMPACT_FINAL).def $(QUADRANT_COMPACT_CONFIG) $(SPARES_QUADRANT_ARGS) \
	    --table $(QUADRANT_COMPACT_WORK)/spares/tlu_quadrant_compact.txt --listing $(QUADRANT_COMPACT_WORK)/spares/tlu_quadrant_compact.tsv
