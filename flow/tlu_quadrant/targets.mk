# Quadrant partition from placement to GDS and views

QUADRANT_CONFIG  := $(ROOT)/flow/tlu_quadrant/config.mk
QUADRANT_WORK    := $(BUILD)/tlu_quadrant
QUADRANT_NETLIST := $(QUADRANT_SYNTH)/tlu_quadrant.v
QUADRANT_VIEWS   := $(QUADRANT_WORK)/views

.PHONY: cts-quadrant grt-quadrant route-quadrant finish-quadrant gds-quadrant views-quadrant final-quadrant

# Clock tree, with repair against the built tree
cts-quadrant:
	$(call flow_step,$(QUADRANT_CONFIG),$(QUADRANT_WORK),$(QUADRANT_NETLIST),do-4_1_cts do-4_cts,$(CORES))

# Global route, with repair on its wires
grt-quadrant:
	$(call flow_step,$(QUADRANT_CONFIG),$(QUADRANT_WORK),$(QUADRANT_NETLIST),do-5_1_grt,$(CORES))

# Detailed route, antenna check and filler cells
route-quadrant:
	$(call flow_step,$(QUADRANT_CONFIG),$(QUADRANT_WORK),$(QUADRANT_NETLIST),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(CORES))

# Final database, DEF, netlist and parasitics
finish-quadrant:
	$(call flow_step,$(QUADRANT_CONFIG),$(QUADRANT_WORK),$(QUADRANT_NETLIST),do-finish,$(CORES))

# Stream the layout with the banks' empty views
gds-quadrant:
	$(call flow_step,$(QUADRANT_CONFIG),$(QUADRANT_WORK),$(QUADRANT_NETLIST),do-gds,$(CORES))

# Timing views for the top, one corner a session, and the abstract
QUADRANT_BANK_LIBERTY := $(ASAP7_LIB)/fakeram7_128x64.lib
QUADRANT_FINAL        := $(QUADRANT_RESULTS)/6_final

views-quadrant:
	mkdir -p $(QUADRANT_VIEWS)
	$(call timing_view,$(QUADRANT_FINAL).odb,$(QUADRANT_FINAL).spef,$(ROOT)/constraints/tlu_quadrant.sdc,$(SLOW_LIBERTY) $(QUADRANT_BANK_LIBERTY),tlu_quadrant_slow,$(QUADRANT_VIEWS)/tlu_quadrant_slow.lib,$(QUADRANT_RESULTS)/tlu_quadrant.lef)
	$(call timing_view,$(QUADRANT_FINAL).odb,$(QUADRANT_FINAL).spef,$(ROOT)/constraints/tlu_quadrant.sdc,$(subst _SS_,_TT_,$(SLOW_LIBERTY)) $(QUADRANT_BANK_LIBERTY),tlu_quadrant_typical,$(QUADRANT_VIEWS)/tlu_quadrant_typical.lib,)
	$(call timing_view,$(QUADRANT_FINAL).odb,$(QUADRANT_FINAL).spef,$(ROOT)/constraints/tlu_quadrant.sdc,$(subst _SS_,_FF_,$(SLOW_LIBERTY)) $(QUADRANT_BANK_LIBERTY),tlu_quadrant_fast,$(QUADRANT_VIEWS)/tlu_quadrant_fast.lib,)

# Every stage after placement, in order
final-quadrant:
	$(MAKE) --no-print-directory cts-quadrant
	$(MAKE) --no-print-directory grt-quadrant
	$(MAKE) --no-print-directory route-quadrant
	$(MAKE) --no-print-directory finish-quadrant
	$(MAKE) --no-print-directory gds-quadrant
	$(MAKE) --no-print-directory views-quadrant

# Picture of the routed partition for the run records
picture-quadrant-routed:
	mkdir -p $(QUADRANT_WORK)/pictures
	$(call small_picture,$(QUADRANT_RESULTS)/6_final.odb,$(QUADRANT_WORK)/pictures/tlu_quadrant_routed,$(PLATFORM_LEF)/fakeram7_128x64.lef,800)

# Constraints of each mode for the hand-off, from a session with the finished layout at the slow and fast corners
.PHONY: modes-quadrant

modes-quadrant:
	mkdir -p $(QUADRANT_VIEWS)
	$(call mode_sdc,$(QUADRANT_FINAL).odb,$(QUADRANT_FINAL).spef,$(SLOW_LIBERTY) $(QUADRANT_BANK_LIBERTY),$(subst _SS_,_FF_,$(SLOW_LIBERTY)) $(QUADRANT_BANK_LIBERTY),$(ROOT)/constraints/tlu_quadrant.sdc,func,scan_en 0 test_mode 0,$(QUADRANT_VIEWS)/tlu_quadrant_func.sdc)
	$(call mode_sdc,$(QUADRANT_FINAL).odb,$(QUADRANT_FINAL).spef,$(SLOW_LIBERTY) $(QUADRANT_BANK_LIBERTY),$(subst _SS_,_FF_,$(SLOW_LIBERTY)) $(QUADRANT_BANK_LIBERTY),$(ROOT)/constraints/tlu_quadrant.sdc,shift,scan_en 1 test_mode 1,$(QUADRANT_VIEWS)/tlu_quadrant_shift.sdc)

# Floorplan and scan check on the finished partition, as CI runs it on the placed one but for the utilization
.PHONY: check-quadrant-floorplan-final

check-quadrant-floorplan-final:
	CHECK_STAGE=final $(call floorplan_check,$(QUADRANT_FINAL).odb,$(QUADRANT_CONFIG))
