# Gap bench of dropped starts and resets

WALKS_BUILD   ?= $(ROOT)/build/walks
WALKS_LIST    := $(ROOT)/tests/walks/walks.f
WALKS_TOP     := pecan_tlu_walks_tb
WALKS_CASES   ?= start_dropped ring_reset_early same_surface slot_wait start_not_reloaded status_after_ring_reset \
                 late_tile_after_ring_reset arvalid_in_reset
WALKS_PERIODS ?= 0.833 0.943
WALKS_SEED    ?= 1
WALKS_RUNS    := $(WALKS_BUILD)/runs

.PHONY: walks

# Run every case at the core periods of both grades. A run passes only when its log ends on BENCH PASS and holds
# no error, because the simulator exits 0 on a failed bench.
walks:
	@rm -rf $(WALKS_RUNS) && mkdir -p $(WALKS_RUNS) && date +%s > $(WALKS_RUNS)/start
	@sed -e 's#^\.\./\.\./#$(ROOT)/#' -e '/^\//!s#^#$(ROOT)/tests/walks/#' $(WALKS_LIST) > $(WALKS_RUNS)/walks.f
	@failed=""; runs=0; \
	for period in $(WALKS_PERIODS); do \
	    for case in $(WALKS_CASES); do \
	        log=$(WALKS_RUNS)/$${case}_$$period.log; runs=$$((runs + 1)); \
	        echo "walks: $$case at $$period ns ..."; \
	        $(call bench_sim,$(WALKS_RUNS)/walks.f,$(WALKS_TOP),+test=$$case +seed=$(WALKS_SEED) +period_ns=$$period,$$log); \
	        if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && grep -q "test $$case done: 0 errors" $$log \
	           && ! grep -q -e ' ERROR ' -e 'BENCH FAIL' -e '$(BENCH_ASSERTION_FAILED)' $$log; then \
	            echo "walks: $$case at $$period ns PASS ($$(grep -o 'done: .*' $$log))"; \
	        else \
	            grep -m 5 -e ' ERROR ' -e 'run stopped' -e '$(BENCH_ASSERTION_FAILED)' $$log | sed 's/^/walks:   /'; \
	            tail -n 1 $$log | sed 's/^/walks:   | /'; \
	            echo "walks: $$case FAIL at $$period ns, log $$log"; \
	            failed="$$failed, $$case at $$period ns"; \
	        fi; \
	    done; \
	done; \
	elapsed=$$(( $$(date +%s) - $$(cat $(WALKS_RUNS)/start) )); \
	if [ -n "$$failed" ]; then echo "walks: FAIL ($${failed#, }) after $$elapsed s"; exit 1; fi; \
	echo "walks: PASS ($$runs runs) after $$elapsed s"
