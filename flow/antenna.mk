# Antenna ratios of the merged GDS, macros included

ANTENNA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ANTENNA_BUILD ?= $(ANTENNA_ROOT)/build/antenna
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 8
ANTENNA_PYTHON ?= $(PYTHON_EXE)

# Sign-off's check_antennas sees a macro only through its LEF, and the kit's deck lets a
# driver or diode protect a gate whichever layer joins them. This copy of the deck counts a
# diffusion only from the metal that joins it, since each layer is etched before the next one
# joins it. The sign-off manual's closing notes let a ratio up to 220 stand under this copy;
# every gate over the limit of 200 is listed, and one over 220 fails the check.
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

# A gate on 100 um of Metal1 must pass with a diode on that Metal1, and fail without a diode
# and with a diode that only Metal2 joins, which the kit's own deck passes
antenna-test: $(ANTENNA_BUILD)/strict.drc
	@mkdir -p $(ANTENNA_BUILD)
	$(ANTENNA_PYTHON) $(ANTENNA_ROOT)/scripts/antenna_case.py $(addprefix $(ANTENNA_BUILD)/test-,good.gds bad.gds late.gds)
	$(call antenna_run,test-good,$(ANTENNA_BUILD)/test-good.gds,antenna_case)
	@for case in bad late; do \
	  echo "antenna: test-$$case.gds, which must fail"; \
	  if $(MAKE) --no-print-directory -f $(ANTENNA_ROOT)/flow/antenna.mk antenna-case CASE=test-$$case > $(ANTENNA_BUILD)/test-$$case.out 2>&1; then \
	    echo "antenna: the check passed test-$$case.gds"; exit 1; fi; \
	  grep "400.0  on Metal1 " $(ANTENNA_BUILD)/test-$$case.txt || exit 1; \
	done
	@echo "antenna: the check caught both gates"

.PHONY: antenna-case
antenna-case: $(ANTENNA_BUILD)/strict.drc
	$(call antenna_run,$(CASE),$(ANTENNA_BUILD)/$(CASE).gds,antenna_case)
