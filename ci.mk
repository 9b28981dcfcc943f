# Continuous integration targets

SIGNOFF      ?= signoff
CI_SIGNOFF   := $(ROOT)/build/ci/signoff
CI_CORES     ?= 8
CI_FUNCTION  := lock,design,bench,mutants,coverage

.PHONY: ci ci-function-top ci-function-quadrant ci-function-eco ci-fourstate ci-assertions ci-early-quadrant ci-early-top ci-docs

# Run every CI check; each prints its own verdict
ci:
	@passed=0; failed=0; names=""; \
	for step in ci-docs ci-function-top ci-function-quadrant ci-function-eco ci-fourstate ci-assertions ci-flow ci-early-quadrant ci-early-top; do \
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
ci-function-top:
	$(SIGNOFF) run $(ROOT)/signoff/pecan_tlu.toml --only $(CI_FUNCTION) --out $(CI_SIGNOFF)/pecan_tlu -j $(CI_CORES)

ci-function-quadrant:
	$(SIGNOFF) run $(ROOT)/signoff/tlu_quadrant.toml --only $(CI_FUNCTION) --out $(CI_SIGNOFF)/tlu_quadrant -j $(CI_CORES)

# Testbench, mutants and coverage of release 1.1 on the patched copy of the RTL and testbench
ci-function-eco: eco-source
	$(SIGNOFF) run $(ROOT)/signoff/pecan_tlu_read_limit.toml --only $(CI_FUNCTION) --out $(CI_SIGNOFF)/pecan_tlu_read_limit -j $(CI_CORES)

# Four-state run of the top: no control output unknown after reset, and the bench fails without a reset
ci-fourstate: fourstate fourstate-mutant

# Planted faults of the RTL's assertions, release 1.1's included: each must fire
ci-assertions: assertions eco-assertions

# Constraints and taps before routing: the partition on its global placement, the top on its netlist
ci-early-quadrant:
	test -f $(CI_DB) || $(MAKE) --no-print-directory ci-flow
	$(call write_def,$(CI_DB),$(CI)/tlu_quadrant_placed.def)
	$(SIGNOFF) run $(ROOT)/signoff/tlu_quadrant.toml --early $(CI)/tlu_quadrant_placed.def --out $(CI_SIGNOFF)/tlu_quadrant.early -j $(CI_CORES)

ci-early-top:
	mkdir -p $(CI)/pecan_tlu/synth
	$(call synthesize,pecan_tlu,$(TOP_SOURCES),$(ROOT)/constraints/pecan_tlu.sdc,$(CI)/pecan_tlu/synth,,tlu_quadrant,$(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeregfile_64x64.lib)
	$(SIGNOFF) run $(ROOT)/signoff/pecan_tlu.toml --early $(CI)/pecan_tlu/synth/pecan_tlu.v --out $(CI_SIGNOFF)/pecan_tlu.early -j $(CI_CORES)
