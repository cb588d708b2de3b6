# protocol models, run outside ci: rumur, then the checker's c at -O2 with a pinned thread count
MODELS := kcd_protocol kcd_bank
MODEL_THREADS ?= 4
MODEL_DIR := $(BUILD)/model

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(MODEL_DIR)/%: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@.c $<
	cc -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread

$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/%
	timeout 300 $< | tee $<.log
