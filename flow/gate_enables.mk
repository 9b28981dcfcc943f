# Input paths to clock gate enables of both levels

ENABLES_SCRIPT := $(ROOT)/flow/common/gate_enable_paths.tcl
ENABLES_WORK   ?= $(BUILD)/gate_enables
ENABLES_CELLS   = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
                    asap7sc7p5t_28_SL_1x_220121a,$(PLATFORM_LEF)/$(lef).lef)

# Netlists to check, by default the current build's synthesis
ENABLES_QUADRANT_NETLIST ?= $(QUADRANT_SYNTH)/tlu_quadrant.v
ENABLES_TOP_NETLIST      ?= $(TOP_SYNTH)/pecan_tlu.v

# The partitions are boxes at the top, with the ports of the partition's netlist. Their timing view would add no
# path, because it holds clocked arcs only, but it can be named here.
ENABLES_PARTITION_NETLIST ?= $(ENABLES_QUADRANT_NETLIST)
ENABLES_PARTITION_LIBERTY ?=

# What each level reads beside its netlist
ENABLES_LEFS_tlu_quadrant    = $(ENABLES_CELLS) $(PLATFORM_LEF)/fakeram7_128x64.lef
ENABLES_LIBERTY_tlu_quadrant = $(SLOW_LIBERTY) $(ASAP7_LIB)/fakeram7_128x64.lib
ENABLES_LEFS_pecan_tlu       = $(ENABLES_CELLS) $(PLATFORM_LEF)/fakeram7_64x256.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef
ENABLES_LIBERTY_pecan_tlu    = $(SLOW_LIBERTY) $(TOP_SRAM_LIBERTY) $(ENABLES_PARTITION_LIBERTY)
ENABLES_BOXES_pecan_tlu      = $(ENABLES_PARTITION_NETLIST)

# $(call gate_enables,LEVEL,NETLIST,WORK)
define gate_enables
	mkdir -p $(3); \
	ENABLES_TOP=$(1) ENABLES_NETLIST=$(2) ENABLES_WORK=$(3) ENABLES_SDC=$(ROOT)/constraints/$(1).sdc \
	ENABLES_LEFS='$(ENABLES_LEFS_$(1))' ENABLES_LIBERTY='$(ENABLES_LIBERTY_$(1))' ENABLES_BOXES='$(ENABLES_BOXES_$(1))' \
	$(call layout_session,$(ENABLES_SCRIPT),1) > $(3)/enables.log 2>&1; status=$$?; \
	grep '^gate enables:' $(3)/enables.log; \
	if ! tail -n 1 $(3)/enables.log | grep -q '^gate enables: \(PASS\|FAIL\)'; then \
	    tail -n 5 $(3)/enables.log; echo "gate enables: FAIL (the run stopped, log $(3)/enables.log)"; exit 1; \
	fi; \
	exit $$status
endef

.PHONY: check-gate-enables-quadrant check-gate-enables-top check-gate-enables-bad

check-gate-enables-quadrant:
	$(call gate_enables,tlu_quadrant,$(ENABLES_QUADRANT_NETLIST),$(ENABLES_WORK)/tlu_quadrant)

check-gate-enables-top:
	$(call gate_enables,pecan_tlu,$(ENABLES_TOP_NETLIST),$(ENABLES_WORK)/pecan_tlu)

# Check that the check rejects a copy of the partition's netlist in which one clock gate's enable is joined to a
# data input, and for that reason alone: the copy must list that path and no other that the netlist as it is lacks
ENABLES_BAD_GATE ?= u_read_port.u_output_gate.u_cell
ENABLES_BAD_PORT ?= read_req_valid
ENABLES_BAD      := $(ENABLES_WORK)/bad

check-gate-enables-bad:
	mkdir -p $(ENABLES_BAD)
	perl -0777 -p -e 'BEGIN { $$gate = quotemeta(q(\$(ENABLES_BAD_GATE))) }' \
	    -e '$$joined = s/(ICG\w+ $$gate\s+\((?:(?!\);).)*?\.ENA\()[^)]*\)/$${1}$(ENABLES_BAD_PORT))/s;' \
	    -e 'END { exit($$joined ? 0 : 1) }' $(ENABLES_QUADRANT_NETLIST) > $(ENABLES_BAD)/tlu_quadrant.v
	! cmp -s $(ENABLES_QUADRANT_NETLIST) $(ENABLES_BAD)/tlu_quadrant.v
	@( $(call gate_enables,tlu_quadrant,$(ENABLES_QUADRANT_NETLIST),$(ENABLES_BAD)/as_is) ) > $(ENABLES_BAD)/as_is.log; \
	if ! tail -n 1 $(ENABLES_BAD)/as_is.log | grep -q '^gate enables: \(PASS\|FAIL,\)'; then \
	    cat $(ENABLES_BAD)/as_is.log; echo "check-gate-enables-bad: the netlist as it is was not checked FAIL"; exit 1; \
	fi; \
	if ( $(call gate_enables,tlu_quadrant,$(ENABLES_BAD)/tlu_quadrant.v,$(ENABLES_BAD)/joined) ) > $(ENABLES_BAD)/joined.log; then \
	    cat $(ENABLES_BAD)/joined.log; echo "check-gate-enables-bad: the joined enable passed the check FAIL"; exit 1; \
	fi; \
	grep '^gate enables: \(path\|FAIL\)' $(ENABLES_BAD)/joined.log | sed 's/^/  /'; \
	added=$$(comm -13 <(cut -f 1,2 $(ENABLES_BAD)/as_is/paths.tsv | sort) <(cut -f 1,2 $(ENABLES_BAD)/joined/paths.tsv | sort)); \
	if [ "$$added" != "$$(printf '%s\t%s' $(ENABLES_BAD_PORT) $(ENABLES_BAD_GATE)/ENA)" ] || \
	        ! tail -n 1 $(ENABLES_BAD)/joined.log | grep -q '^gate enables: FAIL, [0-9]* paths\? from'; then \
	    echo "check-gate-enables-bad: the joined enable failed the check for another reason FAIL"; exit 1; \
	fi; \
	echo "check-gate-enables-bad: $(ENABLES_BAD_PORT) joined to $(ENABLES_BAD_GATE)/ENA caught by the check PASS"
