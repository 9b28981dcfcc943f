# Synthesis and layout tools

GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VT_TAGS   := LVT RVT SLVT
SLOW_LIBERTY := $(foreach vt,$(VT_TAGS), \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# Cells that synthesis leaves alone at the top: the platform's list, but for the inverting gates of the xp5 and
# xp67 sizes, which take the inversion of a flop's QN into the gates that read it. The xp33, xp25 and xp2 sizes,
# the small inverters and the delay cells stay barred: with them free too the top's global route ran 1,116 tracks
# over. The partition keeps the platform's list, where the freed sizes gave more inverters behind flops, not fewer.
SYNTH_DONT_USE_pecan_tlu := *x1p*_ASAP7* *xp33*_ASAP7* *xp25*_ASAP7* *xp2_ASAP7* INVxp* HB*xp* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx*

# Synthesis: $(call synthesize,TOP,SOURCES,SDC,RESULTS,PARAMETERS,BLACKBOXES,MACRO_LIBERTY)
define synthesize
	SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_RESULTS='$(4)' \
	SYNTH_PARAMETERS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_MACRO_LIBERTY='$(7)' \
	SYNTH_LIBERTY='$(SLOW_LIBERTY)' SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE='$(SYNTH_DONT_USE_$(1))' \
	$(GATESYN) $(ROOT)/tools/synth.tcl 2>&1 | tee $(4)/synth.log; test $${PIPESTATUS[0]} -eq 0
endef

# Layout through the stock flow: $(call layout,CONFIG,WORK,NETLIST,SDC,TARGET,CORES)
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx*
define layout
	mkdir -p $(2)/results/asap7/$(notdir $(2))/base
	rm -f $(2)/results/asap7/$(notdir $(2))/base/1_synth.* $(2)/results/asap7/$(notdir $(2))/base/[23]_*
	cp -p $(3) $(2)/results/asap7/$(notdir $(2))/base/1_2_yosys.v
	cp -p $(4) $(2)/results/asap7/$(notdir $(2))/base/1_2_yosys.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_HOME=$(FLOW_HOME) \
	    OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(3) NUM_CORES=$(6) \
	    DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	    -o $(2)/results/asap7/$(notdir $(2))/base/1_2_yosys.v \
	    -o $(2)/results/asap7/$(notdir $(2))/base/1_2_yosys.sdc \
	    $(5)
endef

# A project script in a layout session of its own, which prints to standard output:
# $(call layout_session,SCRIPT,THREADS)
define layout_session
$(LAYPNR) -threads $(2) -exit $(1)
endef

# Placed timing: $(call placed_timing,DATABASE,SDC,REPORTS,EXTRA_LIBERTY)
define placed_timing
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TIMING_DB=$(1) TIMING_SDC=$(2) TIMING_REPORTS=$(3) \
	TIMING_LIBERTY='$(SLOW_LIBERTY) $(4)' \
	$(LAYPNR) -exit $(ROOT)/flow/common/placed_timing.tcl 2>&1 | tee $(3)/timing.log
endef

# Picture of a placed database: $(call picture,DATABASE,OUTPUT_STEM,MACRO_LEFS)
define picture
	EXPORT_DB=$(1) EXPORT_DEF=$(2).def $(LAYPNR) -exit $(ROOT)/flow/common/write_def.tcl > $(2).def.log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(2).def PICTURE_PNG=$(2).png \
	PICTURE_LEFS='$(3)' openroad -exit $(ROOT)/flow/common/picture.tcl > $(2).png.log 2>&1
endef

# One stage of the stock flow on existing results: $(call flow_step,CONFIG,WORK,NETLIST,TARGET,CORES)
define flow_step
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_HOME=$(FLOW_HOME) \
	    OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(3) NUM_CORES=$(5) \
	    DONT_USE_CELLS='$(FLOW_DONT_USE)' $(4)
endef

# Placement gate: $(call placement_gate,DATABASE,SDC,EXTRA_LIBERTY)
define placement_gate
	GATE_DB=$(1) GATE_SDC=$(2) GATE_LIBERTY='$(SLOW_LIBERTY) $(3)' $(LAYPNR) -exit $(ROOT)/flow/common/placement_gate.tcl
endef

# Floorplan and scan check: $(call floorplan_check,DATABASE,CONFIG)
define floorplan_check
	CHECK_DB=$(1) CHECK_CONFIG=$(2) $(LAYPNR) -exit $(ROOT)/flow/common/floorplan_check.tcl
endef

# Equivalence of a placed netlist with the RTL: $(call equivalence,TOP,SOURCES,DATABASE,WORK,MACRO_LIBERTY)
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs in in/.
EQCHECK ?= eqcheck
comma := ,
empty :=
space := $(empty) $(empty)
define equivalence
	rm -rf $(4) && mkdir -p $(4)/in
	NETLIST_DB=$(3) NETLIST_VERILOG=$(4)/in/net.v $(LAYPNR) -exit $(ROOT)/flow/common/functional_netlist.tcl
	$(GATESYN) ref --top $(1) $(foreach lib,$(SLOW_LIBERTY) $(5),--lib $(lib)) --remove-port scan_out \
	    --findings $(4)/in/findings.txt -o $(4)/in/ref.v $(2)
	{ cat $(ROOT)/tools/eqcheck_$(1).yaml; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(SLOW_LIBERTY) $(5)))]"; \
	  echo "threads: $(THREADS)"; } > $(4)/job.yaml
	cd $$(readlink -f $(4)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -n 5 $(4)/run.log; \
	if [ $$status -eq 0 ]; then echo "equivalence: $(1) after layout against its RTL PASS"; \
	else echo "equivalence: $(1) after layout against its RTL FAIL (eqcheck exit $$status)"; fi; \
	exit $$status
endef

# Equivalence of a synthesized netlist with the RTL, partitions as boxes:
# $(call netlist_equivalence,TOP,SOURCES,NETLIST,WORK,MACRO_LIBERTY,BLACKBOXES)
define netlist_equivalence
	rm -rf $(4) && mkdir -p $(4)/in
	cp $(3) $(4)/in/net.v
	$(GATESYN) ref --top $(1) $(foreach lib,$(SLOW_LIBERTY) $(5),--lib $(lib)) $(foreach box,$(6),--blackbox $(box)) \
	    --findings $(4)/in/findings.txt -o $(4)/in/ref.v $(2)
	{ cat $(ROOT)/tools/eqcheck_$(1).yaml; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(SLOW_LIBERTY) $(5)))]"; \
	  echo "threads: $(THREADS)"; } > $(4)/job.yaml
	cd $$(readlink -f $(4)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -n 5 $(4)/run.log; \
	if [ $$status -eq 0 ]; then echo "equivalence: $(1) after synthesis against its RTL PASS"; \
	else echo "equivalence: $(1) after synthesis against its RTL FAIL (eqcheck exit $$status)"; fi; \
	exit $$status
endef

# DEF of a database, for sign-off's early run: $(call write_def,DATABASE,DEF)
define write_def
	EXPORT_DB=$(1) EXPORT_DEF=$(2) $(LAYPNR) -exit $(ROOT)/flow/common/write_def.tcl > $(2).log 2>&1
endef

# Timing view of a finished level, one corner a session, with its abstract where ABSTRACT_LEF is given and the
# constraints in MODE where it is given (the partition's views leave it out and take their layout mode):
# $(call timing_view,DATABASE,SPEF,SDC,LIBERTY,LIBRARY_NAME,VIEW_LIB,ABSTRACT_LEF,MODE)
define timing_view
	VIEW_DB=$(1) VIEW_SPEF=$(2) VIEW_SDC=$(3) VIEW_LIBERTY='$(4)' VIEW_LIBRARY=$(5) VIEW_LIB=$(6) VIEW_LEF='$(7)' \
	VIEW_MODE='$(8)' \
	$(LAYPNR) -exit $(ROOT)/flow/common/timing_view.tcl 2>&1 | tee $(6).log; test $${PIPESTATUS[0]} -eq 0
endef

# Picture of a placed database about WIDTH pixels wide: $(call small_picture,DATABASE,OUTPUT_STEM,MACRO_LEFS,WIDTH)
# The viewer leaves out cells narrower than a pixel, so the layout is drawn at three times the width and shrunk.
define small_picture
	EXPORT_DB=$(1) EXPORT_DEF=$(2).def $(LAYPNR) -exit $(ROOT)/flow/common/write_def.tcl > $(2).def.log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(2).def PICTURE_PNG=$(2)_large.png \
	PICTURE_WIDTH=$$(( 3 * $(4) )) PICTURE_LEFS='$(3)' openroad -exit $(ROOT)/flow/common/picture.tcl > $(2).png.log 2>&1
	magick $(2)_large.png -resize $(4)x $(2).png
endef

# One stage of the stock flow with a cell list of its own: $(call flow_step_cells,CONFIG,WORK,NETLIST,TARGET,CORES,DONT_USE)
define flow_step_cells
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_HOME=$(FLOW_HOME) \
	    OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(3) NUM_CORES=$(5) \
	    DONT_USE_CELLS='$(6)' $(4)
endef

# Four-state simulation of a bench: $(call four_state_sim,FILE_LIST,TOP,SEED,LOG)
# The file list holds paths relative to itself, and the seed also goes to the bench as +seed for its report.
POPPY ?= poppy
define four_state_sim
	$(POPPY) sim -F $(1) --top $(2) --seed $(3) +seed=$(3) --timescale 1ns/1ps --threads 1 2>&1 | tee $(4); test $${PIPESTATUS[0]} -eq 0
endef

# Testbench run for the planted faults of the RTL's assertions: $(call bench_sim,FILE_LIST,TOP,ARGUMENTS,LOG)
# The list holds whole paths. A failed immediate assertion prints FILE:LINE and BENCH_ASSERTION_FAILED; the
# simulator's exit code does not tell a failed bench, so the caller reads the log.
BENCH_ASSERTION_FAILED := immediate assertion failed
define bench_sim
	$(POPPY) sim -F $(1) --top $(2) --timescale 1ns/1ps --threads 1 $(3) > $(4) 2>&1 || true
endef

# Top floorplan check: $(call top_floorplan_check,DATABASE,CONFIG)
define top_floorplan_check
	CHECK_DB=$(1) CHECK_CONFIG=$(2) $(LAYPNR) -exit $(ROOT)/flow/common/top_floorplan_check.tcl
endef

# Flat timing of the top with its partitions, one corner and mode a session, with FLAT_EXTRA_SDC read after the
# top's constraints:
FLAT_EXTRA_SDC ?=
# $(call flat_timing,CORNER,MODE,LIBERTY,TOP_NETLIST,TOP_SPEF,PARTITION_NETLIST,PARTITION_SPEF,PARTITION_SDC,REPORTS,SKEW_LIMIT_PS)
define flat_timing
	mkdir -p $(9)
	FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBERTY='$(3)' FLAT_TOP_NETLIST=$(4) FLAT_TOP_SPEF=$(5) \
	FLAT_PARTITION_NETLIST=$(6) FLAT_PARTITION_SPEF=$(7) FLAT_PARTITION_SDC=$(8) FLAT_REPORTS=$(9) \
	FLAT_SKEW_LIMIT=$(10) FLAT_SDC=$(ROOT)/constraints/pecan_tlu.sdc FLAT_EXTRA_SDC=$(FLAT_EXTRA_SDC) \
	$(LAYPNR) -exit $(ROOT)/flow/common/flat_timing.tcl > $(9)/flat.log 2>&1; status=$$?; \
	cat $(9)/summary.txt; \
	if [ $$status -ne 0 ]; then tail -n 5 $(9)/flat.log; echo "flat: $(1) $(2) FAIL (the run stopped)"; exit 1; fi; \
	grep -q '^flat: $(1) $(2) PASS' $(9)/summary.txt
endef

# Scan shift simulation: the scan test fills in its file list and thread count
# Registers start at 0, so the outputs are known before the first pattern bit comes out.
SCAN_SIMULATOR = $(POPPY) sim -F {list} --top scan_shift_tb --x-initial 0 --threads {threads}

# Cells of the top by unit and kind, one database a session: $(call cell_counts,DATABASE,TABLE,TITLE)
# The count is plain Tcl and runs on one thread; its log lies beside the table.
define cell_counts
	COUNTS_DB=$(1) COUNTS_TABLE=$(2) COUNTS_TITLE='$(3)' \
	$(LAYPNR) -threads 1 -exit $(ROOT)/flow/pecan_tlu/cell_counts.tcl 2>&1 | tee $(basename $(2)).log; test $${PIPESTATUS[0]} -eq 0
endef

# Copy of a database with cells added, unplaced and unconnected: $(call stray_cells,DATABASE,OUTPUT,NAME_MASTER_PAIRS)
define stray_cells
	STRAY_DB=$(1) STRAY_OUTPUT=$(2) STRAY_CELLS='$(3)' $(LAYPNR) -threads 1 -exit $(ROOT)/flow/pecan_tlu/stray_cells.tcl
endef

# Abstract of the finished top with supply pins made in the session from the supply nets' wiring on one layer;
# the database is read only: $(call supply_abstract,DATABASE,LEF,SUPPLY_LAYER)
define supply_abstract
	ABSTRACT_DB=$(1) ABSTRACT_LEF=$(2) ABSTRACT_SUPPLY_LAYER=$(3) \
	$(LAYPNR) -exit $(ROOT)/flow/pecan_tlu/abstract.tcl > $(2).log 2>&1; status=$$?; \
	grep '^abstract:' $(2).log; \
	if [ $$status -ne 0 ]; then tail -n 5 $(2).log; echo "abstract: FAIL (the run stopped)"; exit 1; fi
endef

# Constraints of one mode written from a session with the slow and fast corners, the finished layout and its
# wires, checked for the mode's case analysis (PORT VALUE pairs):
# $(call mode_sdc,DATABASE,SPEF,SLOW_LIBERTY,FAST_LIBERTY,CONSTRAINTS,MODE,CASE,SDC)
define mode_sdc
	MODE_DB=$(1) MODE_SPEF=$(2) MODE_SLOW_LIBERTY='$(3)' MODE_FAST_LIBERTY='$(4)' MODE_CONSTRAINTS=$(5) \
	MODE_NAME=$(6) MODE_CASE='$(7)' MODE_SDC=$(8) \
	$(LAYPNR) -exit $(ROOT)/flow/common/mode_sdc.tcl > $(8).log 2>&1; status=$$?; \
	grep -E '^(sdc:|worst slack)' $(8).log; \
	if [ $$status -ne 0 ]; then tail -n 5 $(8).log; echo "sdc: $(6) FAIL (the run stopped)"; exit 1; fi
endef

# Hold requirement of an input port group at the fast corner, part by part:
# $(call hold_parts,DATABASE,SPEF,SDC,LIBERTY,PORT_PATTERN,TABLE)
define hold_parts
	PARTS_DB=$(1) PARTS_SPEF=$(2) PARTS_SDC=$(3) PARTS_LIBERTY='$(4)' PARTS_PORTS='$(5)' PARTS_OUTPUT=$(6) \
	$(LAYPNR) -threads 2 -exit $(ROOT)/flow/common/hold_parts.tcl 2>&1 | tee $(basename $(6)).log; test $${PIPESTATUS[0]} -eq 0
endef
