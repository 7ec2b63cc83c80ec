# Murphi protocol models (Rumur), run outside CI with "make model"

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MESSAGE_SCENARIOS := 1 2 3 4 5 6

MESSAGE_RUNS := $(MESSAGE_SCENARIOS:%=$(MODEL_BUILD)/messages_%.log)
PIPELINE_RUN := $(MODEL_BUILD)/pipeline.log

.PHONY: model
model: $(MESSAGE_RUNS) $(PIPELINE_RUN)
	@grep -H 'rules fired in' $^

# The message model runs once per scenario. The scenario constant must be
# found, or every run would check scenario 1.
$(MODEL_BUILD)/messages_%.m: $(MODEL_SOURCE)/wdd_messages.m
	mkdir -p $(@D)
	sed 's/^  SCENARIO: 1;$$/  SCENARIO: $*;/' $< > $@
	grep -q '^  SCENARIO: $*;$$' $@

$(MODEL_BUILD)/pipeline.m: $(MODEL_SOURCE)/wdd_pipeline.m
	mkdir -p $(@D)
	cp $< $@

# Message runs end in a quiet block, so a stuck state is a deadlock there.
# The pipeline model checks its own drain and keeps deadlock detection off.
$(MODEL_BUILD)/messages_%.c: DEADLOCK := stuck
$(MODEL_BUILD)/pipeline.c: DEADLOCK := off

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK) --colour off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that finds an error or hits the time limit leaves no log behind.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIME_LIMIT) $< > $@.partial || { tail -n 40 $@.partial; exit 1; }
	grep -q 'No error found' $@.partial
	mv $@.partial $@
