# Scan chain flush

SCAN_WORK              ?= $(ROOT)/build/scan
SCAN_THREADS           ?= 4
SCAN_QUADRANT_NETLIST  ?= $(ROOT)/build/flow/tlu_quadrant/results/asap7/tlu_quadrant/base/6_final.v
SCAN_TOP_NETLIST       ?= $(ROOT)/build/flow/pecan_tlu/results/asap7/pecan_tlu/base/6_final.v
SCAN_SHIFT              = python3 $(ROOT)/tests/scan/scan_shift.py --threads $(SCAN_THREADS) --simulate '$(SCAN_SIMULATOR)'

.PHONY: scan-quadrant scan-top scan-quadrant-bad

# Flush every chain of the routed partition
scan-quadrant:
	$(SCAN_SHIFT) --work $(SCAN_WORK)/tlu_quadrant $(SCAN_QUADRANT_NETLIST)

# Flush every chain of the routed top, through the partition's netlist
scan-top:
	$(SCAN_SHIFT) --work $(SCAN_WORK)/pecan_tlu --partition $(SCAN_QUADRANT_NETLIST) $(SCAN_TOP_NETLIST)

# Check that the flush fails on damaged copies of the partition
scan-quadrant-bad:
	@for mode in cut swap enable; do \
	    mkdir -p $(SCAN_WORK)/bad/$$mode; \
	    python3 $(ROOT)/tests/scan/break_netlist.py $$mode $(SCAN_QUADRANT_NETLIST) $(SCAN_WORK)/bad/$$mode/6_final.v || exit 1; \
	    if $(SCAN_SHIFT) --work $(SCAN_WORK)/bad/$$mode $(SCAN_WORK)/bad/$$mode/6_final.v > $(SCAN_WORK)/bad/$$mode/run.log 2>&1; then \
	        echo "scan-quadrant-bad: $$mode passed the flush FAIL"; exit 1; \
	    fi; \
	    grep -E 'FAIL|ERROR' $(SCAN_WORK)/bad/$$mode/run.log | sed "s/^/scan-quadrant-bad: $$mode: /"; \
	    echo "scan-quadrant-bad: $$mode was caught"; \
	done
