# protocol models and the reference model

SHELL := /bin/bash
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 600
MODEL_VECTORS := tests/cases/crc_vectors.hex

# the message model reports a drain that stops short of empty as a stuck state
RUMUR_OPTIONS_messages := --deadlock-detection stuck
RUMUR_OPTIONS_pipeline :=

.PHONY: model model-messages model-pipeline model-ref model-vectors

model: model-messages model-pipeline

model-messages model-pipeline: model-%: model/txll_%.m
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) $(RUMUR_OPTIONS_$*) --output $(MODEL_BUILD)/txll_$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/txll_$* $(MODEL_BUILD)/txll_$*.c -lpthread
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/txll_$* > $(MODEL_BUILD)/txll_$*.log 2>&1 || status=$$?; \
	grep -v 'states explored\|liveness constraints' $(MODEL_BUILD)/txll_$*.log | tail -n 60; \
	if [ $$status -eq 124 ]; then echo "model $*: not finished in $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/txll_$*.log; then \
	  echo "model $*: failed, trace in $(MODEL_BUILD)/txll_$*.log"; exit 1; fi; \
	echo "model $*: passed"

model-ref:
	mkdir -p $(MODEL_BUILD)
	python3 model/txll_ref.py --selftest --vectors $(MODEL_BUILD)/crc_vectors.hex
	grep -v '^//' $(MODEL_BUILD)/crc_vectors.hex | cmp - <(grep -v '^//' $(MODEL_VECTORS)) \
	  || { echo "model-ref: $(MODEL_VECTORS) is stale, run make model-vectors"; exit 1; }

model-vectors:
	python3 model/txll_ref.py --vectors $(MODEL_VECTORS)
