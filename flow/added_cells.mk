# Cells added by each stage, by cause

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# A released build may be read in place: only the lists and tables are written, under ADDED_CELLS_DIR
ADDED_CELLS_BUILD ?= $(FLOW_BUILD)
ADDED_CELLS_LEVEL ?= $(FLOW_LEVEL)
ADDED_CELLS_RESULTS = $(ADDED_CELLS_BUILD)/results/asap7/cabac/base
ADDED_CELLS_LOGS = $(ADDED_CELLS_BUILD)/logs/asap7/cabac/base
ADDED_CELLS_DIR ?= $(PROJECT_ROOT)/build/added_cells/$(ADDED_CELLS_LEVEL)
ADDED_CELLS_ALL_STAGES = 2_1_floorplan 2_3_floorplan_tapcell 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp \
  3_4_place_resized 3_5_place_dp 4_cts 5_1_grt 5_route 6_final

# A trial that stops early is counted through its last stage: ADDED_CELLS_THROUGH=5_1_grt
ADDED_CELLS_THROUGH ?= 6_final
ADDED_CELLS_STAGES = $(shell for stage in $(ADDED_CELLS_ALL_STAGES); do echo $$stage; [ $$stage = $(ADDED_CELLS_THROUGH) ] && break; done)

# Two levels' counts side by side: make flow-added-cells-compare ADDED_CELLS_COMPARE="cabac cabac_1ghz"
ADDED_CELLS_COMPARE ?= cabac cabac_1ghz

.PHONY: flow-added-cells flow-added-cells-compare flow-added-cells-test

flow-added-cells:
	@test -f $(ADDED_CELLS_RESULTS)/1_2_yosys.v || { echo "added cells: no $(ADDED_CELLS_RESULTS)/1_2_yosys.v"; exit 1; }
	mkdir -p $(ADDED_CELLS_DIR)
	@for stage in $(ADDED_CELLS_STAGES); do \
	  odb=$(ADDED_CELLS_RESULTS)/$$stage.odb; \
	  test -f $$odb || { echo "added cells: no $$odb"; exit 1; }; \
	  env LIST_ODB=$$odb LIST_OUT=$(ADDED_CELLS_DIR)/$$stage.txt \
	    $(PNR_EXE) -exit -no_init $(FLOW_DIR)/instance_list.tcl > $(ADDED_CELLS_DIR)/$$stage.log 2>&1 \
	    || { tail -20 $(ADDED_CELLS_DIR)/$$stage.log; exit 1; }; \
	  grep "^instance list:" $(ADDED_CELLS_DIR)/$$stage.log; \
	done
	python3 $(FLOW_DIR)/added_cells.py --level $(ADDED_CELLS_LEVEL) --results $(ADDED_CELLS_RESULTS) \
	  --logs $(ADDED_CELLS_LOGS) --lists $(ADDED_CELLS_DIR) --through $(ADDED_CELLS_THROUGH) --json $(ADDED_CELLS_DIR)/added_cells.json \
	  --out $(ADDED_CELLS_DIR)/added_cells.rst

flow-added-cells-compare:
	python3 $(FLOW_DIR)/added_cells.py \
	  --compare $(foreach level,$(ADDED_CELLS_COMPARE),$(PROJECT_ROOT)/build/added_cells/$(level)/added_cells.json) \
	  --out $(PROJECT_ROOT)/build/added_cells/$(subst $(eval) ,_,$(ADDED_CELLS_COMPARE)).rst

# The count, shown failing on a level whose global-route list is missing
flow-added-cells-test:
	@test -f $(ADDED_CELLS_DIR)/6_final.txt || { echo "added cells test: run make flow-added-cells first"; exit 1; }
	rm -rf $(ADDED_CELLS_DIR)/test && mkdir -p $(ADDED_CELLS_DIR)/test
	cp $(ADDED_CELLS_DIR)/*.txt $(ADDED_CELLS_DIR)/test/
	rm $(ADDED_CELLS_DIR)/test/5_1_grt.txt
	@if python3 $(FLOW_DIR)/added_cells.py --level test --results $(ADDED_CELLS_RESULTS) --logs $(ADDED_CELLS_LOGS) \
	  --lists $(ADDED_CELLS_DIR)/test > $(ADDED_CELLS_DIR)/test/output.txt 2>&1; then \
	  echo "added cells test: the count passed without the global-route list"; exit 1; fi
	grep -F "cannot read $(ADDED_CELLS_DIR)/test/5_1_grt.txt" $(ADDED_CELLS_DIR)/test/output.txt
	echo "added cells test: the count fails on a missing stage"

# Scan hops of a saved stage, with their hold buffers, lengths and clock leaves
ADDED_CELLS_HOPS_STAGE ?= 5_1_grt
.PHONY: flow-scan-hops
flow-scan-hops:
	@test -f $(ADDED_CELLS_RESULTS)/$(ADDED_CELLS_HOPS_STAGE).odb || { echo "scan hops: no $(ADDED_CELLS_RESULTS)/$(ADDED_CELLS_HOPS_STAGE).odb"; exit 1; }
	mkdir -p $(ADDED_CELLS_DIR)
	env HOPS_ODB=$(ADDED_CELLS_RESULTS)/$(ADDED_CELLS_HOPS_STAGE).odb HOPS_OUT=$(ADDED_CELLS_DIR)/$(ADDED_CELLS_HOPS_STAGE)_hops.txt \
	  $(PNR_EXE) -exit -no_init $(FLOW_DIR)/scan_hops.tcl > $(ADDED_CELLS_DIR)/$(ADDED_CELLS_HOPS_STAGE)_hops.log 2>&1 \
	  || { tail -20 $(ADDED_CELLS_DIR)/$(ADDED_CELLS_HOPS_STAGE)_hops.log; exit 1; }
	python3 $(FLOW_DIR)/scan_hops.py $(ADDED_CELLS_DIR)/$(ADDED_CELLS_HOPS_STAGE)_hops.txt | tee $(ADDED_CELLS_DIR)/$(ADDED_CELLS_HOPS_STAGE)_hops_summary.txt
