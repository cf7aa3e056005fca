# Floorplan checks of each flow level

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../flow/config.mk

# A speed grade keeps the fixed outline, so its starting utilization is bounded by the placement density
# less this share of the core. Release 1.0 grew by 30% of its synthesized cell area on the way to the routed
# layout (scan flops, sizing, hold and repair buffers, clock tree and taps, 0.074 of the core), and the same
# growth from a starting utilization of 0.56 takes 0.083 of the core, so 0.09 is kept.
LEVEL_DENSITY_ALLOWANCE_cabac_1ghz = 0.09
# The tall outline holds the same synthesized cells (6,772 um2 against 6,764 um2) in a core of the same area, so
# the same 30% growth again takes 0.074 of the core. Its clock trunk runs about 118 um instead of 58 um and its
# spares stand in the layout from the start, so 0.09 is kept, which bounds it at 0.560 under PLACE_DENSITY 0.65.
LEVEL_DENSITY_ALLOWANCE_cabac_tall = 0.09
LEVEL_DENSITY_ALLOWANCE = $(LEVEL_DENSITY_ALLOWANCE_$(FLOW_LEVEL))
LEVEL_FLOORPLAN_ARGS = --level $(FLOW_LEVEL) --config $(FLOW_DIR)/config.mk \
  $(if $(LEVEL_DENSITY_ALLOWANCE),--density-allowance $(LEVEL_DENSITY_ALLOWANCE))
LEVEL_CHECK_STAGE ?= 3_place
LEVEL_CHECK_DEF ?= $(FLOW_BUILD)/results/asap7/cabac/base/$(LEVEL_CHECK_STAGE).def

.PHONY: check-floorplan-level check-floorplan-level-test check-floorplan-spares-test check-floorplan-bands-test

# Check the level's placed design, with its own utilization bound where it states one
check-floorplan-level:
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(LEVEL_CHECK_DEF) \
	  --plan $(FLOW_BUILD)/floorplan/floorplan.json $(LEVEL_FLOORPLAN_ARGS)

# The speed grade's bound, shown failing on a plan at 0.59 whose level settings lower PLACE_DENSITY to 0.65.
# The same plan must pass on the base settings alone, so the failure comes from the included level file.
LEVEL_BAD = $(PROJECT_ROOT)/tests/cases/floorplan_level_bad
LEVEL_BAD_RUN = python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(PROJECT_ROOT)/tests/cases/floorplan_bad/placed.def \
  --plan $(LEVEL_BAD)/floorplan.json --density-allowance $(LEVEL_DENSITY_ALLOWANCE_cabac_1ghz)

check-floorplan-level-test:
	@echo "check-floorplan-level-test: speed grade settings"; \
	output=$$($(LEVEL_BAD_RUN) --level cabac_1ghz --config $(LEVEL_BAD)/config.mk 2>&1); status=$$?; \
	echo "$$output" | grep "starting utilization"; \
	if [ $$status -ne 1 ]; then echo "check-floorplan-level-test: the check gave $$status on the broken plan"; exit 1; fi; \
	echo "$$output" | grep -q "^check_floorplan: FAIL starting utilization 0.590 .* PLACE_DENSITY 0.65 less" \
	  || { echo "check-floorplan-level-test: the plan at 0.590 did not fail the level's bound"; exit 1; }
	@echo "check-floorplan-level-test: base settings"; \
	output=$$($(LEVEL_BAD_RUN) --config $(LEVEL_BAD)/config.mk 2>&1); \
	echo "$$output" | grep "starting utilization"; \
	echo "$$output" | grep -q "^check_floorplan: pass starting utilization 0.590 .* PLACE_DENSITY 0.70 less" \
	  || { echo "check-floorplan-level-test: the plan at 0.590 did not pass the base settings' bound"; exit 1; }
	@echo "check-floorplan-level-test: settings without PLACE_DENSITY"; \
	output=$$($(LEVEL_BAD_RUN) --config $(PROJECT_ROOT)/tests/cases/floorplan_bad/config.mk 2>&1); status=$$?; \
	echo "$$output" | grep "starting utilization"; \
	if [ $$status -ne 1 ]; then echo "check-floorplan-level-test: the check gave $$status without a density"; exit 1; fi; \
	echo "$$output" | grep -q "^check_floorplan: FAIL starting utilization .*PLACE_DENSITY in the settings is unset" \
	  || { echo "check-floorplan-level-test: a missing PLACE_DENSITY did not fail"; exit 1; }
	@echo "check-floorplan-level-test: the level's bound fails the broken plan, and only with the level's settings"

# Spare cells in the speed grade's bound: eight groups take a plan at 0.558 to 0.561, over the level's 0.560, and
# the same plan on the layout without spares must pass
SPARES_BAD = $(PROJECT_ROOT)/tests/cases/floorplan_spares_bad
SPARES_BAD_RUN = python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --plan $(SPARES_BAD)/floorplan.json \
  --config $(LEVEL_BAD)/config.mk --level cabac_1ghz --density-allowance $(LEVEL_DENSITY_ALLOWANCE_cabac_1ghz)

check-floorplan-spares-test:
	@echo "check-floorplan-spares-test: layout with spare cells"; \
	output=$$($(SPARES_BAD_RUN) --def $(SPARES_BAD)/placed.def 2>&1); status=$$?; \
	echo "$$output" | grep -E "spare cells|starting utilization"; \
	if [ $$status -ne 1 ]; then echo "check-floorplan-spares-test: the check gave $$status on the layout with spares"; exit 1; fi; \
	echo "$$output" | grep -q "^check_floorplan: note 88 spare cells, 9.8 um2, counted in the starting utilization" \
	  || { echo "check-floorplan-spares-test: the 88 spare cells were not noted"; exit 1; }; \
	echo "$$output" | grep -q "^check_floorplan: FAIL starting utilization 0.561 (synthesized cells, spares and macros over the core), at most 0.560" \
	  || { echo "check-floorplan-spares-test: the plan with spares did not fail the level's bound"; exit 1; }
	@echo "check-floorplan-spares-test: the same layout without spare cells"; \
	output=$$($(SPARES_BAD_RUN) --def $(PROJECT_ROOT)/tests/cases/floorplan_bad/placed.def 2>&1); \
	echo "$$output" | grep "starting utilization"; \
	if echo "$$output" | grep -q "spare cells"; then echo "check-floorplan-spares-test: spares noted on a layout without them"; exit 1; fi; \
	echo "$$output" | grep -q "^check_floorplan: pass starting utilization 0.558 (synthesized cells and macros over the core), at most 0.560" \
	  || { echo "check-floorplan-spares-test: the plan without spares did not pass the level's bound"; exit 1; }
	@echo "check-floorplan-spares-test: the spare cells take the plan over the level's bound"

# The band checks on a small layout of the tall outline: the clean copy must pass with every band item shown, and
# the broken copy must fail on each planted fault
BANDS_BAD = $(PROJECT_ROOT)/tests/cases/floorplan_bands_bad
BANDS_BAD_RUN = python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --config $(BANDS_BAD)/config.mk \
  --density-allowance $(LEVEL_DENSITY_ALLOWANCE_cabac_tall)
BANDS_CLEAN_ITEMS = "outline aspect 0.500, target 0.5" "no column holds more than 3 macros (most 3" \
  "lane 3 row of 5 macros (50.16 um)" "lane 0 logic gaps 15.90, 14.78, 14.58 um" "lane2 row runs west to east" \
  "lane 1 macros stand in band lane1" "lane 3 logic in the south half (4 of 4" "band lane2 east gap" \
  "u_above_store.u_bank1.u_macro stands in the column of the context_a macros of lanes 1 and 2" \
  "gen_lanes[2].u_lane.u_snapshot.u_store.u_macro flush with the south edge of band lane2"
BANDS_BAD_FAULTS = "lane 1 macros stand in band lane1 (120.42 to 179.55 um) but byte_fifo" \
  "lane0 row runs west to east in data-flow order (context_a, bin" "lane 3 logic in the south half (4 of 6" \
  "no column holds more than 3 macros (most 4" "starting utilization 0.561" "lane 3 logic gaps 15.90, 7.97" \
  "the floorplan's row sum 118.8 um is the layout's 108.80 um" "the floorplan's pin sides are the specification's" \
  "band lane0 east gap (91.18 to 109.76 um) holds flops of both clocks (core_clk 1, out_clk 0)"

check-floorplan-bands-test:
	@echo "check-floorplan-bands-test: clean band layout"; \
	output=$$($(BANDS_BAD_RUN) --def $(BANDS_BAD)/placed_clean.def --plan $(BANDS_BAD)/floorplan_clean.json 2>&1); status=$$?; \
	echo "$$output" | grep -E "FAIL|PASS"; \
	if [ $$status -ne 0 ]; then echo "check-floorplan-bands-test: the check gave $$status on the clean layout"; exit 1; fi; \
	for item in $(BANDS_CLEAN_ITEMS); do \
	  echo "$$output" | grep -F "check_floorplan: pass" | grep -qF "$$item" \
	  || { echo "check-floorplan-bands-test: no passing item '$$item'"; exit 1; }; \
	done
	@echo "check-floorplan-bands-test: broken band layout"; \
	output=$$($(BANDS_BAD_RUN) --def $(BANDS_BAD)/placed.def --plan $(BANDS_BAD)/floorplan.json 2>&1); status=$$?; \
	echo "$$output" | grep FAIL; \
	if [ $$status -ne 1 ]; then echo "check-floorplan-bands-test: the check gave $$status on the broken layout"; exit 1; fi; \
	for fault in $(BANDS_BAD_FAULTS); do \
	  echo "$$output" | grep -F "check_floorplan: FAIL" | grep -qF "$$fault" \
	  || { echo "check-floorplan-bands-test: no fault '$$fault'"; exit 1; }; \
	done
	@echo "check-floorplan-bands-test: the clean layout passes and the broken one fails on every planted fault"
