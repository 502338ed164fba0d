# Marlstone-EQ build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
export TMPDIR ?= /tmp

.PHONY: all model model-test bench mutants ci ci-flow signoff signoff-engine signoff-marlstone own-checks clean help

all: model bench

help:
	@echo "make model             regenerate ROMs and test cases, print the model's error rates"
	@echo "make bench             signoff lock,design,bench at both levels"
	@echo "make engine-place      engine flow up to detailed placement"
	@echo "make marlstone-place   top flow up to detailed placement"
	@echo "make ci                the checks that continuous integration runs"
	@echo "make signoff           both levels to GDS and the full sign-off"

# Reference model, generated ROMs and cases
model:
	$(PYTHON) model/gen_rom.py
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/report.py

# Model self-test, which also checks that the committed cases are current
model-test:
	$(PYTHON) model/test_model.py

# Sign-off groups that need only the sources
bench:
	signoff run signoff/engine.toml -j $(THREADS) --only lock,design,bench --out build/signoff/engine.bench
	signoff run signoff/marlstone.toml -j $(THREADS) --only lock,design,bench --out build/signoff/marlstone.bench

# Mutants and RTL coverage, over every module at the top
mutants:
	signoff run signoff/marlstone.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/marlstone.mutants

# Engine to placement, its floorplan and scan check, and the early sign-off of both levels
ci-flow:
	$(MAKE) engine-place ENGINE_CORES=$(THREADS)
	$(MAKE) engine-check engine-check-test
	$(MAKE) engine-early
	$(MAKE) engine-abstract
	$(MAKE) marlstone-synth
	$(MAKE) marlstone-early

# Everything that continuous integration runs, with the flow beside the benches
ci:
	@echo "ci: model self-test"
	$(MAKE) model-test
	@echo "ci: benches, mutants and the engine flow, side by side"
	@mkdir -p build/ci
	$(MAKE) bench > build/ci/bench.log 2>&1 & bench=$$!; \
	$(MAKE) mutants > build/ci/mutants.log 2>&1 & mutants=$$!; \
	$(MAKE) ci-flow > build/ci/flow.log 2>&1 & flow=$$!; \
	status=0; \
	wait $$bench || { echo "ci: bench failed"; status=1; }; \
	wait $$mutants || { echo "ci: mutants failed"; status=1; }; \
	wait $$flow || { echo "ci: flow failed"; status=1; }; \
	grep -h "^SIGNOFF\|^FAIL\|^ERROR" build/ci/bench.log build/ci/mutants.log build/ci/flow.log; \
	tail -n 20 build/ci/flow.log; \
	exit $$status

# Both levels from the sources to the filled GDS, the full sign-off of each, then the
# project's own checks. A failing step does not stop the rest, and the summary lists each.
signoff:
	@mkdir -p build/logs
	@status=0; \
	for step in engine-gds engine-abstract signoff-engine marlstone-gds signoff-marlstone own-checks; do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step > build/logs/$$step.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "$$result $$step" | tee -a build/logs/summary.new; \
	  grep -h "^SIGNOFF " build/logs/$$step.log || true; \
	done; \
	mv build/logs/summary.new build/logs/summary.txt; \
	exit $$status

signoff-engine:
	signoff run signoff/engine.toml -j $(THREADS)

signoff-marlstone:
	signoff run signoff/marlstone.toml -j $(THREADS)

-include flow/engine.mk
-include flow/marlstone.mk
-include flow/metrics.mk

clean:
	rm -rf build/*
