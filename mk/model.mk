# Murphi protocol models, run by hand outside CI

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODELS := l2_messages slice_pipeline

.PHONY: model

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	command -v rumur > /dev/null || (apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y rumur)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The log is written only after a clean run, so a failed model runs again next time.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	$< > $@.partial 2>&1 || (sed -n '/error trace/,$$p' $@.partial; grep -h "violated" $@.partial; exit 1)
	grep -q "No error found" $@.partial
	mv $@.partial $@
	tail -n 3 $@
