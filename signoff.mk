# Sign-off of both levels from a clean checkout

SIGNOFF_RUNS  := $(ROOT)/build/signoff
SIGNOFF_CORES ?= 6

.PHONY: signoff signoff-quadrant signoff-top signoff-isolate

# Build every level to GDS, run the sign-off command and the project's own checks; each step runs, and the
# failures are listed at the end
signoff:
	@failed=""; \
	for step in synth-quadrant place-quadrant final-quadrant check-quadrant-floorplan-final signoff-quadrant scan-quadrant \
	            synth-top place-top final-top check-top-floorplan-final check-frozen check-spares-quadrant check-spares-top \
	            check-spares-bad flat-timing scan-top fourstate \
	            fourstate-netlist bumps-top signoff-top \
	            eco-source eco-synth eco-hooks eco-hooks-bad eco eco-flat-timing eco-scan eco-fourstate signoff-isolate; do \
	    echo "signoff: $$step ..."; \
	    if $(MAKE) --no-print-directory $$step; then \
	        echo "signoff: $$step passed"; \
	    else \
	        echo "signoff: $$step FAILED"; failed="$$failed $$step"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS"

# The sign-off command on each level; the partition first, since the top's check of levels reads its run
signoff-quadrant:
	$(SIGNOFF) run $(ROOT)/signoff/tlu_quadrant.toml --out $(SIGNOFF_RUNS)/tlu_quadrant -j $(SIGNOFF_CORES)

signoff-top:
	$(SIGNOFF) run $(ROOT)/signoff/pecan_tlu.toml --out $(SIGNOFF_RUNS)/pecan_tlu -j $(SIGNOFF_CORES)

# The ECO'd top, after the base's runs, whose partition it reuses
signoff-isolate:
	$(SIGNOFF) run $(ROOT)/signoff/pecan_tlu_isolate.toml --out $(SIGNOFF_RUNS)/pecan_tlu_isolate -j $(SIGNOFF_CORES)

# The top's floorplan check on its final database
check-top-floorplan-final:
	$(MAKE) --no-print-directory check-top-floorplan TOP_CHECK_DB=$(TOP_RESULTS)/6_final.odb
