# Planted faults for the RTL's assertions

ASSERTIONS_BUILD  ?= $(ROOT)/build/assertions
ASSERTIONS_SOURCE ?= $(ROOT)
ASSERTIONS_LIST  := $(ROOT)/tests/assertions/top_bench.f
ASSERTIONS_TOP   := pecan_tlu_tb
ASSERTIONS_RUN   := +test=four_fragments +period_ns=0.943

# Faults: the file that each changes, the Perl edit that plants it, and the assertion that must fire, which
# stands in the changed file unless another file is named
ASSERTIONS_FAULTS ?= fill-queue write-queue fetch-scheduler buffer-state outstanding-count read-limit \
                     stage-count tiles-left

ASSERTIONS_FILE_fill-queue  := tlu_fill_queue.sv
ASSERTIONS_EDIT_fill-queue  := s/assign credit_double = [^;]*;/assign credit_double = credit;/
ASSERTIONS_LABEL_fill-queue := a_high_not_third

ASSERTIONS_FILE_write-queue  := tlu_write_queue.sv
ASSERTIONS_EDIT_write-queue  := s/\.enable      \(push & write_slot\[i\]\)/.enable      (write_slot[i])/
ASSERTIONS_LABEL_write-queue := a_gate_closed_without_push

ASSERTIONS_FILE_fetch-scheduler  := tlu_fetch_scheduler.sv
ASSERTIONS_EDIT_fetch-scheduler  := s/assign block_valid\[64\*h \+ b\] = [^;]*;/assign block_valid[64*h + b] = 1\x27b1;/
ASSERTIONS_LABEL_fetch-scheduler := a_issue_after_line

ASSERTIONS_FILE_buffer-state  := tlu_buffer_state.sv
ASSERTIONS_EDIT_buffer-state  := s/assign becomes_full\[b\] = draining\[b\] & queues_empty\[b\];/assign becomes_full[b] = draining[0] & queues_empty[0];/
ASSERTIONS_LABEL_buffer-state := a_full_one_at_a_time
ASSERTIONS_WHERE_buffer-state := $(ROOT)/rtl/pecan_tlu.sv

ASSERTIONS_FILE_outstanding-count  := tlu_axi_read_master.sv
ASSERTIONS_EDIT_outstanding-count  := s/retire_q <= rvalid_q & hit_in_flight;/retire_q <= rvalid_q;/
ASSERTIONS_LABEL_outstanding-count := a_outstanding_count
ASSERTIONS_RUN_outstanding-count   := +test=l2_stress +period_ns=0.943

ASSERTIONS_FILE_read-limit  := tlu_axi_read_master.sv
ASSERTIONS_EDIT_read-limit  := s/\(issue_fire \? reached_with_issue : reached_without_issue\)/(outstanding_q >= read_limit)/
ASSERTIONS_LABEL_read-limit := a_read_limit
ASSERTIONS_RUN_read-limit   := +test=start_pending +period_ns=0.943

ASSERTIONS_FILE_stage-count  := tlu_axi_read_master.sv
ASSERTIONS_EDIT_stage-count  := s/assign stage_count = 3\x27\(handshake_valid_q\) \+ /assign stage_count = /
ASSERTIONS_LABEL_stage-count := a_reached
ASSERTIONS_RUN_stage-count   := +test=start_pending +period_ns=0.943

ASSERTIONS_FILE_tiles-left  := tlu_tile_control.sv
ASSERTIONS_EDIT_tiles-left  := s/tiles_left_q <= tiles_started_q \+ 16\x27d1 != tile_count_q;/tiles_left_q <= tiles_started_q != tile_count_q;/
ASSERTIONS_LABEL_tiles-left := a_tiles_left

.PHONY: assertions $(addprefix assertion-,$(ASSERTIONS_FAULTS))

assertions: $(addprefix assertion-,$(ASSERTIONS_FAULTS))

# Plant one fault in a copy of its file and run the testbench around it.
# The target passes only when the run stops on the named assertion.
$(addprefix assertion-,$(ASSERTIONS_FAULTS)): assertion-%:
	@echo "assertions: $* planted in a copy of rtl/$(ASSERTIONS_FILE_$*)"
	rm -rf $(ASSERTIONS_BUILD)/$* && mkdir -p $(ASSERTIONS_BUILD)/$*
	perl -0pe '$(ASSERTIONS_EDIT_$*)' $(ASSERTIONS_SOURCE)/rtl/$(ASSERTIONS_FILE_$*) > $(ASSERTIONS_BUILD)/$*/$(ASSERTIONS_FILE_$*)
	@if cmp -s $(ASSERTIONS_SOURCE)/rtl/$(ASSERTIONS_FILE_$*) $(ASSERTIONS_BUILD)/$*/$(ASSERTIONS_FILE_$*); then \
	    echo "assertions: $* FAIL (the fault was not planted)"; exit 1; fi
	sed -e 's#^\.\./\.\./#$(ASSERTIONS_SOURCE)/#' \
	    -e 's#^$(ASSERTIONS_SOURCE)/rtl/$(ASSERTIONS_FILE_$*)$$#$(ASSERTIONS_BUILD)/$*/$(ASSERTIONS_FILE_$*)#' \
	    $(ASSERTIONS_LIST) > $(ASSERTIONS_BUILD)/$*/bench.f
	@grep -qx '$(ASSERTIONS_BUILD)/$*/$(ASSERTIONS_FILE_$*)' $(ASSERTIONS_BUILD)/$*/bench.f \
	    || { echo "assertions: $* FAIL (the copy is not in the file list)"; exit 1; }
	@echo "assertions: $* running the testbench"
	$(call bench_sim,$(ASSERTIONS_BUILD)/$*/bench.f,$(ASSERTIONS_TOP),$(or $(ASSERTIONS_RUN_$*),$(ASSERTIONS_RUN)),$(ASSERTIONS_BUILD)/$*/run.log)
	@where='$(or $(ASSERTIONS_WHERE_$*),$(ASSERTIONS_BUILD)/$*/$(ASSERTIONS_FILE_$*))'; \
	line=$$(grep -n '$(ASSERTIONS_LABEL_$*):' $$where | cut -d: -f1); \
	if [ -z "$$line" ]; then echo "assertions: $* FAIL ($(ASSERTIONS_LABEL_$*) is not in $$where)"; exit 1; fi; \
	if grep -q "$$(basename $$where):$$line:.*$(BENCH_ASSERTION_FAILED)" $(ASSERTIONS_BUILD)/$*/run.log; then \
	    grep -m 1 '$(BENCH_ASSERTION_FAILED)' $(ASSERTIONS_BUILD)/$*/run.log | sed 's/^/assertions: $*: /'; \
	    echo "assertions: $* PASS ($(ASSERTIONS_LABEL_$*) at line $$line fired on the planted fault)"; \
	elif grep -qx 'BENCH PASS' $(ASSERTIONS_BUILD)/$*/run.log && ! grep -q 'BENCH FAIL' $(ASSERTIONS_BUILD)/$*/run.log; then \
	    echo "assertions: $* FAIL (the run passed with the fault planted)"; exit 1; \
	else \
	    grep -m 3 -E 'ERROR|BENCH FAIL' $(ASSERTIONS_BUILD)/$*/run.log | sed 's/^/assertions: $*: /'; \
	    echo "assertions: $* FAIL (the run failed without $(ASSERTIONS_LABEL_$*))"; exit 1; fi
