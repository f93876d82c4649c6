# yamuna_txll: simulation, models, implementation and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8
SIGNOFF_CONFIG := signoff/yamuna_txll.toml
SIGNOFF_OUT := build/signoff/yamuna_txll

include flow/flow.mk
include model/model.mk
include scripts/own.mk
include scripts/handoff.mk
include scripts/integration.mk

.PHONY: help test unit bench bench-sources ci signoff early

help:
	@echo "make test      unit tests, reference model, testbench on RTL (sign-off groups lock, design, bench)"
	@echo "make ci        what CI runs: test, mutants and the flow through global placement with its checks"
	@echo "make model     protocol models (rumur), outside CI"
	@echo "make place     implementation through placement"
	@echo "make handoff   hand-off views of the final database in $(HANDOFF_DIR), and their check"
	@echo "make signoff   every stage to GDS, the hand-off views, then the sign-off command and the own scripts"

unit:
	bash tests/unit/run.sh

# The testbench stays as locked in tb/. Revision C's additions to it are a patch that
# make applies to a copy, which the design file names.
BENCH_SOURCES := build/bench
$(eval $(call content_stamp,bench,tb/txll_tb_pkg.sv tb/yamuna_txll_tb.sv tb/revision_c.patch))
bench-sources: $(BENCH_SOURCES)/.patched
$(BENCH_SOURCES)/.patched: $(STAMPS)/bench.sha
	rm -rf $(BENCH_SOURCES)
	mkdir -p $(BENCH_SOURCES)
	cp -r tb $(BENCH_SOURCES)/
	patch -d $(BENCH_SOURCES) -p1 --no-backup-if-mismatch < tb/revision_c.patch
	touch $@

bench: bench-sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

test: unit model-ref bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff_early

ci: unit model-ref bench-sources
	bash tests/xprop/run.sh
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci
	$(MAKE) ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff_early

# Every stage to GDS, the hand-off views, then the sign-off command, the project's own
# checks and the reports. The views come first because the command compares the committed
# ones with them. Each step runs even when one fails, and any failing fails the target.
SIGNOFF_FAILED := build/signoff/yamuna_txll.failed

signoff: gds final bench-sources
	mkdir -p build/signoff
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) handoff || touch $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) || touch $(SIGNOFF_FAILED)
	$(MAKE) own-checks || touch $(SIGNOFF_FAILED)
	$(MAKE) reports || touch $(SIGNOFF_FAILED)
	test ! -e $(SIGNOFF_FAILED)
