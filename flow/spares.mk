# Spare cell coverage of both levels

SPARES_SCRIPT := $(ROOT)/flow/common/spare_coverage.py
SPARES_WORK   := $(BUILD)/spares
SPARES_CELLS   = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
                   asap7sc7p5t_28_SL_1x_220121a,--lef $(PLATFORM_LEF)/$(lef).lef)
SPARES_QUADRANT_ARGS = $(SPARES_CELLS) --lef $(PLATFORM_LEF)/fakeram7_128x64.lef --clock core_clk
SPARES_TOP_ARGS      = $(SPARES_CELLS) $(foreach lef,$(TOP_MACRO_LEFS),--lef $(lef)) --clock core_clk --clock ring_clk

# Layouts to check, by default the current build's
SPARES_QUADRANT_DEF ?= $(QUADRANT_RESULTS)/6_final.def
SPARES_TOP_DEF      ?= $(TOP_RESULTS)/6_final.def

.PHONY: check-spares-quadrant check-spares-top check-spares-bad

check-spares-quadrant:
	mkdir -p $(SPARES_WORK)
	python3 $(SPARES_SCRIPT) $(SPARES_QUADRANT_DEF) $(QUADRANT_CONFIG) $(SPARES_QUADRANT_ARGS) \
	    --table $(SPARES_WORK)/tlu_quadrant.txt --listing $(SPARES_WORK)/tlu_quadrant.tsv

check-spares-top:
	mkdir -p $(SPARES_WORK)
	python3 $(SPARES_SCRIPT) $(SPARES_TOP_DEF) $(TOP_CONFIG) $(SPARES_TOP_ARGS) \
	    --table $(SPARES_WORK)/pecan_tlu.txt --listing $(SPARES_WORK)/pecan_tlu.tsv

# Check that the check rejects a copy of each level's layout with one island taken out, and for that reason alone
# The island taken is the one whose loss leaves the largest distance from a logic cell to its nearest spare of a
# kind, as the check measures it on the layout given. The copy must fail on distance alone, with that distance and
# cell in the row of that kind, and the layout as it is must pass.
SPARES_BAD := $(SPARES_WORK)/bad

# $(call spares_bad,LEVEL,DEF,CONFIG,ARGUMENTS)
define spares_bad
	mkdir -p $(SPARES_BAD)
	@if ! python3 $(SPARES_SCRIPT) $(2) $(3) $(4) --island-losses $(SPARES_BAD)/$(1)_losses.tsv \
	        > $(SPARES_BAD)/$(1).log 2>&1; then \
	    sed 's/^/  /' $(SPARES_BAD)/$(1).log; \
	    echo "check-spares-bad: $(1) fails the check as it is, so no island's loss can be told apart FAIL"; exit 1; \
	fi; \
	read -r island distance kind cell x y < $(SPARES_BAD)/$(1)_losses.tsv || \
	    { echo "check-spares-bad: no island listed in $(SPARES_BAD)/$(1)_losses.tsv FAIL"; exit 1; }; \
	distance=$$(printf '%.1f' $$distance); \
	echo "check-spares-bad: $(1): chose $$island, whose loss leaves $$distance um from $$cell ($$x, $$y) to its nearest $$kind"; \
	copy=$(SPARES_BAD)/$(1)_without_$$island.def; \
	awk -v island=$$island ' \
	    /^COMPONENTS / { components = 1 } /^END COMPONENTS/ { components = 0 } \
	    /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	    components && $$1 == "-" && index($$2, island "_") == 1 { removed++; next } \
	    nets && $$1 == "-" && $$2 == island "_tie_low" { skip = 1 } \
	    skip { if ($$0 ~ /;[ \t]*$$/) skip = 0; next } \
	    { print } \
	    END { if (!removed) exit 1; print "check-spares-bad: took out " removed " cells of " island > "/dev/stderr" }' \
	    $(2) > $$copy || { echo "check-spares-bad: $$island not found in $(2) FAIL"; exit 1; }; \
	log=$${copy%.def}.log; \
	if python3 $(SPARES_SCRIPT) $$copy $(3) $(4) > $$log 2>&1; then \
	    cat $$log; echo "check-spares-bad: $(1) without $$island passed the check FAIL"; exit 1; \
	fi; \
	sed 's/^/  /' $$log; \
	if grep -q 'island FAIL' $$log || ! grep -q 'FAIL, beyond the radius' $$log || \
	        ! tail -n 1 $$log | grep -q '^spare coverage: FAIL, .* beyond [0-9.]* um$$' || \
	        ! grep "^spare coverage: $$kind " $$log | grep -qF -- " $$distance  $$cell at ("; then \
	    echo "check-spares-bad: $(1) without $$island failed the check for another reason FAIL"; exit 1; \
	fi; \
	echo "check-spares-bad: $(1) without $$island caught by the coverage check PASS"
endef

.PHONY: check-spares-bad-quadrant check-spares-bad-top

check-spares-bad: check-spares-bad-top check-spares-bad-quadrant

check-spares-bad-quadrant:
	$(call spares_bad,tlu_quadrant,$(SPARES_QUADRANT_DEF),$(QUADRANT_CONFIG),$(SPARES_QUADRANT_ARGS))

check-spares-bad-top:
	$(call spares_bad,pecan_tlu,$(SPARES_TOP_DEF),$(TOP_CONFIG),$(SPARES_TOP_ARGS))

# Pictures of both routed levels with every island circled, 800 pixels wide, for the run record
# The viewer leaves out cells narrower than a pixel, so each level is drawn at three times the width and shrunk.
SPARES_PICTURES := $(SPARES_WORK)/pictures

# $(call spare_picture,DEF,LEVEL,MACRO_LEFS,LISTING,RADIUS)
define spare_picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(1) \
	PICTURE_PNG=$(SPARES_PICTURES)/$(2)_large.png PICTURE_WIDTH=2400 PICTURE_LEFS='$(3)' PICTURE_SPARES=$(4) \
	PICTURE_MARK_WIDTH=800 PICTURE_MARK_RADIUS=$(5) openroad -exit $(ROOT)/flow/common/picture.tcl \
	    > $(SPARES_PICTURES)/$(2).log 2>&1
	grep '^picture:' $(SPARES_PICTURES)/$(2).log
	magick $(SPARES_PICTURES)/$(2)_large.png -resize 800x -fill none -stroke '#0060ff' -strokewidth 2 \
	    -draw "$$(cat $(SPARES_PICTURES)/$(2)_large.png.markers)" $(SPARES_PICTURES)/$(2)_spares.png
endef

.PHONY: picture-spares

picture-spares: check-spares-quadrant check-spares-top
	mkdir -p $(SPARES_PICTURES)
	$(call spare_picture,$(SPARES_QUADRANT_DEF),tlu_quadrant,$(PLATFORM_LEF)/fakeram7_128x64.lef,$(SPARES_WORK)/tlu_quadrant.tsv,12)
	$(call spare_picture,$(SPARES_TOP_DEF),pecan_tlu,$(TOP_MACRO_LEFS),$(SPARES_WORK)/pecan_tlu.tsv,7)
