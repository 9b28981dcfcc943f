# Checks of the compact derivative that reuse release 1.4's targets on the compact layouts

COMPACT_PARTITION_BASE := $(BUILD)/tlu_quadrant_compact/results/asap7/tlu_quadrant_compact/base
COMPACT_TOP_BASE       := $(BUILD)/pecan_tlu_compact/results/asap7/pecan_tlu_compact/base

.PHONY: scan-quadrant-compact scan-top-compact fourstate-netlist-compact frozen-lists-compact check-frozen-compact \
        check-frozen-compact-moved

# Flush every chain of the routed compact partition, and of the compact top through it
scan-quadrant-compact:
	$(MAKE) --no-print-directory scan-quadrant SCAN_WORK=$(ROOT)/build/scan_compact \
	    SCAN_QUADRANT_NETLIST=$(COMPACT_PARTITION_BASE)/6_final.v

scan-top-compact:
	$(MAKE) --no-print-directory scan-top SCAN_WORK=$(ROOT)/build/scan_compact \
	    SCAN_QUADRANT_NETLIST=$(COMPACT_PARTITION_BASE)/6_final.v SCAN_TOP_NETLIST=$(COMPACT_TOP_BASE)/6_final.v

# Four-state run of the compact pair's routed netlists at ISOLATE 0 and 1 and READ_LIMIT 0 and 4
fourstate-netlist-compact:
	$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST_WORK=$(ROOT)/build/fourstate_compact/netlist \
	    FOURSTATE_TOP_NETLIST=$(COMPACT_TOP_BASE)/6_final.v FOURSTATE_PARTITION_NETLIST=$(COMPACT_PARTITION_BASE)/6_final.v

# Frozen outline and pins of the compact pair, against lists from its first accepted layouts
FROZEN_COMPACT_RELEASE ?= release 1.5's first compact layouts
FROZEN_COMPACT_COMMIT  ?= $(shell git -C $(ROOT) rev-parse --short HEAD 2>/dev/null || echo unknown)
FROZEN_COMPACT_QUADRANT_LIST := $(ROOT)/flow/tlu_quadrant_compact/frozen.txt
FROZEN_COMPACT_TOP_LIST      := $(ROOT)/flow/pecan_tlu_compact/frozen.txt
FROZEN_COMPACT_QUADRANT_DEF  ?= $(COMPACT_PARTITION_BASE)/6_final.def
FROZEN_COMPACT_TOP_DEF       ?= $(COMPACT_TOP_BASE)/6_final.def

# The top's list waits for its first accepted layout
frozen-lists-compact:
	python3 $(FROZEN_SCRIPT) list --def $(FROZEN_COMPACT_QUADRANT_DEF) --lef $(FROZEN_SITES) \
	    --release "$(FROZEN_COMPACT_RELEASE)" --commit $(FROZEN_COMPACT_COMMIT) --target frozen-lists-compact --supply-sites --output $(FROZEN_COMPACT_QUADRANT_LIST)
	python3 $(FROZEN_SCRIPT) list --def $(FROZEN_COMPACT_TOP_DEF) --lef $(FROZEN_SITES) \
	    --release "$(FROZEN_COMPACT_RELEASE)" --commit $(FROZEN_COMPACT_COMMIT) --target frozen-lists-compact \
	    $(foreach instance,$(FROZEN_TOP_INSTANCES),--instance $(instance)) --output $(FROZEN_COMPACT_TOP_LIST)

check-frozen-compact:
	@mkdir -p $(FROZEN_WORK); failed=0; \
	python3 $(FROZEN_SCRIPT) check --level tlu_quadrant --list $(FROZEN_COMPACT_QUADRANT_LIST) \
	    --def $(FROZEN_COMPACT_QUADRANT_DEF) --lef $(FROZEN_SITES) 2>&1 | tee $(FROZEN_WORK)/tlu_quadrant_compact.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	python3 $(FROZEN_SCRIPT) check --level pecan_tlu --list $(FROZEN_COMPACT_TOP_LIST) \
	    --def $(FROZEN_COMPACT_TOP_DEF) --lef $(FROZEN_SITES) 2>&1 | tee $(FROZEN_WORK)/pecan_tlu_compact.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	exit $$failed

# The check failing on a copy of the compact partition with core_clk moved one track
check-frozen-compact-moved:
	$(MAKE) --no-print-directory check-frozen-moved FROZEN_MOVED_LEVEL=tlu_quadrant \
	    FROZEN_MOVED_LIST=$(FROZEN_COMPACT_QUADRANT_LIST) FROZEN_MOVED_DEF=$(FROZEN_COMPACT_QUADRANT_DEF) \
	    FROZEN_MOVED_COPY=$(FROZEN_WORK)/tlu_quadrant_compact_moved.def FROZEN_MOVED_LOG=$(FROZEN_WORK)/tlu_quadrant_compact_moved.log

# Hold breakdown of axi_rdata and hold cells by the start of their chain on the compact top
COMPACT_PARTITION_VIEWS := $(BUILD)/tlu_quadrant_compact/views

.PHONY: hold-parts-top-compact hold-chains-top-compact

hold-parts-top-compact: export BUDGET_TABLE = tlu_quadrant_compact_budgets.txt
hold-parts-top-compact:
	$(MAKE) --no-print-directory hold-parts-top MEASURE_LABEL=compact MEASURE_TOP_LAYOUT=$(COMPACT_TOP_BASE) \
	    MEASURE_QUADRANT_VIEWS=$(COMPACT_PARTITION_VIEWS)

hold-chains-top-compact: export BUDGET_TABLE = tlu_quadrant_compact_budgets.txt
hold-chains-top-compact:
	$(MAKE) --no-print-directory hold-chains-top MEASURE_LABEL=compact CLOCK_PLAN_TOP=$(COMPACT_TOP_BASE) \
	    CLOCK_PLAN_QUADRANT=$(COMPACT_PARTITION_BASE) CLOCK_PLAN_VIEWS=$(COMPACT_PARTITION_VIEWS)

# Hand-off views of the compact pair into build/views_compact, by the steps of make views: GDS, LEF, Liberty and
# SPEF of each corner, netlist and mode constraints of both levels, the pin order files of both levels and the
# partition's budget table, spares with their coverage verdict in the manifest, and the port check
.PHONY: views-compact

views-compact:
	$(MAKE) --no-print-directory views VIEWS=$(ROOT)/build/views_compact VIEWS_WORK=$(BUILD)/views_compact \
	    VIEWS_TARGET=views-compact VIEWS_RELEASE="1.5, compact derivative" \
	    QUADRANT_RESULTS=$(COMPACT_PARTITION_BASE) QUADRANT_VIEWS=$(COMPACT_PARTITION_VIEWS) \
	    QUADRANT_CONFIG=$(ROOT)/flow/tlu_quadrant_compact/config.mk \
	    VIEWS_QUADRANT_LAYOUT="synth-quadrant place-quadrant-compact final-quadrant-compact" VIEWS_QUADRANT_VIEW=views-quadrant-compact VIEWS_QUADRANT_MODES=modes-quadrant-compact \
	    VIEWS_TOP_RESULTS=$(COMPACT_TOP_BASE) VIEWS_TOP_FROM=build/flow/pecan_tlu_compact \
	    VIEWS_TOP_LAYOUT="place-top-compact final-top-compact" VIEWS_TOP_TIMING=$(BUILD)/pecan_tlu_compact/views \
	    VIEWS_TOP_STEPS="views-top-compact modes-top-compact" TOP_CONFIG=$(ROOT)/flow/pecan_tlu_compact/config.mk \
	    TOP_MACRO_LEFS="$(COMPACT_PARTITION_BASE)/tlu_quadrant.lef $(PLATFORM_LEF)/fakeram7_64x256.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef" \
	    VIEWS_EXTRA="tlu_quadrant/tlu_quadrant_pin_order.txt=$(ROOT)/flow/tlu_quadrant_compact/pin_order.txt \
	                 pecan_tlu/pecan_tlu_pin_order.txt=$(ROOT)/flow/pecan_tlu_compact/pin_order.txt \
	                 tlu_quadrant/tlu_quadrant_budgets.txt=$(ROOT)/constraints/tlu_quadrant_compact_budgets.txt"

# Cells by unit and kind of both compact levels after layout, beside release 1.4's, which cell-counts-top and the
# partition's count below write from the release 1.4 layouts in build/flow
COMPACT_COUNTS := $(BUILD)/pecan_tlu_compact/counts

.PHONY: cell-counts-compact

cell-counts-compact:
	mkdir -p $(COMPACT_COUNTS)
	$(call cell_counts,$(COMPACT_TOP_BASE)/6_final.odb,$(COMPACT_COUNTS)/top_compact.rst,Compact top-level cells after layout)
	$(call cell_counts,$(COMPACT_PARTITION_BASE)/6_final.odb,$(COMPACT_COUNTS)/partition_compact.rst,Compact partition cells after layout)
	$(call cell_counts,$(TOP_RESULTS)/6_final.odb,$(COMPACT_COUNTS)/top_r14.rst,Release 1.4 top-level cells after layout)
	$(call cell_counts,$(QUADRANT_RESULTS)/6_final.odb,$(COMPACT_COUNTS)/partition_r14.rst,Release 1.4 partition cells after layout)

# Nets through the compact top's overflowing gcell edges at global route, by release 1.4's trace, in the band
# between the metadata macros, where the overflow lies
.PHONY: overflow-nets-top-compact

overflow-nets-top-compact:
	$(MAKE) --no-print-directory overflow-nets-top OVERFLOW_WORK=$(ROOT)/build/overflow/top_compact \
	    OVERFLOW_RESULTS=$(COMPACT_TOP_BASE) OVERFLOW_REPORTS=$(BUILD)/pecan_tlu_compact/reports/asap7/pecan_tlu_compact/base \
	    OVERFLOW_REGION="101.0 187.92 224.0 246.24" \
	    OVERFLOW_LEFS="$(COMPACT_PARTITION_BASE)/tlu_quadrant.lef $(PLATFORM_LEF)/fakeram7_64x256.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef"

# The spare coverage check failing on copies of both compact levels with their most needed island taken out
.PHONY: check-spares-bad-compact

check-spares-bad-compact:
	$(MAKE) --no-print-directory check-spares-bad-top SPARES_TOP_DEF=$(COMPACT_TOP_BASE)/6_final.def \
	    TOP_CONFIG=$(ROOT)/flow/pecan_tlu_compact/config.mk SPARES_BAD=$(ROOT)/build/spares/bad_compact \
	    TOP_MACRO_LEFS="$(COMPACT_PARTITION_BASE)/tlu_quadrant.lef $(PLATFORM_LEF)/fakeram7_64x256.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef"
	$(MAKE) --no-print-directory check-spares-bad-quadrant SPARES_QUADRANT_DEF=$(COMPACT_PARTITION_BASE)/6_final.def \
	    QUADRANT_CONFIG=$(ROOT)/flow/tlu_quadrant_compact/config.mk SPARES_BAD=$(ROOT)/build/spares/bad_compact
