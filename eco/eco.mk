# Release 1.1 read limit, an ECO on release 1.0's routed top

ECO_NAME      := read_limit
ECO_WORK      := $(ROOT)/build/eco/$(ECO_NAME)
ECO_SOURCE    := $(ECO_WORK)/source
ECO_SYNTH     := $(ECO_WORK)/synth
ECO_PATCHES   := $(ROOT)/eco/$(ECO_NAME)
ECO_RTL_PATCH := $(ECO_PATCHES)/rtl.patch
ECO_TB_PATCH  := $(ECO_PATCHES)/tb.patch

.PHONY: eco-source eco-synth

# Patch a copy of the RTL and the testbench; rtl/ and tb/ stay as release 1.0 has them
eco-source: $(ECO_SOURCE)/patched

$(ECO_SOURCE)/patched: $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/rtl/*/*.sv $(ROOT)/tb/*.sv $(ROOT)/tb/*/*.sv) $(wildcard $(ECO_PATCHES)/*.patch)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ECO_SOURCE)/
	cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	if [ -f $(ECO_TB_PATCH) ]; then cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch < $(ECO_TB_PATCH); fi
	touch $@

# Reference netlist of the patched top, for the cones and the equivalence check
eco-synth: $(ECO_SYNTH)/pecan_tlu.v

$(ECO_SYNTH)/pecan_tlu.v: $(ECO_SOURCE)/patched $(ROOT)/constraints/pecan_tlu.sdc $(ROOT)/tools/synth.tcl
	mkdir -p $(ECO_SYNTH)
	$(call synthesize,pecan_tlu,$(wildcard $(ECO_SOURCE)/rtl/*.sv),$(ROOT)/constraints/pecan_tlu.sdc,$(ECO_SYNTH),,tlu_quadrant,$(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib)

# Cone edits: the new and changed registers' cones, taken from the reference netlist
ECO_START   := $(TOP_RESULTS)
ECO_FLOW    := $(ECO_WORK)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/pecan_tlu/$(ECO_NAME)
ECO_EDITS   := $(ECO_WORK)/cone_edits.tcl
ECO_LIBERTY := $(foreach kind,SEQ INVBUF SIMPLE AO OA,$(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(kind)_$(vt)_SS_*))) \
               $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib $(BUILD)/tlu_quadrant/views/tlu_quadrant_slow.lib

.PHONY: eco-edits eco-layout eco-finish eco

eco-edits: $(ECO_EDITS)

$(ECO_EDITS): $(ECO_SYNTH)/pecan_tlu.v $(ECO_START)/6_final.v $(ECO_PATCHES)/cones.py
	python3 $(ECO_PATCHES)/cones.py $(ECO_SYNTH)/pecan_tlu.v $(ECO_START)/6_final.v $@ --liberty $(ECO_LIBERTY) \
	    2>&1 | tee $(ECO_WORK)/cone_edits.log; test $${PIPESTATUS[0]} -eq 0

# The ECO stage on release 1.0's routed database, then the flow's final report and layout stream
eco-layout: $(ECO_EDITS)
	mkdir -p $(ECO_RESULTS)
	ECO_START_DB=$(ECO_START)/6_final.odb ECO_EDITS=$(ECO_EDITS) \
	    $(call flow_step,$(TOP_CONFIG),$(ECO_FLOW),$(TOP_NETLIST),run RUN_SCRIPT=$(ECO_PATCHES)/stage.tcl FLOW_VARIANT=$(ECO_NAME),$(CORES))
	test -f $(ECO_RESULTS)/5_route.odb

eco-finish:
	$(call flow_step,$(TOP_CONFIG),$(ECO_FLOW),$(TOP_NETLIST),do-finish do-gds FLOW_VARIANT=$(ECO_NAME),$(CORES))

eco: eco-layout eco-finish
