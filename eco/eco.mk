# Release 1.3 isolated tiles, an ECO on the spare cells of the routed top

ECO_NAME      := isolate
ECO_WORK      := $(ROOT)/build/eco/$(ECO_NAME)
ECO_SOURCE    := $(ECO_WORK)/source
ECO_SYNTH     := $(ECO_WORK)/synth
ECO_PATCHES   := $(ROOT)/eco/$(ECO_NAME)
ECO_RTL_PATCH := $(ECO_PATCHES)/rtl.patch
ECO_TB_PATCH  := $(ECO_PATCHES)/tb.patch

.PHONY: eco-source eco-synth

# Patch a copy of the RTL and the testbench; rtl/ and tb/ stay as release 1.2 has them
eco-source: $(ECO_SOURCE)/patched

$(ECO_SOURCE)/patched: $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/rtl/*/*.sv $(ROOT)/tb/*.sv $(ROOT)/tb/*/*.sv) $(wildcard $(ECO_PATCHES)/*.patch)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ECO_SOURCE)/
	cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	if [ -f $(ECO_TB_PATCH) ]; then cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch < $(ECO_TB_PATCH); fi
	touch $@

# Sources of the patched copy, the same files as rtl/ since the patch adds none
ECO_TOP_SOURCES := $(patsubst $(ROOT)/rtl/%,$(ECO_SOURCE)/rtl/%,$(wildcard $(ROOT)/rtl/*.sv))

# Reference netlist of the patched top, synthesized as synth-top does, for the ECO and the equivalence check
eco-synth: $(ECO_SYNTH)/pecan_tlu.v

$(ECO_SYNTH)/pecan_tlu.v: $(ECO_SOURCE)/patched $(ROOT)/constraints/pecan_tlu.sdc $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk
	mkdir -p $(ECO_SYNTH)
	$(call synthesize,pecan_tlu,$(ECO_TOP_SOURCES),$(ROOT)/constraints/pecan_tlu.sdc,$(ECO_SYNTH),,tlu_quadrant,$(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib)

# Hooks of the patch table on the base's routed netlist
# The script also models the table on that netlist and compares every register's next state with the reference,
# so that a wrong table stops here rather than at the equivalence check of the routed result.
ECO_TABLE   := $(ECO_PATCHES)/patch.txt
ECO_HOOKS   := $(ECO_WORK)/hooks.tcl
ECO_LIBERTY := $(SLOW_LIBERTY) $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib
ECO_MASTERS := NAND2=NAND2xp5_ASAP7_75t_R,NOR2=NOR2xp67_ASAP7_75t_R,AND2=AND2x2_ASAP7_75t_R,INV=INVx1_ASAP7_75t_R,BUF=BUFx2_ASAP7_75t_R,BUFX4=BUFx4_ASAP7_75t_R,AOI22=AOI22xp5_ASAP7_75t_R,OAI22=OAI22xp5_ASAP7_75t_R,XOR2=XOR2xp5_ASAP7_75t_R,FLOP=SDFHx1_ASAP7_75t_R
ECO_HOOKS_RUN = python3 $(ECO_PATCHES)/hooks.py $(TOP_RESULTS)/6_final.v $(ECO_SYNTH)/pecan_tlu.v $(1) $(2) \
                --masters $(ECO_MASTERS) --liberty $(ECO_LIBERTY)

.PHONY: eco-hooks eco-hooks-bad

eco-hooks: $(ECO_HOOKS)

$(ECO_HOOKS): $(ECO_SYNTH)/pecan_tlu.v $(TOP_RESULTS)/6_final.v $(ECO_TABLE) $(ECO_PATCHES)/hooks.py
	mkdir -p $(ECO_WORK)
	$(call ECO_HOOKS_RUN,$(ECO_TABLE),$@.new) 2>&1 | tee $(ECO_WORK)/hooks.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.new $@

# Check that the table's check fails on a copy whose offer gate reads start_isolate in place of the held flag
eco-hooks-bad: $(ECO_SYNTH)/pecan_tlu.v
	mkdir -p $(ECO_WORK)/bad
	sed 's/^\(gate AND2  offer_fire .* B=flop:\)isolate_hold /\1start_isolate /' \
	    $(ECO_TABLE) > $(ECO_WORK)/bad/patch.txt
	! cmp -s $(ECO_TABLE) $(ECO_WORK)/bad/patch.txt
	@if $(call ECO_HOOKS_RUN,$(ECO_WORK)/bad/patch.txt,$(ECO_WORK)/bad/hooks.tcl) > $(ECO_WORK)/bad/hooks.log 2>&1; then \
	    echo "eco-hooks-bad: FAIL (the table check passed a wrong offer gate)"; exit 1; fi; \
	grep 'hooks: mismatch' $(ECO_WORK)/bad/hooks.log | head -5 | sed 's/^/  /'; \
	if ! grep -q 'u_tile_control.tiles_started_q.*next state differs' $(ECO_WORK)/bad/hooks.log; then \
	    echo "eco-hooks-bad: FAIL (the table check failed for another reason)"; exit 1; fi; \
	echo "eco-hooks-bad: PASS (the table check failed on the wrong offer gate)"

# The ECO stage on the base's routed top, then the flow's final report and layout stream
# The stage writes the filled database, since the fill stays as the base has it.
ECO_FLOW    := $(ECO_WORK)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/pecan_tlu/$(ECO_NAME)

.PHONY: eco-layout eco-finish eco

eco-layout: $(ECO_HOOKS)
	rm -rf $(ECO_FLOW) && mkdir -p $(ECO_RESULTS)
	ECO_START_DB=$(TOP_RESULTS)/6_final.odb ECO_HOOKS=$(ECO_HOOKS) ECO_TABLE=$(ECO_TABLE) ECO_SDC_FILE=$(ROOT)/constraints/pecan_tlu_isolate.sdc \
	    $(call flow_step,$(TOP_CONFIG),$(ECO_FLOW),$(TOP_NETLIST),run RUN_SCRIPT=$(ECO_PATCHES)/stage.tcl FLOW_VARIANT=$(ECO_NAME),$(CORES))
	test -f $(ECO_RESULTS)/6_1_fill.odb

eco-finish:
	$(call flow_step,$(TOP_CONFIG),$(ECO_FLOW),$(TOP_NETLIST),do-6_report do-gds FLOW_VARIANT=$(ECO_NAME),$(CORES))
	test -f $(ECO_RESULTS)/6_final.gds

eco: eco-layout eco-finish

# Flat timing of the ECO'd top with the base's partition, at SS and FF in both modes
ECO_FLAT := $(ECO_WORK)/flat

.PHONY: eco-flat-timing eco-scan eco-fourstate eco-views eco-picture

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(ECO_RESULTS)/6_final FLAT_REPORTS=$(ECO_FLAT) FLAT_EXTRA_SDC=$(ROOT)/constraints/pecan_tlu_isolate.sdc

# Shift through every chain of the ECO'd top, the new registers among them, through the partition's netlist
eco-scan:
	$(MAKE) --no-print-directory scan-top SCAN_TOP_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_WORK=$(ECO_WORK)/scan

# Four-state runs of the ECO'd top's netlist with the base's partition, at ISOLATE 0 and 1
eco-fourstate:
	$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
	    FOURSTATE_NETLIST_WORK=$(ECO_WORK)/fourstate_isolate_0 FOURSTATE_READ_LIMITS='0 4'
	$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
	    FOURSTATE_NETLIST_WORK=$(ECO_WORK)/fourstate_isolate_1 FOURSTATE_READ_LIMITS='0 4' FOURSTATE_PLUSARGS=+isolate=1

# Hand-off views of the ECO'd top and the base's partition, in a folder of their own, with the top's abstract and
# timing views checked against the patched RTL and the spares that the change took marked in the manifest
ECO_VIEWS := $(ROOT)/build/views_$(ECO_NAME)

eco-views: $(ECO_SOURCE)/patched
	$(MAKE) --no-print-directory views VIEWS=$(ECO_VIEWS) VIEWS_WORK=$(ECO_WORK)/views VIEWS_TARGET=eco-views \
	    VIEWS_RELEASE='1.3 (ISOLATE in metal on the base top; base partition)' VIEWS_TOP_RESULTS=$(ECO_RESULTS) \
	    VIEWS_TOP_FROM=build/eco/$(ECO_NAME)/flow VIEWS_TOP_LAYOUT='eco-layout eco-finish' VIEWS_TOP_TIMING=$(ECO_FLOW)/views \
	    VIEWS_RTL_pecan_tlu=$(ECO_SOURCE)/rtl/pecan_tlu.sv VIEWS_SPARES_USED=$(ECO_RESULTS)/eco_spares.txt

# Picture of the ECO'd top with the spares that the change took circled
ECO_PICTURES := $(ECO_WORK)/pictures

eco-picture:
	mkdir -p $(ECO_PICTURES)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(ECO_RESULTS)/6_final.def \
	PICTURE_PNG=$(ECO_PICTURES)/pecan_tlu_isolate_large.png PICTURE_WIDTH=2400 PICTURE_LEFS='$(TOP_MACRO_LEFS)' \
	PICTURE_SPARES=$(ECO_RESULTS)/eco_spares.txt PICTURE_MARK_WIDTH=800 PICTURE_MARK_RADIUS=3 \
	    openroad -exit $(ROOT)/flow/common/picture.tcl > $(ECO_PICTURES)/picture.log 2>&1
	grep '^picture:' $(ECO_PICTURES)/picture.log
	magick $(ECO_PICTURES)/pecan_tlu_isolate_large.png -resize 800x -fill none -stroke '#ff3030' -strokewidth 2 \
	    -draw "$$(cat $(ECO_PICTURES)/pecan_tlu_isolate_large.png.markers)" $(ECO_PICTURES)/pecan_tlu_isolate.png
