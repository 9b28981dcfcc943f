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

# Flat timing of the ECO'd top with the unchanged partition, at SS and FF in both modes
ECO_FLAT := $(ECO_WORK)/flat

.PHONY: eco-flat-timing eco-scan

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(ECO_RESULTS)/6_final FLAT_REPORTS=$(ECO_FLAT)

# Flush every chain of the ECO'd top, through the partition's netlist
eco-scan:
	$(MAKE) --no-print-directory scan-top SCAN_TOP_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_WORK=$(ECO_WORK)/scan

# Pictures of the ECO'd top with the added cells marked, the whole die and a close view
ECO_PICTURES := $(ECO_WORK)/pictures

.PHONY: eco-picture

eco-picture:
	mkdir -p $(ECO_PICTURES)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(ECO_RESULTS)/6_final.def \
	PICTURE_LEFS='$(TOP_MACRO_LEFS)' PICTURE_CELLS=$(ECO_RESULTS)/eco_cells.txt PICTURE_WIDTH=2400 \
	PICTURE_PNG=$(ECO_PICTURES)/pecan_tlu_read_limit_large.png PICTURE_ZOOM_PNG=$(ECO_PICTURES)/pecan_tlu_read_limit_eco_large.png \
	    openroad -exit $(ECO_PATCHES)/picture.tcl > $(ECO_PICTURES)/picture.log 2>&1
	for image in pecan_tlu_read_limit pecan_tlu_read_limit_eco; do \
	    magick $(ECO_PICTURES)/$${image}_large.png -fill none -stroke '#ff3030' -strokewidth 3 \
	        -draw "$$(cat $(ECO_PICTURES)/$${image}_large.png.markers)" -resize 800x $(ECO_PICTURES)/$$image.png || exit 1; \
	done

# Release 1.1 hand-off views: the ECO'd top and release 1.0's partition, written by make views into a folder of
# their own, with the top's abstract and timing views checked against the patched RTL
ECO_VIEWS      := $(ROOT)/build/views_$(ECO_NAME)
ECO_VIEWS_BAD  := $(ECO_WORK)/views_bad
ECO_TOP_VIEWS  := $(ECO_FLOW)/views
ECO_RELEASE    := 1.1 ($(ECO_NAME) ECO on the routed top of release 1.0, partition of release 1.0)
ECO_VIEW_SETTINGS = VIEWS=$(ECO_VIEWS) VIEWS_WORK=$(ECO_WORK)/views VIEWS_TARGET=eco-views \
                    VIEWS_RELEASE='$(ECO_RELEASE)' VIEWS_TOP_RESULTS=$(ECO_RESULTS) \
                    VIEWS_TOP_FROM=build/eco/$(ECO_NAME)/flow VIEWS_TOP_LAYOUT='eco-layout eco-finish' \
                    VIEWS_TOP_TIMING=$(ECO_TOP_VIEWS) VIEWS_RTL_pecan_tlu=$(ECO_SOURCE)/rtl/pecan_tlu.sv

.PHONY: eco-views eco-views-check-bad

eco-views: $(ECO_SOURCE)/patched
	$(MAKE) --no-print-directory views $(ECO_VIEW_SETTINGS)

# Check that the port check against the patched RTL fails on a copy of the ECO'd top's abstract with one pin renamed
eco-views-check-bad: VIEWS_RTL_pecan_tlu := $(ECO_SOURCE)/rtl/pecan_tlu.sv
eco-views-check-bad: $(ECO_SOURCE)/patched
	test -f $(ECO_VIEWS)/MANIFEST || $(MAKE) --no-print-directory eco-views
	rm -rf $(ECO_VIEWS_BAD) && mkdir -p $(ECO_VIEWS_BAD)
	sed -e 's/^  PIN axi_arvalid$$/  PIN axi_arvalid_renamed/' -e 's/^  END axi_arvalid$$/  END axi_arvalid_renamed/' \
	    $(ECO_VIEWS)/pecan_tlu/pecan_tlu.lef > $(ECO_VIEWS_BAD)/pecan_tlu.lef
	$(call view_check_bad,ECO top LEF with axi_arvalid renamed,pecan_tlu,$(ECO_VIEWS)/pecan_tlu/pecan_tlu.lef,$(ECO_VIEWS_BAD)/pecan_tlu.lef,axi_arvalid: missing (output))
	@echo "$@: PASS (the check failed on the edited copy)"

# Four-state run of the ECO'd top's netlist with release 1.0's partition, with READ_LIMIT at 0 and at 4
ECO_FOURSTATE := $(ECO_WORK)/fourstate

.PHONY: eco-fourstate eco-fourstate-bad

eco-fourstate:
	$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
	    FOURSTATE_NETLIST_WORK=$(ECO_FOURSTATE) FOURSTATE_READ_LIMITS='0 4'

# Check that the run fails on a copy of the ECO'd netlist with one register's reset cut
eco-fourstate-bad:
	$(MAKE) --no-print-directory fourstate-netlist-bad FOURSTATE_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
	    FOURSTATE_NETLIST_WORK=$(ECO_FOURSTATE)

# Planted faults for the read limit's assertions, in copies of the patched RTL
ECO_ASSERTION_FAULTS := outstanding-count read-limit

ASSERTIONS_FILE_outstanding-count  := tlu_axi_read_master.sv
ASSERTIONS_EDIT_outstanding-count  := s/retire_q <= rvalid_q & hit_in_flight;/retire_q <= rvalid_q;/
ASSERTIONS_LABEL_outstanding-count := a_outstanding_count
ASSERTIONS_RUN_outstanding-count   := +test=l2_stress +period_ns=0.943

ASSERTIONS_FILE_read-limit  := tlu_axi_read_master.sv
ASSERTIONS_EDIT_read-limit  := s/\(issue_fire \? reached_with_issue : reached_without_issue\)/(outstanding_q >= read_limit)/
ASSERTIONS_LABEL_read-limit := a_read_limit
ASSERTIONS_RUN_read-limit   := +test=start_pending +period_ns=0.943

.PHONY: eco-assertions

eco-assertions: eco-source
	$(MAKE) --no-print-directory assertions ASSERTIONS_SOURCE=$(ECO_SOURCE) ASSERTIONS_BUILD=$(ECO_WORK)/assertions \
	    ASSERTIONS_FAULTS='$(ECO_ASSERTION_FAULTS)'
