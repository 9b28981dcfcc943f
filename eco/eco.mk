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
