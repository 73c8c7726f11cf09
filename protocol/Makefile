# Murphi models of context reassembly, the bank pipeline and held pages

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.NOTPARALLEL:

MODEL_BUILD ?= ../build/model
MODEL_THREADS ?= 2
MODELS := fragments bank_pipeline page_hold

.PHONY: model $(MODELS)

model: $(MODELS)

$(MODEL_BUILD)/%.c: %.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A model that needs more than five minutes must be cut down, so a longer
# run fails.
$(MODELS): %: $(MODEL_BUILD)/%
	timeout 300 $< > $(MODEL_BUILD)/$@.log || (sed -n '/error trace/,+2p' $(MODEL_BUILD)/$@.log && false)
	tail -n 6 $(MODEL_BUILD)/$@.log
	grep -q "No error found" $(MODEL_BUILD)/$@.log
