# Engine partition flow

# Each stage keeps a key, the hash of its inputs' contents and of the stage before it.
# A key file is rewritten only when the hash changes, so a fresh checkout or a touched
# file with the same content redoes nothing.

ENGINE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ENGINE_BUILD ?= $(ENGINE_ROOT)/build/engine
ENGINE_OUT = $(ENGINE_BUILD)/out
ENGINE_KEYS = $(ENGINE_BUILD)/keys
ENGINE_RESULTS = $(ENGINE_BUILD)/results/ihp-sg13g2/engine/base
# Runs repeat exactly only at the same thread count, so it stays pinned
ENGINE_CORES ?= 8
ENGINE_PYTHON ?= python3

ENGINE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ENGINE_ROOT)/flow/engine/config.mk WORK_HOME=$(ENGINE_BUILD) NUM_CORES=$(ENGINE_CORES)

ENGINE_SRAM_LEFS = $(foreach sram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

ENGINE_SYNTH_INPUTS = $(sort $(wildcard $(ENGINE_ROOT)/rtl/common/*.sv $(ENGINE_ROOT)/rtl/engine/*.sv)) \
  $(ENGINE_ROOT)/constraints/engine.sdc $(ENGINE_ROOT)/flow/engine/config.mk
ENGINE_PLAN_INPUTS = $(ENGINE_ROOT)/scripts/floorplan.py $(ENGINE_ROOT)/flow/engine/floorplan.toml
ENGINE_FLOORPLAN_INPUTS = $(ENGINE_ROOT)/flow/engine/pdn.tcl \
  $(addprefix $(ENGINE_ROOT)/flow/common/,scan_common.tcl scan_replace.tcl make_tracks.tcl fastroute.tcl)
ENGINE_PLACE_INPUTS = $(addprefix $(ENGINE_ROOT)/flow/common/,scan_stitch.tcl place_repair.tcl buffer_chains.tcl \
  spares.tcl free_sites.tcl)
ENGINE_CTS_INPUTS = $(addprefix $(ENGINE_ROOT)/flow/common/,post_cts.tcl clock_fanout.tcl pin_diodes.tcl free_sites.tcl)
ENGINE_ROUTE_INPUTS = $(addprefix $(ENGINE_ROOT)/flow/common/,route_settings.tcl decap.tcl)
ENGINE_ECO_INPUTS = $(ENGINE_ROOT)/flow/common/eco.tcl $(ENGINE_ROOT)/constraints/engine.sdc \
  $(addprefix $(ENGINE_ROOT)/flow/common/,pin_diodes.tcl free_sites.tcl) \
  $(ENGINE_ROOT)/flow/common/buffer_chains.tcl $(ENGINE_ROOT)/flow/common/spef_scale.tcl $(ENGINE_ROOT)/flow/engine.mk
ENGINE_FILL_INPUTS = $(ENGINE_ROOT)/flow/common/fill.py $(ENGINE_ROOT)/flow/common/topmetal2_straps.txt
ENGINE_ECO_RESULTS = $(ENGINE_BUILD)/results/ihp-sg13g2/engine/eco

# Views for the top, from the routed engine unless told otherwise
ENGINE_ABSTRACT_SOURCE ?= $(ENGINE_OUT)/final.odb
ENGINE_VIEWS = $(ENGINE_OUT)/engine.lef $(foreach corner,slow typ fast,$(ENGINE_OUT)/engine_$(corner).lib)
ENGINE_VIEW_INPUTS = $(ENGINE_ROOT)/flow/engine/write_views.tcl $(ENGINE_ROOT)/flow/common/spef_scale.tcl \
  $(addprefix $(ENGINE_ROOT)/constraints/,engine.sdc engine_func.sdc)
engine_view = cd $(ENGINE_ROOT) && ENGINE_VIEW=$(1) ENGINE_VIEW_FILE=$(2) ENGINE_ABSTRACT_SOURCE=$(ENGINE_ABSTRACT_SOURCE) \
  openroad -no_init -threads $(ENGINE_CORES) -exit flow/engine/write_views.tcl

.PHONY: engine-always engine-synth engine-floorplan engine-place engine-cts engine-route engine-finished engine-final \
  engine-gds \
  engine-check engine-check-test engine-timing \
  engine-image engine-early engine-abstract engine-abstract-test engine-cdl engine-clean

engine-synth: $(ENGINE_OUT)/synth.v
engine-floorplan: $(ENGINE_OUT)/floorplan.odb
engine-place: $(ENGINE_OUT)/placed.odb
engine-cts: $(ENGINE_OUT)/cts.odb
engine-route: $(ENGINE_OUT)/routed.odb
engine-finished: $(ENGINE_OUT)/finished.odb
engine-final: $(ENGINE_OUT)/final.odb
engine-gds: $(ENGINE_OUT)/final.gds
engine-abstract: $(ENGINE_VIEWS)
engine-cdl: $(ENGINE_OUT)/engine.cdl

# Write a stage's key from its inputs, keeping the old file when nothing changed
define engine_key
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "engine: $(notdir $(basename $@)) inputs changed"; fi
endef

$(ENGINE_KEYS)/synth.key: engine-always
	$(call engine_key,$(ENGINE_SYNTH_INPUTS))

$(ENGINE_KEYS)/plan.key: $(ENGINE_KEYS)/synth.key engine-always
	$(call engine_key,$< $(ENGINE_PLAN_INPUTS))

$(ENGINE_KEYS)/floorplan.key: $(ENGINE_KEYS)/plan.key engine-always
	$(call engine_key,$< $(ENGINE_FLOORPLAN_INPUTS))

$(ENGINE_KEYS)/place.key: $(ENGINE_KEYS)/floorplan.key engine-always
	$(call engine_key,$< $(ENGINE_PLACE_INPUTS))

$(ENGINE_KEYS)/cts.key: $(ENGINE_KEYS)/place.key engine-always
	$(call engine_key,$< $(ENGINE_CTS_INPUTS))

$(ENGINE_KEYS)/route.key: $(ENGINE_KEYS)/cts.key engine-always
	$(call engine_key,$< $(ENGINE_ROUTE_INPUTS))

$(ENGINE_KEYS)/eco.key: $(ENGINE_KEYS)/route.key engine-always
	$(call engine_key,$< $(ENGINE_ECO_INPUTS))

$(ENGINE_KEYS)/fill.key: $(ENGINE_KEYS)/eco.key engine-always
	$(call engine_key,$< $(ENGINE_FILL_INPUTS))

# The views follow whatever database the source names, and never rebuild it
$(ENGINE_KEYS)/abstract.key: engine-always
	@test -f $(ENGINE_ABSTRACT_SOURCE) || { echo "engine: no $(ENGINE_ABSTRACT_SOURCE) for the views"; exit 1; }
	$(call engine_key,$(ENGINE_ABSTRACT_SOURCE) $(ENGINE_VIEW_INPUTS))

# Synthesis
$(ENGINE_OUT)/synth.v: $(ENGINE_KEYS)/synth.key
	@echo "engine: synthesis"
	@mkdir -p $(@D)
	rm -f $@
	$(ENGINE_ORFS) clean_synth
	$(ENGINE_ORFS) synth
	cp $(ENGINE_RESULTS)/1_2_yosys.v $@

# Die, core, memories and pins from the first synthesis
$(ENGINE_BUILD)/floorplan/floorplan.mk: $(ENGINE_KEYS)/plan.key $(ENGINE_OUT)/synth.v
	@echo "engine: floorplan plan"
	rm -f $@
	$(ENGINE_PYTHON) $(ENGINE_ROOT)/scripts/floorplan.py --netlist $(ENGINE_OUT)/synth.v \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(ENGINE_SRAM_LEFS) \
	  --targets $(ENGINE_ROOT)/flow/engine/floorplan.toml --out $(@D)

# Floorplan, scan flops and power grid
$(ENGINE_OUT)/floorplan.odb: $(ENGINE_KEYS)/floorplan.key $(ENGINE_BUILD)/floorplan/floorplan.mk
	@echo "engine: floorplan"
	rm -f $@
	$(ENGINE_ORFS) clean_floorplan
	$(ENGINE_ORFS) floorplan
	cp $(ENGINE_RESULTS)/2_floorplan.odb $@

# Global and detailed placement, with the chains stitched in between
$(ENGINE_OUT)/placed.odb: $(ENGINE_KEYS)/place.key $(ENGINE_OUT)/floorplan.odb
	@echo "engine: placement"
	rm -f $@ $(ENGINE_OUT)/placed.def
	$(ENGINE_ORFS) clean_place
	$(ENGINE_ORFS) place
	cp $(ENGINE_RESULTS)/3_place.odb $@
	cp $(ENGINE_RESULTS)/3_place.sdc $(ENGINE_OUT)/placed.sdc

# Clock tree and the repair that follows it
$(ENGINE_OUT)/cts.odb: $(ENGINE_KEYS)/cts.key $(ENGINE_OUT)/placed.odb
	@echo "engine: clock tree"
	rm -f $@
	$(ENGINE_ORFS) clean_cts
	$(ENGINE_ORFS) cts
	cp $(ENGINE_RESULTS)/4_cts.odb $@

# Global routing with repair, decap, detailed routing with antenna repair, fill cells
$(ENGINE_OUT)/routed.odb: $(ENGINE_KEYS)/route.key $(ENGINE_OUT)/cts.odb
	@echo "engine: routing"
	rm -f $@
	$(ENGINE_ORFS) clean_route
	$(ENGINE_ORFS) route
	cp $(ENGINE_RESULTS)/5_route.odb $@

# One session of the timing ECO: phase, input database, parasitics name. It repairs slew and
# capacitance as well, with 20% margins, since the diodes at the memories' pins lengthen those
# nets after the flow's own repair, and drives a net that stays overloaded through a buffer at
# its driver, because repair_design leaves a memory's outputs alone.
ENGINE_STDCELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
ENGINE_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
engine_eco = ECO_PHASE=$(1) ECO_INPUT=$(2) ECO_NAME=$(3) ECO_ROOT=$(ENGINE_ROOT) \
  ECO_SLOW_LIBS="$(ENGINE_STDCELL_LIBS)_slow_1p08V_125C.lib $(foreach sram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(ENGINE_SRAM_LIBS)/$(sram)_slow_1p08V_125C.lib)" \
  ECO_FAST_LIBS="$(ENGINE_STDCELL_LIBS)_fast_1p32V_m40C.lib $(foreach sram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(ENGINE_SRAM_LIBS)/$(sram)_fast_1p32V_m55C.lib)" \
  ECO_OUTPUT=$(ENGINE_ECO_RESULTS)/6_1_fill.odb ECO_SDC=constraints/engine.sdc \
  ECO_SETUP_MARGIN=0.55 ECO_REPAIR_PARASITICS=extracted ECO_HOLD_MARGIN=0.08 ECO_REPORTS=$(ENGINE_BUILD)/reports/ihp-sg13g2/engine/eco \
  ECO_REPAIR_DESIGN=1 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_BUFFER_OVERLOADED=1 \
  ECO_DONT_USE="$$($(ENGINE_ORFS) print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p')" \
  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
  openroad -no_init -threads $(ENGINE_CORES) -exit flow/common/eco.tcl

# Final report of the routed database
$(ENGINE_OUT)/finished.odb: $(ENGINE_OUT)/routed.odb
	@echo "engine: final report"
	rm -f $@
	$(ENGINE_ORFS) clean_finish
	$(ENGINE_ORFS) finish
	cp $(ENGINE_RESULTS)/6_final.odb $@

# Timing ECO on the routed database, then the final netlist, constraints and unfilled GDS from
# it, written by the flow's own final steps under a variant of their own
$(ENGINE_OUT)/final.odb: $(ENGINE_KEYS)/eco.key $(ENGINE_OUT)/finished.odb
	@echo "engine: timing ECO"
	rm -f $@
	rm -rf $(ENGINE_ECO_RESULTS) $(ENGINE_BUILD)/logs/ihp-sg13g2/engine/eco $(ENGINE_BUILD)/reports/ihp-sg13g2/engine/eco
	mkdir -p $(ENGINE_ECO_RESULTS) $(ENGINE_BUILD)/reports/ihp-sg13g2/engine/eco
	cd $(ENGINE_ROOT) && $(call engine_eco,extract,$(ENGINE_OUT)/finished.odb,before) > $(ENGINE_BUILD)/eco_before.log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/eco_before.log; exit 1; }
	@# A repair session that exits with code 3 has held a net whose global route broke, and starts again
	cd $(ENGINE_ROOT) && rm -f $(ENGINE_BUILD)/eco.log && for session in 1 2 3 4 5 6; do \
	  $(call engine_eco,repair,$(ENGINE_OUT)/finished.odb,before) >> $(ENGINE_BUILD)/eco.log 2>&1; status=$$?; \
	  [ $$status -eq 3 ] || break; done; \
	  [ $$status -eq 0 ] || { tail -20 $(ENGINE_BUILD)/eco.log; exit 1; }
	cd $(ENGINE_ROOT) && $(call engine_eco,extract,$(ENGINE_ECO_RESULTS)/6_1_fill.odb,after) > $(ENGINE_BUILD)/eco_after.log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/eco_after.log; exit 1; }
	@grep -h "^ECO:" $(ENGINE_BUILD)/eco_before.log $(ENGINE_BUILD)/eco.log $(ENGINE_BUILD)/eco_after.log
	cp $(ENGINE_RESULTS)/6_final.sdc $(ENGINE_ECO_RESULTS)/6_1_fill.sdc
	$(ENGINE_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ENGINE_ECO_RESULTS)/6_final.v $(ENGINE_OUT)/final.v
	cp $(ENGINE_ECO_RESULTS)/6_1_fill.sdc $(ENGINE_OUT)/final.sdc
	cp $(ENGINE_ECO_RESULTS)/6_final.gds $(ENGINE_OUT)/unfilled.gds
	cp $(ENGINE_ECO_RESULTS)/6_final.odb $@

# The kit's fill on every layer, added to the GDS alone. TopMetal2 fill keeps clear of the
# bands where the top's power straps cross the engine.
$(ENGINE_OUT)/final.gds: $(ENGINE_KEYS)/fill.key $(ENGINE_OUT)/final.odb
	@echo "engine: fill"
	rm -f $@
	klayout -b -r $(ENGINE_ROOT)/flow/common/fill.py -rd input=$(ENGINE_OUT)/unfilled.gds -rd output=$@ \
	  -rd level=engine -rd straps=$(ENGINE_ROOT)/flow/common/topmetal2_straps.txt > $(ENGINE_BUILD)/fill.log 2>&1 || { tail -20 $(ENGINE_BUILD)/fill.log; rm -f $@; exit 1; }

# Abstract LEF, obstructed up to TopMetal1, with the supply pins there
$(ENGINE_OUT)/engine.lef: $(ENGINE_KEYS)/abstract.key
	@echo "engine: abstract from $(ENGINE_ABSTRACT_SOURCE)"
	@mkdir -p $(ENGINE_OUT)/views
	rm -f $@
	$(call engine_view,lef,$@) > $(ENGINE_OUT)/views/lef.log 2>&1 \
	  || { rm -f $@; tail -20 $(ENGINE_OUT)/views/lef.log; exit 1; }
	@grep "^views:" $(ENGINE_OUT)/views/lef.log

# Netlist for the top's LVS, which compares the engine at transistor level
$(ENGINE_OUT)/engine.cdl: $(ENGINE_OUT)/final.odb $(ENGINE_ROOT)/flow/engine/write_cdl.tcl
	@mkdir -p $(ENGINE_OUT)/views
	rm -f $@
	cd $(ENGINE_ROOT) && ENGINE_CDL_SOURCE=$(ENGINE_OUT)/final.odb ENGINE_CDL=$@ \
	  openroad -no_init -exit flow/engine/write_cdl.tcl > $(ENGINE_OUT)/views/cdl.log 2>&1 \
	  || { rm -f $@; tail -20 $(ENGINE_OUT)/views/cdl.log; exit 1; }
	@grep "^views:" $(ENGINE_OUT)/views/cdl.log

# Timing view of one corner, in a session with only that corner's Liberty
$(ENGINE_OUT)/engine_%.lib: $(ENGINE_KEYS)/abstract.key
	@echo "engine: $* timing view from $(ENGINE_ABSTRACT_SOURCE)"
	@mkdir -p $(ENGINE_OUT)/views
	rm -f $@
	$(call engine_view,$*,$@) > $(ENGINE_OUT)/views/$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(ENGINE_OUT)/views/$*.log; exit 1; }
	@grep "^views:" $(ENGINE_OUT)/views/$*.log

# The LEF check must fail on an abstract whose VDD pin is on Metal5
engine-abstract-test: $(ENGINE_OUT)/engine.lef
	@mkdir -p $(ENGINE_BUILD)/abstract-test
	sed '/^  PIN VDD$$/,/^  END VDD$$/ s/LAYER TopMetal1/LAYER Metal5/' $< > $(ENGINE_BUILD)/abstract-test/engine.lef
	@if cmp -s $< $(ENGINE_BUILD)/abstract-test/engine.lef; then echo "engine: the altered copy equals the abstract"; exit 1; fi
	@echo "engine: checking the altered abstract, which must fail"
	@if $(call engine_view,check,$(ENGINE_BUILD)/abstract-test/engine.lef) \
	  > $(ENGINE_BUILD)/abstract-test/check.log 2>&1; then echo "engine: the check passed a VDD pin on Metal5"; exit 1; fi
	@grep "FLW-0042" $(ENGINE_BUILD)/abstract-test/check.log
	@echo "engine: the check caught the VDD pin on Metal5"

# Hold the placed engine to its floorplan and scan targets
engine-check: $(ENGINE_OUT)/placed.odb
	$(ENGINE_PYTHON) $(ENGINE_ROOT)/scripts/check_floorplan.py --design $< --netlist $(ENGINE_OUT)/synth.v \
	  --targets $(ENGINE_ROOT)/flow/engine/floorplan.toml --config $(ENGINE_ROOT)/flow/engine/config.mk \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(ENGINE_SRAM_LEFS)

$(ENGINE_OUT)/placed.def: $(ENGINE_OUT)/placed.odb
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $(ENGINE_BUILD)/write_def.tcl
	openroad -no_init -exit $(ENGINE_BUILD)/write_def.tcl > $(ENGINE_BUILD)/write_def.log

# The check must fail on a layout whose sample buffer is flipped
engine-check-test: $(ENGINE_OUT)/placed.def
	@mkdir -p $(ENGINE_BUILD)/check-test
	sed '/RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED/ s/) N ;/) FS ;/' $< > $(ENGINE_BUILD)/check-test/flipped.def
	@if cmp -s $< $(ENGINE_BUILD)/check-test/flipped.def; then echo "engine: the flipped copy equals the layout"; exit 1; fi
	@echo "engine: checking the flipped layout, which must fail"
	@if $(ENGINE_PYTHON) $(ENGINE_ROOT)/scripts/check_floorplan.py --design $(ENGINE_BUILD)/check-test/flipped.def \
	  --netlist $(ENGINE_OUT)/synth.v --targets $(ENGINE_ROOT)/flow/engine/floorplan.toml \
	  --config $(ENGINE_ROOT)/flow/engine/config.mk \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(ENGINE_SRAM_LEFS) \
	  > $(ENGINE_BUILD)/check-test/flipped.log; then echo "engine: the check passed a flipped memory"; exit 1; fi
	@grep "FAIL .* in R0" $(ENGINE_BUILD)/check-test/flipped.log
	@echo "engine: the check caught the flipped memory"

# Picture of the placed engine
engine-image: $(ENGINE_OUT)/placed.def
	klayout -zz -r $(ENGINE_ROOT)/flow/common/layout_image.py -rd design=$< -rd png=$(ENGINE_OUT)/placed.png \
	  -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(ENGINE_SRAM_LEFS)"

# Slack of each mode at the slow corner
engine-timing: $(ENGINE_OUT)/placed.odb
	@mkdir -p $(ENGINE_OUT)/timing
	cd $(ENGINE_ROOT) && for mode in func shift bist; do \
	  ENGINE_DESIGN=$< ENGINE_MODE=$$mode ENGINE_REPORT=$(ENGINE_OUT)/timing/$$mode.rpt \
	    openroad -no_init -threads $(ENGINE_CORES) -exit flow/engine/mode_timing.tcl || exit 1; \
	done

# Constraints and taps before routing
engine-early: $(ENGINE_OUT)/placed.odb
	cd $(ENGINE_ROOT) && signoff run signoff/engine.toml --early $<

engine-clean:
	rm -rf $(ENGINE_BUILD)

engine-always:

# Picture of the routed engine, from its GDS before fill
engine-gds-image: $(ENGINE_OUT)/final.odb
	klayout -zz -r $(ENGINE_ROOT)/flow/common/layout_image.py -rd design=$(ENGINE_OUT)/unfilled.gds \
	  -rd png=$(ENGINE_OUT)/routed.png -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd lefs="" -rd width=1000
