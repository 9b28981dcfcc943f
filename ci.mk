# Continuous integration targets

SIGNOFF      ?= signoff
CI_SIGNOFF   := $(ROOT)/build/ci/signoff
CI_CORES     ?= 8
CI_FUNCTION  := lock,design,bench,mutants,coverage

.PHONY: ci ci-function-top ci-function-quadrant ci-fourstate ci-assertions ci-walks ci-early-quadrant ci-early-top ci-equivalence-top ci-docs

# Run every CI check; each prints its own verdict
ci:
	@passed=0; failed=0; names=""; \
	for step in ci-docs ci-function-top ci-function-quadrant ci-fourstate ci-assertions ci-walks ci-flow ci-early-quadrant ci-early-top ci-equivalence-top ci-compact; do \
	    echo "ci: $$step ..."; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	        echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); names="$$names $$step"; \
	        echo "ci: $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	    fi; \
	done; \
	[ -z "$$names" ] || echo "ci: failed:$$names"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Check that the documents parse
ci-docs:
	for file in $(ROOT)/README.rst $(ROOT)/doc/*.rst $(ROOT)/runs/*.rst $(ROOT)/model/README.rst $(ROOT)/tools/README.rst $(ROOT)/tests/*/README.rst; do \
	    python3 -m docutils --halt=warning $$file /dev/null || exit 1; \
	done

# Testbench and mutants at both levels
# The 1.2 GHz grade's configurations, which hold the same RTL and benches as the 1.06 GHz grade's; the top's
# planted faults run here too
ci-function-top:
	$(SIGNOFF) run $(ROOT)/signoff/pecan_tlu_1200.toml --only $(CI_FUNCTION),faults --out $(CI_SIGNOFF)/pecan_tlu_1200 -j $(CI_CORES)

ci-function-quadrant:
	$(SIGNOFF) run $(ROOT)/signoff/tlu_quadrant_1200.toml --only $(CI_FUNCTION) --out $(CI_SIGNOFF)/tlu_quadrant_1200 -j $(CI_CORES)

# Four-state run of the top: no control output unknown after reset, and the bench fails without a reset
ci-fourstate: fourstate fourstate-mutant

# Planted faults of the RTL's assertions: each must fire
ci-assertions: assertions

# Gap bench of dropped starts and resets
ci-walks:
	$(MAKE) --no-print-directory walks

# Constraints and taps before routing: the partition on its global placement, the top on its netlist
ci-early-quadrant:
	test -f $(CI_DB) || $(MAKE) --no-print-directory ci-flow
	$(call write_def,$(CI_DB),$(CI)/tlu_quadrant_placed.def)
	$(SIGNOFF) run $(ROOT)/signoff/tlu_quadrant_1200.toml --early $(CI)/tlu_quadrant_placed.def --out $(CI_SIGNOFF)/tlu_quadrant_1200.early -j $(CI_CORES)

CI_TOP_NETLIST := $(ROOT)/build/ci/pecan_tlu/synth/pecan_tlu.v

ci-early-top: $(CI_TOP_NETLIST)
	$(SIGNOFF) run $(ROOT)/signoff/pecan_tlu_1200.toml --early $(CI_TOP_NETLIST) --out $(CI_SIGNOFF)/pecan_tlu_1200.early -j $(CI_CORES)

# The top's synthesized netlist against its RTL, the partitions as boxes
ci-equivalence-top: $(CI_TOP_NETLIST)
	$(call netlist_equivalence,pecan_tlu,$(TOP_SOURCES),$(CI_TOP_NETLIST),$(CI)/pecan_tlu/equivalence,$(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib,tlu_quadrant)

$(CI_TOP_NETLIST): $(TOP_SOURCES) $(ROOT)/constraints/pecan_tlu.sdc $(ROOT)/tools/synth.tcl
	mkdir -p $(dir $@)
	$(call synthesize,pecan_tlu,$(TOP_SOURCES),$(ROOT)/constraints/pecan_tlu.sdc,$(dir $@),,tlu_quadrant,$(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib)

# The compact derivative: its partition through global placement with an early abstract, the top through global
# placement on that abstract, the floorplan and scan checks of both with a bad input each, and the early sign-off
# run of both
CI_COMPACT_PARTITION := $(CI)/tlu_quadrant_compact
CI_COMPACT_RESULTS   := $(CI_COMPACT_PARTITION)/results/asap7/tlu_quadrant_compact/base
CI_COMPACT_TOP       := $(CI)/pecan_tlu_compact
CI_COMPACT_TOP_DB    := $(CI_COMPACT_TOP)/results/asap7/pecan_tlu_compact/base/3_3_place_gp.odb

.PHONY: ci-compact ci-compact-partition ci-compact-top ci-compact-top-run ci-compact-early

ci-compact:
	@mkdir -p $(CI); failed=""; \
	for step in ci-compact-partition ci-compact-top ci-compact-early; do \
	    echo "ci-compact: $$step ..."; \
	    if $(MAKE) --no-print-directory $$step > $(CI)/$$step.log 2>&1; then \
	        grep -h -E '^(floorplan|top floorplan|signoff|SIGNOFF).*(PASS|FAIL)' $(CI)/$$step.log | sed 's/^/ci-compact:   /'; \
	        echo "ci-compact: $$step passed"; \
	    else \
	        tail -n 20 $(CI)/$$step.log | sed 's/^/ci-compact:   | /'; \
	        echo "ci-compact: $$step FAILED, log $(CI)/$$step.log"; failed="$$failed $$step"; \
	    fi; \
	done; \
	[ -z "$$failed" ] || { echo "ci-compact: FAIL:$$failed"; exit 1; }

# The partition's early abstract writes a timing model of each corner from the placed cells, which stands in for
# the routed views only so that the top can be placed
ci-compact-partition:
	test -f $(CI)/tlu_quadrant/synth/tlu_quadrant.v || $(MAKE) --no-print-directory ci-synth
	$(call layout,$(ROOT)/flow/tlu_quadrant_compact/config.mk,$(CI_COMPACT_PARTITION),$(CI)/tlu_quadrant/synth/tlu_quadrant.v,$(ROOT)/constraints/tlu_quadrant.sdc,$(CI_COMPACT_RESULTS)/3_3_place_gp.odb,$(CORES))
	$(call flow_step,$(ROOT)/flow/tlu_quadrant_compact/config.mk,$(CI_COMPACT_PARTITION),$(CI)/tlu_quadrant/synth/tlu_quadrant.v,do-generate_abstract ABSTRACT_SOURCE=3_3_place_gp,$(CORES))
	$(call floorplan_check,$(CI_COMPACT_RESULTS)/3_3_place_gp.odb,$(ROOT)/flow/tlu_quadrant_compact/config.mk)
	$(MAKE) --no-print-directory check-quadrant-compact-floorplan-bad QUADRANT_COMPACT_PLACED=$(CI_COMPACT_RESULTS)/3_3_place_gp.odb \
	    QUADRANT_COMPACT_WORK=$(CI_COMPACT_PARTITION)

ci-compact-top: $(CI_TOP_NETLIST)
	$(MAKE) --no-print-directory ci-compact-top-run QUADRANT_ABSTRACT=$(CI_COMPACT_RESULTS) COMPACT_QUADRANT=$(CI_COMPACT_RESULTS) \
	    COMPACT_QUADRANT_TIMING=$(CI_COMPACT_RESULTS)
	$(MAKE) --no-print-directory check-top-compact-floorplan COMPACT_CHECK_DB=$(CI_COMPACT_TOP_DB)
	$(MAKE) --no-print-directory check-top-compact-floorplan-bad COMPACT_CHECK_DB=$(CI_COMPACT_TOP_DB) COMPACT_WORK=$(CI_COMPACT_TOP)

ci-compact-top-run:
	$(call layout,$(ROOT)/flow/pecan_tlu_compact/config.mk,$(CI_COMPACT_TOP),$(CI_TOP_NETLIST),$(ROOT)/constraints/pecan_tlu.sdc,$(CI_COMPACT_TOP_DB),$(CORES))

ci-compact-early: $(CI_TOP_NETLIST)
	$(call write_def,$(CI_COMPACT_RESULTS)/3_3_place_gp.odb,$(CI)/tlu_quadrant_compact_placed.def)
	$(SIGNOFF) run $(ROOT)/signoff/tlu_quadrant_compact.toml --early $(CI)/tlu_quadrant_compact_placed.def --out $(CI_SIGNOFF)/tlu_quadrant_compact.early -j $(CI_CORES)
	$(SIGNOFF) run $(ROOT)/signoff/pecan_tlu_compact.toml --early $(CI_TOP_NETLIST) --out $(CI_SIGNOFF)/pecan_tlu_compact.early -j $(CI_CORES)
