# Barred masters by stage

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

BARRED_RESULTS = $(FLOW_BUILD)/results/asap7/cabac/base
BARRED_DIR ?= $(FLOW_BUILD)/barred
BARRED_KIT_LIST = $(PROJECT_ROOT)/build/kit_update/banned_cells.txt
BARRED_STAGES = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place \
  4_1_cts 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_route 6_1_fill 6_final

# The project's own patterns, without the kit's that a speed grade adds to them
BARRED_DONT_USE = $(filter-out $(FLOW_KIT_DONT_USE),$(FLOW_DONT_USE))

# The scan swap, the RTL's clock-gate wrapper and fill put these in by name. The list only keeps
# repairs from choosing them.
BARRED_PLACED_BY_NAME = SDF* ICG* FILLER*
BARRED_COUNT = python3 $(FLOW_DIR)/count_barred.py --banned $(BARRED_KIT_LIST) --dont-use "$(BARRED_DONT_USE)" \
  --placed-by-name "$(BARRED_PLACED_BY_NAME)"

.PHONY: check-barred-stages check-barred-stages-test

# Count every saved stage of FLOW_BUILD
check-barred-stages: $(BARRED_KIT_LIST)
	@stages=$$(for step in $(BARRED_STAGES); do test -f $(BARRED_RESULTS)/$$step.odb && echo $$step; done); \
	test -n "$$stages" || { echo "check-barred-stages: no saved stage in $(BARRED_RESULTS)"; exit 1; }; \
	mkdir -p $(BARRED_DIR); rm -f $(BARRED_DIR)/*.txt; \
	for step in $$stages; do \
	  env CENSUS_ODB=$(BARRED_RESULTS)/$$step.odb CENSUS_OUT=$(BARRED_DIR)/$$step.txt CENSUS_STAGE=$$step \
	    $(PNR_EXE) -exit -no_init $(FLOW_DIR)/master_census.tcl > $(BARRED_DIR)/$$step.log 2>&1 \
	    || { tail -20 $(BARRED_DIR)/$$step.log; exit 1; }; \
	  grep "master census" $(BARRED_DIR)/$$step.log; \
	done; \
	$(BARRED_COUNT) $$(for step in $$stages; do echo $(BARRED_DIR)/$$step.txt; done)

# Show the count failing on stages with planted barred cells
BARRED_BAD = $(PROJECT_ROOT)/tests/cases/barred_stages
BARRED_BAD_LINES = "2_1_floorplan: kit slvt_below_unit 1 (HB1xp67_ASAP7_75t_SL 1)" \
  "2_1_floorplan: list *x1p*_ASAP7* 1 (NAND2x1p5_ASAP7_75t_R 1)" "2_1_floorplan: list SDF* 0, 2 placed by name" \
  "3_5_place_dp: kit slvt_below_unit 1 (NAND2xp5_ASAP7_75t_SL 1)" "3_5_place_dp: kit aoi_four_input 1 (AOI22x1_ASAP7_75t_R 1)" \
  "3_5_place_dp: list *xp*_ASAP7* 2, 2 placed by name" "3_5_place_dp: list DFFHQx4* 1 (DFFHQx4_ASAP7_75t_R 1)" \
  "5_1_grt: list SDF* 0, 1 placed by name" "FAIL barred masters in 2 of 3 stages, first 2_1_floorplan"
check-barred-stages-test: $(BARRED_KIT_LIST)
	@output=$$(python3 $(FLOW_DIR)/count_barred.py --banned $(BARRED_KIT_LIST) \
	  --dont-use "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*" --placed-by-name "$(BARRED_PLACED_BY_NAME)" \
	  $(BARRED_BAD)/2_1_floorplan.txt $(BARRED_BAD)/3_5_place_dp.def $(BARRED_BAD)/5_1_grt.txt 2>&1); status=$$?; \
	echo "$$output" | grep -E "stage |[0-9]  +[0-9]|FAIL"; \
	if [ $$status -ne 1 ]; then echo "check-barred-stages-test: the count gave $$status on the planted stages"; exit 1; fi; \
	for line in $(BARRED_BAD_LINES); do \
	  echo "$$output" | grep -qF "count_barred: $$line" || { echo "check-barred-stages-test: no line '$$line'"; exit 1; }; \
	done; \
	echo "$$output" | grep -q "5_1_grt  *0  *0  *0  *0  *0  *0  *0  *0  *0$$" \
	  || { echo "check-barred-stages-test: the clean stage is not clean"; exit 1; }; \
	echo "check-barred-stages-test: the planted stages fail on every barred cell, the clean one passes"
