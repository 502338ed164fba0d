# Flat timing of the top with the engines inside

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_PYTHON ?= python3
FLAT_SIGNOFF ?= $(FLAT_ROOT)/build/signoff
FLAT_OUT ?= $(FLAT_ROOT)/build/flat
FLAT_MODES ?= func,shift,bist
FLAT_CORNERS ?= slow_1p08V_125C,fast_1p32V_m40C
FLAT_JOBS ?= 1
FLAT_THREADS ?= 2

# The sign-off command's final netlists and extracted parasitics (DIR/CORNER.spef)
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/marlstone/layout/final.v
FLAT_ENGINE_NETLIST ?= $(FLAT_SIGNOFF)/engine/layout/final.v
FLAT_TOP_PARASITICS ?= $(FLAT_SIGNOFF)/marlstone/parasitics
FLAT_ENGINE_PARASITICS ?= $(FLAT_SIGNOFF)/engine/parasitics

FLAT_COMMA := ,
FLAT_SPEFS = $(foreach corner,$(subst $(FLAT_COMMA), ,$(FLAT_CORNERS)),\
  --top-spef $(corner)=$(FLAT_TOP_PARASITICS)/$(corner).spef --engine-spef $(corner)=$(FLAT_ENGINE_PARASITICS)/$(corner).spef)
FLAT_RUN = $(FLAT_PYTHON) $(FLAT_ROOT)/scripts/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) \
  --engine-netlist $(FLAT_ENGINE_NETLIST) --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS)

# The failing tests run at one corner, in func mode, or in shift for scan_enable
FLAT_TEST_CORNER ?= slow_1p08V_125C
FLAT_TEST_OUT ?= $(FLAT_OUT)-test

# Development on the placed databases, without parasitics
FLAT_DEV ?= $(FLAT_ROOT)/build/flat-dev
FLAT_DEV_CLOCKS ?= ideal
FLAT_ENGINE_PLACED ?= $(FLAT_ROOT)/build/engine/out/placed.odb
FLAT_TOP_PLACED ?= $(FLAT_ROOT)/build/marlstone/out/placed.odb

.PHONY: flat-timing flat-timing-test flat-timing-dev

flat-timing:
	$(FLAT_RUN) $(FLAT_SPEFS) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --out $(FLAT_OUT)

# Each broken input must fail the check for its own reason: a net 50 pF heavier fails setup on
# its path, a dropped net leaves its driver unannotated, a missing SPEF stops the corner, a pin
# that doesn't exist is a constraint warning, an engine input held otherwise than in the
# engine's mode is reported, a virtual tck leaves the TAP unclocked, an engine module under
# another name stops the link, and scan_enable cut from hold in shift leaves no hold path from it.
FLAT_BREAKS = inflated-net dropped-net missing-spef unmatched-constraint engine-case stopped-clock broken-netlist \
  scan-enable-untimed

flat-timing-test:
	@mkdir -p $(FLAT_TEST_OUT)
	@for kind in $(FLAT_BREAKS); do \
	  echo "flat: broken input $$kind"; \
	  mode=func; [ $$kind != scan-enable-untimed ] || mode=shift; \
	  $(FLAT_RUN) $(FLAT_SPEFS) --modes $$mode --corners $(FLAT_TEST_CORNER) --out $(FLAT_TEST_OUT)/$$kind \
	    --broken $$kind > $(FLAT_TEST_OUT)/$$kind.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)" $(FLAT_TEST_OUT)/$$kind.log; \
	  [ $$status -eq 0 ] || { echo "FAIL: flat-timing-test $$kind, see $(FLAT_TEST_OUT)/$$kind.log"; exit 1; }; \
	done
	@echo "PASS: flat-timing-test, the check failed on every broken input for its own reason"

# Write the placed netlists and time them without parasitics, which is never a pass
flat-timing-dev:
	@mkdir -p $(FLAT_DEV)
	printf 'read_db %s\nwrite_verilog %s\n' $(FLAT_ENGINE_PLACED) $(FLAT_DEV)/engine_placed.v > $(FLAT_DEV)/write_engine.tcl
	openroad -no_init -no_splash -threads 1 -exit $(FLAT_DEV)/write_engine.tcl > $(FLAT_DEV)/write_engine.log
	printf 'read_db %s\nwrite_verilog %s\n' $(FLAT_TOP_PLACED) $(FLAT_DEV)/marlstone_placed.v > $(FLAT_DEV)/write_top.tcl
	openroad -no_init -no_splash -threads 1 -exit $(FLAT_DEV)/write_top.tcl > $(FLAT_DEV)/write_top.log
	$(FLAT_PYTHON) $(FLAT_ROOT)/scripts/flat_timing.py --development --clocks $(FLAT_DEV_CLOCKS) \
	  --top-netlist $(FLAT_DEV)/marlstone_placed.v --engine-netlist $(FLAT_DEV)/engine_placed.v \
	  --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --out $(FLAT_DEV)/run
