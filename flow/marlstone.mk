# Marlstone-EQ top flow

# Each stage keeps a key, the hash of its inputs' contents and of the stage before it. A key
# file is rewritten only when the hash changes, so touching a file redoes nothing.

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD ?= $(TOP_ROOT)/build/marlstone
TOP_OUT = $(TOP_BUILD)/out
TOP_KEYS = $(TOP_BUILD)/keys
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/marlstone/base
# Runs repeat exactly only at the same thread count, so it stays pinned
TOP_CORES ?= 8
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
  $(TOP_ROOT)/rtl/engine/engine.sv $(TOP_ROOT)/constraints/marlstone.sdc $(TOP_ROOT)/flow/marlstone/config.mk \
  $(TOP_ROOT)/flow/marlstone/layer_rc.tcl
TOP_PLAN_INPUTS = $(TOP_ROOT)/scripts/floorplan_top.py $(TOP_ROOT)/flow/marlstone/floorplan.toml $(TOP_ENGINE_LEF) \
  $(wildcard $(TOP_ENGINE_VIEWS)/engine_*.lib)
TOP_FLOORPLAN_INPUTS = $(addprefix $(TOP_ROOT)/flow/marlstone/,macros.tcl zones.tcl rows.tcl pdn.tcl check_straps.tcl scan_replace.tcl) \
  $(addprefix $(TOP_ROOT)/flow/common/,scan_common.tcl make_tracks.tcl fastroute.tcl topmetal2_straps.tcl topmetal2_straps.txt)
TOP_PLACE_INPUTS = $(addprefix $(TOP_ROOT)/flow/marlstone/,scan_stitch.tcl release_zones.tcl place_repair.tcl buffer_sizing.tcl pre_resize.tcl fanout_trees.tcl) \
  $(addprefix $(TOP_ROOT)/flow/common/,place_repair.tcl buffer_chains.tcl spares.tcl free_sites.tcl decap.tcl)
TOP_CTS_INPUTS = $(TOP_ROOT)/flow/marlstone/post_cts.tcl $(TOP_ROOT)/flow/common/post_cts.tcl $(TOP_ROOT)/flow/common/clock_fanout.tcl $(TOP_ROOT)/flow/marlstone/pre_cts.tcl $(TOP_ROOT)/flow/marlstone/clock_trunk.tcl \
  $(addprefix $(TOP_ROOT)/flow/common/,pin_diodes.tcl free_sites.tcl)
TOP_ROUTE_INPUTS = $(addprefix $(TOP_ROOT)/flow/common/,route_settings.tcl decap.tcl) $(TOP_ROOT)/flow/marlstone/route_settings.tcl
TOP_ECO_INPUTS = $(TOP_ROOT)/flow/common/eco.tcl $(TOP_ROOT)/flow/common/buffer_chains.tcl $(TOP_ROOT)/flow/common/spef_scale.tcl \
  $(addprefix $(TOP_ROOT)/flow/common/,pin_diodes.tcl free_sites.tcl) \
  $(TOP_ROOT)/constraints/marlstone.sdc $(TOP_ROOT)/flow/marlstone.mk $(TOP_ROOT)/flow/marlstone/clock_sinks.tcl
TOP_FINAL_INPUTS = $(wildcard $(TOP_ENGINE_VIEWS)/final.gds)
TOP_ECO_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/marlstone/eco
TOP_FILL_INPUTS = $(TOP_ROOT)/flow/common/fill.py

.PHONY: marlstone-always marlstone-synth marlstone-plan marlstone-floorplan marlstone-place marlstone-cts \
  marlstone-route marlstone-finished marlstone-final marlstone-gds \
  marlstone-plan-test marlstone-timing marlstone-image marlstone-taps marlstone-early marlstone-clean

marlstone-synth: $(TOP_OUT)/synth.v
marlstone-plan: $(TOP_BUILD)/floorplan/floorplan.mk
marlstone-floorplan: $(TOP_OUT)/floorplan.odb
marlstone-place: $(TOP_OUT)/placed.odb
marlstone-cts: $(TOP_OUT)/cts.odb
marlstone-route: $(TOP_OUT)/routed.odb
marlstone-finished: $(TOP_OUT)/finished.odb
marlstone-final: $(TOP_OUT)/final.odb
marlstone-gds: $(TOP_OUT)/final.gds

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

$(TOP_KEYS)/cts.key: $(TOP_KEYS)/place.key marlstone-always
	$(call marlstone_key,$< $(TOP_CTS_INPUTS))

$(TOP_KEYS)/route.key: $(TOP_KEYS)/cts.key marlstone-always
	$(call marlstone_key,$< $(TOP_ROUTE_INPUTS))

$(TOP_KEYS)/eco.key: $(TOP_KEYS)/route.key marlstone-always
	$(call marlstone_key,$< $(TOP_ECO_INPUTS))

# The merged GDS follows the engine's
$(TOP_KEYS)/final.key: $(TOP_KEYS)/eco.key marlstone-always
	$(call marlstone_key,$< $(TOP_FINAL_INPUTS))

$(TOP_KEYS)/fill.key: $(TOP_KEYS)/final.key marlstone-always
	$(call marlstone_key,$< $(TOP_FILL_INPUTS))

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

# Clock tree, which takes each engine's clock-pin latency from its timing view, and repair
$(TOP_OUT)/cts.odb: $(TOP_KEYS)/cts.key $(TOP_OUT)/placed.odb
	@echo "marlstone: clock tree"
	rm -f $@
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) cts
	cp $(TOP_RESULTS)/4_cts.odb $@

# Global routing with repair, decap, detailed routing with antenna repair, fill cells
$(TOP_OUT)/routed.odb: $(TOP_KEYS)/route.key $(TOP_OUT)/cts.odb
	@echo "marlstone: routing"
	rm -f $@
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) route
	cp $(TOP_RESULTS)/5_route.odb $@

# Final report of the routed database
$(TOP_OUT)/finished.odb: $(TOP_OUT)/routed.odb
	@echo "marlstone: final report"
	rm -f $@
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) finish
	cp $(TOP_RESULTS)/6_final.odb $@

# Cells that the top's ECO does not add. Its repairs read the nets they build from global routes
# that come out of detailed routing longer in the collector's crowded rows: on top-18, round 3
# built fanout4080, an sg13g2_buf_1 whose eight loads span 220 x 250 um, and its net extracted
# at 426 fF (0.19 pF of it coupling, 2.7 kohm) against the buffer's 300 fF limit and the
# repair's 240 fF. Its smallest buffer then is sg13g2_buf_2, whose limit is 600 fF.
TOP_ECO_DONT_USE = sg13g2_buf_1

# One session of the timing ECO: phase, input database, parasitics name, output database, and the
# routing report whose nets are routed again (round 1 only). The memories' and the
# engines' views join the kit's cells at each corner. Hold on axil_clk is left to sign-off,
# since a session with both corners reads its divided latency wrongly (flow/common/eco.tcl).
TOP_STDCELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
TOP_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TOP_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
marlstone_eco = ECO_PHASE=$(1) ECO_INPUT=$(2) ECO_NAME=$(3) ECO_ROOT=$(TOP_ROOT) \
  ECO_SLOW_LIBS="$(TOP_STDCELL_LIBS)_slow_1p08V_125C.lib $(foreach sram,$(TOP_SRAMS),$(TOP_SRAM_LIBS)/$(sram)_slow_1p08V_125C.lib) $(TOP_ENGINE_VIEWS)/engine_slow.lib" \
  ECO_FAST_LIBS="$(TOP_STDCELL_LIBS)_fast_1p32V_m40C.lib $(foreach sram,$(TOP_SRAMS),$(TOP_SRAM_LIBS)/$(sram)_fast_1p32V_m55C.lib) $(TOP_ENGINE_VIEWS)/engine_fast.lib" \
  ECO_OUTPUT=$(4) ECO_SDC=constraints/marlstone.sdc \
  ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.08 ECO_HOLD_UNREAD_CLOCKS="axil_clk axil_clk_out" \
  ECO_LAYER_RC=$(TOP_ROOT)/flow/marlstone/layer_rc.tcl ECO_REPAIR_PARASITICS=extracted ECO_BUFFER_OVERLOADED=1 ECO_REPAIR_DESIGN=1 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_ANTENNA_SESSION=1 ECO_GLOBAL_ROUTE_AROUND_WIRES=1 \
  ECO_REROUTE_REPORT=$(5) \
  ECO_REPORTS=$(TOP_BUILD)/reports/ihp-sg13g2/marlstone/eco \
  ECO_DONT_USE="$$($(TOP_ORFS) print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p') $(TOP_ECO_DONT_USE)" \
  FILL_CELLS="$(TOP_FILL_CELLS)" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
  openroad -no_init -threads $(TOP_CORES) -exit flow/common/eco.tcl

# The routing report of the flow's own detailed route, whose nets the first round routes again
TOP_ROUTE_REPORT = $(TOP_BUILD)/reports/ihp-sg13g2/marlstone/base/5_route_drc.rpt

# Clock sinks that the tree builder left far from their leaf get a leaf of their own first
# (flow/marlstone/clock_sinks.tcl). A repair session that exits with code 3 has held a net whose
# global route broke, and starts again (flow/common/eco.tcl). The ECO runs two rounds, each on the extraction of the database before it: round 1 on the
# flow's routed database, round 2 on round 1's, so that the nets that round 1 rerouted are
# repaired with their extracted loads. On top-16 a single round left -0.011 ns and 29 slew and
# capacitance misses that only the extraction of its own result showed.

# The routing violations that a round leaves, which the next round routes again. Each repair
# session's detailed routing writes TOP_ECO_DRC, and the antenna phase's writes it again when it
# routes; it is taken out before each round, so that a round whose routing writes none leaves
# an empty list.
TOP_ECO_REPORTS = $(TOP_BUILD)/reports/ihp-sg13g2/marlstone/eco
TOP_ECO_DRC = $(TOP_ECO_REPORTS)/eco_drc.rpt
marlstone_eco_drc = { cat $(TOP_ECO_DRC) 2>/dev/null || true; } > $(TOP_ECO_REPORTS)/drc_$(1).rpt; \
  echo "marlstone: $(1) left $$(grep -c "violation type" $(TOP_ECO_REPORTS)/drc_$(1).rpt) routing violations"

# True when an ECO extraction's log reads no setup or hold miss and no slew or capacitance pin
TOP_ECO_CLEAN = awk '/^ECO: [a-z0-9]+ setup/ { found = 1; clean = ($$4 >= 0 && $$7 >= 0 && $$9 == 0) } END { exit !(found && clean) }'

# The top's timing ECO is on. TOP_ECO = 0 takes the flow's own database as the final one, as
# top-12 did, when the ECO's detailed routing of 2,552 touched nets did not converge.
TOP_ECO ?= 1

# Final netlist, constraints and the GDS merged with the engines' and memories', after the
# timing ECO where it runs (written by the flow's own final steps under a variant)
$(TOP_OUT)/final.odb: $(TOP_KEYS)/final.key $(TOP_OUT)/finished.odb
	@echo "marlstone: final database and merged GDS, timing ECO $(if $(filter 1,$(TOP_ECO)),on,off)"
	rm -f $@
	@test -f $(TOP_ENGINE_VIEWS)/final.gds || { echo "marlstone: no engine GDS in $(TOP_ENGINE_VIEWS)"; exit 1; }
ifeq ($(TOP_ECO),1)
	rm -f $@
	@test -f $(TOP_ENGINE_VIEWS)/final.gds || { echo "marlstone: no engine GDS in $(TOP_ENGINE_VIEWS)"; exit 1; }
	rm -rf $(TOP_ECO_RESULTS) $(TOP_BUILD)/logs/ihp-sg13g2/marlstone/eco $(TOP_BUILD)/reports/ihp-sg13g2/marlstone/eco
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_BUILD)/reports/ihp-sg13g2/marlstone/eco
	cd $(TOP_ROOT) && CLOCK_SINKS_INPUT=$(TOP_OUT)/finished.odb CLOCK_SINKS_OUTPUT=$(TOP_ECO_RESULTS)/clock_sinks.odb ECO_ROOT=$(TOP_ROOT) \
	  ECO_REPORTS=$(TOP_BUILD)/reports/ihp-sg13g2/marlstone/eco MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  openroad -no_init -threads $(TOP_CORES) -exit flow/marlstone/clock_sinks.tcl > $(TOP_BUILD)/eco_clock_sinks.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/eco_clock_sinks.log; exit 1; }
	@grep "^clock_sinks:" $(TOP_BUILD)/eco_clock_sinks.log
	cd $(TOP_ROOT) && $(call marlstone_eco,extract,$(TOP_ECO_RESULTS)/clock_sinks.odb,before) > $(TOP_BUILD)/eco_before.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/eco_before.log; exit 1; }
	cd $(TOP_ROOT) && rm -f $(TOP_BUILD)/eco.log $(TOP_ECO_DRC) && for session in 1 2 3 4 5 6; do \
	  $(call marlstone_eco,repair,$(TOP_ECO_RESULTS)/clock_sinks.odb,before,$(TOP_ECO_RESULTS)/round1.odb,$(TOP_ROUTE_REPORT)) >> $(TOP_BUILD)/eco.log 2>&1; status=$$?; \
	  [ $$status -eq 3 ] || break; done; \
	  [ $$status -eq 0 ] || { tail -20 $(TOP_BUILD)/eco.log; exit 1; }
	cd $(TOP_ROOT) && $(call marlstone_eco,antenna,$(TOP_ECO_RESULTS)/round1.odb,round1,$(TOP_ECO_RESULTS)/round1.odb) > $(TOP_BUILD)/eco_antenna.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/eco_antenna.log; exit 1; }
	$(call marlstone_eco_drc,round1)
	cd $(TOP_ROOT) && $(call marlstone_eco,extract,$(TOP_ECO_RESULTS)/round1.odb,round1) > $(TOP_BUILD)/eco_round1.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/eco_round1.log; exit 1; }
	cd $(TOP_ROOT) && rm -f $(TOP_BUILD)/eco_round2.log $(TOP_ECO_DRC) && for session in 1 2 3 4 5 6; do \
	  $(call marlstone_eco,repair,$(TOP_ECO_RESULTS)/round1.odb,round1,$(TOP_ECO_RESULTS)/6_1_fill.odb,$(TOP_ECO_REPORTS)/drc_round1.rpt) >> $(TOP_BUILD)/eco_round2.log 2>&1; status=$$?; \
	  [ $$status -eq 3 ] || break; done; \
	  [ $$status -eq 0 ] || { tail -20 $(TOP_BUILD)/eco_round2.log; exit 1; }
	cd $(TOP_ROOT) && $(call marlstone_eco,antenna,$(TOP_ECO_RESULTS)/6_1_fill.odb,after,$(TOP_ECO_RESULTS)/6_1_fill.odb) > $(TOP_BUILD)/eco_antenna2.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/eco_antenna2.log; exit 1; }
	$(call marlstone_eco_drc,after)
	cd $(TOP_ROOT) && $(call marlstone_eco,extract,$(TOP_ECO_RESULTS)/6_1_fill.odb,after) > $(TOP_BUILD)/eco_after.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/eco_after.log; exit 1; }
	@# Rounds 3 to 5 only while the last extraction still shows a miss: a round-2 trial on top-16
	@# left one capacitance pin on a net that round 2 had built (320 fF against 300 fF), and
	@# top-18's round 3 left ten pins on one net that it had built
	rm -f $(TOP_BUILD)/eco_round[345].log $(TOP_BUILD)/eco_antenna[345].log $(TOP_BUILD)/eco_after[345].log
	cd $(TOP_ROOT) && last=after; for round in 3 4 5; do \
	  if $(TOP_ECO_CLEAN) $(TOP_BUILD)/eco_$$last.log && ! grep -q "violation type" $(TOP_ECO_REPORTS)/drc_$$last.rpt; then \
	    echo "marlstone: $$last left no miss, no round $$round"; break; fi; \
	  rm -f $(TOP_ECO_DRC); \
	  for session in 1 2 3 4 5 6; do \
	    $(call marlstone_eco,repair,$(TOP_ECO_RESULTS)/6_1_fill.odb,$$last,$(TOP_ECO_RESULTS)/6_1_fill.odb,$(TOP_ECO_REPORTS)/drc_$$last.rpt) >> $(TOP_BUILD)/eco_round$$round.log 2>&1; status=$$?; \
	    [ $$status -eq 3 ] || break; done; \
	  [ $$status -eq 0 ] || { tail -20 $(TOP_BUILD)/eco_round$$round.log; exit 1; }; \
	  $(call marlstone_eco,antenna,$(TOP_ECO_RESULTS)/6_1_fill.odb,after$$round,$(TOP_ECO_RESULTS)/6_1_fill.odb) > $(TOP_BUILD)/eco_antenna$$round.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/eco_antenna$$round.log; exit 1; }; \
	  $(call marlstone_eco_drc,after$$round); \
	  $(call marlstone_eco,extract,$(TOP_ECO_RESULTS)/6_1_fill.odb,after$$round) > $(TOP_BUILD)/eco_after$$round.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/eco_after$$round.log; exit 1; }; \
	  last=after$$round; \
	done
	@grep -h "^ECO:" $(TOP_BUILD)/eco_before.log $(TOP_BUILD)/eco.log $(TOP_BUILD)/eco_antenna.log $(TOP_BUILD)/eco_round1.log \
	  $(TOP_BUILD)/eco_round2.log $(TOP_BUILD)/eco_antenna2.log $(TOP_BUILD)/eco_after.log \
	  $$(ls $(TOP_BUILD)/eco_round[345].log $(TOP_BUILD)/eco_after[345].log 2>/dev/null)
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_OUT)/final.v
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_OUT)/final.sdc
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_OUT)/unfilled.gds
	cp $(TOP_ECO_RESULTS)/6_final.odb $@
else
	cp $(TOP_RESULTS)/6_final.v $(TOP_OUT)/final.v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_OUT)/final.sdc
	cp $(TOP_RESULTS)/6_final.gds $(TOP_OUT)/unfilled.gds
	cp $(TOP_OUT)/finished.odb $@
endif

# The kit's fill on every layer outside the engines, and TopMetal2 over them
$(TOP_OUT)/final.gds: $(TOP_KEYS)/fill.key $(TOP_OUT)/final.odb
	@echo "marlstone: fill"
	rm -f $@
	klayout -b -r $(TOP_ROOT)/flow/common/fill.py -rd input=$(TOP_OUT)/unfilled.gds -rd output=$@ \
	  -rd level=marlstone > $(TOP_BUILD)/fill.log 2>&1 || { tail -20 $(TOP_BUILD)/fill.log; rm -f $@; exit 1; }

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

# Picture of the routed top with its engines, from the merged GDS before fill
marlstone-gds-image: $(TOP_OUT)/final.odb
	klayout -zz -r $(TOP_ROOT)/flow/common/layout_image.py -rd design=$(TOP_OUT)/unfilled.gds \
	  -rd png=$(TOP_OUT)/routed.png -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd lefs="" -rd width=700

# Estimated against extracted wire RC of the routed top, after its sign-off, and the layer RC
# fitted to the extraction (the source of flow/marlstone/layer_rc.tcl)
marlstone-rc-triage:
	@mkdir -p $(TOP_BUILD)/../rc-triage/run
	ln -sf $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_OUT)/final.odb $(TOP_OUT)/final.sdc \
	  $(TOP_ENGINE_VIEWS)/engine_slow.lib $(TOP_ENGINE_VIEWS)/engine_fast.lib $(TOP_BUILD)/../rc-triage/run/
	ln -sfn $(TOP_ROOT)/build/signoff/marlstone/parasitics $(TOP_BUILD)/../rc-triage/run/parasitics
	$(TOP_PYTHON) $(TOP_ROOT)/scripts/rc_triage.py --rc $(TOP_ROOT)/flow/marlstone/layer_rc.tcl
