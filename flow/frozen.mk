# Frozen outline and pins of both levels

FROZEN_SCRIPT := $(ROOT)/flow/common/frozen.py
FROZEN_WORK   := $(ROOT)/build/frozen
FROZEN_SITES  := $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef

FROZEN_QUADRANT_LIST := $(ROOT)/flow/tlu_quadrant/frozen.txt
FROZEN_TOP_LIST      := $(ROOT)/flow/pecan_tlu/frozen.txt

# Release 1.1 layouts, from which the lists are written
# The top is the ECO'd one, which is the released top. Only the partitions are held in place: the SRAMs lie
# inside each level, where no neighbour sees them, so release 1.2 may move them.
FROZEN_RELEASE         ?= release 1.1
FROZEN_COMMIT          ?= 4d42af7
FROZEN_RELEASE_BUILD   ?= $(ROOT)/build/release_1_1/build
FROZEN_QUADRANT_SOURCE ?= $(FROZEN_RELEASE_BUILD)/flow/tlu_quadrant/results/asap7/tlu_quadrant/base/6_final.def
FROZEN_TOP_SOURCE      ?= $(FROZEN_RELEASE_BUILD)/eco/read_limit/flow/results/asap7/pecan_tlu/read_limit/6_final.def
FROZEN_TOP_INSTANCES   := u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3

# Layouts to check, by default the current build's
FROZEN_QUADRANT_DEF ?= $(QUADRANT_RESULTS)/6_final.def
FROZEN_TOP_DEF      ?= $(TOP_RESULTS)/6_final.def

.PHONY: frozen-lists check-frozen check-frozen-moved

# Write both lists
# The partition's supply sites are listed, since the top's straps land on them. The top's supply pins are not.
frozen-lists:
	python3 $(FROZEN_SCRIPT) list --def $(FROZEN_QUADRANT_SOURCE) --lef $(FROZEN_SITES) \
	    --release '$(FROZEN_RELEASE)' --commit $(FROZEN_COMMIT) --supply-sites --output $(FROZEN_QUADRANT_LIST)
	python3 $(FROZEN_SCRIPT) list --def $(FROZEN_TOP_SOURCE) --lef $(FROZEN_SITES) \
	    --release '$(FROZEN_RELEASE)' --commit $(FROZEN_COMMIT) \
	    $(foreach instance,$(FROZEN_TOP_INSTANCES),--instance $(instance)) --output $(FROZEN_TOP_LIST)

# Check both levels, the second also when the first fails
check-frozen:
	@mkdir -p $(FROZEN_WORK); failed=0; \
	python3 $(FROZEN_SCRIPT) check --level tlu_quadrant --list $(FROZEN_QUADRANT_LIST) --def $(FROZEN_QUADRANT_DEF) \
	    --lef $(FROZEN_SITES) 2>&1 | tee $(FROZEN_WORK)/tlu_quadrant.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	python3 $(FROZEN_SCRIPT) check --level pecan_tlu --list $(FROZEN_TOP_LIST) --def $(FROZEN_TOP_DEF) \
	    --lef $(FROZEN_SITES) 2>&1 | tee $(FROZEN_WORK)/pecan_tlu.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	exit $$failed

# Check that the check rejects a copy of a level's layout with one pin moved one track, and for that pin alone
FROZEN_MOVED_LEVEL ?= tlu_quadrant
FROZEN_MOVED_PIN   ?= core_clk
FROZEN_MOVED_DEF   ?= $(if $(filter pecan_tlu,$(FROZEN_MOVED_LEVEL)),$(FROZEN_TOP_SOURCE),$(FROZEN_QUADRANT_SOURCE))
FROZEN_MOVED_LIST  ?= $(ROOT)/flow/$(FROZEN_MOVED_LEVEL)/frozen.txt
FROZEN_MOVED_COPY  := $(FROZEN_WORK)/$(FROZEN_MOVED_LEVEL)_moved.def
FROZEN_MOVED_LOG   := $(FROZEN_WORK)/$(FROZEN_MOVED_LEVEL)_moved.log

check-frozen-moved:
	mkdir -p $(FROZEN_WORK)
	python3 $(FROZEN_SCRIPT) move --def $(FROZEN_MOVED_DEF) --lef $(FROZEN_SITES) --pin '$(FROZEN_MOVED_PIN)' \
	    --output $(FROZEN_MOVED_COPY)
	@if python3 $(FROZEN_SCRIPT) check --level $(FROZEN_MOVED_LEVEL) --list $(FROZEN_MOVED_LIST) \
	        --def $(FROZEN_MOVED_COPY) --lef $(FROZEN_SITES) > $(FROZEN_MOVED_LOG) 2>&1; then \
	    cat $(FROZEN_MOVED_LOG); echo "frozen: $(FROZEN_MOVED_PIN) moved one track passed the check FAIL"; exit 1; \
	fi; \
	sed 's/^/  /' $(FROZEN_MOVED_LOG); \
	differences=$$(grep -c '^frozen:   ' $(FROZEN_MOVED_LOG)); \
	difference=$$(grep '^frozen:   ' $(FROZEN_MOVED_LOG)); \
	if [ "$$differences" -ne 1 ] || [[ "$$difference" != "frozen:   pin $(FROZEN_MOVED_PIN) "* ]] || \
	        ! grep -q '^frozen: $(FROZEN_MOVED_LEVEL) FAIL (1 difference)$$' $(FROZEN_MOVED_LOG); then \
	    echo "frozen: $(FROZEN_MOVED_PIN) moved one track failed the check for another reason FAIL"; exit 1; \
	fi; \
	echo "frozen: $(FROZEN_MOVED_PIN) moved one track caught by the check, alone PASS"
