# Symmetric-MVD change: layout stages on the power-recovery revision's routed database

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../flow/config.mk

SMVD_LAYOUT_DIR := $(PROJECT_ROOT)/eco/smvd
SMVD_LAYOUT_BUILD ?= $(PROJECT_ROOT)/build/cabac_lp_smvd
SMVD_VARIANT = smvd
SMVD_RESULTS = $(SMVD_LAYOUT_BUILD)/results/asap7/cabac/$(SMVD_VARIANT)
SMVD_LOGS = $(SMVD_LAYOUT_BUILD)/logs/asap7/cabac/$(SMVD_VARIANT)
SMVD_REPORTS = $(SMVD_LAYOUT_BUILD)/reports/asap7/cabac/$(SMVD_VARIANT)
SMVD_SUMS = $(SMVD_LAYOUT_BUILD)/sums
SMVD_THREADS ?= 4
SMVD_CONFIG = signoff/cabac_lp_smvd.toml

# The base: the power-recovery revision's routed database, as make rebuilds it
SMVD_BASE ?= $(PROJECT_ROOT)/build/cabac_lp/results/asap7/cabac/base
SMVD_PATCH_JSON ?= $(SMVD_LAYOUT_BUILD)/patch/patch.json
SMVD_BASE_CHAINS ?= $(PROJECT_ROOT)/build/cabac_lp/scan_chains.txt

# Repair margins. Setup keeps the 50 ps that every changed path must hold, hold keeps the base's worst
# end at FF, and shift hold keeps the flow's own margin.
SMVD_SETUP_MARGIN ?= 50
SMVD_HOLD_MARGIN ?= 10.3
SMVD_SHIFT_HOLD_MARGIN ?= $(SHIFT_HOLD_SLACK_MARGIN)

# Placement of the new cells, and the setup margin that their repair keeps on the global routes. The base's worst
# paths read 85 ps there and 102 ps at sign-off.
SMVD_PLACE_DENSITY ?= 0.75
SMVD_PLACE_SETUP_MARGIN ?= 100

# Options of the repairs that keep the change small, which the tools' own make include gives
SMVD_SETUP_REPAIR_ARGS ?=
SMVD_HOLD_REPAIR_ARGS ?=

SMVD_FILL_TYPES = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
SMVD_FILL_CELLS = $(foreach vt,$(ASAP7_USE_VT),$(addsuffix _ASAP7_75t_$(patsubst %VT,%,$(vt)),$(SMVD_FILL_TYPES)))

SMVD_ENV = env ECO_DIR=$(PROJECT_ROOT)/eco FLOW_DIR=$(FLOW_DIR) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) \
  SLOW_LIB_FILES="$(VIEWS_LIBS_ss)" FAST_LIB_FILES="$(VIEWS_LIBS_ff)" ECO_SDC=$(FLOW_SDC) \
  FLOW_SHIFT_SDC_FILE=$(FLOW_SHIFT_SDC_FILE) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=M4 ECO_RCX_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules

.PHONY: smvd-layout smvd-layout-stages smvd-layout-sums smvd-clean-layout smvd-session smvd-doc-image smvd-views

# Write a stage's input sums, touched only when their content changes
define smvd_sum
@mkdir -p $(SMVD_SUMS)
@md5sum $(2) > $(SMVD_SUMS)/$(1).new
@if cmp -s $(SMVD_SUMS)/$(1).new $(SMVD_SUMS)/$(1).sum; then rm $(SMVD_SUMS)/$(1).new; \
  else mv $(SMVD_SUMS)/$(1).new $(SMVD_SUMS)/$(1).sum; fi
endef

# Run one stage's script in the layout tool, with its log
define smvd_run
@mkdir -p $(SMVD_RESULTS) $(SMVD_LOGS) $(SMVD_REPORTS)
@echo "smvd: $(1), log $(SMVD_LOGS)/$(2).log"
@cd $(SMVD_LAYOUT_BUILD) && $(SMVD_ENV) $(3) $(PNR_EXE) -exit -no_init -threads $(SMVD_THREADS) $(4) \
  > $(SMVD_LOGS)/$(2).log 2>&1 || { tail -30 $(SMVD_LOGS)/$(2).log; exit 1; }
endef

SMVD_LOAD = $(PROJECT_ROOT)/eco/load.tcl $(FLOW_DIR)/shift_mode.tcl $(FLOW_DIR)/slack_table.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC_FILE)
SMVD_INPUTS_patch = $(SMVD_BASE)/6_final.odb $(SMVD_PATCH_JSON) $(SMVD_LAYOUT_DIR)/patch.tcl $(SMVD_LAYOUT_DIR)/patch_to_tcl.py $(SMVD_LOAD)
SMVD_INPUTS_place = $(SMVD_LAYOUT_DIR)/place.tcl $(SMVD_SUMS)/settings.txt
SMVD_INPUTS_route = $(SMVD_LAYOUT_DIR)/route.tcl
SMVD_INPUTS_extract = $(SMVD_CONFIG) $(KIT_UPDATE_DIR)/rcx_patterns.rules
SMVD_INPUTS_repair = $(SMVD_LAYOUT_DIR)/repair.tcl $(SMVD_SUMS)/settings.txt
SMVD_INPUTS_final = $(PROJECT_ROOT)/eco/final.tcl

smvd-layout-sums:
	@test -f $(SMVD_BASE)/6_final.odb || { echo "smvd: no base at $(SMVD_BASE); run make FLOW_LEVEL=cabac_lp flow-final"; exit 1; }
	@test -f $(SMVD_PATCH_JSON) || { echo "smvd: no patch at $(SMVD_PATCH_JSON); run make smvd-patch"; exit 1; }
	@mkdir -p $(SMVD_SUMS)
	@printf '%s\n' 'SMVD_FILL_CELLS=$(SMVD_FILL_CELLS)' 'SMVD_SETUP_MARGIN=$(SMVD_SETUP_MARGIN)' \
	  'SMVD_HOLD_MARGIN=$(SMVD_HOLD_MARGIN)' 'SMVD_SHIFT_HOLD_MARGIN=$(SMVD_SHIFT_HOLD_MARGIN)' \
	  'SMVD_SETUP_REPAIR_ARGS=$(SMVD_SETUP_REPAIR_ARGS)' 'SMVD_HOLD_REPAIR_ARGS=$(SMVD_HOLD_REPAIR_ARGS)' \
	  'SMVD_PLACE_DENSITY=$(SMVD_PLACE_DENSITY)' 'SMVD_PLACE_SETUP_MARGIN=$(SMVD_PLACE_SETUP_MARGIN)' > $(SMVD_SUMS)/settings.new
	@cmp -s $(SMVD_SUMS)/settings.new $(SMVD_SUMS)/settings.txt && rm $(SMVD_SUMS)/settings.new \
	  || mv $(SMVD_SUMS)/settings.new $(SMVD_SUMS)/settings.txt
	$(call smvd_sum,patch,$(SMVD_INPUTS_patch))
	$(call smvd_sum,place,$(SMVD_INPUTS_place))
	$(call smvd_sum,route,$(SMVD_INPUTS_route))
	$(call smvd_sum,extract,$(SMVD_INPUTS_extract))
	$(call smvd_sum,repair,$(SMVD_INPUTS_repair))
	$(call smvd_sum,final,$(SMVD_INPUTS_final) $(SMVD_SUMS)/settings.txt)

# 1. The patch on a copy of the base: cones in, dead cells out, new registers clocked and stitched
$(SMVD_RESULTS)/1_patch.odb: $(SMVD_SUMS)/patch.sum
	@mkdir -p $(SMVD_RESULTS)
	python3 $(SMVD_LAYOUT_DIR)/patch_to_tcl.py $(SMVD_PATCH_JSON) $(SMVD_RESULTS)/1_patch_input.tcl
	$(call smvd_run,patch,1_patch,SMVD_IN_DB=$(SMVD_BASE)/6_final.odb SMVD_PATCH=$(SMVD_RESULTS)/1_patch_input.tcl \
	  SMVD_OUT_NETS=$(SMVD_RESULTS)/1_patch_nets.txt SMVD_OUT_ADDED=$(SMVD_RESULTS)/1_patch_added.txt \
	  SMVD_OUT_REMOVED=$(SMVD_RESULTS)/1_patch_removed.txt SMVD_OUT_STITCHED=$(SMVD_RESULTS)/1_patch_stitched.txt \
	  SMVD_OUT_DB=$@,$(SMVD_LAYOUT_DIR)/patch.tcl)
	@grep -E "^smvd patch:" $(SMVD_LOGS)/1_patch.log

# Scan chain list of the change for the scan shift simulation, from the base's list and the patch's stitching
$(SMVD_RESULTS)/scan_chains.txt: $(SMVD_RESULTS)/1_patch.odb $(SMVD_LAYOUT_DIR)/scan_chains.py $(SMVD_BASE_CHAINS)
	python3 $(SMVD_LAYOUT_DIR)/scan_chains.py --base $(SMVD_BASE_CHAINS) --stitched $(SMVD_RESULTS)/1_patch_stitched.txt \
	  --out $@ > $(SMVD_LOGS)/1_scan_chains.log || { tail -5 $(SMVD_LOGS)/1_scan_chains.log; exit 1; }
	@tail -1 $(SMVD_LOGS)/1_scan_chains.log

# 2. Legalization of the new cells with every other cell locked, and global route of the changed nets
$(SMVD_RESULTS)/2_place.odb: $(SMVD_RESULTS)/1_patch.odb $(SMVD_SUMS)/place.sum
	$(call smvd_run,place,2_place,SMVD_IN_DB=$< SMVD_IN_ADDED=$(SMVD_RESULTS)/1_patch_added.txt \
	  SMVD_IN_NETS=$(SMVD_RESULTS)/1_patch_nets.txt SMVD_PLACE_DENSITY=$(SMVD_PLACE_DENSITY) \
	  SMVD_PLACE_SETUP_MARGIN=$(SMVD_PLACE_SETUP_MARGIN) SMVD_SETUP_REPAIR_ARGS="$(SMVD_SETUP_REPAIR_ARGS)" \
	  SMVD_OUT_NETS=$(SMVD_RESULTS)/2_place_nets.txt SMVD_OUT_REPAIRED=$(SMVD_RESULTS)/2_place_repaired.txt \
	  SMVD_OUT_DB=$@,$(SMVD_LAYOUT_DIR)/place.tcl)
	@grep -E "^smvd place:|^slack: place .* all " $(SMVD_LOGS)/2_place.log

# 3. Detailed route of the changed nets
$(SMVD_RESULTS)/3_route.odb: $(SMVD_RESULTS)/2_place.odb $(SMVD_SUMS)/route.sum
	$(call smvd_run,route,3_route,SMVD_IN_DB=$< SMVD_OUT_DRC=$(SMVD_REPORTS)/3_route_drc.rpt \
	  SMVD_OUT_DEF=$(SMVD_RESULTS)/3_route.def SMVD_OUT_DB=$@,$(SMVD_LAYOUT_DIR)/route.tcl)
	@grep -E "Number of violations|^smvd route:" $(SMVD_LOGS)/3_route.log | tail -1

# 4. Sign-off's own extraction of the routed change at every corner
$(SMVD_RESULTS)/4_extract/SS.spef: $(SMVD_RESULTS)/3_route.odb $(SMVD_SUMS)/extract.sum
	rm -rf $(SMVD_RESULTS)/4_extract $(SMVD_LAYOUT_BUILD)/signoff_extract
	signoff run $(SMVD_CONFIG) --only parasitics -D stage=3_route -D results=$(SMVD_RESULTS) --out $(SMVD_LAYOUT_BUILD)/signoff_extract \
	  > $(SMVD_LOGS)/4_extract.log 2>&1 || { tail -20 $(SMVD_LOGS)/4_extract.log; exit 1; }
	@tail -1 $(SMVD_LOGS)/4_extract.log
	mkdir -p $(SMVD_RESULTS)/4_extract
	cp $(SMVD_LAYOUT_BUILD)/signoff_extract/parasitics/SS.spef $(SMVD_LAYOUT_BUILD)/signoff_extract/parasitics/FF.spef \
	  $(SMVD_RESULTS)/4_extract/

# 5. Whole-block timing from that extraction at SS and FF, repair of every failing end, route of its nets
$(SMVD_RESULTS)/5_repair.odb: $(SMVD_RESULTS)/4_extract/SS.spef $(SMVD_SUMS)/repair.sum
	$(call smvd_run,repair,5_repair,SMVD_IN_DB=$(SMVD_RESULTS)/3_route.odb SMVD_EXTRACTION=$(SMVD_RESULTS)/4_extract \
	  SMVD_SETUP_MARGIN=$(SMVD_SETUP_MARGIN) SMVD_HOLD_MARGIN=$(SMVD_HOLD_MARGIN) \
	  SMVD_SHIFT_HOLD_MARGIN=$(SMVD_SHIFT_HOLD_MARGIN) SMVD_SETUP_REPAIR_ARGS="$(SMVD_SETUP_REPAIR_ARGS)" \
	  SMVD_HOLD_REPAIR_ARGS="$(SMVD_HOLD_REPAIR_ARGS)" SMVD_OUT_DRC=$(SMVD_REPORTS)/5_repair_drc.rpt \
	  SMVD_OUT_TOUCHED=$(SMVD_RESULTS)/5_repair_touched.txt SMVD_OUT_DB=$@,$(SMVD_LAYOUT_DIR)/repair.tcl)
	@grep -E "^smvd repair:|^slack: extracted .* all |^slack: shift .* all " $(SMVD_LOGS)/5_repair.log

# 6. Fill, and the final database, DEF, netlist and extraction
$(SMVD_RESULTS)/6_final.odb: $(SMVD_RESULTS)/5_repair.odb $(SMVD_SUMS)/final.sum
	$(call smvd_run,final,6_final,ECO_IN_DB=$< ECO_OUT_DIR=$(SMVD_RESULTS) ECO_FILL_CELLS="$(SMVD_FILL_CELLS)",\
	  $(PROJECT_ROOT)/eco/final.tcl)
	@grep -E "^slack: final .* all " $(SMVD_LOGS)/6_final.log

# GDS by the flow's own merge step, on the change's database
SMVD_ORFS = $(MAKE) --no-print-directory -C $(SMVD_LAYOUT_BUILD) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  FLOW_LEVEL=cabac_lp WORK_HOME=$(SMVD_LAYOUT_BUILD) FLOW_VARIANT=$(SMVD_VARIANT) $(ORFS_TOOL_ARGS)
$(SMVD_RESULTS)/6_final.gds: $(SMVD_RESULTS)/6_final.odb
	rm -f $@
	$(SMVD_ORFS) do-gds > $(SMVD_LOGS)/6_gds.log 2>&1 || { tail -20 $(SMVD_LOGS)/6_gds.log; exit 1; }
	@test -s $@ && echo "smvd: $@"

smvd-layout-stages: smvd-layout-sums
	+$(MAKE) --no-print-directory $(SMVD_RESULTS)/6_final.gds $(SMVD_RESULTS)/scan_chains.txt

# The change from the base's routed database; the base and the patch are made first
smvd-layout:
	+$(MAKE) --no-print-directory FLOW_LEVEL=cabac_lp flow-final
	+$(MAKE) --no-print-directory smvd-patch
	+$(MAKE) --no-print-directory FLOW_LEVEL=cabac_lp smvd-layout-stages

smvd-clean-layout:
	rm -rf $(SMVD_RESULTS) $(SMVD_SUMS) $(SMVD_LOGS) $(SMVD_REPORTS)

# Run a script of your own on one of the change's databases, in the stages' session set-up
# (make smvd-session SMVD_SESSION_DB=... SMVD_SESSION_SCRIPT=...)
smvd-session:
	cd $(SMVD_LAYOUT_BUILD) && $(SMVD_ENV) SMVD_IN_DB=$(SMVD_SESSION_DB) $(PNR_EXE) -exit -no_init -threads $(SMVD_THREADS) \
	  $(SMVD_SESSION_SCRIPT)

# Floorplan picture of the change, with the cells that it added in black and the base cells that its repair moved
# or resized marked apart
SMVD_IMAGE = $(PROJECT_ROOT)/doc/images/cabac_lp_smvd_plan.png
smvd-doc-image:
	cat $(SMVD_RESULTS)/1_patch_added.txt > $(SMVD_RESULTS)/image_added.txt
	awk '$$3 == "new" {print $$1}' $(SMVD_RESULTS)/5_repair_touched.txt >> $(SMVD_RESULTS)/image_added.txt
	grep -Fxvf $(SMVD_RESULTS)/1_patch_added.txt $(SMVD_RESULTS)/2_place_repaired.txt >> $(SMVD_RESULTS)/image_added.txt || true
	sort -u -o $(SMVD_RESULTS)/image_added.txt $(SMVD_RESULTS)/image_added.txt
	awk '$$3 != "new" {print $$1}' $(SMVD_RESULTS)/5_repair_touched.txt > $(SMVD_RESULTS)/image_moved.txt
	cd $(SMVD_LAYOUT_BUILD) && $(KLAYOUT_PYTHON) $(FLOW_DIR)/plan_image.py --def $(SMVD_RESULTS)/6_final.def \
	  --lef $(IMAGE_LEFS) --plan $(PROJECT_ROOT)/build/cabac_lp/floorplan/floorplan.json --width 1100 \
	  --added $(SMVD_RESULTS)/image_added.txt --moved $(SMVD_RESULTS)/image_moved.txt --out $(SMVD_LAYOUT_BUILD)/6_final_plan.png \
	  2> $(SMVD_LOGS)/6_final_image.log || { tail -20 $(SMVD_LOGS)/6_final_image.log; exit 1; }
	mkdir -p $(dir $(SMVD_IMAGE))
	python3 $(FLOW_DIR)/image_palette.py $(SMVD_LAYOUT_BUILD)/6_final_plan.png $(SMVD_IMAGE) --limit-kb 300

# Hand-off views of the change, from its own database
SMVD_VIEWS_DIR ?= $(PROJECT_ROOT)/build/views_lp_smvd
smvd-views:
	+$(MAKE) --no-print-directory FLOW_LEVEL=cabac_lp views-files views-check VIEWS_RESULTS=$(SMVD_RESULTS) \
	  VIEWS_DIR=$(SMVD_VIEWS_DIR)
