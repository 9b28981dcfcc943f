# Nets of the top's global-route overflow

# Inputs default to the current build's global route; OVERFLOW_DEF, when given, is read as it stands in place of a
# DEF written from OVERFLOW_DB, and OVERFLOW_REGION takes four numbers in um (x, y of two corners)
OVERFLOW_WORK    ?= $(ROOT)/build/overflow/top
OVERFLOW_RESULTS ?= $(TOP_RESULTS)
OVERFLOW_REPORTS ?= $(TOP_WORK)/reports/asap7/pecan_tlu/base
OVERFLOW_DB      ?= $(OVERFLOW_RESULTS)/5_1_grt.odb
OVERFLOW_GUIDE   ?= $(OVERFLOW_RESULTS)/route.guide
OVERFLOW_REPORT  ?= $(OVERFLOW_REPORTS)/congestion_post_recover_power.rpt
OVERFLOW_DEF     ?=
OVERFLOW_REGION  ?=
OVERFLOW_LEFS    ?= $(TOP_MACRO_LEFS)
OVERFLOW_CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
                      $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

OVERFLOW_USED_DEF = $(if $(OVERFLOW_DEF),$(OVERFLOW_DEF),$(OVERFLOW_WORK)/$(basename $(notdir $(OVERFLOW_DB))).def)

# Run the trace: $(call overflow_nets,REPORT,LOG)
define overflow_nets
	python3 $(ROOT)/flow/pecan_tlu/overflow_nets.py $(1) $(OVERFLOW_USED_DEF) \
	    --lef $(OVERFLOW_CELL_LEFS) $(OVERFLOW_LEFS) --guide $(OVERFLOW_GUIDE) \
	    --adjustments $(ROOT)/flow/pecan_tlu/route_layers.tcl $(if $(OVERFLOW_REGION),--region $(OVERFLOW_REGION)) \
	    2>&1 | tee $(2); test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: overflow-nets-top overflow-nets-bad overflow-nets-def

overflow-nets-def:
	mkdir -p $(OVERFLOW_WORK)
	$(if $(OVERFLOW_DEF),test -f $(OVERFLOW_DEF),$(call write_def,$(OVERFLOW_DB),$(OVERFLOW_USED_DEF)))

# Count the nets through the overflowing gcell edges by kind, with their layers, cells and pins
overflow-nets-top: overflow-nets-def
	$(call overflow_nets,$(OVERFLOW_REPORT),$(OVERFLOW_WORK)/overflow_nets.log)

# Check that the trace stops on a report that names a net the DEF lacks: the copy renames the first net it lists
OVERFLOW_BAD := $(OVERFLOW_WORK)/congestion_bad_net.rpt

overflow-nets-bad: overflow-nets-def
	sed '0,/net:[^ ]*/s//net:no_such_net/' $(OVERFLOW_REPORT) > $(OVERFLOW_BAD)
	! cmp -s $(OVERFLOW_REPORT) $(OVERFLOW_BAD)
	@if ( $(call overflow_nets,$(OVERFLOW_BAD),$(OVERFLOW_WORK)/overflow_nets_bad.log) ) > /dev/null; then \
	    echo "overflow nets: a report with an unknown net passed FAIL"; exit 1; \
	fi; \
	grep '^overflow nets: FAIL' $(OVERFLOW_WORK)/overflow_nets_bad.log; \
	if grep -q '^overflow nets: FAIL, net no_such_net of the entry at line 1 of ' $(OVERFLOW_WORK)/overflow_nets_bad.log; then \
	    echo "overflow nets: the unknown net stopped the trace PASS"; \
	else \
	    echo "overflow nets: the trace failed for another reason FAIL (log $(OVERFLOW_WORK)/overflow_nets_bad.log)"; exit 1; \
	fi
