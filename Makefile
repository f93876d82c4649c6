# yamuna_txll: simulation, models, implementation and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8
SIGNOFF_CONFIG := signoff/yamuna_txll.toml

include flow/flow.mk
include model/model.mk

.PHONY: help test unit bench ci signoff early

help:
	@echo "make test      unit tests, reference model, testbench on RTL (sign-off groups lock, design, bench)"
	@echo "make ci        what CI runs: test, mutants and the flow through global placement with its checks"
	@echo "make model     protocol models (rumur), outside CI"
	@echo "make place     implementation through placement"
	@echo "make signoff   every stage to GDS, then the sign-off command and the own scripts"

unit:
	bash tests/unit/run.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

test: unit model-ref bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff_early

ci: unit model-ref
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff_ci
	$(MAKE) ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff_early
