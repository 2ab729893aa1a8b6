# ============================================================================
# model.mk  Build and run the Murphi protocol models
# ============================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300

MODELS := walk_protocol

.PHONY: model

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODELS)))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that is cut off by the limit fails, as does any error or deadlock.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -E "states,|cover" $(MODEL_BUILD)/$*.log
	touch $@
