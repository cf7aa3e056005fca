# Kit-update ECO on the frozen layout

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../flow/config.mk

ECO_DIR := $(PROJECT_ROOT)/eco
ECO_BUILD ?= $(PROJECT_ROOT)/build/cabac_eco
ECO_VARIANT = eco
ECO_RESULTS = $(ECO_BUILD)/results/asap7/cabac/$(ECO_VARIANT)
ECO_LOGS = $(ECO_BUILD)/logs/asap7/cabac/$(ECO_VARIANT)
ECO_REPORTS = $(ECO_BUILD)/reports/asap7/cabac/$(ECO_VARIANT)
ECO_SETTINGS = $(ECO_BUILD)/settings
ECO_THREADS ?= $(FLOW_THREADS)
KIT_UPDATE_DIR ?= $(PROJECT_ROOT)/build/kit_update

# Extraction rules of the ECO's timing. The kit's own rules in their place time the frozen layout as
# the reference for the update's effect, in a build folder of its own.
ECO_RCX_RULES ?= $(KIT_UPDATE_DIR)/rcx_patterns.rules

# The frozen design's routed database, as make flow-final rebuilds it
ECO_START ?= $(FLOW_BUILD)/results/asap7/cabac/base/6_final.odb

# Timing and repair follow the frozen flow: both corners, the functional constraints behind the
# tree, the shift constraints beside them, and the same margins
ECO_SDC ?= $(FLOW_SDC)
ECO_SETUP_MARGIN ?= $(SETUP_SLACK_MARGIN)
ECO_HOLD_MARGIN ?= $(HOLD_SLACK_MARGIN)
ECO_SHIFT_HOLD_MARGIN ?= $(SHIFT_HOLD_SLACK_MARGIN)
ECO_MIN_CLK_ROUTING_LAYER ?= M4

# Options of the repairs that keep the change small, which the tools' own make include gives
ECO_SETUP_REPAIR_ARGS ?=
ECO_HOLD_REPAIR_ARGS ?=

# Fill as the platform gives it in each flavour that the flow uses, less any banned master
ECO_FILL_TYPES = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
ECO_FILL_CELLS = $(foreach vt,$(ASAP7_USE_VT),$(addsuffix _ASAP7_75t_$(patsubst %VT,%,$(vt)),$(ECO_FILL_TYPES)))

ECO_ENV = env ECO_DIR=$(ECO_DIR) FLOW_DIR=$(FLOW_DIR) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) \
  SLOW_LIB_FILES="$(VIEWS_LIBS_ss)" FAST_LIB_FILES="$(VIEWS_LIBS_ff)" ECO_SDC=$(ECO_SDC) \
  FLOW_SHIFT_SDC_FILE=$(FLOW_SHIFT_SDC_FILE) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(ECO_MIN_CLK_ROUTING_LAYER) ECO_RCX_RULES=$(ECO_RCX_RULES)
ECO_KIT = $(addprefix $(KIT_UPDATE_DIR)/,banned_cells.txt layer_rc.tcl rcx_patterns.rules)

# Run one step's script in the layout tool, with its log
define eco_run
@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
@echo "eco: $(1).tcl, log $(ECO_LOGS)/$(3).log"
@cd $(ECO_BUILD) && $(ECO_ENV) $(2) $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS) $(ECO_DIR)/$(1).tcl \
  > $(ECO_LOGS)/$(3).log 2>&1 || { tail -30 $(ECO_LOGS)/$(3).log; exit 1; }
endef

# Steps of the ECO, in order. Each group's settings and scripts are kept in build/cabac_eco/settings;
# a change drops that group's results and those of every later step, as check_group does for the flow.
ECO_STEPS = 0_start 1_frozen_timing 2_banned_before 3_replace 4_repair 5_route 6_final
ECO_PRODUCT_0_start = 0_start.odb
ECO_PRODUCT_1_frozen_timing = 1_frozen.spef
ECO_PRODUCT_2_banned_before = 2_banned_before.txt
ECO_PRODUCT_3_replace = 3_replace.odb
ECO_PRODUCT_4_repair = 4_repair.odb
ECO_PRODUCT_5_route = 5_route.odb
ECO_PRODUCT_6_final = 6_final.odb

ECO_GROUPS = start timing count replace repair route final
ECO_FIRST_start = 0_start
ECO_INPUTS_start = $(ECO_START) $(ECO_DIR)/load.tcl $(FLOW_DIR)/shift_mode.tcl $(FLOW_DIR)/slack_table.tcl $(ECO_SDC) \
  $(FLOW_SHIFT_SDC_FILE)
ECO_FIRST_timing = 1_frozen_timing
ECO_INPUTS_timing = $(ECO_DIR)/frozen_timing.tcl $(ECO_RCX_RULES)
ECO_FIRST_count = 2_banned_before
ECO_INPUTS_count = $(ECO_DIR)/count_banned.tcl $(KIT_UPDATE_DIR)/banned_cells.txt
ECO_FIRST_replace = 3_replace
ECO_INPUTS_replace = $(ECO_DIR)/replace.tcl $(KIT_UPDATE_DIR)/banned_cells.txt
ECO_SETTINGS_replace = FLOW_DONT_USE
ECO_FIRST_repair = 4_repair
ECO_INPUTS_repair = $(ECO_DIR)/repair.tcl $(KIT_UPDATE_DIR)/layer_rc.tcl
ECO_SETTINGS_repair = ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SHIFT_HOLD_MARGIN ECO_SETUP_REPAIR_ARGS ECO_HOLD_REPAIR_ARGS \
  ECO_MIN_CLK_ROUTING_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ECO_FIRST_route = 5_route
ECO_INPUTS_route = $(ECO_DIR)/route.tcl
ECO_FIRST_final = 6_final
ECO_INPUTS_final = $(ECO_DIR)/final.tcl $(ECO_DIR)/count_banned.tcl $(ECO_RCX_RULES)
ECO_SETTINGS_final = ECO_FILL_CELLS GDS_ALLOW_EMPTY

define eco_check_group
{ printf '%s\n' $(foreach name,$(ECO_SETTINGS_$(1)),'$(name)=$($(name))'); md5sum $(ECO_INPUTS_$(1)); } \
  > $(ECO_SETTINGS)/$(1).new || exit 1; \
if cmp -s $(ECO_SETTINGS)/$(1).new $(ECO_SETTINGS)/$(1).txt; then \
  rm $(ECO_SETTINGS)/$(1).new; \
else \
  echo "eco: $(1) settings, scripts or inputs changed, starting again from $(ECO_FIRST_$(1))"; \
  rm -f $(addprefix $(ECO_RESULTS)/,$(ECO_DROP_$(ECO_FIRST_$(1)))); \
  mv $(ECO_SETTINGS)/$(1).new $(ECO_SETTINGS)/$(1).txt; \
fi;
endef

# Products that a change drops: a branch drops its own, a step of the chain drops itself and the
# steps after it, and the start drops everything
ECO_DROP_0_start = $(foreach step,$(ECO_STEPS),$(ECO_PRODUCT_$(step)))
ECO_DROP_1_frozen_timing = $(ECO_PRODUCT_1_frozen_timing)
ECO_DROP_2_banned_before = $(ECO_PRODUCT_2_banned_before)
ECO_DROP_3_replace = $(foreach step,3_replace 4_repair 5_route 6_final,$(ECO_PRODUCT_$(step)))
ECO_DROP_4_repair = $(foreach step,4_repair 5_route 6_final,$(ECO_PRODUCT_$(step)))
ECO_DROP_5_route = $(foreach step,5_route 6_final,$(ECO_PRODUCT_$(step)))
ECO_DROP_6_final = $(ECO_PRODUCT_6_final)

.PHONY: eco eco-frozen-except eco-checks eco-views eco-check eco-timing eco-count eco-replace eco-repair eco-route eco-final eco-clean

eco-check: $(ECO_KIT)
	@test -f $(ECO_START) || { echo "eco: no frozen layout at $(ECO_START); run make flow-final"; exit 1; }
	@mkdir -p $(ECO_SETTINGS) $(ECO_RESULTS)
	@$(foreach group,$(ECO_GROUPS),$(call eco_check_group,$(group)))

# Copy the frozen database, so that every step works on the ECO's own files
$(ECO_RESULTS)/0_start.odb:
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START) $@

# 1. Timing of the frozen layout under the updated extraction rules
$(ECO_RESULTS)/1_frozen.spef: $(ECO_RESULTS)/0_start.odb
	$(call eco_run,frozen_timing,ECO_IN_DB=$< ECO_OUT_SPEF=$@,1_frozen_timing)
	@grep -E "^slack: .* all " $(ECO_LOGS)/1_frozen_timing.log

# 2. Banned instances before the ECO
$(ECO_RESULTS)/2_banned_before.txt: $(ECO_RESULTS)/0_start.odb
	$(call eco_run,count_banned,ECO_IN_DB=$< ECO_OUT_REPORT=$@ ECO_COUNT_LABEL=before,2_banned_before)
	@grep -E "rule |total" $@

# 3. Replacement of the banned cells
$(ECO_RESULTS)/3_replace.odb: $(ECO_RESULTS)/0_start.odb $(ECO_RESULTS)/1_frozen.spef $(ECO_RESULTS)/2_banned_before.txt
	$(call eco_run,replace,ECO_IN_DB=$< ECO_FROZEN_SPEF=$(ECO_RESULTS)/1_frozen.spef ECO_OUT_DB=$@ \
	  ECO_OUT_REPORT=$(ECO_REPORTS)/3_replace.txt ECO_OUT_CELLS=$(ECO_RESULTS)/3_replace_cells.txt \
	  ECO_OUT_NETS=$(ECO_RESULTS)/3_replace_nets.txt ECO_OUT_MOVABLE=$(ECO_RESULTS)/3_replace_movable.txt,3_replace)
	@tail -1 $(ECO_REPORTS)/3_replace.txt

# 4. Legalization, repair and global route
$(ECO_RESULTS)/4_repair.odb: $(ECO_RESULTS)/3_replace.odb
	$(call eco_run,repair,ECO_IN_DB=$< ECO_IN_CELLS=$(ECO_RESULTS)/3_replace_cells.txt \
	  ECO_IN_MOVABLE=$(ECO_RESULTS)/3_replace_movable.txt ECO_OUT_MOVED=$(ECO_RESULTS)/4_repair_moved.txt \
	  ECO_IN_NETS=$(ECO_RESULTS)/3_replace_nets.txt ECO_OUT_DB=$@ ECO_OUT_CELLS=$(ECO_RESULTS)/4_repair_cells.txt \
	  ECO_OUT_NETS=$(ECO_RESULTS)/4_repair_nets.txt ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SHIFT_HOLD_MARGIN=$(ECO_SHIFT_HOLD_MARGIN) \
	  ECO_SETUP_REPAIR_ARGS="$(ECO_SETUP_REPAIR_ARGS)" ECO_HOLD_REPAIR_ARGS="$(ECO_HOLD_REPAIR_ARGS)",4_repair)
	@grep -E "^eco:|^slack: .* all " $(ECO_LOGS)/4_repair.log

# 5. Detailed route of the nets that the ECO touched
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/4_repair.odb
	$(call eco_run,route,ECO_IN_DB=$< ECO_IN_NETS=$(ECO_RESULTS)/4_repair_nets.txt ECO_OUT_DB=$@ \
	  ECO_OUT_DRC=$(ECO_REPORTS)/5_route_drc.rpt,5_route)
	@grep -E "^eco:" $(ECO_LOGS)/5_route.log

# 6. Fill, extraction, timing and the written views
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(call eco_run,final,ECO_IN_DB=$< ECO_OUT_DIR=$(ECO_RESULTS) ECO_FILL_CELLS="$(ECO_FILL_CELLS)",6_final)
	$(call eco_run,count_banned,ECO_IN_DB=$@ ECO_OUT_REPORT=$(ECO_RESULTS)/6_banned_after.txt ECO_COUNT_LABEL=after,6_banned_after)
	@grep -E "^slack: .* all |^eco:" $(ECO_LOGS)/6_final.log
	@grep -E "rule |total" $(ECO_RESULTS)/6_banned_after.txt

# GDS by the flow's own merge step, on the ECO's DEF
ECO_ORFS = $(MAKE) --no-print-directory -C $(ECO_BUILD) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(ECO_BUILD) FLOW_VARIANT=$(ECO_VARIANT) $(ORFS_TOOL_ARGS)
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	rm -f $@
	$(ECO_ORFS) do-gds > $(ECO_LOGS)/6_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/6_gds.log; exit 1; }
	@test -s $@ && echo "eco: $@"

eco: eco-check
	+$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

eco-timing: eco-check
	+$(MAKE) --no-print-directory $(ECO_RESULTS)/1_frozen.spef
eco-count: eco-check
	+$(MAKE) --no-print-directory $(ECO_RESULTS)/2_banned_before.txt
eco-replace: eco-check
	+$(MAKE) --no-print-directory $(ECO_RESULTS)/3_replace.odb
eco-repair: eco-check
	+$(MAKE) --no-print-directory $(ECO_RESULTS)/4_repair.odb
eco-route: eco-check
	+$(MAKE) --no-print-directory $(ECO_RESULTS)/5_route.odb
eco-final: eco-check
	+$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.odb

eco-clean:
	rm -rf $(ECO_BUILD)

# Sign-off's exceptions to the frozen placement, rewritten from the last ECO run and committed with it
eco-frozen-except: $(ECO_RESULTS)/4_repair_moved.txt
	python3 $(ECO_DIR)/frozen_except.py --moved $< --out $(PROJECT_ROOT)/signoff/cabac_eco_moved.toml

# The project's own checks on the ECO's layout: no banned instance, the macros in place, every scan
# chain shifting, and the floorplan and scan targets
ECO_CHECKS_BUILD ?= $(PROJECT_ROOT)/build/scansim_eco
eco-checks:
	$(MAKE) --no-print-directory check-banned-cells BANNED_CHECK_NETLIST=$(ECO_RESULTS)/6_final.v \
	  BANNED_CHECK_DEF=$(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory check-macros MACRO_CHECK_DEF=$(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(ECO_RESULTS)/6_final.odb CHECKS_BUILD=$(ECO_CHECKS_BUILD)
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(ECO_RESULTS)/6_final.def \
	  --plan $(FLOW_BUILD)/floorplan/floorplan.json

# Hand-off views of the ECO's layout, made and checked as those of the frozen design, with the
# updated extraction rules
ECO_VIEWS_DIR ?= $(PROJECT_ROOT)/build/views_eco
eco-views:
	+$(MAKE) --no-print-directory views-files views-check VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(ECO_VIEWS_DIR) \
	  VIEWS_RCX_RULES=$(ECO_RCX_RULES)
	mkdir -p $(ECO_VIEWS_DIR)/kit_update
	cp $(ECO_DIR)/kit_update.mk $(ECO_DIR)/banned_cells.py $(ECO_DIR)/layer_rc.py $(ECO_DIR)/rcx_rules.py \
	  $(addprefix $(KIT_UPDATE_DIR)/,banned_cells.txt dont_use.txt layer_rc.tcl rcx_patterns.rules) $(ECO_VIEWS_DIR)/kit_update/
	@ls -l $(ECO_VIEWS_DIR)/kit_update
