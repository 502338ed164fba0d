# Hand-off views

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_PYTHON ?= python3

.PHONY: pin-order-engine pin-order-marlstone pin-order-test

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
