# Measurements of cells, power, IR drop, overflow and hold of both levels

include $(ROOT)/tools/measure.mk

MEASURE_LABEL            ?= current
MEASURE_OUT              := $(ROOT)/build/measure/$(MEASURE_LABEL)
MEASURE_QUADRANT_LAYOUT  ?= $(QUADRANT_RESULTS)
MEASURE_TOP_LAYOUT       ?= $(TOP_RESULTS)
MEASURE_QUADRANT_VIEWS   ?= $(QUADRANT_TIMING)
MEASURE_CONSTRAINTS      ?= $(ROOT)/constraints
MEASURE_TOP_RC           ?= $(ROOT)/flow/pecan_tlu/clock_rc.tcl
MEASURE_QUADRANT_SIGNOFF ?= $(ROOT)/build/signoff/tlu_quadrant
MEASURE_TOP_SIGNOFF      ?= $(ROOT)/build/signoff/pecan_tlu

# The top's clock tree and global route, in another folder where an ECO edited a routed top
MEASURE_TOP_START ?= $(MEASURE_TOP_LAYOUT)
MEASURE_HOLD_SDC  ?= $(MEASURE_TOP_START)/4_cts.sdc

logs_of    = $(subst /results/,/logs/,$(1))
reports_of = $(subst /results/,/reports/,$(1))

.PHONY: measure measure-cells-quadrant measure-cells-top measure-power-quadrant measure-power-top \
        measure-overflow-quadrant measure-overflow-top measure-hold-top measure-faults measure-cells-fault \
        measure-power-fault measure-overflow-fault measure-hold-fault measure-baseline measure-baseline-faults

# Every measurement of both levels; each prints its own verdict
measure:
	@failed=""; \
	for step in measure-cells-quadrant measure-cells-top measure-power-quadrant measure-power-top \
	            measure-overflow-quadrant measure-overflow-top measure-hold-top; do \
	    echo "measure: $$step ..."; \
	    if $(MAKE) --no-print-directory $$step; then echo "measure: $$step passed"; \
	    else echo "measure: $$step FAILED"; failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "measure: $(MEASURE_LABEL) FAIL:$$failed"; exit 1; fi; \
	echo "measure: $(MEASURE_LABEL) PASS, figures under $(MEASURE_OUT)"

# Count one database, dating its hold repair cells by the lists of earlier stages:
# $(call count_stage,DATABASE,STEM,TITLE,EARLIER_LABELS_AND_LISTS)
define count_stage
	COUNTS_TARGET=$@ COUNTS_FIGURES=$(MEASURE_OUT)/cells/$(2).figures COUNTS_HOLD_NAMES=$(MEASURE_OUT)/cells/$(2).hold \
	COUNTS_EARLIER='$(4)' $(call cell_counts,$(1),$(MEASURE_OUT)/cells/$(2).rst,$(3))
endef

# Cells by unit and kind after layout, hold repair cells by the stage that added them
measure-cells-quadrant:
	mkdir -p $(MEASURE_OUT)/cells
	$(call count_stage,$(MEASURE_QUADRANT_LAYOUT)/4_cts.odb,tlu_quadrant_4_cts,Partition cells after the clock tree,)
	$(call count_stage,$(MEASURE_QUADRANT_LAYOUT)/5_1_grt.odb,tlu_quadrant_5_1_grt,Partition cells after global route,)
	$(call count_stage,$(MEASURE_QUADRANT_LAYOUT)/6_final.odb,tlu_quadrant,Partition cells after layout,4_cts $(MEASURE_OUT)/cells/tlu_quadrant_4_cts.hold 5_1_grt $(MEASURE_OUT)/cells/tlu_quadrant_5_1_grt.hold)

MEASURE_TOP_STAGES = 4_cts $(MEASURE_OUT)/cells/pecan_tlu_4_cts.hold 5_1_grt $(MEASURE_OUT)/cells/pecan_tlu_5_1_grt.hold \
                     $(if $(filter-out $(MEASURE_TOP_LAYOUT),$(MEASURE_TOP_START)),start_final $(MEASURE_OUT)/cells/pecan_tlu_start_final.hold)

measure-cells-top:
	mkdir -p $(MEASURE_OUT)/cells
	$(call count_stage,$(MEASURE_TOP_START)/4_cts.odb,pecan_tlu_4_cts,Top-level cells after the clock tree,)
	$(call count_stage,$(MEASURE_TOP_START)/5_1_grt.odb,pecan_tlu_5_1_grt,Top-level cells after global route,)
	$(if $(filter-out $(MEASURE_TOP_LAYOUT),$(MEASURE_TOP_START)),$(call count_stage,$(MEASURE_TOP_START)/6_final.odb,pecan_tlu_start_final,Top-level cells of the routed top before the edit,))
	$(call count_stage,$(MEASURE_TOP_LAYOUT)/6_final.odb,pecan_tlu,Top-level cells after layout,$(MEASURE_TOP_STAGES))

# Power by group, the SRAMs' share and the static IR drop, from sign-off runs with the power and ir checks
# The top's run counts each partition copy at the power of the partition's own run only where that run lies beside
# it or in build/signoff and read the partition's GDS, so run the partition first and with lvs among its checks.
# Otherwise the copies count as 0 mW, which measure-power-top refuses.
measure-power-quadrant:
	mkdir -p $(MEASURE_OUT)/power
	python3 $(ROOT)/flow/common/power_ir.py $(MEASURE_QUADRANT_SIGNOFF) $(MEASURE_OUT)/power/tlu_quadrant.txt \
	    | tee $(MEASURE_OUT)/power/tlu_quadrant.log; test $${PIPESTATUS[0]} -eq 0

measure-power-top:
	mkdir -p $(MEASURE_OUT)/power
	python3 $(ROOT)/flow/common/power_ir.py $(MEASURE_TOP_SIGNOFF) $(MEASURE_OUT)/power/pecan_tlu.txt \
	    --partition-run $(MEASURE_QUADRANT_SIGNOFF) | tee $(MEASURE_OUT)/power/pecan_tlu.log; test $${PIPESTATUS[0]} -eq 0

# Global-route overflow before detailed routing
# An ECO'd top keeps the global route of the top that it edited.
measure_overflow = python3 $(ROOT)/flow/common/overflow.py $(call logs_of,$(1))/5_1_grt.log $(call reports_of,$(1)) \
                       $(MEASURE_OUT)/overflow/$(2).txt --count '$(ROUTE_OVERFLOW_COUNT)' \
                       | tee $(MEASURE_OUT)/overflow/$(2).log; test $${PIPESTATUS[0]} -eq 0

measure-overflow-quadrant:
	mkdir -p $(MEASURE_OUT)/overflow
	$(call measure_overflow,$(MEASURE_QUADRANT_LAYOUT),tlu_quadrant)

measure-overflow-top:
	mkdir -p $(MEASURE_OUT)/overflow
	$(call measure_overflow,$(MEASURE_TOP_START),pecan_tlu)

# Hold at FF of the top's endpoints after the clock tree and in routed flat timing, and the shift by kind of path
MEASURE_SLOW_LIBERTY = $(SLOW_LIBERTY) $(TOP_SRAM_LIBERTY) $(MEASURE_QUADRANT_VIEWS)/tlu_quadrant_slow.lib
MEASURE_FAST_LIBERTY = $(subst _SS_,_FF_,$(SLOW_LIBERTY)) $(TOP_SRAM_LIBERTY) $(MEASURE_QUADRANT_VIEWS)/tlu_quadrant_fast.lib

measure-hold-top:
	mkdir -p $(MEASURE_OUT)/hold
	@$(call hold_placed,$(MEASURE_TOP_START)/4_cts.odb,$(MEASURE_HOLD_SDC),$(MEASURE_SLOW_LIBERTY),$(MEASURE_FAST_LIBERTY),$(MEASURE_TOP_RC),$(call logs_of,$(MEASURE_TOP_START))/4_1_cts.log,$(MEASURE_OUT)/hold/placed.tsv)
	@$(call hold_routed,$(subst _SS_,_FF_,$(SLOW_LIBERTY)) $(FLAT_LIBRARIES),$(MEASURE_TOP_LAYOUT)/6_final.v,$(MEASURE_TOP_LAYOUT)/6_final.spef,$(MEASURE_QUADRANT_LAYOUT)/6_final.v,$(MEASURE_QUADRANT_LAYOUT)/6_final.spef,$(MEASURE_CONSTRAINTS)/pecan_tlu.sdc,$(MEASURE_OUT)/hold/routed.tsv)
	python3 $(ROOT)/flow/pecan_tlu/hold_shift.py $(MEASURE_OUT)/hold/placed.tsv $(MEASURE_OUT)/hold/routed.tsv \
	    $(MEASURE_OUT)/hold/hold_shift.rst | tee $(MEASURE_OUT)/hold/hold_shift.log; test $${PIPESTATUS[0]} -eq 0

# Release 1.1, rebuilt in its own clone: the partition, and the ECO on release 1.0's routed top
MEASURE_RELEASE_1_1 ?= $(ROOT)/build/release_1_1

MEASURE_BASELINE = MEASURE_LABEL=release_1_1 \
    MEASURE_QUADRANT_LAYOUT=$(MEASURE_RELEASE_1_1)/build/flow/tlu_quadrant/results/asap7/tlu_quadrant/base \
    MEASURE_TOP_LAYOUT=$(MEASURE_RELEASE_1_1)/build/eco/read_limit/flow/results/asap7/pecan_tlu/read_limit \
    MEASURE_TOP_START=$(MEASURE_RELEASE_1_1)/build/flow/pecan_tlu/results/asap7/pecan_tlu/base \
    MEASURE_QUADRANT_VIEWS=$(MEASURE_RELEASE_1_1)/build/flow/tlu_quadrant/views \
    MEASURE_CONSTRAINTS=$(MEASURE_RELEASE_1_1)/constraints \
    MEASURE_TOP_RC=$(MEASURE_RELEASE_1_1)/flow/pecan_tlu/clock_rc.tcl \
    MEASURE_QUADRANT_SIGNOFF=$(MEASURE_RELEASE_1_1)/build/signoff_baseline/tlu_quadrant \
    MEASURE_TOP_SIGNOFF=$(MEASURE_RELEASE_1_1)/build/signoff_baseline/pecan_tlu_read_limit

measure-baseline:
	$(MAKE) --no-print-directory measure $(MEASURE_BASELINE)

measure-baseline-faults:
	$(MAKE) --no-print-directory measure-faults $(MEASURE_BASELINE)

# Checks of the measurements on bad inputs; each passes only if the measurement fails for the planted reason
measure-faults:
	@failed=""; \
	for step in measure-cells-fault measure-power-fault measure-overflow-fault measure-hold-fault; do \
	    if $(MAKE) --no-print-directory $$step; then echo "measure: $$step passed"; \
	    else echo "measure: $$step FAILED"; failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "measure: faults FAIL:$$failed"; exit 1; fi; \
	echo "measure: faults PASS"

# Show the partition's count stopping on a latch and on a buffer of no unit
MEASURE_FAULTS := $(MEASURE_OUT)/faults
MEASURE_STRAY  := u_read_port.stray_latch DHLx1_ASAP7_75t_R u_spare.stray_buffer BUFx2_ASAP7_75t_R

measure-cells-fault:
	mkdir -p $(MEASURE_FAULTS)
	$(call stray_cells,$(MEASURE_QUADRANT_LAYOUT)/6_final.odb,$(MEASURE_FAULTS)/tlu_quadrant_stray.odb,$(MEASURE_STRAY))
	@if ( COUNTS_TARGET=$@ $(call cell_counts,$(MEASURE_FAULTS)/tlu_quadrant_stray.odb,$(MEASURE_FAULTS)/cells.rst,Stray cells) ) > /dev/null; then \
	    echo "counts: the stray cells were counted, FAIL"; exit 1; \
	fi; \
	grep '^counts: cannot classify' $(MEASURE_FAULTS)/cells.log; \
	if grep -q '^counts: cannot classify u_read_port.stray_latch (DHLx1_ASAP7_75t_R' $(MEASURE_FAULTS)/cells.log \
	   && grep -q '^counts: cannot classify u_spare.stray_buffer (BUFx2_ASAP7_75t_R' $(MEASURE_FAULTS)/cells.log; then \
	    echo "counts: both stray cells stopped the partition's count, PASS"; \
	else \
	    echo "counts: the count failed for another reason, FAIL (log $(MEASURE_FAULTS)/cells.log)"; exit 1; \
	fi

# Show the top's power stopping on a copy of its run whose macro group lacks the partitions' power
measure-power-fault:
	rm -rf $(MEASURE_FAULTS)/signoff && mkdir -p $(MEASURE_FAULTS)/signoff/power
	cp $(MEASURE_TOP_SIGNOFF)/power/instances.tsv $(MEASURE_FAULTS)/signoff/power/
	python3 -c 'import json, sys; top = json.load(open(sys.argv[1])); partition = json.load(open(sys.argv[2])); \
	    copies = sum(1 for line in open(sys.argv[3]) if line.split("\t")[1:2] == [partition["top"]]); \
	    top["figures"]["macro_power_mw"] -= copies * partition["figures"]["power_mw"]; \
	    json.dump(top, open(sys.argv[4], "w"))' \
	    $(MEASURE_TOP_SIGNOFF)/report.json $(MEASURE_QUADRANT_SIGNOFF)/report.json \
	    $(MEASURE_TOP_SIGNOFF)/power/instances.tsv $(MEASURE_FAULTS)/signoff/report.json
	@if python3 $(ROOT)/flow/common/power_ir.py $(MEASURE_FAULTS)/signoff $(MEASURE_FAULTS)/power.txt \
	        --partition-run $(MEASURE_QUADRANT_SIGNOFF) > $(MEASURE_FAULTS)/power.log; then \
	    echo "power: the run without the partitions passed, FAIL"; exit 1; \
	fi; \
	tail -n 1 $(MEASURE_FAULTS)/power.log; \
	if grep -q "^power: FAIL, .* the partitions' power did not reach this run" $(MEASURE_FAULTS)/power.log; then \
	    echo "power: the run without the partitions was refused, PASS"; \
	else \
	    echo "power: the run failed for another reason, FAIL (log $(MEASURE_FAULTS)/power.log)"; exit 1; \
	fi

# Show the overflow count stopping on a congestion report with its first entry taken out, and on a route log with
# the router's counts taken out, at both levels
# The report cut is the one whose route the count of the layout as it is reads.
# $(call overflow_fault,LAYOUT,LEVEL)
define overflow_fault
	rm -rf $(MEASURE_FAULTS)/$(2)_reports && mkdir -p $(MEASURE_FAULTS)/$(2)_reports
	python3 $(ROOT)/flow/common/overflow.py $(call logs_of,$(1))/5_1_grt.log $(call reports_of,$(1)) \
	    $(MEASURE_FAULTS)/$(2)_as_is.txt --count '$(ROUTE_OVERFLOW_COUNT)' > $(MEASURE_FAULTS)/$(2)_as_is.log || \
	    { cat $(MEASURE_FAULTS)/$(2)_as_is.log; echo "overflow: $(2) as it is gave no count, FAIL"; exit 1; }
	report=$$(sed -n 's/^report //p' $(MEASURE_FAULTS)/$(2)_as_is.txt); \
	test -n "$$report" && sed '1,4d' $$report > $(MEASURE_FAULTS)/$(2)_reports/$$(basename $$report)
	@if python3 $(ROOT)/flow/common/overflow.py $(call logs_of,$(1))/5_1_grt.log $(MEASURE_FAULTS)/$(2)_reports \
	        $(MEASURE_FAULTS)/$(2)_overflow.txt --count '$(ROUTE_OVERFLOW_COUNT)' > $(MEASURE_FAULTS)/$(2)_overflow.log; then \
	    echo "overflow: $(2)'s short report passed, FAIL"; exit 1; \
	fi; \
	tail -n 1 $(MEASURE_FAULTS)/$(2)_overflow.log; \
	if grep -q "^overflow: FAIL, the report's .* do not match the router's" $(MEASURE_FAULTS)/$(2)_overflow.log; then \
	    echo "overflow: $(2)'s short report was refused, PASS"; \
	else \
	    echo "overflow: $(2)'s count failed for another reason, FAIL (log $(MEASURE_FAULTS)/$(2)_overflow.log)"; exit 1; \
	fi
	grep -vE '$(ROUTE_OVERFLOW_COUNT)' $(call logs_of,$(1))/5_1_grt.log > $(MEASURE_FAULTS)/$(2)_uncounted.log
	@if python3 $(ROOT)/flow/common/overflow.py $(MEASURE_FAULTS)/$(2)_uncounted.log $(call reports_of,$(1)) \
	        $(MEASURE_FAULTS)/$(2)_uncounted.txt --count '$(ROUTE_OVERFLOW_COUNT)' > $(MEASURE_FAULTS)/$(2)_uncounted.out; then \
	    echo "overflow: $(2)'s log without counts passed, FAIL"; exit 1; \
	fi; \
	tail -n 1 $(MEASURE_FAULTS)/$(2)_uncounted.out; \
	if grep -q "^overflow: FAIL, the router printed no overflow count after any of the" $(MEASURE_FAULTS)/$(2)_uncounted.out; then \
	    echo "overflow: $(2)'s log without counts was refused, PASS"; \
	else \
	    echo "overflow: $(2)'s log without counts failed for another reason, FAIL (log $(MEASURE_FAULTS)/$(2)_uncounted.out)"; exit 1; \
	fi
endef

measure-overflow-fault:
	$(call overflow_fault,$(MEASURE_QUADRANT_LAYOUT),tlu_quadrant)
	$(call overflow_fault,$(MEASURE_TOP_START),pecan_tlu)

# Show the clock-tree session stopping on the constraints from before the tree, and the comparison stopping on a
# table without write-back stations
measure-hold-fault:
	mkdir -p $(MEASURE_FAULTS)
	@if ( $(call hold_placed,$(MEASURE_TOP_START)/4_cts.odb,$(MEASURE_TOP_START)/3_place.sdc,$(MEASURE_SLOW_LIBERTY),$(MEASURE_FAST_LIBERTY),$(MEASURE_TOP_RC),$(call logs_of,$(MEASURE_TOP_START))/4_1_cts.log,$(MEASURE_FAULTS)/placed.tsv) ) > /dev/null; then \
	    echo "hold: the constraints from before the tree passed, FAIL"; exit 1; \
	fi; \
	grep '^hold placed: FAIL' $(MEASURE_FAULTS)/placed.log; \
	if ! grep -q '^hold placed: FAIL, the session does not reproduce the hook' $(MEASURE_FAULTS)/placed.log; then \
	    echo "hold: the session failed for another reason, FAIL (log $(MEASURE_FAULTS)/placed.log)"; exit 1; \
	fi
	test -f $(MEASURE_OUT)/hold/placed.tsv || $(MAKE) --no-print-directory measure-hold-top
	awk -F '\t' '$$2 != "writeback"' $(MEASURE_OUT)/hold/placed.tsv > $(MEASURE_FAULTS)/placed_no_stations.tsv
	@if python3 $(ROOT)/flow/pecan_tlu/hold_shift.py $(MEASURE_FAULTS)/placed_no_stations.tsv $(MEASURE_OUT)/hold/routed.tsv \
	        $(MEASURE_FAULTS)/hold_shift.rst > $(MEASURE_FAULTS)/hold_shift.log; then \
	    echo "hold: the table without stations passed, FAIL"; exit 1; \
	fi; \
	tail -n 1 $(MEASURE_FAULTS)/hold_shift.log; \
	if grep -q '^hold shift: FAIL, no write-back stations endpoint' $(MEASURE_FAULTS)/hold_shift.log; then \
	    echo "hold: both faults were refused, PASS"; \
	else \
	    echo "hold: the comparison failed for another reason, FAIL (log $(MEASURE_FAULTS)/hold_shift.log)"; exit 1; \
	fi

# Hold requirement of the axi_rdata group at FF, part by part, and the hold cells by the start of their chain
# The period does not enter a hold check, so both products are measured at the 1.06 GHz grade.
HOLD_PARTS_LIBERTY = $(subst _SS_,_FF_,$(SLOW_LIBERTY)) $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib

.PHONY: hold-parts-top hold-parts-bad hold-chains-top

hold-parts-top: export SPEED_GRADE = 1060
hold-parts-top: export SIGNOFF_MODE = func
hold-parts-top:
	mkdir -p $(MEASURE_OUT)/hold
	$(call hold_parts,$(MEASURE_TOP_LAYOUT)/6_final.odb,$(MEASURE_TOP_LAYOUT)/6_final.spef,$(MEASURE_CONSTRAINTS)/pecan_tlu.sdc,$(HOLD_PARTS_LIBERTY) $(MEASURE_QUADRANT_VIEWS)/tlu_quadrant_fast.lib,axi_rdata*,$(MEASURE_OUT)/hold/axi_rdata_parts.tsv)

# Show the breakdown stopping on a group that names no port
hold-parts-bad: export SPEED_GRADE = 1060
hold-parts-bad: export SIGNOFF_MODE = func
hold-parts-bad:
	mkdir -p $(MEASURE_OUT)/hold
	@if ( $(call hold_parts,$(MEASURE_TOP_LAYOUT)/6_final.odb,$(MEASURE_TOP_LAYOUT)/6_final.spef,$(MEASURE_CONSTRAINTS)/pecan_tlu.sdc,$(HOLD_PARTS_LIBERTY) $(MEASURE_QUADRANT_VIEWS)/tlu_quadrant_fast.lib,axi_rdate*,$(MEASURE_OUT)/hold/bad_parts.tsv) ) > /dev/null; then \
	    echo "hold parts: a group of no port was broken down, FAIL"; exit 1; \
	fi; \
	if grep -q '^hold parts: FAIL, no port matches axi_rdate\*' $(MEASURE_OUT)/hold/bad_parts.log; then \
	    echo "hold parts: a group of no port stopped the breakdown, PASS"; \
	else echo "hold parts: the breakdown failed for another reason, FAIL (log $(MEASURE_OUT)/hold/bad_parts.log)"; exit 1; fi

# Every hold cell of the routed top by the start of its chain, from the clock plan's flat session at FF
hold-chains-top:
	$(MAKE) --no-print-directory clock-plan-one CLOCK_PLAN_KIND=flat CLOCK_PLAN_STAGE=6_final CLOCK_PLAN_CORNER=fast \
	    CLOCK_PLAN_HOLD_SETUP_PS=100000 CLOCK_PLAN_LABEL=$(MEASURE_LABEL)_chains
	grep 'by the start of their chain\|hold cells at the top' $(ROOT)/build/clock_plan/$(MEASURE_LABEL)_chains/6_final_fast/summary.txt
