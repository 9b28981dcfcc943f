# Pecan-TLU build

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build/flow
SHELL := /bin/bash
# Layout runs repeat exactly at a fixed thread count; the release layouts were made at four
CORES ?= 4

include $(ROOT)/tools/tools.mk

# Design sources
QUADRANT_SOURCES ?= $(ROOT)/rtl/tlu_quadrant.sv $(ROOT)/rtl/tlu_fill_input.sv $(ROOT)/rtl/tlu_pointer_expand.sv \
                    $(ROOT)/rtl/tlu_write_queue.sv $(ROOT)/rtl/tlu_buffer_state.sv $(ROOT)/rtl/tlu_read_port.sv \
                    $(ROOT)/rtl/tlu_bank_ram.sv $(ROOT)/rtl/tlu_clock_gate.sv
TOP_SOURCES      ?= $(wildcard $(ROOT)/rtl/*.sv)

QUADRANT_SYNTH   := $(BUILD)/tlu_quadrant/synth
QUADRANT_RESULTS := $(BUILD)/tlu_quadrant/results/asap7/tlu_quadrant/base
TOP_SYNTH        := $(BUILD)/pecan_tlu/synth
TOP_RESULTS      := $(BUILD)/pecan_tlu/results/asap7/pecan_tlu/base
PLATFORM_LEF     := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: synth-quadrant place-quadrant abstract-quadrant timing-quadrant synth-top place-top timing-top timing-top-cts timing-top-grt

# Quadrant partition
synth-quadrant: $(QUADRANT_SYNTH)/tlu_quadrant.v

$(QUADRANT_SYNTH)/tlu_quadrant.v: $(QUADRANT_SOURCES) $(ROOT)/constraints/tlu_quadrant.sdc $(ROOT)/constraints/tlu_quadrant_budgets.txt $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk
	mkdir -p $(QUADRANT_SYNTH)
	$(call synthesize,tlu_quadrant,$(QUADRANT_SOURCES),$(ROOT)/constraints/tlu_quadrant.sdc,$(QUADRANT_SYNTH),,,$(ASAP7_LIB)/fakeram7_128x64.lib)

place-quadrant: $(QUADRANT_SYNTH)/tlu_quadrant.v
	$(call layout,$(ROOT)/flow/tlu_quadrant/config.mk,$(BUILD)/tlu_quadrant,$(QUADRANT_SYNTH)/tlu_quadrant.v,$(ROOT)/constraints/tlu_quadrant.sdc,place,$(CORES))

# Write an early abstract from the placed partition, for the top's floorplan
abstract-quadrant: place-quadrant
	$(call flow_step,$(ROOT)/flow/tlu_quadrant/config.mk,$(BUILD)/tlu_quadrant,$(QUADRANT_SYNTH)/tlu_quadrant.v,do-generate_abstract ABSTRACT_SOURCE=3_place,$(CORES))

timing-quadrant:
	mkdir -p $(BUILD)/tlu_quadrant/timing
	$(call placed_timing,$(QUADRANT_RESULTS)/3_place.odb,$(QUADRANT_RESULTS)/3_place.sdc,$(BUILD)/tlu_quadrant/timing,$(ASAP7_LIB)/fakeram7_128x64.lib)
	$(call picture,$(QUADRANT_RESULTS)/3_place.odb,$(BUILD)/tlu_quadrant/timing/placed,$(PLATFORM_LEF)/fakeram7_128x64.lef)

# Top level, with the partition as a black box
synth-top: $(TOP_SYNTH)/pecan_tlu.v

$(TOP_SYNTH)/pecan_tlu.v: $(TOP_SOURCES) $(ROOT)/constraints/pecan_tlu.sdc $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk
	mkdir -p $(TOP_SYNTH)
	$(call synthesize,pecan_tlu,$(TOP_SOURCES),$(ROOT)/constraints/pecan_tlu.sdc,$(TOP_SYNTH),,tlu_quadrant,$(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib)

place-top: $(TOP_SYNTH)/pecan_tlu.v
	test -f $(QUADRANT_RESULTS)/tlu_quadrant.lef || $(MAKE) abstract-quadrant
	$(call layout,$(ROOT)/flow/pecan_tlu/config.mk,$(BUILD)/pecan_tlu,$(TOP_SYNTH)/pecan_tlu.v,$(ROOT)/constraints/pecan_tlu.sdc,place,$(CORES))

# Timing of the top after its clock tree, against the propagated clocks
timing-top-cts:
	mkdir -p $(BUILD)/pecan_tlu/timing_cts
	TIMING_PROPAGATED=1 $(call placed_timing,$(TOP_RESULTS)/4_cts.odb,$(ROOT)/constraints/pecan_tlu.sdc,$(BUILD)/pecan_tlu/timing_cts,$(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib $(BUILD)/tlu_quadrant/views/tlu_quadrant_slow.lib)

# Timing of the top on its global route
timing-top-grt:
	mkdir -p $(BUILD)/pecan_tlu/timing_grt
	TIMING_PROPAGATED=1 TIMING_GLOBAL_ROUTE=1 $(call placed_timing,$(TOP_RESULTS)/5_1_grt.odb,$(ROOT)/constraints/pecan_tlu.sdc,$(BUILD)/pecan_tlu/timing_grt,$(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib $(BUILD)/tlu_quadrant/views/tlu_quadrant_slow.lib)

timing-top:
	mkdir -p $(BUILD)/pecan_tlu/timing
	$(call placed_timing,$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/3_place.sdc,$(BUILD)/pecan_tlu/timing,$(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib $(BUILD)/tlu_quadrant/views/tlu_quadrant_slow.lib)
	$(call picture,$(TOP_RESULTS)/3_place.odb,$(BUILD)/pecan_tlu/timing/placed,$(QUADRANT_RESULTS)/tlu_quadrant.lef $(PLATFORM_LEF)/fakeram7_64x256.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef)

# Flow CI of the quadrant partition, up to global placement
CI         := $(ROOT)/build/ci
CI_RESULTS := $(CI)/tlu_quadrant/results/asap7/tlu_quadrant/base
CI_DB      := $(CI_RESULTS)/3_3_place_gp.odb

.PHONY: ci-flow ci-synth ci-place ci-gate ci-floorplan ci-floorplan-swapped ci-equivalence

# Run one CI step into its own log: $(call ci_step,TITLE,TARGET,stop|continue)
define ci_step
	@echo "ci-flow: $(1) ..."; \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(2) > $(CI)/$(2).log 2>&1; then \
	    grep -h -E '^(gate|floorplan|equivalence): .* (PASS|FAIL)' $(CI)/$(2).log | sed 's/^/ci-flow:   /'; \
	    echo "ci-flow: $(1) passed in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -n 25 $(CI)/$(2).log | sed 's/^/ci-flow:   | /'; \
	    echo "ci-flow: $(1) FAILED in $$(( $$(date +%s) - start )) s, log $(CI)/$(2).log"; \
	    echo "$(1)" >> $(CI)/failed; \
	    if [ "$(3)" = stop ]; then echo "ci-flow: FAIL ($(1)) after $$(( $$(date +%s) - $$(cat $(CI)/start) )) s"; exit 1; fi; \
	fi
endef

ci-flow:
	@rm -rf $(CI) && mkdir -p $(CI) && date +%s > $(CI)/start
	$(call ci_step,synthesis,ci-synth,stop)
	$(call ci_step,floorplan and global placement,ci-place,stop)
	$(call ci_step,placement gate,ci-gate,continue)
	$(call ci_step,floorplan and scan check,ci-floorplan,continue)
	$(call ci_step,floorplan check on swapped pins,ci-floorplan-swapped,continue)
	$(call ci_step,equivalence with the RTL,ci-equivalence,continue)
	@elapsed=$$(( $$(date +%s) - $$(cat $(CI)/start) )); \
	if [ -s $(CI)/failed ]; then echo "ci-flow: FAIL ($$(paste -sd, $(CI)/failed | sed 's/,/, /g')) after $$elapsed s"; exit 1; fi; \
	echo "ci-flow: PASS after $$elapsed s"

ci-synth:
	mkdir -p $(CI)/tlu_quadrant/synth
	$(call synthesize,tlu_quadrant,$(QUADRANT_SOURCES),$(ROOT)/constraints/tlu_quadrant.sdc,$(CI)/tlu_quadrant/synth,,,$(ASAP7_LIB)/fakeram7_128x64.lib)

ci-place:
	$(call layout,$(ROOT)/flow/tlu_quadrant/config.mk,$(CI)/tlu_quadrant,$(CI)/tlu_quadrant/synth/tlu_quadrant.v,$(ROOT)/constraints/tlu_quadrant.sdc,$(CI_DB),$(CORES))

ci-gate:
	$(call placement_gate,$(CI_DB),$(ROOT)/constraints/tlu_quadrant.sdc,$(ASAP7_LIB)/fakeram7_128x64.lib)

ci-floorplan:
	$(call floorplan_check,$(CI_DB),$(ROOT)/flow/tlu_quadrant/config.mk)

# Check that the floorplan check rejects a copy of the pin order with scan_en and test_mode swapped, and
# for that reason alone
CI_SWAPPED := $(CI)/pin_order_swapped.txt

ci-floorplan-swapped:
	mkdir -p $(CI)
	sed -e 's/^scan_en /swapped /' -e 's/^test_mode /scan_en /' -e 's/^swapped /test_mode /' \
	    $(ROOT)/flow/tlu_quadrant/pin_order.txt > $(CI_SWAPPED)
	! cmp -s $(ROOT)/flow/tlu_quadrant/pin_order.txt $(CI_SWAPPED)
	@if CHECK_PIN_ORDER=$(CI_SWAPPED) $(MAKE) --no-print-directory ci-floorplan > $(CI)/floorplan_swapped.log 2>&1; then \
	    echo "floorplan: swapped scan_en and test_mode passed the check FAIL"; exit 1; \
	fi; \
	grep -A 2 '^floorplan: pin order FAIL' $(CI)/floorplan_swapped.log | sed 's/^/  /'; \
	if ! grep -q '^floorplan: FAIL (pin order)$$' $(CI)/floorplan_swapped.log; then \
	    echo "floorplan: swapped scan_en and test_mode failed for another reason FAIL"; exit 1; \
	fi; \
	echo "floorplan: swapped scan_en and test_mode caught by the pin order check PASS"

ci-equivalence:
	$(call equivalence,tlu_quadrant,$(QUADRANT_SOURCES),$(CI_DB),$(CI)/equivalence,$(ASAP7_LIB)/fakeram7_128x64.lib)

# Protocol models, outside CI
include $(ROOT)/model/model.mk

# Continuous integration
include $(ROOT)/ci.mk

# Quadrant partition after placement
include $(ROOT)/flow/tlu_quadrant/targets.mk

# Loader top level after placement
include $(ROOT)/flow/pecan_tlu/targets.mk

# Compact derivative of both levels
include $(ROOT)/flow/tlu_quadrant_compact/targets.mk
include $(ROOT)/flow/pecan_tlu_compact/targets.mk
include $(ROOT)/flow/pecan_tlu/clock_plan.mk
include $(ROOT)/flow/pecan_tlu/overflow.mk

# Four-state simulation of the top
include $(ROOT)/tests/fourstate/fourstate.mk

# Planted faults for the RTL's simulation-only assertions
include $(ROOT)/tests/assertions/assertions.mk
include $(ROOT)/tests/walks/walks.mk

# Scan shift simulation of routed netlists
include $(ROOT)/tests/scan/scan.mk

# Sign-off of both levels
include $(ROOT)/signoff.mk

# Hand-off views of both levels
include $(ROOT)/views.mk

# Frozen outline and pins of both levels against release 1.1
include $(ROOT)/flow/frozen.mk

# Scan, four-state and frozen pin checks of the compact derivative
include $(ROOT)/flow/compact.mk

# Spare cell coverage of both levels
include $(ROOT)/flow/spares.mk

# Input paths to clock gate enables of both levels
include $(ROOT)/flow/gate_enables.mk

# Measurements of cells, power, overflow and hold shift for each release
include $(ROOT)/flow/measure.mk
