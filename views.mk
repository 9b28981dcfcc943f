# Hand-off views of both levels

VIEWS         := $(ROOT)/build/views
VIEWS_WORK    := $(BUILD)/views
VIEW_CORNERS  := slow typical fast
VIEW_MODES    := func shift
RCX_RULES     := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
QUADRANT_LIBS := $(foreach corner,$(VIEW_CORNERS),$(QUADRANT_VIEWS)/tlu_quadrant_$(corner).lib)

# Top layout, its views and RTL, and the manifest's heading
# These are release 1.0's. A later release gives its own on the command line of a make views call.
VIEWS_TARGET           := views
VIEWS_RELEASE          :=
VIEWS_TOP_RESULTS      := $(TOP_RESULTS)
VIEWS_TOP_FROM         := build/flow
VIEWS_TOP_LAYOUT       := synth-top place-top final-top
VIEWS_TOP_TIMING       := $(TOP_VIEWS)
VIEWS_RTL_tlu_quadrant := $(ROOT)/rtl/tlu_quadrant.sv
VIEWS_RTL_pecan_tlu    := $(ROOT)/rtl/pecan_tlu.sv
VIEWS_SPARES_USED      :=
# Steps that write the views of each level, and files copied in beside them (DEST=SOURCE, DEST under build/views)
VIEWS_QUADRANT_LAYOUT  := synth-quadrant place-quadrant final-quadrant
VIEWS_QUADRANT_VIEW    := views-quadrant
VIEWS_QUADRANT_MODES   := modes-quadrant
VIEWS_TOP_STEPS        := views-top modes-top
VIEWS_EXTRA            :=

# What the port check asks of each abstract beside its ports: the supply layer, and the layers obstructed and open
VIEW_CHECK_tlu_quadrant := --supply-layer M6 --obstructed M1,M2,M3,M4,M5,M6
VIEW_CHECK_pecan_tlu    := --supply-layer M9 --obstructed M1,M2,M3,M4,M5,M6,M7 --open M9

.PHONY: views views-check views-check-bad

# Copy one level's views under their hand-off names: $(call collect_views,LEVEL,RESULTS,LEF,VIEW_FOLDER)
# Both levels have one extraction, the flow's, which every timing view and flat timing read; the platform has a
# single set of extraction rules, so it stands for every corner.
define collect_views
	mkdir -p $(VIEWS)/$(1)
	cp $(2)/6_final.gds $(VIEWS)/$(1)/$(1).gds
	cp $(3) $(VIEWS)/$(1)/$(1).lef
	cp $(2)/6_final.v $(VIEWS)/$(1)/$(1).v
	for corner in $(VIEW_CORNERS); do \
	    cp $(4)/$(1)_$$corner.lib $(VIEWS)/$(1)/$(1)_$$corner.lib && \
	    cp $(2)/6_final.spef $(VIEWS)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	for mode in $(VIEW_MODES); do cp $(4)/$(1)_$$mode.sdc $(VIEWS)/$(1)/$(1)_$$mode.sdc || exit 1; done
endef

# List one level's spares with the coverage check's verdict: $(call list_spares,LEVEL,DEF,CONFIG,ARGUMENTS)
# The list is written before the verdict, and the manifest carries both.
define list_spares
	python3 $(SPARES_SCRIPT) $(2) $(3) $(4) --listing $(VIEWS_WORK)/$(1)_spares.tsv > $(VIEWS_WORK)/$(1)_spares.log 2>&1 || true
	test -s $(VIEWS_WORK)/$(1)_spares.tsv || { cat $(VIEWS_WORK)/$(1)_spares.log; echo "views: no spares listed for $(1)"; exit 1; }
endef

# Every view from a clean checkout into build/views, the layouts built first where they are missing, the port
# check last
views:
	rm -rf $(VIEWS) $(VIEWS_WORK) && mkdir -p $(VIEWS) $(VIEWS_WORK) && date +%s > $(VIEWS_WORK)/start
	if test -f $(QUADRANT_RESULTS)/6_final.gds; then echo "tlu_quadrant layout: reused from build/flow, not built in this run" >> $(VIEWS_WORK)/layouts; \
	else for target in $(VIEWS_QUADRANT_LAYOUT); do $(MAKE) --no-print-directory $$target || exit 1; done && \
	     echo "tlu_quadrant layout: built in this run" >> $(VIEWS_WORK)/layouts; fi
	test -f $(QUADRANT_RESULTS)/tlu_quadrant.lef $(foreach lib,$(QUADRANT_LIBS),-a -f $(lib)) || $(MAKE) --no-print-directory $(VIEWS_QUADRANT_VIEW)
	if test -f $(VIEWS_TOP_RESULTS)/6_final.gds; then echo "pecan_tlu layout: reused from $(VIEWS_TOP_FROM), not built in this run" >> $(VIEWS_WORK)/layouts; \
	else for target in $(VIEWS_TOP_LAYOUT); do $(MAKE) --no-print-directory $$target || exit 1; done && \
	     echo "pecan_tlu layout: built in this run" >> $(VIEWS_WORK)/layouts; fi
	for step in $(VIEWS_TOP_STEPS); do \
	    $(MAKE) --no-print-directory $$step TOP_FINAL=$(VIEWS_TOP_RESULTS)/6_final TOP_VIEWS=$(VIEWS_TOP_TIMING) || exit 1; \
	done
	$(MAKE) --no-print-directory $(VIEWS_QUADRANT_MODES)
	test "$$(grep -c '^DensityModel' $(RCX_RULES))" -eq 1 || \
	    { echo "views: $(RCX_RULES) holds several extraction models; extract each corner on its own"; exit 1; }
	$(call collect_views,tlu_quadrant,$(QUADRANT_RESULTS),$(QUADRANT_RESULTS)/tlu_quadrant.lef,$(QUADRANT_VIEWS))
	$(call collect_views,pecan_tlu,$(VIEWS_TOP_RESULTS),$(VIEWS_TOP_TIMING)/pecan_tlu.lef,$(VIEWS_TOP_TIMING))
	$(call list_spares,tlu_quadrant,$(QUADRANT_RESULTS)/6_final.def,$(QUADRANT_CONFIG),$(SPARES_QUADRANT_ARGS))
	$(call list_spares,pecan_tlu,$(VIEWS_TOP_RESULTS)/6_final.def,$(TOP_CONFIG),$(SPARES_TOP_ARGS) $(if $(VIEWS_SPARES_USED),--used $(VIEWS_SPARES_USED)))
	$(foreach extra,$(VIEWS_EXTRA),mkdir -p $(dir $(VIEWS)/$(firstword $(subst =, ,$(extra)))) && \
	    cp $(lastword $(subst =, ,$(extra))) $(VIEWS)/$(firstword $(subst =, ,$(extra)));)
	@{ echo "Pecan-TLU hand-off views, written by make $(VIEWS_TARGET) on $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  $(if $(VIEWS_RELEASE),echo "release: $(VIEWS_RELEASE)";) \
	  echo "commit: $$(git -C $(ROOT) rev-parse HEAD 2>/dev/null || echo unknown)"; \
	  changes=$$(git -C $(ROOT) status --porcelain 2>/dev/null); \
	  if [ -z "$$changes" ]; then echo "tree: clean"; \
	  else echo "tree: uncommitted changes in $$(echo "$$changes" | wc -l) files"; echo "$$changes" | sed 's/^/  /'; fi; \
	  cat $(VIEWS_WORK)/layouts; \
	  for level in tlu_quadrant pecan_tlu; do \
	      if cmp -s $(VIEWS)/$$level/$${level}_slow.spef $(VIEWS)/$$level/$${level}_fast.spef && \
	         cmp -s $(VIEWS)/$$level/$${level}_slow.spef $(VIEWS)/$$level/$${level}_typical.spef; then \
	          echo "$$level SPEF: the corners' files are alike, one extraction with the platform's single rule set"; \
	      else echo "$$level SPEF: the corners' files differ"; fi; \
	  done; \
	  echo "spares (level, cell, master, x and y um, orientation, island, used by the ECO):"; \
	  for level in tlu_quadrant pecan_tlu; do \
	      echo "  $$level $$(tail -n 1 $(VIEWS_WORK)/$${level}_spares.log | sed 's/^spare coverage: //')"; \
	      used=/dev/null; if [ $$level = pecan_tlu ] && [ -n "$(VIEWS_SPARES_USED)" ]; then used=$(VIEWS_SPARES_USED); fi; \
	      awk -v level=$$level -v used=$$used 'BEGIN { while ((getline line < used) > 0) { split(line, field, "\t"); role[field[1]] = field[6] } } \
	          { printf "  %-12s %-18s %-22s %9s %9s %-3s %s %s\n", level, $$1, $$2, $$3, $$4, $$5, $$6, ($$1 in role) ? role[$$1] : "-" }' \
	          $(VIEWS_WORK)/$${level}_spares.tsv; \
	  done; \
	  echo "files (bytes, sha256):"; \
	  cd $(VIEWS) && find . -type f ! -name MANIFEST | sed 's|^\./||' | sort | while read file; do \
	      printf '  %-36s %11s  %s\n' "$$file" "$$(stat -c %s $$file)" "$$(sha256sum $$file | cut -c1-64)"; \
	  done; } > $(VIEWS)/MANIFEST
	@cat $(VIEWS)/MANIFEST
	@$(MAKE) --no-print-directory views-check 2>&1 | tee $(VIEWS_WORK)/check.log; status=$${PIPESTATUS[0]}; \
	grep -E '^view_ports: [0-9]+ of [0-9]+ views' $(VIEWS_WORK)/check.log | sed 's/^view_ports: /check: /' >> $(VIEWS)/MANIFEST; \
	echo "$(VIEWS_TARGET): $$(( $$(date +%s) - $$(cat $(VIEWS_WORK)/start) )) s"; \
	exit $$status

# The port check of every LEF and Liberty view against its level's RTL; both levels run, then the verdict
views-check:
	@status=0; \
	for level in tlu_quadrant pecan_tlu; do \
	    if [ $$level = tlu_quadrant ]; then rtl=$(VIEWS_RTL_tlu_quadrant); extra='$(VIEW_CHECK_tlu_quadrant)'; \
	    else rtl=$(VIEWS_RTL_pecan_tlu); extra='$(VIEW_CHECK_pecan_tlu)'; fi; \
	    python3 $(ROOT)/flow/common/view_ports.py $$rtl $$level $(VIEWS)/$$level/$$level.lef \
	        $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$$level/$${level}_$(corner).lib) $$extra || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "views-check: FAIL"; exit 1; fi; \
	echo "views-check: PASS"

# The port check on edited copies of views: each edit must fail the check with its own message
VIEWS_BAD := $(BUILD)/views_bad

# Check one edited copy: $(call view_check_bad,TITLE,LEVEL,ORIGINAL,COPY,EXPECTED_LINE)
define view_check_bad
	@cmp -s $(3) $(4) && { echo "$@: $(1): the edit changed nothing"; exit 1; } || true
	@echo "$@: $(1) ..."
	@python3 $(ROOT)/flow/common/view_ports.py $(VIEWS_RTL_$(2)) $(2) $(4) $(VIEW_CHECK_$(2)) > $(4).log 2>&1; status=$$?; \
	sed 's/^/  | /' $(4).log; \
	if [ $$status -eq 0 ]; then echo "$@: $(1): FAIL, the check passed the edited copy"; exit 1; fi; \
	if ! grep -qF '$(5)' $(4).log; then echo "$@: $(1): FAIL, no line '$(5)'"; exit 1; fi; \
	echo "$@: $(1): the check failed as it should (exit $$status)"
endef

views-check-bad:
	test -f $(VIEWS)/MANIFEST || $(MAKE) --no-print-directory views
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	sed '/^  PIN wb_in\[288\]$$/,/^  END wb_in\[288\]$$/d' $(VIEWS)/pecan_tlu/pecan_tlu.lef > $(VIEWS_BAD)/pecan_tlu.lef
	sed '/pin("read_older") {/,/direction/ s/direction : output;/direction : input;/' \
	    $(VIEWS)/tlu_quadrant/tlu_quadrant_fast.lib > $(VIEWS_BAD)/tlu_quadrant_fast.lib
	sed '/pin("axi_arready") {/a\      direction input;' $(VIEWS)/pecan_tlu/pecan_tlu_slow.lib > $(VIEWS_BAD)/pecan_tlu_slow.lib
	$(call view_check_bad,top LEF without wb_in[288],pecan_tlu,$(VIEWS)/pecan_tlu/pecan_tlu.lef,$(VIEWS_BAD)/pecan_tlu.lef,wb_in [288:0]: 1 bits missing)
	$(call view_check_bad,partition FF Liberty with read_older an input,tlu_quadrant,$(VIEWS)/tlu_quadrant/tlu_quadrant_fast.lib,$(VIEWS_BAD)/tlu_quadrant_fast.lib,read_older: direction input$(comma) RTL output)
	$(call view_check_bad,top SS Liberty with a line that is no Liberty,pecan_tlu,$(VIEWS)/pecan_tlu/pecan_tlu_slow.lib,$(VIEWS_BAD)/pecan_tlu_slow.lib,not understood: direction input;)
	@echo "views-check-bad: PASS (the check failed on each of 3 edited copies)"
