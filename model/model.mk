# Protocol models

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_BUILD ?= build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

MODEL_NAMES := tlu_messages tlu_pipeline
MODEL_OPTIONS_tlu_messages := --deadlock-detection stuck
MODEL_OPTIONS_tlu_pipeline := --deadlock-detection stuttering --pack-state off

# Fault variants and the error that each must end with
MODEL_FAULTS := tlu_messages-fault1 tlu_messages-fault2 tlu_messages-fault3 tlu_messages-fault4 \
                tlu_pipeline-fault1 tlu_pipeline-fault2 tlu_pipeline-fault3 tlu_pipeline-fault4 \
                tlu_pipeline-fault5 tlu_pipeline-fault6 tlu_pipeline-fault7 tlu_pipeline-fault8 \
                tlu_pipeline-fault9 tlu_pipeline-fault10
MODEL_EXPECT_tlu_messages-fault1 := beat whose ID is not in flight
MODEL_EXPECT_tlu_messages-fault2 := beat whose ID is not in flight
MODEL_EXPECT_tlu_messages-fault3 := accepted for a request that no current owner made
MODEL_EXPECT_tlu_messages-fault4 := deadlock
MODEL_EXPECT_tlu_pipeline-fault1 := beat whose ID is not in flight
MODEL_EXPECT_tlu_pipeline-fault2 := fill carries another request's color
MODEL_EXPECT_tlu_pipeline-fault3 := ID reused while its old beat may still return
MODEL_EXPECT_tlu_pipeline-fault4 := deadlock
MODEL_EXPECT_tlu_pipeline-fault5 := no read is presented while the read limit is reached
MODEL_EXPECT_tlu_pipeline-fault6 := read count equals the IDs in flight
MODEL_EXPECT_tlu_pipeline-fault7 := walk without a read limit held back
MODEL_EXPECT_tlu_pipeline-fault8 := no read of a tile is presented while a read of another tile is outstanding
MODEL_EXPECT_tlu_pipeline-fault9 := no read of a tile is presented while a read of another tile is outstanding
MODEL_EXPECT_tlu_pipeline-fault10 := no walk without ISOLATE is held back by the isolate flag

.PHONY: model model-faults $(addprefix model-run-,$(MODEL_NAMES)) $(addprefix model-fault-,$(MODEL_FAULTS))
.SECONDARY:

model: $(addprefix model-run-,$(MODEL_NAMES))

model-faults: $(addprefix model-fault-,$(MODEL_FAULTS))

$(MODEL_BUILD):
	mkdir -p $@

# Copy a model with its fault switch set
$(MODEL_BUILD)/tlu_messages-fault%.m: model/tlu_messages.m | $(MODEL_BUILD)
	sed 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@
	grep -q '^  FAULT : $*;' $@

$(MODEL_BUILD)/tlu_pipeline-fault%.m: model/tlu_pipeline.m | $(MODEL_BUILD)
	sed 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@
	grep -q '^  FAULT : $*;' $@

# Generate and compile a verifier
$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $(MODEL_OPTIONS_$*) --output $@ $<

$(MODEL_BUILD)/tlu_messages-fault%.c: $(MODEL_BUILD)/tlu_messages-fault%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $(MODEL_OPTIONS_tlu_messages) --output $@ $<

$(MODEL_BUILD)/tlu_pipeline-fault%.c: $(MODEL_BUILD)/tlu_pipeline-fault%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $(MODEL_OPTIONS_tlu_pipeline) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Run a model, which must find no error
$(addprefix model-run-,$(MODEL_NAMES)): model-run-%: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $* on $(MODEL_THREADS) threads"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 60 $(MODEL_BUILD)/$*.log; echo "model: $* FAILED (log $(MODEL_BUILD)/$*.log)"; exit 1; }
	@grep -q 'No error found' $(MODEL_BUILD)/$*.log \
	  || { echo "model: $* gave no result"; exit 1; }
	@grep -E 'cover|states, ' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model: $*: /'
	@echo "model: $* passed"

# Run a fault variant, which must end with its own error
$(addprefix model-fault-,$(MODEL_FAULTS)): model-fault-%: $(MODEL_BUILD)/%.verifier
	@echo "model-faults: checking $* (must fail)"
	@if timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  echo "model-faults: $* found no error"; exit 1; fi
	@grep -qF "$(MODEL_EXPECT_$*)" $(MODEL_BUILD)/$*.log \
	  || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model-faults: $* did not end with: $(MODEL_EXPECT_$*)"; exit 1; }
	@echo "model-faults: $* failed as expected: $(MODEL_EXPECT_$*)"
