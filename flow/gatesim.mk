# Gate-level simulations

GATESIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GATESIM_BUILD ?= $(GATESIM_ROOT)/build/gatesim
GATESIM_PYTHON ?= python3
GATESIM_ENGINE_NETLIST ?= $(GATESIM_ROOT)/build/engine/out/final.v
GATESIM_TOP_NETLIST ?= $(GATESIM_ROOT)/build/marlstone/out/final.v
GATESIM_TIMEOUT ?= 1800

gatesim_run = $(GATESIM_PYTHON) $(GATESIM_ROOT)/scripts/gatesim.py
gatesim_engine = --level engine --netlist $(GATESIM_ENGINE_NETLIST) --timeout $(GATESIM_TIMEOUT)
gatesim_top = --level marlstone --netlist $(GATESIM_TOP_NETLIST) --engine-netlist $(GATESIM_ENGINE_NETLIST) \
  --timeout $(GATESIM_TIMEOUT)
GATESIM_TEST = $(GATESIM_BUILD)/test

.PHONY: gatesim gatesim-scan gatesim-xreset gatesim-bist gatesim-test gatesim-test-scan gatesim-test-xreset \
  gatesim-test-bist

gatesim: gatesim-scan gatesim-xreset gatesim-bist

gatesim-scan:
	$(gatesim_run) scan $(gatesim_engine) --out $(GATESIM_BUILD)/scan/engine
	$(gatesim_run) scan $(gatesim_top) --out $(GATESIM_BUILD)/scan/marlstone

gatesim-xreset:
	$(gatesim_run) xreset $(gatesim_engine) --out $(GATESIM_BUILD)/xreset/engine
	$(gatesim_run) xreset $(gatesim_top) --out $(GATESIM_BUILD)/xreset/marlstone

gatesim-bist:
	$(gatesim_run) bist $(gatesim_engine) --out $(GATESIM_BUILD)/bist/engine
	$(gatesim_run) bist $(gatesim_top) --out $(GATESIM_BUILD)/bist/marlstone

# Run a check that must fail on its broken input, and find the expected reason in its log
define gatesim_must_fail
	@echo "gatesim-test: $(1), which must fail"
	@if $(gatesim_run) $(3) > $(GATESIM_TEST)/$(1).log 2>&1; then \
	  tail -3 $(GATESIM_TEST)/$(1).log; echo "gatesim-test: $(1) passed a broken input"; exit 1; fi
	@grep -E -- '$(2)' $(GATESIM_TEST)/$(1).log || { \
	  tail -3 $(GATESIM_TEST)/$(1).log; echo "gatesim-test: $(1) failed for another reason"; exit 1; }
	@echo "gatesim-test: $(1) failed as it must"
endef

# Reasons each broken input must give
GATESIM_SKIP_REASON = ^FAIL scan engine: engine chain 3: chain branches after .* to 2 scan inputs
GATESIM_SCE_REASON = ^FAIL scan engine: .*, wrong chains: 3 \(
GATESIM_ORDER_REASON = ^FAIL scan marlstone: chain 5 passes u_engine0\[5\] u_engine2\[5\] u_engine3\[5\], not
GATESIM_ENGINE_X_REASON = ^FAIL xreset engine: .*, unknown: llr_valid \(
GATESIM_TOP_X_REASON = ^FAIL xreset marlstone: .*, unknown: s_axis_tready \(
GATESIM_LLR_BUFFERS = u_engine0 LLR buffer, u_engine1 LLR buffer, u_engine2 LLR buffer, u_engine3 LLR buffer
GATESIM_ENGINE_STUCK_REASON = ^FAIL bist engine: .*; march start: fail is 1; march start: failing memories LLR buffer \(
GATESIM_TOP_STUCK_REASON = ^FAIL bist marlstone: .*; register start: failing memories $(GATESIM_LLR_BUFFERS);.*; tap start: failing memories $(GATESIM_LLR_BUFFERS) \(
GATESIM_STUCK_BIT = RM_IHPSG13_1P_256x32_c2_bm_bist:7:0

gatesim-test: gatesim-test-scan gatesim-test-xreset gatesim-test-bist
	@echo "gatesim-test: every check failed on its broken input"

# Scan: a flop skipped, a flop that does not shift, engines passed out of order
gatesim-test-scan:
	@mkdir -p $(GATESIM_TEST)
	$(gatesim_run) break $(gatesim_engine) --fault skip-flop:3 --out $(GATESIM_TEST)/engine_skip.v
	$(call gatesim_must_fail,scan-skip,$(GATESIM_SKIP_REASON),\
	  scan --level engine --netlist $(GATESIM_TEST)/engine_skip.v --out $(GATESIM_TEST)/scan-skip)
	$(gatesim_run) break $(gatesim_engine) --fault sce-low:3 --out $(GATESIM_TEST)/engine_sce.v
	$(call gatesim_must_fail,scan-sce,$(GATESIM_SCE_REASON),\
	  scan --level engine --netlist $(GATESIM_TEST)/engine_sce.v --out $(GATESIM_TEST)/scan-sce)
	$(gatesim_run) break $(gatesim_top) --fault engine-order:5 --out $(GATESIM_TEST)/top_order.v
	$(call gatesim_must_fail,scan-order,$(GATESIM_ORDER_REASON),\
	  scan --level marlstone --netlist $(GATESIM_TEST)/top_order.v --engine-netlist $(GATESIM_ENGINE_NETLIST) \
	  --out $(GATESIM_TEST)/scan-order)

# Reset: an output driven with x
gatesim-test-xreset:
	@mkdir -p $(GATESIM_TEST)
	$(gatesim_run) break $(gatesim_engine) --fault x-output:llr_valid --out $(GATESIM_TEST)/engine_x.v
	$(call gatesim_must_fail,xreset-engine,$(GATESIM_ENGINE_X_REASON),\
	  xreset --level engine --netlist $(GATESIM_TEST)/engine_x.v --out $(GATESIM_TEST)/xreset-engine)
	$(gatesim_run) break $(gatesim_top) --fault x-output:s_axis_tready --out $(GATESIM_TEST)/top_x.v
	$(call gatesim_must_fail,xreset-top,$(GATESIM_TOP_X_REASON),\
	  xreset --level marlstone --netlist $(GATESIM_TEST)/top_x.v --engine-netlist $(GATESIM_ENGINE_NETLIST) \
	  --out $(GATESIM_TEST)/xreset-top)

# BIST: one read bit of the single-port SRAM model stuck at 0
gatesim-test-bist:
	@mkdir -p $(GATESIM_TEST)
	$(call gatesim_must_fail,bist-engine,$(GATESIM_ENGINE_STUCK_REASON),\
	  bist $(gatesim_engine) --stuck-bit $(GATESIM_STUCK_BIT) --out $(GATESIM_TEST)/bist-engine)
	$(call gatesim_must_fail,bist-top,$(GATESIM_TOP_STUCK_REASON),\
	  bist $(gatesim_top) --stuck-bit $(GATESIM_STUCK_BIT) --out $(GATESIM_TEST)/bist-top)
