# Pecan-TLU build

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build/flow
SHELL := /bin/bash
CORES ?= 8

include $(ROOT)/tools/tools.mk

# Design sources
QUADRANT_DEPTH   ?= 4
QUADRANT_SOURCES ?= $(ROOT)/rtl/tlu_quadrant.sv $(ROOT)/rtl/tlu_fill_input.sv $(ROOT)/rtl/tlu_pointer_expand.sv \
                    $(ROOT)/rtl/tlu_write_queue.sv $(ROOT)/rtl/tlu_buffer_state.sv $(ROOT)/rtl/tlu_read_port.sv \
                    $(ROOT)/rtl/tlu_bank_ram.sv $(ROOT)/rtl/tlu_clock_gate.sv
TOP_SOURCES      ?= $(wildcard $(ROOT)/rtl/*.sv)

QUADRANT_SYNTH   := $(BUILD)/tlu_quadrant/synth
QUADRANT_RESULTS := $(BUILD)/tlu_quadrant/results/asap7/tlu_quadrant/base
TOP_SYNTH        := $(BUILD)/pecan_tlu/synth
TOP_RESULTS      := $(BUILD)/pecan_tlu/results/asap7/pecan_tlu/base
PLATFORM_LEF     := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: synth-quadrant place-quadrant abstract-quadrant timing-quadrant synth-top place-top timing-top

# Quadrant partition
synth-quadrant: $(QUADRANT_SYNTH)/tlu_quadrant.v

$(QUADRANT_SYNTH)/tlu_quadrant.v: $(QUADRANT_SOURCES) $(ROOT)/constraints/tlu_quadrant.sdc $(ROOT)/tools/synth.tcl
	mkdir -p $(QUADRANT_SYNTH)
	$(call synthesize,tlu_quadrant,$(QUADRANT_SOURCES),$(ROOT)/constraints/tlu_quadrant.sdc,$(QUADRANT_SYNTH),WRITE_QUEUE_DEPTH=$(QUADRANT_DEPTH),,$(ASAP7_LIB)/fakeram7_128x64.lib)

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

$(TOP_SYNTH)/pecan_tlu.v: $(TOP_SOURCES) $(ROOT)/constraints/pecan_tlu.sdc $(ROOT)/tools/synth.tcl
	mkdir -p $(TOP_SYNTH)
	$(call synthesize,pecan_tlu,$(TOP_SOURCES),$(ROOT)/constraints/pecan_tlu.sdc,$(TOP_SYNTH),,tlu_quadrant,$(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib)

place-top: $(TOP_SYNTH)/pecan_tlu.v
	test -f $(QUADRANT_RESULTS)/tlu_quadrant.lef || $(MAKE) abstract-quadrant
	$(call layout,$(ROOT)/flow/pecan_tlu/config.mk,$(BUILD)/pecan_tlu,$(TOP_SYNTH)/pecan_tlu.v,$(ROOT)/constraints/pecan_tlu.sdc,place,$(CORES))

timing-top:
	mkdir -p $(BUILD)/pecan_tlu/timing
	$(call placed_timing,$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/3_place.sdc,$(BUILD)/pecan_tlu/timing,$(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib $(QUADRANT_RESULTS)/tlu_quadrant_typ.lib)
	$(call picture,$(TOP_RESULTS)/3_place.odb,$(BUILD)/pecan_tlu/timing/placed,$(QUADRANT_RESULTS)/tlu_quadrant.lef $(PLATFORM_LEF)/fakeram7_64x256.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef)
