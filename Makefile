# Marlstone-EQ build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
export TMPDIR ?= /tmp

.PHONY: all model model-test bench bist-fault mutants ci ci-flow spef-scale-test signoff signoff-engine signoff-marlstone own-checks clean help

all: model bench

help:
	@echo "make model             regenerate ROMs and test cases, print the model's error rates"
	@echo "make bench             signoff lock,design,bench at both levels"
	@echo "make bist-fault        memory BIST with a stuck read bit, on the RTL"
	@echo "make engine-place      engine flow up to detailed placement"
	@echo "make marlstone-place   top flow up to detailed placement"
	@echo "make ci                the checks that continuous integration runs"
	@echo "make signoff           both levels to GDS, the full sign-off and the own checks"
	@echo "make own-checks        the project's own checks on the built levels, and their failing tests"
	@echo "make views             hand-off views of both levels in build/views, after make signoff"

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

# Memory BIST on the RTL with a read bit stuck in one engine memory and in one top memory,
# then on a fault-free design and with the wrong memory expected, both of which must fail, and
# TAP reads of a failing march polled from the first tck cycle in which done can appear
bist-fault:
	$(PYTHON) scripts/bist_fault.py --threads $(THREADS) --out build/bist-fault

# Engine to placement, its floorplan and scan check, and the early sign-off of both levels
ci-flow:
	$(MAKE) engine-place ENGINE_CORES=$(THREADS)
	$(MAKE) engine-check engine-check-test spef-scale-test
	$(MAKE) pin-order-engine pin-order-test
	$(MAKE) engine-early
	$(MAKE) engine-abstract ENGINE_ABSTRACT_SOURCE=$(CURDIR)/build/engine/out/placed.odb
	$(MAKE) marlstone-synth
	$(MAKE) marlstone-early

# The corner scaling of extracted parasitics that the views and the ECO use, read back by the
# timer, and its failing inputs
spef-scale-test:
	@rm -rf build/spef-scale-test
	SPEF_SCALE_TEST_DIR=build/spef-scale-test openroad -no_init -exit scripts/test_spef_scale.tcl > build/spef-scale-test.log 2>&1 \
	  || { cat build/spef-scale-test.log; exit 1; }
	@grep "^spef-scale-test:" build/spef-scale-test.log
	@grep -q "^spef-scale-test: pass" build/spef-scale-test.log

# Everything that continuous integration runs, with the flow beside the benches
ci:
	@echo "ci: model self-test"
	$(MAKE) model-test
	@echo "ci: benches, mutants and the engine flow, side by side"
	@mkdir -p build/ci
	{ $(MAKE) bench && $(MAKE) bist-fault; } > build/ci/bench.log 2>&1 & bench=$$!; \
	$(MAKE) mutants > build/ci/mutants.log 2>&1 & mutants=$$!; \
	$(MAKE) ci-flow > build/ci/flow.log 2>&1 & flow=$$!; \
	status=0; \
	wait $$bench || { echo "ci: bench failed"; status=1; }; \
	wait $$mutants || { echo "ci: mutants failed"; status=1; }; \
	wait $$flow || { echo "ci: flow failed"; status=1; }; \
	grep -h "^SIGNOFF\|^FAIL\|^ERROR\|^bist_fault: \(PASS\|FAIL\)$$" build/ci/bench.log build/ci/mutants.log build/ci/flow.log; \
	tail -n 20 build/ci/flow.log; \
	exit $$status

# Both levels from the sources to the filled GDS, the full sign-off of each, then the
# project's own checks. A failing step does not stop the rest, and the summary lists each.
signoff:
	@mkdir -p build/logs
	@status=0; \
	for step in engine-gds engine-abstract signoff-engine marlstone-gds signoff-marlstone own-checks views; do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step > build/logs/$$step.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "$$result $$step" | tee -a build/logs/summary.new; \
	  grep -h "^SIGNOFF " build/logs/$$step.log || true; \
	done; \
	mv build/logs/summary.new build/logs/summary.txt; \
	exit $$status

signoff-engine:
	signoff run signoff/engine.toml -j $(THREADS)

# The top's LVS takes the engine from the engine's own passing run on the same GDS
signoff-marlstone:
	signoff run signoff/marlstone.toml -j $(THREADS)

# The project's own checks of what the sign-off command does not measure, then the test that
# shows each of them failing on a broken input
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
OWN_CHECKS = metrics-engine metrics-marlstone gatesim flat-timing density-engine density-marlstone pin-grid-marlstone \
  antenna-engine antenna-marlstone
OWN_TESTS = metrics-test gatesim-test flat-timing-test density-test fill-test-top pin-grid-test antenna-test

own-checks:
	@mkdir -p build/logs
	@status=0; \
	for check in $(OWN_CHECKS) $(OWN_TESTS); do \
	  if $(MAKE) --no-print-directory $$check > build/logs/$$check.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "$$result $$check (build/logs/$$check.log)"; \
	done; \
	exit $$status

# Each metal's density step between adjacent 100 um windows outside the memories
density-engine:
	@mkdir -p build/density
	$(KLAYOUT_PYTHON) scripts/density_steps.py build/engine/out/final.gds --report build/density/engine.txt

density-marlstone:
	@mkdir -p build/density
	$(KLAYOUT_PYTHON) scripts/density_steps.py build/marlstone/out/final.gds --report build/density/marlstone.txt

# Fill of the top's unfilled GDS against the kit's density rules, and its broken inputs
fill-test-top:
	$(MAKE) --no-print-directory fill-test LEVEL=marlstone

# A solid Metal3 block in one window of the filled engine must fail the step check
density-test:
	@mkdir -p build/density
	$(KLAYOUT_PYTHON) scripts/density_steps.py build/engine/out/final.gds --report build/density/test-base.txt
	@echo "density: adding a solid Metal3 block, which must fail"
	$(KLAYOUT_PYTHON) -c 'import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); top.shapes(layout.layer(30, 0)).insert(db.DBox(400, 300, 500, 400)); layout.write(sys.argv[2])' \
	  build/engine/out/final.gds build/density/test-block.gds
	@if $(KLAYOUT_PYTHON) scripts/density_steps.py build/density/test-block.gds --report build/density/test-block.txt \
	  > build/density/test-block.log 2>&1; then echo "density: the step check passed a solid block"; exit 1; fi
	@grep -i "Metal3" build/density/test-block.txt
	@echo "density: the step check caught the solid block"

# Metal1 pin shapes on the 5 nm grid outside the kit's memories. The sign-off deck reads the
# memories nested in the engines' GDS as drawn shapes at the top, and the kit's own memory
# layouts hold off-grid Metal1 pin shapes; this stands in for that one rule there.
PIN_GRID_MEMORY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
pin-grid-marlstone:
	@mkdir -p build/pin_grid
	$(KLAYOUT_PYTHON) scripts/pin_grid.py build/marlstone/out/final.gds --report build/pin_grid/marlstone.txt

# A memory under a wrapper cell with one pin shape: on the grid it must pass, 2 nm off it must fail
pin-grid-test:
	@mkdir -p build/pin_grid
	@echo "pin_grid: building a wrapper around $(notdir $(PIN_GRID_MEMORY))"
	$(KLAYOUT_PYTHON) scripts/pin_grid_case.py $(PIN_GRID_MEMORY) build/pin_grid/test-good.gds build/pin_grid/test-bad.gds
	$(KLAYOUT_PYTHON) scripts/pin_grid.py build/pin_grid/test-good.gds --report build/pin_grid/test-good.txt
	@echo "pin_grid: an off-grid pin shape outside the memory, which must fail"
	@if $(KLAYOUT_PYTHON) scripts/pin_grid.py build/pin_grid/test-bad.gds --report build/pin_grid/test-bad.txt; then \
	  echo "pin_grid: the check passed an off-grid shape"; exit 1; fi
	@grep "1 off the grid" build/pin_grid/test-bad.txt
	@echo "pin_grid: the check caught the off-grid shape"

-include flow/engine.mk
-include flow/marlstone.mk
-include flow/metrics.mk
-include flow/gatesim.mk
-include flow/flat.mk
-include flow/fill.mk
-include flow/views.mk
-include flow/antenna.mk

clean:
	rm -rf build/*
