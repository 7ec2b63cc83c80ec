# Murphi protocol models (Rumur), run outside CI with "make model"

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MESSAGE_SCENARIOS := 1 2 3 4 5 6 7

MESSAGE_RUNS := $(MESSAGE_SCENARIOS:%=$(MODEL_BUILD)/messages_%.log)
PIPELINE_RUN := $(MODEL_BUILD)/pipeline.log
V1_RUN := $(MODEL_BUILD)/release_1_1.log
V1_PROPERTY := invariant "after power-up traffic is taken with masks and reads of 0" failed

.PHONY: model model-v1
model: $(MESSAGE_RUNS) $(PIPELINE_RUN)
	@grep -H 'rules fired in' $^

model-v1: $(V1_RUN)
	@grep -H -e '$(V1_PROPERTY)' -e 'rules fired in' $<

# The message model runs once per scenario. The scenario constant must be
# found, or every run would check scenario 1.
$(MODEL_BUILD)/messages_%.m: $(MODEL_SOURCE)/wdd_messages.m
	mkdir -p $(@D)
	sed 's/^  SCENARIO: 1;$$/  SCENARIO: $*;/' $< > $@
	grep -q '^  SCENARIO: $*;$$' $@

# Release 1.1 on the power-up scenario
$(MODEL_BUILD)/release_1_1.m: $(MODEL_SOURCE)/wdd_messages.m
	mkdir -p $(@D)
	sed -e 's/^  SCENARIO: 1;$$/  SCENARIO: 7;/' -e 's/^  FIX: true;$$/  FIX: false;/' $< > $@
	grep -q '^  SCENARIO: 7;$$' $@
	grep -q '^  FIX: false;$$' $@

$(MODEL_BUILD)/pipeline.m: $(MODEL_SOURCE)/wdd_pipeline.m
	mkdir -p $(@D)
	cp $< $@

# Message runs end in a quiet block, so a stuck state is a deadlock there.
# The pipeline model checks its own drain and keeps deadlock detection off.
$(MODEL_BUILD)/messages_%.c: DEADLOCK := stuck
$(MODEL_BUILD)/release_1_1.c: DEADLOCK := stuck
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

# Release 1.1 must stop on the power-up property. Any other error, a clean
# run, a crash or the time limit fails the target.
$(V1_RUN): $(MODEL_BUILD)/release_1_1.verifier
	status=0; timeout $(MODEL_TIME_LIMIT) $< > $@.partial || status=$$?; \
	  test $$status -eq 1 || { tail -n 40 $@.partial; echo "release 1.1 run ended with status $$status"; exit 1; }
	grep -q -F -e '$(V1_PROPERTY)' $@.partial || { tail -n 40 $@.partial; exit 1; }
	mv $@.partial $@
