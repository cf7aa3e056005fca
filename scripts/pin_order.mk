# Pin order checks

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../flow/config.mk

PIN_ORDER_DEF ?= $(FLOW_BUILD)/placed.def
PIN_ORDER_CHECK = python3 $(PROJECT_ROOT)/scripts/check_pin_order.py --interface $(PROJECT_ROOT)/doc/interface.rst
PIN_ORDER_CASE = $(PROJECT_ROOT)/tests/cases/pin_order_bad
PIN_ORDER_TEST_DIR = $(PROJECT_ROOT)/build/pin_order_test

.PHONY: check-pin-order check-pin-order-test

# Check the placed pins against the plan's runs
check-pin-order:
	$(PIN_ORDER_CHECK) --def $(PIN_ORDER_DEF)

# The broken case must fail on its three planted faults and nothing else, and the clean one must pass.
# A DEF without pins, one with an unplaced pin and one without special wiring must fail as well.
check-pin-order-test:
	@echo "check-pin-order-test: regenerating the case"; \
	rm -rf $(PIN_ORDER_TEST_DIR) && mkdir -p $(PIN_ORDER_TEST_DIR) \
	  && python3 $(PIN_ORDER_CASE)/make_case.py --out $(PIN_ORDER_TEST_DIR) > /dev/null || exit 1; \
	for name in placed.def placed_clean.def; do \
	  cmp -s $(PIN_ORDER_TEST_DIR)/$$name $(PIN_ORDER_CASE)/$$name \
	    || { echo "check-pin-order-test: $$name differs from its generator's output; run its make_case.py"; exit 1; }; \
	done
	@echo "check-pin-order-test: broken pins"; \
	output=$$($(PIN_ORDER_CHECK) --def $(PIN_ORDER_CASE)/placed.def 2>&1); status=$$?; \
	echo "$$output" | grep -E "FAIL"; \
	if [ $$status -ne 1 ]; then echo "check-pin-order-test: the check gave $$status on the broken pins"; exit 1; fi; \
	echo "$$output" | grep -q "^check_pin_order: FAIL cu_data\[127:0\] is out of bit order: cu_data\[41\] at y = [0-9.]* before cu_data\[40\]" \
	  || { echo "check-pin-order-test: the swapped bits 40 and 41 of cu_data were not caught"; exit 1; }; \
	echo "$$output" | grep -q "^check_pin_order: FAIL cu_valid is not beside cu_data\[127:0\]" \
	  || { echo "check-pin-order-test: the moved cu_valid was not caught"; exit 1; }; \
	echo "$$output" | grep -q "^check_pin_order: FAIL pin core_clk at x = [0-9.]* lies under the M5 strap of VSS" \
	  || { echo "check-pin-order-test: the strap over core_clk was not caught"; exit 1; }; \
	echo "$$output" | tail -1 | grep -q "^check_pin_order: FAIL, 3 faults$$" \
	  || { echo "check-pin-order-test: the check did not report exactly the three planted faults"; exit 1; }
	@echo "check-pin-order-test: clean pins"; \
	output=$$($(PIN_ORDER_CHECK) --def $(PIN_ORDER_CASE)/placed_clean.def 2>&1); status=$$?; \
	echo "$$output" | grep -E "FAIL|centred|PASS"; \
	if [ $$status -ne 0 ] || ! echo "$$output" | tail -1 | grep -q "^check_pin_order: PASS$$"; then \
	  echo "check-pin-order-test: the clean pins did not pass"; exit 1; fi
	@echo "check-pin-order-test: DEF without special wiring"; \
	sed '/^SPECIALNETS /,/^END SPECIALNETS/d' $(PIN_ORDER_CASE)/placed_clean.def > $(PIN_ORDER_TEST_DIR)/no_grid.def; \
	output=$$($(PIN_ORDER_CHECK) --def $(PIN_ORDER_TEST_DIR)/no_grid.def 2>&1); status=$$?; \
	echo "$$output" | grep "FAIL"; \
	if [ $$status -ne 1 ] || ! echo "$$output" | grep -q "^check_pin_order: FAIL the DEF has no SPECIALNETS section"; then \
	  echo "check-pin-order-test: a DEF without special wiring did not fail"; exit 1; fi
	@echo "check-pin-order-test: DEF without a PINS section, and with an unplaced pin"; \
	sed '/^PINS /,/^END PINS/d' $(PIN_ORDER_CASE)/placed_clean.def > $(PIN_ORDER_TEST_DIR)/no_pins.def; \
	sed '/- cu_valid /,/;$$/s/ + FIXED ( [0-9]* [0-9]* ) N//' $(PIN_ORDER_CASE)/placed_clean.def > $(PIN_ORDER_TEST_DIR)/unplaced.def; \
	for name in no_pins unplaced; do \
	  output=$$($(PIN_ORDER_CHECK) --def $(PIN_ORDER_TEST_DIR)/$$name.def 2>&1); status=$$?; \
	  echo "$$output" | grep "FAIL DEF"; \
	  if [ $$status -ne 1 ] || ! echo "$$output" | grep -q "^check_pin_order: FAIL DEF: "; then \
	    echo "check-pin-order-test: $$name.def did not fail as unreadable"; exit 1; fi; \
	done
	@echo "check-pin-order-test: the check fails on exactly the planted faults and passes the plan"
