MODEL_BUILD   ?= build/murphi

# A run longer than five minutes counts as a failure.
MODEL_TIMEOUT := 300

MODEL_DEADLOCK_messages := stuck
MODEL_DEADLOCK_pipeline := stuttering

.PHONY: model

model: $(MODEL_BUILD)/messages.log $(MODEL_BUILD)/pipeline.log

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --pack-state off --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< > $@.tmp || { tail -n 40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	tail -n 4 $@
