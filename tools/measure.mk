# Router sessions and log lines of the measurements

MEASURE_THREADS ?= 4

# The router's own count of global-route overflow, with the edges and the tracks as groups
ROUTE_OVERFLOW_COUNT := \[INFO GRT-9010\] ([0-9]+) gcell edges? exceeds? the adjusted capacity by ([0-9]+) tracks?

# Hold slack at FF of the top's endpoints after the clock tree, as the tree's hook left it:
# $(call hold_placed,DATABASE,SDC,SLOW_LIBERTY,FAST_LIBERTY,LAYER_RC,HOOK_LOG,OUTPUT)
define hold_placed
	HOLD_STAGE=placed HOLD_DB=$(1) HOLD_SDC=$(2) HOLD_SLOW_LIBERTY='$(3)' HOLD_FAST_LIBERTY='$(4)' HOLD_RC=$(5) \
	HOLD_LOG=$(6) HOLD_OUTPUT=$(7) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(LAYPNR) -threads $(MEASURE_THREADS) -exit $(ROOT)/flow/pecan_tlu/hold_endpoints.tcl > $(basename $(7)).log 2>&1; status=$$?; \
	grep '^hold placed' $(basename $(7)).log; \
	if [ $$status -ne 0 ]; then tail -n 5 $(basename $(7)).log; echo "hold placed: FAIL (the run stopped)"; exit 1; fi
endef

# Hold slack at FF of the top's endpoints in routed flat timing:
# $(call hold_routed,LIBERTY,TOP_NETLIST,TOP_SPEF,PARTITION_NETLIST,PARTITION_SPEF,SDC,OUTPUT)
define hold_routed
	HOLD_STAGE=routed HOLD_LIBERTY='$(1)' HOLD_TOP_NETLIST=$(2) HOLD_TOP_SPEF=$(3) HOLD_PARTITION_NETLIST=$(4) \
	HOLD_PARTITION_SPEF=$(5) HOLD_SDC=$(6) HOLD_OUTPUT=$(7) \
	$(LAYPNR) -threads $(MEASURE_THREADS) -exit $(ROOT)/flow/pecan_tlu/hold_endpoints.tcl > $(basename $(7)).log 2>&1; status=$$?; \
	grep '^hold routed' $(basename $(7)).log; \
	if [ $$status -ne 0 ]; then tail -n 5 $(basename $(7)).log; echo "hold routed: FAIL (the run stopped)"; exit 1; fi
endef
