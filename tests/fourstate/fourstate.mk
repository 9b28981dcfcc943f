# Four-state output check of the top level

FOURSTATE_BUILD  := $(ROOT)/build/fourstate
FOURSTATE_LIST   := $(ROOT)/tests/fourstate/fourstate.f
FOURSTATE_TOP    := pecan_tlu_fourstate_tb
FOURSTATE_SEED   ?= 1
FOURSTATE_MUTANT := $(FOURSTATE_BUILD)/mutant

.PHONY: fourstate fourstate-mutant

# Run the bench on the RTL
fourstate:
	mkdir -p $(FOURSTATE_BUILD)
	$(call four_state_sim,$(FOURSTATE_LIST),$(FOURSTATE_TOP),$(FOURSTATE_SEED),$(FOURSTATE_BUILD)/fourstate.log)

# Run the bench on a copy of the RTL whose buffer state has no reset on its older flag.
# The target passes only when the bench fails on that copy and names the unknown readN_older.
fourstate-mutant:
	mkdir -p $(FOURSTATE_MUTANT)
	perl -0pe 's/if \(!rst_n\) begin\n\s*older <= 1.b0;\n\s*end else if/if/' \
	    $(ROOT)/rtl/tlu_buffer_state.sv > $(FOURSTATE_MUTANT)/tlu_buffer_state.sv
	@if cmp -s $(ROOT)/rtl/tlu_buffer_state.sv $(FOURSTATE_MUTANT)/tlu_buffer_state.sv; then \
	    echo "fourstate-mutant: FAIL (the reset of the older flag was not found)"; exit 1; fi
	sed -e 's#^#$(ROOT)/tests/fourstate/#' \
	    -e 's#^$(ROOT)/tests/fourstate/\.\./\.\./rtl/tlu_buffer_state\.sv$$#$(FOURSTATE_MUTANT)/tlu_buffer_state.sv#' \
	    $(FOURSTATE_LIST) > $(FOURSTATE_MUTANT)/fourstate.f
	@if $(call four_state_sim,$(FOURSTATE_MUTANT)/fourstate.f,$(FOURSTATE_TOP),$(FOURSTATE_SEED),$(FOURSTATE_MUTANT)/fourstate.log); then \
	    echo "fourstate-mutant: FAIL (the bench passed without the reset)"; exit 1; \
	elif ! grep -q 'older is unknown' $(FOURSTATE_MUTANT)/fourstate.log; then \
	    echo "fourstate-mutant: FAIL (the bench failed without naming readN_older)"; exit 1; \
	else \
	    echo "fourstate-mutant: PASS (the bench failed on the removed reset)"; fi

# Four-state run of the routed netlists: the top's, the partition's in all four copies, the cells modelled from
# Liberty. Each pair of an ISOLATE value in FOURSTATE_ISOLATE and a limit in FOURSTATE_READ_LIMITS gets a run of
# its own, 0 leaving DEBUG or READ_LIMIT as the reset leaves it. At ISOLATE 1 the bench reads DEBUG back and fails
# on a netlist without it.
FOURSTATE_NETLIST_WORK      ?= $(FOURSTATE_BUILD)/netlist
FOURSTATE_TOP_NETLIST       ?= $(TOP_RESULTS)/6_final.v
FOURSTATE_PARTITION_NETLIST ?= $(QUADRANT_RESULTS)/6_final.v
FOURSTATE_ISOLATE           ?= 0 1
FOURSTATE_READ_LIMITS       ?= 0 4
FOURSTATE_PLUSARGS          ?=
FOURSTATE_NETLIST_LIST       = python3 $(ROOT)/tests/fourstate/netlist_list.py --plusarg stitched_chains \
                               --partition $(FOURSTATE_PARTITION_NETLIST) --bench $(ROOT)/tests/fourstate/$(FOURSTATE_TOP).sv

.PHONY: fourstate-netlist fourstate-netlist-bad

fourstate-netlist:
	@rm -rf $(FOURSTATE_NETLIST_WORK) && mkdir -p $(FOURSTATE_NETLIST_WORK) && date +%s > $(FOURSTATE_NETLIST_WORK)/start
	$(FOURSTATE_NETLIST_LIST) --work $(FOURSTATE_NETLIST_WORK) $(FOURSTATE_TOP_NETLIST)
	@failed=""; \
	for isolate in $(FOURSTATE_ISOLATE); do \
	    for limit in $(FOURSTATE_READ_LIMITS); do \
	        run=isolate_$${isolate}_limit_$$limit; \
	        echo "fourstate-netlist: ISOLATE $$isolate, READ_LIMIT $$limit ..."; \
	        { echo "+isolate=$$isolate"; echo "+read_limit=$$limit"; \
	          for plusarg in $(FOURSTATE_PLUSARGS); do echo "$$plusarg"; done; \
	          cat $(FOURSTATE_NETLIST_WORK)/fourstate.f; } > $(FOURSTATE_NETLIST_WORK)/$$run.f; \
	        $(call four_state_sim,$(FOURSTATE_NETLIST_WORK)/$$run.f,$(FOURSTATE_TOP),$(FOURSTATE_SEED),$(FOURSTATE_NETLIST_WORK)/$$run.log) || \
	            failed="$$failed, ISOLATE $$isolate READ_LIMIT $$limit"; \
	    done; \
	done; \
	elapsed=$$(( $$(date +%s) - $$(cat $(FOURSTATE_NETLIST_WORK)/start) )); \
	if [ -n "$$failed" ]; then echo "fourstate-netlist: FAIL ($${failed#, }) after $$elapsed s"; exit 1; fi; \
	echo "fourstate-netlist: PASS (ISOLATE $(FOURSTATE_ISOLATE), READ_LIMIT $(FOURSTATE_READ_LIMITS)) after $$elapsed s"

# Run the bench on a copy of the top's netlist in which the ring node's expect_data flop never resets.
# The target passes only when the bench fails on that copy and first names ring_out_data.
FOURSTATE_CUT := $(FOURSTATE_NETLIST_WORK)/cut

fourstate-netlist-bad:
	@rm -rf $(FOURSTATE_CUT) && mkdir -p $(FOURSTATE_CUT) && date +%s > $(FOURSTATE_CUT)/start
	python3 $(ROOT)/tests/fourstate/cut_reset.py $(FOURSTATE_TOP_NETLIST) $(FOURSTATE_CUT)/pecan_tlu.v \
	    --register u_ring_node.expect_data --reset u_ring_reset_sync.u_bypass.u_cell
	$(FOURSTATE_NETLIST_LIST) --work $(FOURSTATE_CUT) $(FOURSTATE_CUT)/pecan_tlu.v
	@elapsed() { echo $$(( $$(date +%s) - $$(cat $(FOURSTATE_CUT)/start) )); }; \
	if $(call four_state_sim,$(FOURSTATE_CUT)/fourstate.f,$(FOURSTATE_TOP),$(FOURSTATE_SEED),$(FOURSTATE_CUT)/fourstate.log); then \
	    echo "fourstate-netlist-bad: FAIL (the bench passed without the reset) after $$(elapsed) s"; exit 1; \
	elif ! grep -m 1 '^fourstate: ERROR' $(FOURSTATE_CUT)/fourstate.log | grep -q 'ring_out_data is unknown'; then \
	    echo "fourstate-netlist-bad: FAIL (the bench failed without naming ring_out_data first) after $$(elapsed) s"; exit 1; \
	else \
	    echo "fourstate-netlist-bad: PASS (the bench failed on the cut reset) after $$(elapsed) s"; fi
