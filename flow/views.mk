# Hand-off views

# Each view follows a key, the hash of its inputs' contents, as the engine's abstract does. The
# views read the databases, GDS and parasitics as files and never rebuild them.

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_OUT ?= $(VIEWS_ROOT)/build/views
VIEWS_SIGNOFF ?= $(VIEWS_ROOT)/build/signoff
VIEWS_PYTHON ?= python3
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func shift bist

# Port budgets' procedures, which the constraints source
VIEWS_BUDGETS = /opt/signoff/sdc.tcl

.PHONY: views views-engine views-marlstone views-level views-always views-test marlstone-abstract \
  marlstone-abstract-test pin-order-engine pin-order-marlstone pin-order-test pin-antenna-test check-arcs-test

views: views-engine views-marlstone

views-engine:
	@$(MAKE) --no-print-directory views-level VIEWS_LEVEL=engine

# The top's netlist holds the engine's, and its constraints time the engine by its Liberty
views-marlstone: views-engine
	@$(MAKE) --no-print-directory views-level VIEWS_LEVEL=marlstone

# One level at a time, which views-engine and views-marlstone name
VIEWS_LEVEL ?= engine
VIEWS_DATABASE = $(VIEWS_SOURCE)/final.odb
VIEWS_PARASITICS = $(VIEWS_SIGNOFF)/$(VIEWS_LEVEL)/parasitics
VIEWS_DIR = $(VIEWS_OUT)/$(VIEWS_LEVEL)
VIEWS_KEYS = $(VIEWS_OUT)/keys/$(VIEWS_LEVEL)
VIEWS_LOGS = $(VIEWS_OUT)/logs/$(VIEWS_LEVEL)
VIEWS_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_STDCELL_SLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

ifeq ($(VIEWS_LEVEL),engine)
VIEWS_SOURCE = $(ENGINE_OUT)
VIEWS_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
VIEWS_CDL_INPUTS = $(VIEWS_DATABASE) $(VIEWS_ROOT)/flow/engine/write_cdl.tcl
views_cdl = ENGINE_CDL_SOURCE=$(VIEWS_DATABASE) ENGINE_CDL=$(1) openroad -no_init -exit flow/engine/write_cdl.tcl
else
VIEWS_SOURCE = $(TOP_OUT)
VIEWS_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
VIEWS_ENGINE_CDL = $(VIEWS_OUT)/engine/engine.cdl
VIEWS_CDL_INPUTS = $(VIEWS_DATABASE) $(VIEWS_ROOT)/flow/marlstone/write_cdl.tcl $(VIEWS_ENGINE_CDL)
views_cdl = TOP_CDL_SOURCE=$(VIEWS_DATABASE) TOP_CDL=$(1) TOP_ENGINE_CDL=$(VIEWS_ENGINE_CDL) \
  openroad -no_init -exit flow/marlstone/write_cdl.tcl
endif

# The slow corner's Liberty, and at the top the engine's own view
VIEWS_SLOW_LIBS = $(VIEWS_STDCELL_SLOW) $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM_LIBS)/$(sram)_slow_1p08V_125C.lib) \
  $(if $(filter marlstone,$(VIEWS_LEVEL)),$(VIEWS_OUT)/engine/engine_slow_1p08V_125C.lib)

# Each view and where it comes from
VIEWS_ITEMS = $(VIEWS_LEVEL).gds=$(VIEWS_SOURCE)/final.gds \
  $(VIEWS_LEVEL).lef=$(VIEWS_SOURCE)/$(VIEWS_LEVEL).lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LEVEL)_$(corner).lib=$(VIEWS_SOURCE)/$(VIEWS_LEVEL)_$(firstword $(subst _, ,$(corner))).lib) \
  $(VIEWS_LEVEL).v=flow/common/write_netlists.tcl \
  $(VIEWS_LEVEL)_supplies.v=flow/common/write_netlists.tcl \
  $(VIEWS_LEVEL).cdl=flow/$(VIEWS_LEVEL)/write_cdl.tcl \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LEVEL)_$(corner).spef=$(VIEWS_PARASITICS)/$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_LEVEL)_$(mode).sdc=flow/common/standalone_sdc.tcl) \
  $(VIEWS_LEVEL)_pins.txt=scripts/pin_order.py
VIEWS_FILES = $(foreach item,$(VIEWS_ITEMS),$(VIEWS_DIR)/$(firstword $(subst =, ,$(item))))

views-level: $(VIEWS_DIR)/$(VIEWS_LEVEL)_views.txt

# Write a view's key from its inputs, keeping the old file when nothing changed
define views_key
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "views: no $$file for $(notdir $(@D))"; exit 1; }; done
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: $(notdir $(@D)) $(notdir $(basename $@)) inputs changed"; fi
endef

define views_copy
	@mkdir -p $(@D)
	cp $< $@
endef

$(VIEWS_KEYS)/gds.key: views-always
	$(call views_key,$(VIEWS_SOURCE)/final.gds)

$(VIEWS_KEYS)/netlist.key: views-always
	$(call views_key,$(VIEWS_DATABASE) $(VIEWS_ROOT)/flow/common/write_netlists.tcl)

$(VIEWS_KEYS)/cdl.key: views-always
	$(call views_key,$(VIEWS_CDL_INPUTS))

$(VIEWS_KEYS)/spef_%.key: views-always
	$(call views_key,$(VIEWS_PARASITICS)/$*.spef)

$(VIEWS_KEYS)/sdc_%.key: views-always
	$(call views_key,$(addprefix $(VIEWS_ROOT)/constraints/,$(VIEWS_LEVEL).sdc $(VIEWS_LEVEL)_$*.sdc) \
	  $(VIEWS_ROOT)/flow/common/standalone_sdc.tcl $(VIEWS_BUDGETS) $(VIEWS_SLOW_LIBS))

$(VIEWS_KEYS)/pins.key: views-always
	$(call views_key,$(VIEWS_DATABASE) $(addprefix $(VIEWS_ROOT)/scripts/,pin_order.py check_pin_order.py) \
	  $(VIEWS_ROOT)/flow/$(VIEWS_LEVEL)/floorplan.toml)

# Filled GDS
$(VIEWS_DIR)/$(VIEWS_LEVEL).gds: $(VIEWS_KEYS)/gds.key
	@mkdir -p $(@D)
	cp $(VIEWS_SOURCE)/final.gds $@

# Abstract and timing views, from each level's own rules
$(VIEWS_DIR)/$(VIEWS_LEVEL).lef: $(VIEWS_SOURCE)/$(VIEWS_LEVEL).lef
	$(views_copy)

$(VIEWS_DIR)/$(VIEWS_LEVEL)_slow_1p08V_125C.lib: $(VIEWS_SOURCE)/$(VIEWS_LEVEL)_slow.lib
	$(views_copy)

$(VIEWS_DIR)/$(VIEWS_LEVEL)_typ_1p20V_25C.lib: $(VIEWS_SOURCE)/$(VIEWS_LEVEL)_typ.lib
	$(views_copy)

$(VIEWS_DIR)/$(VIEWS_LEVEL)_fast_1p32V_m40C.lib: $(VIEWS_SOURCE)/$(VIEWS_LEVEL)_fast.lib
	$(views_copy)

# Netlists without and with supply pins
$(VIEWS_DIR)/$(VIEWS_LEVEL).v $(VIEWS_DIR)/$(VIEWS_LEVEL)_supplies.v &: $(VIEWS_KEYS)/netlist.key
	@echo "views: $(VIEWS_LEVEL) netlists"
	@mkdir -p $(@D) $(VIEWS_LOGS)
	rm -f $(VIEWS_DIR)/$(VIEWS_LEVEL).v $(VIEWS_DIR)/$(VIEWS_LEVEL)_supplies.v
	cd $(VIEWS_ROOT) && NETLIST_SOURCE=$(VIEWS_DATABASE) NETLIST=$(VIEWS_DIR)/$(VIEWS_LEVEL).v \
	  NETLIST_SUPPLIES=$(VIEWS_DIR)/$(VIEWS_LEVEL)_supplies.v openroad -no_init -exit flow/common/write_netlists.tcl \
	  > $(VIEWS_LOGS)/netlists.log 2>&1 || { tail -20 $(VIEWS_LOGS)/netlists.log; exit 1; }
	@grep "^views:" $(VIEWS_LOGS)/netlists.log

# Netlist for LVS
$(VIEWS_DIR)/$(VIEWS_LEVEL).cdl: $(VIEWS_KEYS)/cdl.key
	@echo "views: $(VIEWS_LEVEL) CDL netlist"
	@mkdir -p $(@D) $(VIEWS_LOGS)
	rm -f $@
	cd $(VIEWS_ROOT) && $(call views_cdl,$@) > $(VIEWS_LOGS)/cdl.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_LOGS)/cdl.log; exit 1; }
	@grep "^views:" $(VIEWS_LOGS)/cdl.log

# Sign-off's extracted parasitics under the corner's name
$(VIEWS_DIR)/$(VIEWS_LEVEL)_%.spef: $(VIEWS_KEYS)/spef_%.key
	@mkdir -p $(@D)
	cp $(VIEWS_PARASITICS)/$*.spef $@

# Constraints of one mode with the port budgets as numbers, then the check that they read alone
# as the mode's own constraints do
views_sdc = cd $(VIEWS_ROOT) && SDC_LEVEL=$(VIEWS_LEVEL) SDC_MODE=$(1) SDC_ROLE=$(2) SDC_STANDALONE=$(3) \
  SDC_FACTS=$(VIEWS_LOGS)/$(1).facts SDC_NETLIST=$(VIEWS_DIR)/$(VIEWS_LEVEL).v \
  SDC_SPEF=$(VIEWS_DIR)/$(VIEWS_LEVEL)_slow_1p08V_125C.spef SDC_LIBERTY="$(VIEWS_SLOW_LIBS)" \
  sta -no_init -no_splash -exit flow/common/standalone_sdc.tcl

$(VIEWS_DIR)/$(VIEWS_LEVEL)_%.sdc: $(VIEWS_KEYS)/sdc_%.key $(VIEWS_DIR)/$(VIEWS_LEVEL).v \
  $(VIEWS_DIR)/$(VIEWS_LEVEL)_slow_1p08V_125C.spef
	@echo "views: $(VIEWS_LEVEL) $* constraints"
	@mkdir -p $(@D) $(VIEWS_LOGS)
	rm -f $@
	$(call views_sdc,$*,resolve,$@) > $(VIEWS_LOGS)/$*.log 2>&1 || { rm -f $@; tail -20 $(VIEWS_LOGS)/$*.log; exit 1; }
	$(call views_sdc,$*,check,$@) > $(VIEWS_LOGS)/$*_check.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_LOGS)/$*_check.log; exit 1; }
	@grep -h "^sdc:.* \(clock\|constrained\)\|^PASS" $(VIEWS_LOGS)/$*_check.log

# Pin order of the finished level, held to its floorplan
$(VIEWS_DIR)/$(VIEWS_LEVEL)_pins.txt: $(VIEWS_KEYS)/pins.key
	@mkdir -p $(@D)
	rm -f $@
	openroad -python -no_splash $(VIEWS_ROOT)/scripts/pin_order.py $(VIEWS_DATABASE) --report $@
	$(VIEWS_PYTHON) $(VIEWS_ROOT)/scripts/check_pin_order.py $@ --targets $(VIEWS_ROOT)/flow/$(VIEWS_LEVEL)/floorplan.toml \
	  || { rm -f $@; exit 1; }

# List of the views with their checksums and sources
$(VIEWS_DIR)/$(VIEWS_LEVEL)_views.txt: $(VIEWS_FILES) $(VIEWS_ROOT)/flow/views.mk
	@echo "# Views of $(VIEWS_LEVEL), written by flow/views.mk at commit $$(git -C $(VIEWS_ROOT) describe --always --dirty)" > $@.new
	@echo "# file sha256 source" >> $@.new
	@for item in $(VIEWS_ITEMS); do \
	  file=$${item%%=*}; source=$${item#*=}; \
	  echo "$$file $$(sha256sum < $(VIEWS_DIR)/$$file | cut -c1-64) $${source#$(VIEWS_ROOT)/}" >> $@.new; \
	done
	@mv $@.new $@
	@echo "views: $(words $(VIEWS_ITEMS)) views of $(VIEWS_LEVEL) in $(VIEWS_DIR)"

views-always:

# Keep the keys, which make would take for intermediate files of the pattern rules
.PRECIOUS: $(VIEWS_KEYS)/spef_%.key $(VIEWS_KEYS)/sdc_%.key

# The top's abstract and timing views, written as the engine's own flow writes the engine's
TOP_VIEW_SOURCE ?= $(TOP_OUT)/final.odb
TOP_VIEW_INPUTS = $(TOP_ROOT)/flow/marlstone/write_views.tcl $(TOP_ROOT)/flow/common/spef_scale.tcl \
  $(addprefix $(TOP_ROOT)/flow/common/,pin_antenna.tcl pin_antenna.py) \
  $(addprefix $(TOP_ROOT)/constraints/,marlstone.sdc marlstone_func.sdc) \
  $(foreach corner,slow typ fast,$(TOP_ENGINE_VIEWS)/engine_$(corner).lib)
TOP_VIEW_KEY = $(VIEWS_OUT)/keys/marlstone/abstract.key
top_view = cd $(TOP_ROOT) && TOP_VIEW=$(1) TOP_VIEW_FILE=$(2) TOP_ABSTRACT_SOURCE=$(TOP_VIEW_SOURCE) \
  TOP_ENGINE_VIEWS=$(TOP_ENGINE_VIEWS) openroad -no_init -threads $(TOP_CORES) -exit flow/marlstone/write_views.tcl

marlstone-abstract: $(TOP_OUT)/marlstone.lef $(foreach corner,slow typ fast,$(TOP_OUT)/marlstone_$(corner).lib)

$(TOP_VIEW_KEY): views-always
	$(call views_key,$(TOP_VIEW_SOURCE) $(TOP_VIEW_INPUTS))

# Abstract LEF, obstructed up to TopMetal2, with the supply pins there
$(TOP_OUT)/marlstone.lef: $(TOP_VIEW_KEY)
	@echo "marlstone: abstract from $(TOP_VIEW_SOURCE)"
	@mkdir -p $(TOP_OUT)/views
	rm -f $@
	$(call top_view,lef,$@) > $(TOP_OUT)/views/lef.log 2>&1 || { rm -f $@; tail -20 $(TOP_OUT)/views/lef.log; exit 1; }
	@grep "^views:" $(TOP_OUT)/views/lef.log

# Timing view of one corner, in a session with only that corner's Liberty
$(TOP_OUT)/marlstone_%.lib: $(TOP_VIEW_KEY)
	@echo "marlstone: $* timing view from $(TOP_VIEW_SOURCE)"
	@mkdir -p $(TOP_OUT)/views
	rm -f $@
	$(call top_view,$*,$@) > $(TOP_OUT)/views/$*.log 2>&1 || { rm -f $@; tail -20 $(TOP_OUT)/views/$*.log; exit 1; }
	@grep "^views:" $(TOP_OUT)/views/$*.log

# The engine's abstract takes its pins' antenna areas from these two files as well. The list is
# extended here and not in flow/engine.mk, which is an input of the engine's ECO and would
# have the ECO run again.
ENGINE_VIEW_INPUTS += $(addprefix $(ENGINE_ROOT)/flow/common/,pin_antenna.tcl pin_antenna.py check_arcs.tcl)

# The timing view's nominal check must fail on a view whose first setup or hold value was moved
check-arcs-test: $(ENGINE_OUT)/engine_fast.lib
	@mkdir -p $(ENGINE_BUILD)/arcs-test
	@echo "engine: writing the fast view with its first setup or hold value moved by 10 ps, which must fail"
	@if cd $(ENGINE_ROOT) && VIEW_ALTER_CHECK=1 ENGINE_VIEW=fast ENGINE_VIEW_FILE=$(ENGINE_BUILD)/arcs-test/engine_fast.lib \
	  ENGINE_ABSTRACT_SOURCE=$(ENGINE_ABSTRACT_SOURCE) openroad -no_init -threads $(ENGINE_CORES) -exit flow/engine/write_views.tcl \
	  > $(ENGINE_BUILD)/arcs-test/fast.log 2>&1; then echo "engine: the check passed a moved value"; exit 1; fi
	@grep "FLW-0065" $(ENGINE_BUILD)/arcs-test/fast.log
	@echo "views: the check caught the moved value"

# The LEF checks must fail on an abstract with one input's gate area or one output's diffusion
# area left out
pin-antenna-test: $(ENGINE_OUT)/engine.lef $(TOP_OUT)/marlstone.lef
	@mkdir -p $(ENGINE_BUILD)/abstract-test $(TOP_BUILD)/abstract-test
	sed '/^  PIN cfg_llr_scale\[0\]$$/,/^  END cfg_llr_scale\[0\]$$/ { /ANTENNAGATEAREA/d }' $(ENGINE_OUT)/engine.lef \
	  > $(ENGINE_BUILD)/abstract-test/antenna.lef
	@if cmp -s $(ENGINE_OUT)/engine.lef $(ENGINE_BUILD)/abstract-test/antenna.lef; then \
	  echo "engine: the copy without a gate area equals the abstract"; exit 1; fi
	@echo "engine: checking the abstract without cfg_llr_scale[0]'s gate area, which must fail"
	@if $(call engine_view,check,$(ENGINE_BUILD)/abstract-test/antenna.lef) > $(ENGINE_BUILD)/abstract-test/antenna.log 2>&1; \
	  then echo "engine: the check passed an input without a gate area"; exit 1; fi
	@grep "FLW-0045" $(ENGINE_BUILD)/abstract-test/antenna.log
	sed '/^  PIN m_axis_tvalid$$/,/^  END m_axis_tvalid$$/ { /ANTENNADIFFAREA/d }' $(TOP_OUT)/marlstone.lef \
	  > $(TOP_BUILD)/abstract-test/antenna.lef
	@if cmp -s $(TOP_OUT)/marlstone.lef $(TOP_BUILD)/abstract-test/antenna.lef; then \
	  echo "marlstone: the copy without a diffusion area equals the abstract"; exit 1; fi
	@echo "marlstone: checking the abstract without m_axis_tvalid's diffusion area, which must fail"
	@if $(call top_view,check,$(TOP_BUILD)/abstract-test/antenna.lef) > $(TOP_BUILD)/abstract-test/antenna.log 2>&1; \
	  then echo "marlstone: the check passed an output without a diffusion area"; exit 1; fi
	@grep "FLW-0055" $(TOP_BUILD)/abstract-test/antenna.log
	@echo "views: both checks caught the pin without its antenna area"

# The LEF check must fail on an abstract whose VDD pin is on TopMetal1
marlstone-abstract-test: $(TOP_OUT)/marlstone.lef
	@mkdir -p $(TOP_BUILD)/abstract-test
	sed '/^  PIN VDD$$/,/^  END VDD$$/ s/LAYER TopMetal2/LAYER TopMetal1/' $< > $(TOP_BUILD)/abstract-test/marlstone.lef
	@if cmp -s $< $(TOP_BUILD)/abstract-test/marlstone.lef; then echo "marlstone: the altered copy equals the abstract"; exit 1; fi
	@echo "marlstone: checking the altered abstract, which must fail"
	@if $(call top_view,check,$(TOP_BUILD)/abstract-test/marlstone.lef) \
	  > $(TOP_BUILD)/abstract-test/check.log 2>&1; then echo "marlstone: the check passed a VDD pin on TopMetal1"; exit 1; fi
	@grep "FLW-0052" $(TOP_BUILD)/abstract-test/check.log
	@echo "marlstone: the check caught the VDD pin on TopMetal1"

# The stand-alone check must fail on the engine's constraints without one port's output delay,
# and on constraints that source another file
VIEWS_TEST = $(VIEWS_OUT)/test
views-test: $(VIEWS_OUT)/engine/engine_func.sdc
	@mkdir -p $(VIEWS_TEST)
	grep -v 'set_output_delay .*\[get_ports {llr_data\[3\]}\]' $< > $(VIEWS_TEST)/engine_func.sdc
	@if cmp -s $< $(VIEWS_TEST)/engine_func.sdc; then echo "views: the altered copy equals the constraints"; exit 1; fi
	@echo "views: checking constraints without llr_data[3]'s output delay, which must fail"
	@if $(call views_sdc,func,check,$(VIEWS_TEST)/engine_func.sdc) > $(VIEWS_TEST)/check.log 2>&1; then \
	  echo "views: the check passed constraints without an output delay"; exit 1; fi
	@grep "missing_set_output_delay llr_data\[3\]\|^FAIL" $(VIEWS_TEST)/check.log
	@echo "views: the check caught the missing output delay"
	@echo "views: checking constraints that source the original, which must fail"
	{ echo "source constraints/engine_func.sdc"; cat $<; } > $(VIEWS_TEST)/engine_func_sourcing.sdc
	@if $(call views_sdc,func,check,$(VIEWS_TEST)/engine_func_sourcing.sdc) > $(VIEWS_TEST)/sourcing.log 2>&1; then \
	  echo "views: the check passed constraints with a source line"; exit 1; fi
	@grep "^FAIL.*sources another file" $(VIEWS_TEST)/sourcing.log
	@echo "views: the check caught the source line"

# Pin order from a level's placed database, held to the order of its floorplan
PIN_ORDER_OUT = $(VIEWS_ROOT)/build/pin_order
PIN_ORDER_ENGINE ?= $(ENGINE_OUT)/placed.odb
PIN_ORDER_MARLSTONE ?= $(TOP_OUT)/placed.odb
pin_order = openroad -python -no_splash $(VIEWS_ROOT)/scripts/pin_order.py $(1) --report $(PIN_ORDER_OUT)/$(2).txt
check_pin_order = $(VIEWS_PYTHON) $(VIEWS_ROOT)/scripts/check_pin_order.py $(1) --targets $(VIEWS_ROOT)/flow/$(2)/floorplan.toml

pin-order-engine: $(PIN_ORDER_ENGINE)
	@mkdir -p $(PIN_ORDER_OUT)
	$(call pin_order,$<,engine)
	$(call check_pin_order,$(PIN_ORDER_OUT)/engine.txt,engine)

pin-order-marlstone: $(PIN_ORDER_MARLSTONE)
	@mkdir -p $(PIN_ORDER_OUT)
	$(call pin_order,$<,marlstone)
	$(call check_pin_order,$(PIN_ORDER_OUT)/marlstone.txt,marlstone)

# The check must fail on a report with two pins swapped, and on a floorplan with two entries swapped
pin-order-test: pin-order-engine
	@echo "pin_order: swapping sample_data[0] and sample_data[1] in a copy of the report, which must fail"
	sed -e 's/ sample_data\[0\]$$/ sample_data[swap]/' -e 's/ sample_data\[1\]$$/ sample_data[0]/' \
	  -e 's/ sample_data\[swap\]$$/ sample_data[1]/' $(PIN_ORDER_OUT)/engine.txt > $(PIN_ORDER_OUT)/test-swapped.txt
	@if cmp -s $(PIN_ORDER_OUT)/engine.txt $(PIN_ORDER_OUT)/test-swapped.txt; then echo "pin_order: the swapped copy equals the report"; exit 1; fi
	@if $(call check_pin_order,$(PIN_ORDER_OUT)/test-swapped.txt,engine) > $(PIN_ORDER_OUT)/test-swapped.log 2>&1; then \
	  echo "pin_order: the check passed two swapped pins"; exit 1; fi
	@grep "west: pin 2 is sample_data\[1\]" $(PIN_ORDER_OUT)/test-swapped.log
	@echo "pin_order: the check caught the swapped pins"
	@echo "pin_order: putting llr_data before llr_valid in a copy of the floorplan, which must fail"
	sed 's/^east = \["llr_valid", "llr_data",/east = ["llr_data", "llr_valid",/' $(VIEWS_ROOT)/flow/engine/floorplan.toml \
	  > $(PIN_ORDER_OUT)/test-reordered.toml
	@if cmp -s $(VIEWS_ROOT)/flow/engine/floorplan.toml $(PIN_ORDER_OUT)/test-reordered.toml; then \
	  echo "pin_order: the reordered copy equals the floorplan"; exit 1; fi
	@if $(VIEWS_PYTHON) $(VIEWS_ROOT)/scripts/check_pin_order.py $(PIN_ORDER_OUT)/engine.txt \
	  --targets $(PIN_ORDER_OUT)/test-reordered.toml > $(PIN_ORDER_OUT)/test-reordered.log 2>&1; then \
	  echo "pin_order: the check passed a reordered floorplan"; exit 1; fi
	@grep "east: pin 1 is llr_valid" $(PIN_ORDER_OUT)/test-reordered.log
	@echo "pin_order: the check caught the reordered floorplan"
