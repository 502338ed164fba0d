# Marlstone-EQ top flow

# Each stage keeps a key, the hash of its inputs' contents and of the stage before it. A key
# file is rewritten only when the hash changes, so touching a file redoes nothing.

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD ?= $(TOP_ROOT)/build/marlstone
TOP_OUT = $(TOP_BUILD)/out
TOP_KEYS = $(TOP_BUILD)/keys
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/marlstone/base
TOP_CORES ?= 4
TOP_PYTHON ?= python3

# The engine's views, from its own flow
TOP_ENGINE_VIEWS ?= $(TOP_ROOT)/build/engine/out
TOP_ENGINE_LEF ?= $(TOP_ENGINE_VIEWS)/engine.lef

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/marlstone/config.mk WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_CORES) \
  ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) ENGINE_LEF=$(TOP_ENGINE_LEF)

TOP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach sram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

TOP_SYNTH_INPUTS = $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv $(TOP_ROOT)/rtl/top/*.sv)) \
  $(TOP_ROOT)/rtl/engine/engine.sv $(TOP_ROOT)/constraints/marlstone.sdc $(TOP_ROOT)/flow/marlstone/config.mk
TOP_PLAN_INPUTS = $(TOP_ROOT)/scripts/floorplan_top.py $(TOP_ROOT)/flow/marlstone/floorplan.toml $(TOP_ENGINE_LEF) \
  $(wildcard $(TOP_ENGINE_VIEWS)/engine_*.lib)
TOP_FLOORPLAN_INPUTS = $(addprefix $(TOP_ROOT)/flow/marlstone/,macros.tcl zones.tcl rows.tcl pdn.tcl scan_replace.tcl) \
  $(addprefix $(TOP_ROOT)/flow/common/,scan_common.tcl make_tracks.tcl fastroute.tcl)
TOP_PLACE_INPUTS = $(addprefix $(TOP_ROOT)/flow/marlstone/,scan_stitch.tcl release_zones.tcl) $(TOP_ROOT)/flow/common/place_repair.tcl

.PHONY: marlstone-always marlstone-synth marlstone-plan marlstone-floorplan marlstone-place \
  marlstone-plan-test marlstone-timing marlstone-image marlstone-taps marlstone-early marlstone-clean

marlstone-synth: $(TOP_OUT)/synth.v
marlstone-plan: $(TOP_BUILD)/floorplan/floorplan.mk
marlstone-floorplan: $(TOP_OUT)/floorplan.odb
marlstone-place: $(TOP_OUT)/placed.odb

# Write a stage's key from its inputs, keeping the old file when nothing changed
define marlstone_key
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "marlstone: $(notdir $(basename $@)) inputs changed"; fi
endef

$(TOP_KEYS)/synth.key: marlstone-always
	$(call marlstone_key,$(TOP_SYNTH_INPUTS))

$(TOP_KEYS)/plan.key: $(TOP_KEYS)/synth.key marlstone-always
	$(call marlstone_key,$< $(TOP_PLAN_INPUTS))

$(TOP_KEYS)/floorplan.key: $(TOP_KEYS)/plan.key marlstone-always
	$(call marlstone_key,$< $(TOP_FLOORPLAN_INPUTS))

$(TOP_KEYS)/place.key: $(TOP_KEYS)/floorplan.key marlstone-always
	$(call marlstone_key,$< $(TOP_PLACE_INPUTS))

# Synthesis, with the engine as a black box that has only its ports
$(TOP_OUT)/synth.v: $(TOP_KEYS)/synth.key
	@echo "marlstone: synthesis"
	@mkdir -p $(@D)
	perl -0ne 'if (/(^module engine\b.*?^\);\n)/ms) { $$h = $$1; $$h =~ s/#\(.*?\)\s*\(/(/s; print $$h, "endmodule\n" }' \
	  $(TOP_ROOT)/rtl/engine/engine.sv > $(TOP_BUILD)/engine_ports.sv
	@grep -q '^module engine (' $(TOP_BUILD)/engine_ports.sv || { echo "marlstone: no engine ports in rtl/engine/engine.sv"; exit 1; }
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# Die, core, macros and pins from the first synthesis and the engine's outline
$(TOP_BUILD)/floorplan/floorplan.mk: $(TOP_KEYS)/plan.key $(TOP_OUT)/synth.v
	@echo "marlstone: floorplan plan"
	$(TOP_PYTHON) $(TOP_ROOT)/scripts/floorplan_top.py --netlist $(TOP_OUT)/synth.v \
	  --lef $(TOP_LEFS) $(TOP_ENGINE_LEF) --targets $(TOP_ROOT)/flow/marlstone/floorplan.toml --out $(@D)

# Floorplan, scan flops and power grid
$(TOP_OUT)/floorplan.odb: $(TOP_KEYS)/floorplan.key $(TOP_BUILD)/floorplan/floorplan.mk
	@echo "marlstone: floorplan"
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# Global and detailed placement, with the chains stitched in between
$(TOP_OUT)/placed.odb: $(TOP_KEYS)/place.key $(TOP_OUT)/floorplan.odb
	@echo "marlstone: placement"
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) place
	cp $(TOP_RESULTS)/3_place.odb $@
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_OUT)/placed.sdc

# The planner must refuse side strips narrower than the targets allow
marlstone-plan-test: $(TOP_OUT)/synth.v
	@mkdir -p $(TOP_BUILD)/plan-test
	sed 's/^aspect = .*/aspect = 0.5/' $(TOP_ROOT)/flow/marlstone/floorplan.toml > $(TOP_BUILD)/plan-test/narrow.toml
	@echo "marlstone: planning with a narrow aspect ratio, which must fail"
	@if $(TOP_PYTHON) $(TOP_ROOT)/scripts/floorplan_top.py --netlist $(TOP_OUT)/synth.v --lef $(TOP_LEFS) $(TOP_ENGINE_LEF) \
	  --targets $(TOP_BUILD)/plan-test/narrow.toml --out $(TOP_BUILD)/plan-test > $(TOP_BUILD)/plan-test/narrow.log 2>&1; then \
	  echo "marlstone: the planner accepted strips that are too narrow"; exit 1; fi
	@grep "narrower than" $(TOP_BUILD)/plan-test/narrow.log
	@echo "marlstone: the planner refused the narrow strips"

$(TOP_OUT)/placed.def: $(TOP_OUT)/placed.odb
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $(TOP_BUILD)/write_def.tcl
	openroad -no_init -exit $(TOP_BUILD)/write_def.tcl > $(TOP_BUILD)/write_def.log

# Picture of the placed top
marlstone-image: $(TOP_OUT)/placed.def
	klayout -zz -r $(TOP_ROOT)/flow/common/layout_image.py -rd design=$< -rd png=$(TOP_OUT)/placed.png \
	  -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(TOP_LEFS) $(TOP_ENGINE_LEF)"

# Slack of each mode at the slow corner
marlstone-timing: $(TOP_OUT)/placed.odb
	@mkdir -p $(TOP_OUT)/timing
	cd $(TOP_ROOT) && for mode in func shift bist; do \
	  TOP_DESIGN=$< TOP_MODE=$$mode TOP_REPORT=$(TOP_OUT)/timing/$$mode.rpt ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) \
	    openroad -no_init -threads $(TOP_CORES) -exit flow/marlstone/mode_timing.tcl || exit 1; \
	done

# Supply taps for sign-off's power.sources
marlstone-taps: $(TOP_OUT)/floorplan.odb
	TOP_DESIGN=$< TOP_TAPS=$(TOP_OUT)/supply_taps.toml openroad -no_init -exit $(TOP_ROOT)/flow/marlstone/supply_taps.tcl

# Constraints before routing, on the synthesized netlist
marlstone-early: $(TOP_OUT)/synth.v
	cd $(TOP_ROOT) && signoff run signoff/marlstone.toml --early $<

marlstone-clean:
	rm -rf $(TOP_BUILD)

marlstone-always:
