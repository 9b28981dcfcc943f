# Sign-off of both levels at both speed grades, and of the compact derivative, from a clean checkout

SIGNOFF_RUNS  := $(ROOT)/build/signoff
SIGNOFF_CORES ?= 6

.PHONY: signoff signoff-quadrant signoff-quadrant-1200 signoff-top signoff-top-1200 signoff-quadrant-compact \
        signoff-top-compact check-top-compact-floorplan-final

# Build every level to GDS, run the sign-off command and the project's own checks; each step runs, and the
# failures are listed at the end
signoff:
	@failed=""; \
	for step in synth-quadrant place-quadrant final-quadrant check-quadrant-floorplan-final \
	            signoff-quadrant-1200 signoff-quadrant scan-quadrant \
	            synth-top place-top final-top check-top-floorplan-final check-frozen check-spares-quadrant check-spares-top \
	            check-spares-bad check-gate-enables-quadrant check-gate-enables-top check-gate-enables-bad \
	            flat-timing scan-top fourstate fourstate-netlist walks bumps-top signoff-top-1200 signoff-top \
	            place-quadrant-compact final-quadrant-compact check-quadrant-compact-floorplan-final \
	            signoff-quadrant-compact scan-quadrant-compact place-top-compact final-top-compact \
	            check-top-compact-floorplan-final check-frozen-compact check-spares-quadrant-compact \
	            check-spares-top-compact flat-timing-compact scan-top-compact fourstate-netlist-compact \
	            bumps-top-compact signoff-top-compact; do \
	    echo "signoff: $$step ..."; \
	    if $(MAKE) --no-print-directory $$step; then \
	        echo "signoff: $$step passed"; \
	    else \
	        echo "signoff: $$step FAILED"; failed="$$failed $$step"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS"

# The sign-off command on each level and grade; the partition's runs first, since each top configuration's check
# of levels reads its own grade's partition run
signoff-quadrant-1200:
	$(SIGNOFF) run $(ROOT)/signoff/tlu_quadrant_1200.toml --out $(SIGNOFF_RUNS)/tlu_quadrant_1200 -j $(SIGNOFF_CORES)

signoff-quadrant:
	$(SIGNOFF) run $(ROOT)/signoff/tlu_quadrant.toml --out $(SIGNOFF_RUNS)/tlu_quadrant -j $(SIGNOFF_CORES)

signoff-top-1200:
	$(SIGNOFF) run $(ROOT)/signoff/pecan_tlu_1200.toml --out $(SIGNOFF_RUNS)/pecan_tlu_1200 -j $(SIGNOFF_CORES)

signoff-top:
	$(SIGNOFF) run $(ROOT)/signoff/pecan_tlu.toml --out $(SIGNOFF_RUNS)/pecan_tlu -j $(SIGNOFF_CORES)

# The compact pair, whose top reads the compact partition's run
signoff-quadrant-compact:
	$(SIGNOFF) run $(ROOT)/signoff/tlu_quadrant_compact.toml --out $(SIGNOFF_RUNS)/tlu_quadrant_compact -j $(SIGNOFF_CORES)

signoff-top-compact:
	$(SIGNOFF) run $(ROOT)/signoff/pecan_tlu_compact.toml --out $(SIGNOFF_RUNS)/pecan_tlu_compact -j $(SIGNOFF_CORES)

# The compact top's floorplan check on its final database
check-top-compact-floorplan-final:
	$(MAKE) --no-print-directory check-top-compact-floorplan COMPACT_CHECK_DB=$(COMPACT_RESULTS)/6_final.odb

# The top's floorplan check on its final database
check-top-floorplan-final:
	$(MAKE) --no-print-directory check-top-floorplan TOP_CHECK_DB=$(TOP_RESULTS)/6_final.odb
