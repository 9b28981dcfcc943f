# Clock plan of the top

CLOCK_PLAN_LABEL         ?= current
CLOCK_PLAN_OUT           := $(ROOT)/build/clock_plan/$(CLOCK_PLAN_LABEL)
CLOCK_PLAN_TOP           ?= $(TOP_RESULTS)
CLOCK_PLAN_QUADRANT      ?= $(QUADRANT_RESULTS)
CLOCK_PLAN_VIEWS         ?= $(QUADRANT_TIMING)
CLOCK_PLAN_SDC           ?= $(ROOT)/constraints/pecan_tlu.sdc
CLOCK_PLAN_HOLD_SETUP_PS ?= 50
CLOCK_PLAN_THREADS       ?= 4

CLOCK_PLAN_CELLS_slow = $(SLOW_LIBERTY)
CLOCK_PLAN_CELLS_fast = $(subst _SS_,_FF_,$(SLOW_LIBERTY))

# The tree's database is timed on placement estimates, the global route's on its routes
CLOCK_PLAN_PARASITICS_3_place := placement
CLOCK_PLAN_PARASITICS_4_cts   := placement
CLOCK_PLAN_PARASITICS_5_1_grt := global_routing

.PHONY: clock-plan-top clock-plan-top-placed clock-plan-top-routed clock-plan-one clock-plan-top-bad

# Every stage of one layout at SS and FF
clock-plan-top:
	$(MAKE) --no-print-directory clock-plan-top-placed
	$(MAKE) --no-print-directory clock-plan-top-routed

# After the tree and at global route: the top with its partitions' timing views, then flat with the routed partition
clock-plan-top-placed:
	mkdir -p $(CLOCK_PLAN_OUT)
	sha1sum $(CLOCK_PLAN_TOP)/4_cts.odb $(CLOCK_PLAN_TOP)/5_1_grt.odb $(CLOCK_PLAN_QUADRANT)/6_final.v \
	    $(CLOCK_PLAN_QUADRANT)/6_final.spef > $(CLOCK_PLAN_OUT)/placed_inputs.sha1
	@for stage in 4_cts 5_1_grt; do \
	    for corner in slow fast; do \
	        $(MAKE) --no-print-directory clock-plan-one CLOCK_PLAN_KIND=placed CLOCK_PLAN_STAGE=$$stage CLOCK_PLAN_CORNER=$$corner || exit 1; \
	        $(MAKE) --no-print-directory clock-plan-one CLOCK_PLAN_KIND=flat CLOCK_PLAN_STAGE=$$stage CLOCK_PLAN_CORNER=$$corner || exit 1; \
	    done; \
	done
	@echo "clock plan: $(CLOCK_PLAN_LABEL) after the tree and at global route measured, under $(CLOCK_PLAN_OUT)"

# The routed top, flat with the routed partition
clock-plan-top-routed:
	mkdir -p $(CLOCK_PLAN_OUT)
	sha1sum $(CLOCK_PLAN_TOP)/6_final.v $(CLOCK_PLAN_TOP)/6_final.spef $(CLOCK_PLAN_QUADRANT)/6_final.v \
	    $(CLOCK_PLAN_QUADRANT)/6_final.spef > $(CLOCK_PLAN_OUT)/routed_inputs.sha1
	@for corner in slow fast; do \
	    $(MAKE) --no-print-directory clock-plan-one CLOCK_PLAN_KIND=flat CLOCK_PLAN_STAGE=6_final CLOCK_PLAN_CORNER=$$corner || exit 1; \
	done
	@echo "clock plan: $(CLOCK_PLAN_LABEL) routed measured, under $(CLOCK_PLAN_OUT)"

# One session of a stage, kind and corner
# A flat session of a stage before routing reads the netlist and wire estimates that the stage's own session wrote.
CLOCK_PLAN_STAGE  ?= 6_final
CLOCK_PLAN_CORNER ?= slow
CLOCK_PLAN_KIND   ?= flat
CLOCK_PLAN_DB     ?= $(CLOCK_PLAN_TOP)/$(CLOCK_PLAN_STAGE).odb
CLOCK_PLAN_PLACED  = $(CLOCK_PLAN_OUT)/$(CLOCK_PLAN_STAGE)_$(CLOCK_PLAN_CORNER)
CLOCK_PLAN_SESSION = $(if $(filter placed,$(CLOCK_PLAN_KIND)),$(CLOCK_PLAN_PLACED),$(if $(filter 6_final,$(CLOCK_PLAN_STAGE)),$(CLOCK_PLAN_OUT)/6_final_$(CLOCK_PLAN_CORNER),$(CLOCK_PLAN_OUT)/$(CLOCK_PLAN_STAGE)_flat_$(CLOCK_PLAN_CORNER)))
CLOCK_PLAN_FLAT_TOP = $(if $(filter 6_final,$(CLOCK_PLAN_STAGE)),$(CLOCK_PLAN_TOP)/6_final,$(CLOCK_PLAN_PLACED)/top)

clock-plan-one: export PLAN_KIND = $(CLOCK_PLAN_KIND)
clock-plan-one: export PLAN_CORNER = $(CLOCK_PLAN_CORNER)
clock-plan-one: export PLAN_OUTPUT = $(CLOCK_PLAN_SESSION)
clock-plan-one: export PLAN_SDC = $(CLOCK_PLAN_SDC)
clock-plan-one: export PLAN_HOLD_SETUP_PS = $(CLOCK_PLAN_HOLD_SETUP_PS)
clock-plan-one: export SPEED_GRADE = 1200
clock-plan-one: export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
clock-plan-one: export PLAN_LIBERTY = $(CLOCK_PLAN_CELLS_$(CLOCK_PLAN_CORNER)) \
    $(if $(filter placed,$(CLOCK_PLAN_KIND)),$(TOP_SRAM_LIBERTY) $(CLOCK_PLAN_VIEWS)/tlu_quadrant_$(CLOCK_PLAN_CORNER).lib,$(FLAT_LIBRARIES))
clock-plan-one: export PLAN_DB = $(CLOCK_PLAN_DB)
clock-plan-one: export PLAN_RC = $(ROOT)/flow/pecan_tlu/clock_rc.tcl
clock-plan-one: export PLAN_PARASITICS = $(CLOCK_PLAN_PARASITICS_$(CLOCK_PLAN_STAGE))
clock-plan-one: export PLAN_FLAT_STEM = $(if $(filter placed,$(CLOCK_PLAN_KIND)),$(CLOCK_PLAN_PLACED)/top)
clock-plan-one: export PLAN_TOP_NETLIST = $(CLOCK_PLAN_FLAT_TOP).v
clock-plan-one: export PLAN_TOP_SPEF = $(CLOCK_PLAN_FLAT_TOP).spef
clock-plan-one: export PLAN_PARTITION_NETLIST = $(CLOCK_PLAN_QUADRANT)/6_final.v
clock-plan-one: export PLAN_PARTITION_SPEF = $(CLOCK_PLAN_QUADRANT)/6_final.spef
clock-plan-one:
	@mkdir -p $(CLOCK_PLAN_SESSION)
	@echo "clock plan: $(CLOCK_PLAN_LABEL) $(CLOCK_PLAN_STAGE) $(CLOCK_PLAN_KIND) $(CLOCK_PLAN_CORNER) ..."
	@$(call layout_session,$(ROOT)/flow/pecan_tlu/clock_plan.tcl,$(CLOCK_PLAN_THREADS)) > $(CLOCK_PLAN_SESSION)/session.log 2>&1; \
	status=$$?; \
	grep '^clock plan: ' $(CLOCK_PLAN_SESSION)/session.log | sed 's/^/  /'; \
	if [ $$status -ne 0 ] || ! grep -q '^clock plan: done' $(CLOCK_PLAN_SESSION)/session.log; then \
	    tail -n 5 $(CLOCK_PLAN_SESSION)/session.log; \
	    echo "clock plan: $(CLOCK_PLAN_STAGE) $(CLOCK_PLAN_KIND) $(CLOCK_PLAN_CORNER) FAIL (exit $$status, log $(CLOCK_PLAN_SESSION)/session.log)"; \
	    exit 1; \
	fi

# Show a session stopping on a database without a clock tree, and for that reason alone
CLOCK_PLAN_BAD_DB ?= $(CLOCK_PLAN_TOP)/3_place.odb

clock-plan-top-bad:
	@mkdir -p $(CLOCK_PLAN_OUT)_bad
	@if $(MAKE) --no-print-directory clock-plan-one CLOCK_PLAN_KIND=placed CLOCK_PLAN_STAGE=3_place CLOCK_PLAN_CORNER=slow \
	        CLOCK_PLAN_DB=$(CLOCK_PLAN_BAD_DB) CLOCK_PLAN_LABEL=$(CLOCK_PLAN_LABEL)_bad > $(CLOCK_PLAN_OUT)_bad/bad.log 2>&1; then \
	    echo "clock plan: $(notdir $(CLOCK_PLAN_BAD_DB)) was measured as if it had a tree, FAIL"; exit 1; \
	fi; \
	grep '^clock plan: FAIL' $(CLOCK_PLAN_OUT)_bad/bad.log; \
	if grep -q '^clock plan: FAIL, .* registers are clocked straight from a port, so the database has no clock tree' $(CLOCK_PLAN_OUT)_bad/bad.log; then \
	    echo "clock plan: $(notdir $(CLOCK_PLAN_BAD_DB)) stopped the session for its missing tree, PASS"; \
	else \
	    echo "clock plan: $(notdir $(CLOCK_PLAN_BAD_DB)) failed for another reason, FAIL (log $(CLOCK_PLAN_OUT)_bad/bad.log)"; exit 1; \
	fi
