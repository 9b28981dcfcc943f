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
