# Antenna ratios of the merged GDS, macros included

ANTENNA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ANTENNA_BUILD ?= $(ANTENNA_ROOT)/build/antenna
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 8
ANTENNA_PYTHON ?= $(PYTHON_EXE)

# Sign-off's check_antennas sees a macro only through its LEF, and the kit's deck lets a
# driver or diode protect a gate whichever layer joins them. This copy of the deck counts a
# diffusion only from the metal that joins it, since each layer is etched before the next one
# joins it. The sign-off manual's closing notes let a ratio up to 220 stand under this copy.
ANTENNA_STAND = 220

.PHONY: antenna-engine antenna-marlstone antenna-test

$(ANTENNA_BUILD)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	@test $$(diff $< $@.new | grep -c '^>') -eq 4 || { echo "antenna: the deck's text has changed, and the copy does not take all four edits"; exit 1; }
	mv $@.new $@

# LEVEL_NAME, GDS, top cell
define antenna_run
	@mkdir -p $(ANTENNA_BUILD)
	rm -f $(ANTENNA_BUILD)/$(1).lyrdb $(ANTENNA_BUILD)/$(1).txt
	klayout -b -r $(ANTENNA_BUILD)/strict.drc -rd input=$(2) -rd topcell=$(3) -rd report=$(ANTENNA_BUILD)/$(1).lyrdb \
	  -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_BUILD)/$(1).log 2>&1 || { tail -20 $(ANTENNA_BUILD)/$(1).log; exit 1; }
	python3 $(ANTENNA_ROOT)/scripts/antenna_report.py $(ANTENNA_BUILD)/$(1).lyrdb --out $(ANTENNA_BUILD)/$(1).txt --stand $(ANTENNA_STAND)
endef

antenna-engine: $(ANTENNA_BUILD)/strict.drc
	$(call antenna_run,engine,$(ANTENNA_ROOT)/build/engine/out/final.gds,engine)

antenna-marlstone: $(ANTENNA_BUILD)/strict.drc
	$(call antenna_run,marlstone,$(ANTENNA_ROOT)/build/marlstone/out/final.gds,marlstone)

# A gate on 100 um of Metal1 must pass with a diode on that Metal1 and fail without it
antenna-test: $(ANTENNA_BUILD)/strict.drc
	@mkdir -p $(ANTENNA_BUILD)
	$(ANTENNA_PYTHON) $(ANTENNA_ROOT)/scripts/antenna_case.py $(ANTENNA_BUILD)/test-good.gds $(ANTENNA_BUILD)/test-bad.gds
	$(call antenna_run,test-good,$(ANTENNA_BUILD)/test-good.gds,antenna_case)
	@echo "antenna: the same gate without its diode, which must fail"
	@if $(MAKE) --no-print-directory -f $(ANTENNA_ROOT)/flow/antenna.mk antenna-test-bad > $(ANTENNA_BUILD)/test-bad.out 2>&1; then \
	  echo "antenna: the check passed a gate without a diode"; exit 1; fi
	@grep "400.0  on Metal1" $(ANTENNA_BUILD)/test-bad.txt
	@echo "antenna: the check caught the gate without a diode"

.PHONY: antenna-test-bad
antenna-test-bad: $(ANTENNA_BUILD)/strict.drc
	$(call antenna_run,test-bad,$(ANTENNA_BUILD)/test-bad.gds,antenna_case)
