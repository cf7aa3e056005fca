# Physical flow through placement

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

FLOW_THREADS ?= 4
FLOORPLAN_CELL_AREA ?=
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/cabac/base
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/cabac/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/cabac/base
FLOW_CHECKS = $(FLOW_BUILD)/checks
PICTURE_VIEWER ?= openroad

# The stock flow redoes synthesis on every call unless its two results are marked as made.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_LEVEL=$(FLOW_LEVEL) WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) \
  $(ORFS_TOOL_ARGS) SDC_FILE=$(FLOW_SDC) FLOW_SDC_FILE=$(FLOW_SDC) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_STEPS = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place \
  4_1_cts 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_route 6_1_fill 6_final

# Settings and scripts of each group of stages. A change drops the saved databases from the group's
# first step on, so that make starts again where the change takes effect.
FLOW_GROUPS = floorplan place cts grt route final
FLOW_FIRST_floorplan = 2_1_floorplan
FLOW_SETTINGS_floorplan = ASAP7_USE_VT CORNERS SLOW_LIB_FILES FAST_LIB_FILES FLOW_DONT_USE DIE_AREA CORE_AREA \
  MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y IO_PLACER_H IO_PLACER_V MIN_ROUTING_LAYER MAX_ROUTING_LAYER
FLOW_SCRIPTS_floorplan = $(FLOW_BUILD)/floorplan/floorplan.tcl $(addprefix $(FLOW_DIR)/,macro_place.tcl tapcell.tcl \
  pdn.tcl pins.tcl scan_swap.tcl layer_rc.tcl) $(FLOW_LEVEL_SCRIPTS_floorplan)
FLOW_FIRST_place = 3_1_place_gp_skip_io
FLOW_SETTINGS_place = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN TNS_END_PERCENT $(FLOW_LEVEL_SETTINGS_place)
FLOW_SCRIPTS_place = $(addprefix $(FLOW_DIR)/,scan_stitch.tcl scan_enable_tree.tcl place_repair.tcl) $(FLOW_LEVEL_SCRIPTS_place)
FLOW_FIRST_cts = 4_1_cts
FLOW_SETTINGS_cts = CTS_ARGS SKIP_CTS_REPAIR_TIMING SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SHIFT_HOLD_SLACK_MARGIN \
  $(FLOW_LEVEL_SETTINGS_cts)
FLOW_SCRIPTS_cts = $(addprefix $(FLOW_DIR)/,cts_detach.tcl cts_macros.tcl cts_finish.tcl slack_table.tcl constant_nets.tcl shift_mode.tcl) $(FLOW_SHIFT_SDC_FILE) \
  $(FLOW_LEVEL_SCRIPTS_cts)
FLOW_FIRST_grt = 5_1_grt
FLOW_SETTINGS_grt = POST_GLOBAL_ROUTE_TCL SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SHIFT_HOLD_SLACK_MARGIN \
  $(FLOW_LEVEL_SETTINGS_grt)
FLOW_SCRIPTS_grt = $(FLOW_DIR)/grt_report.tcl $(FLOW_DIR)/shift_mode.tcl $(FLOW_LEVEL_SCRIPTS_grt)
FLOW_FIRST_route = 5_2_route
FLOW_SETTINGS_route = DETAILED_ROUTE_END_ITERATION
FLOW_SCRIPTS_route = $(FLOW_LEVEL_SCRIPTS_route)
FLOW_FIRST_final = 6_1_fill
FLOW_SETTINGS_final = GDS_ALLOW_EMPTY POST_FINAL_REPORT_TCL
FLOW_SCRIPTS_final = $(FLOW_DIR)/final_timing.tcl $(FLOW_DIR)/shift_mode.tcl

define check_group
{ printf '%s\n' $(foreach name,$(FLOW_SETTINGS_$(1)),'$(name)=$($(name))'); \
  $(if $(strip $(FLOW_SCRIPTS_$(1))),md5sum $(FLOW_SCRIPTS_$(1));) } > $(FLOW_BUILD)/settings/$(1).new; \
if cmp -s $(FLOW_BUILD)/settings/$(1).new $(FLOW_BUILD)/settings/$(1).txt; then \
  rm $(FLOW_BUILD)/settings/$(1).new; \
else \
  echo "flow: $(1) settings or scripts changed, starting again from $(FLOW_FIRST_$(1))"; \
  found=0; for step in $(FLOW_STEPS); do \
    if [ $$step = $(FLOW_FIRST_$(1)) ]; then found=1; fi; \
    if [ $$found = 1 ]; then rm -f $(FLOW_RESULTS)/$$step.odb; fi; \
  done; \
  mv $(FLOW_BUILD)/settings/$(1).new $(FLOW_BUILD)/settings/$(1).txt; \
fi;
endef

.PHONY: floorplan-plan flow-netlist flow-floorplan flow-place-gp flow-place flow-cts flow-grt flow-route \
  flow-final flow-from flow-ci flow-check flow-def flow-image flow-doc-image flow-doc-plan-image \
  flow-timing flow-route-trial flow-clean

# Floorplan in the frozen outline; with DIE_AREA and CORE_AREA empty it derives one from the synthesized areas
floorplan-plan: $(FLOW_BUILD)/floorplan/floorplan.tcl

$(FLOW_BUILD)/floorplan/floorplan.tcl: $(SYNTH_NETLIST) $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/config.mk \
  $(wildcard $(FLOW_DIR)/$(FLOW_LEVEL).mk)
	python3 $(FLOW_DIR)/floorplan.py --lef $(ADDITIONAL_LEFS) --netlist $(SYNTH_NETLIST) \
	  --cell-area $(or $(FLOORPLAN_CELL_AREA),$$(awk '/^cell_area_um2/ {print $$2}' $(SYNTH_DIR)/cell_count.txt)) \
	  $(if $(DIE_AREA),--die $(DIE_AREA) --core $(CORE_AREA)) \
	  $(if $(FLOORPLAN_ARRANGEMENT),--arrangement $(FLOORPLAN_ARRANGEMENT)) --out $(FLOW_BUILD)/floorplan

# Hand the netlist to the flow, and drop every result made from an older one
flow-netlist: $(SYNTH_NETLIST) $(FLOW_BUILD)/floorplan/floorplan.tcl
	@test -n "$(FLOW_SDC)" || { echo "flow: no constraints file"; exit 1; }
	mkdir -p $(FLOW_RESULTS)
	if ! cmp -s $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v || ! cmp -s $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; then \
	  rm -f $(FLOW_RESULTS)/[1-6]_* $(FLOW_BUILD)/settings/*.txt; \
	  cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v; \
	  cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; \
	fi
	@mkdir -p $(FLOW_BUILD)/settings
	@$(foreach group,$(FLOW_GROUPS),$(call check_group,$(group)))

flow-floorplan: flow-netlist
	$(ORFS) $(FLOW_RESULTS)/2_floorplan.odb

flow-place-gp: flow-netlist
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

flow-place: flow-netlist
	$(ORFS) $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc
	$(call run_def,3_place)

flow-cts: flow-netlist
	$(ORFS) $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc

flow-grt: flow-netlist
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb

flow-route: flow-netlist
	$(ORFS) $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc

# Routed, filled and reported design with its DEF, netlist, parasitics and GDS
flow-final: flow-netlist
	$(ORFS) finish

# Restart from a saved database: make flow-from FROM=3_3_place_gp redoes that step and those after it
flow-from:
	@found=0; for step in $(FLOW_STEPS); do \
	  if [ $$step = "$(FROM)" ]; then found=1; fi; \
	  if [ $$found = 1 ]; then rm -f $(FLOW_RESULTS)/$$step.odb; fi; \
	done; \
	if [ $$found = 0 ]; then echo "flow: FROM must be one of $(FLOW_STEPS)"; exit 1; fi

# CI: the flow through global placement and the checks on it, then the legal placement that
# the floorplan check reads, since the global placer leaves cells across the channels
flow-ci: flow-place-gp
	$(call run_check,3_3_place_gp)
	$(call run_def,3_3_place_gp)
	$(ORFS) $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc
	$(call run_def,3_place)

FLOW_STAGE ?= 3_place
flow-check:
	$(call run_check,$(FLOW_STAGE))

flow-def:
	$(call run_def,$(FLOW_STAGE))

define run_check
mkdir -p $(FLOW_CHECKS)
cd $(FLOW_BUILD) && env CHECK_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" CHECK_ODB=$(FLOW_RESULTS)/$(1).odb \
  CHECK_SDC=$(FLOW_SDC) CHECK_DIR=$(FLOW_CHECKS) FLOORPLAN_PLAN=$(FLOORPLAN_PLAN) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/check_place.tcl > $(FLOW_CHECKS)/$(1).log 2>&1 \
  || { tail -20 $(FLOW_CHECKS)/$(1).log; exit 1; }
python3 $(FLOW_DIR)/check_flow.py --log $(FLOW_CHECKS)/$(1).log --dir $(FLOW_CHECKS) \
  --macros $$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["macros"]))' $(FLOW_BUILD)/floorplan/floorplan.json)
endef

# DEF of a saved stage, for sign-off's early run and for pictures
define run_def
cd $(FLOW_BUILD) && env DEF_ODB=$(FLOW_RESULTS)/$(1).odb DEF_OUT=$(FLOW_RESULTS)/$(1).def \
  $(PNR_EXE) -exit -no_init $(FLOW_DIR)/write_def.tcl > $(FLOW_LOGS)/$(1)_def.log 2>&1 \
  || { tail -20 $(FLOW_LOGS)/$(1)_def.log; exit 1; }
ln -sf $(FLOW_RESULTS)/$(1).def $(FLOW_BUILD)/$(if $(filter 3_place,$(1)),placed,global_placed).def
@echo "flow: $(FLOW_RESULTS)/$(1).def"
endef

IMAGE_WIDTH ?= 2000
IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ADDITIONAL_LEFS)
DOC_IMAGE_WIDTH ?= 1100
DOC_IMAGE ?= $(PROJECT_ROOT)/doc/images/cabac_$(if $(filter 6_final,$(FLOW_STAGE)),routed,placed).png

define run_image
cd $(FLOW_BUILD) && env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_RESULTS)/$(FLOW_STAGE).def IMAGE_LEFS="$(IMAGE_LEFS)" \
  IMAGE_WIDTH=$(1) IMAGE_OUT=$(2) $(PICTURE_VIEWER) -exit -no_init $(FLOW_DIR)/save_image.tcl \
  > $(FLOW_LOGS)/$(FLOW_STAGE)_image.log 2>&1 || { tail -20 $(FLOW_LOGS)/$(FLOW_STAGE)_image.log; exit 1; }
@test -s $(2) && echo "flow: $(2)"
endef

flow-image:
	$(call run_image,$(IMAGE_WIDTH),$(FLOW_BUILD)/$(FLOW_STAGE).png)

# Small copy of the layout for the documents, on a palette of 256 colors
flow-doc-image:
	$(call run_image,$(DOC_IMAGE_WIDTH),$(FLOW_BUILD)/$(FLOW_STAGE)_doc.png)
	mkdir -p $(dir $(DOC_IMAGE))
	python3 $(FLOW_DIR)/image_palette.py $(FLOW_BUILD)/$(FLOW_STAGE)_doc.png $(DOC_IMAGE) --limit-kb 300

# Floorplan picture of the routed layout: macros named by lane and role, cells colored by lane and
# clock domain, no wires. KLayout's Python module draws it.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLAN_IMAGE_WIDTH ?= 1100
PLAN_IMAGE ?= $(PROJECT_ROOT)/doc/images/cabac_plan.png

flow-doc-plan-image:
	cd $(FLOW_BUILD) && $(KLAYOUT_PYTHON) $(FLOW_DIR)/plan_image.py --def $(FLOW_RESULTS)/6_final.def \
	  --lef $(IMAGE_LEFS) --plan $(FLOW_BUILD)/floorplan/floorplan.json --width $(PLAN_IMAGE_WIDTH) --out $(FLOW_BUILD)/6_final_plan.png \
	  $(if $(PLAN_IMAGE_GATES),--gates '$(PLAN_IMAGE_GATES)') \
	  2> $(FLOW_LOGS)/6_final_plan_image.log || { tail -20 $(FLOW_LOGS)/6_final_plan_image.log; exit 1; }
	mkdir -p $(dir $(PLAN_IMAGE))
	python3 $(FLOW_DIR)/image_palette.py $(FLOW_BUILD)/6_final_plan.png $(PLAN_IMAGE) --limit-kb 300

# Signal pins of the 857 MHz design's routed layout, which the speed grade keeps; the file is committed
PIN_COPY_DEF ?= $(PROJECT_ROOT)/build/cabac/results/asap7/cabac/base/6_final.def
.PHONY: flow-pin-copy
flow-pin-copy:
	@test -f $(PIN_COPY_DEF) || { echo "flow-pin-copy: no routed DEF $(PIN_COPY_DEF); run make flow-final"; exit 1; }
	python3 $(FLOW_DIR)/pin_copy.py --def $(PIN_COPY_DEF) --out $(FLOW_DIR)/cabac_pins.tcl

flow-timing:
	mkdir -p $(FLOW_CHECKS)
	cd $(FLOW_BUILD) && env CHECK_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" CHECK_ODB=$(FLOW_RESULTS)/$(FLOW_STAGE).odb \
	  CHECK_SDC=$(FLOW_SDC) CHECK_DIR=$(FLOW_CHECKS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  TIMING_LAYER_RC=$(if $(filter-out cabac,$(FLOW_LEVEL)),$(LAYER_PARASITICS_FILE)) \
	  $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/report_timing.tcl > $(FLOW_CHECKS)/$(FLOW_STAGE)_timing.log 2>&1 \
	  || { tail -20 $(FLOW_CHECKS)/$(FLOW_STAGE)_timing.log; exit 1; }
	python3 $(FLOW_DIR)/path_summary.py $(FLOW_CHECKS)/paths_*.rpt

# Global route of a placed stage, for overflow only; the routed result is not kept
flow-route-trial:
	mkdir -p $(FLOW_CHECKS)
	cd $(FLOW_BUILD) && env ROUTE_ODB=$(FLOW_RESULTS)/$(FLOW_STAGE).odb ROUTE_REPORT=$(FLOW_CHECKS)/$(FLOW_STAGE)_congestion.rpt \
	  $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/route_trial.tcl > $(FLOW_CHECKS)/$(FLOW_STAGE)_route.log 2>&1 \
	  || { tail -20 $(FLOW_CHECKS)/$(FLOW_STAGE)_route.log; exit 1; }
	grep -E "^Total |Routed nets|Total wirelength" $(FLOW_CHECKS)/$(FLOW_STAGE)_route.log

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_CHECKS)

# The floorplan check, shown failing on a small broken layout
FLOORPLAN_BAD = $(PROJECT_ROOT)/tests/cases/floorplan_bad
FLOORPLAN_BAD_FAULTS = "pins face west" "port cu_valid is on the east edge" "pin channel free of cells (1 inside)" \
  "routes signals on M2 to M9" "SLVT 5 of 6" "chain 1 runs" "starting utilization" \
  "chain 0 does not end on a synchronizer" "DIE_AREA in the settings is 0 0 100 60" "lane 0 logic in the north half (0 of 1" \
  "data-flow order (byte_fifo, above)"
.PHONY: check-floorplan-test
check-floorplan-test:
	@output=$$(python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(FLOORPLAN_BAD)/placed.def \
	  --plan $(FLOORPLAN_BAD)/floorplan.json --config $(FLOORPLAN_BAD)/config.mk 2>&1); status=$$?; \
	echo "$$output" | grep FAIL; \
	if [ $$status -ne 1 ]; then echo "check-floorplan-test: the check gave $$status on the broken layout"; exit 1; fi; \
	for fault in $(FLOORPLAN_BAD_FAULTS); do \
	  echo "$$output" | grep -qF "FAIL $$fault" || echo "$$output" | grep -F "FAIL" | grep -qF "$$fault" \
	  || { echo "check-floorplan-test: no fault '$$fault'"; exit 1; }; \
	done; \
	echo "check-floorplan-test: the broken layout fails on every planted fault"

# Slack of the link ports at SS (setup) and FF (hold), each corner in a session of its own
WINDOW_LIBS_SS = $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)
WINDOW_LIBS_FF = $(foreach vt,$(ASAP7_USE_VT),$(sort $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))) $(SYNTH_MACRO_LIBS)
WINDOW_PROPAGATED ?= 0
# Folder of a sign-off run's extraction (SS.spef and FF.spef) of the same layout, in place of the placement estimate
WINDOW_SPEF_DIR ?=
.PHONY: flow-port-window
flow-port-window:
	mkdir -p $(FLOW_CHECKS)
	for corner in SS FF; do \
	  libs="$(WINDOW_LIBS_SS)"; [ $$corner = FF ] && libs="$(WINDOW_LIBS_FF)"; \
	  (cd $(FLOW_BUILD) && env WINDOW_LIBS="$$libs" WINDOW_CORNER=$$corner WINDOW_PROPAGATED=$(WINDOW_PROPAGATED) \
	    WINDOW_SPEF=$(if $(WINDOW_SPEF_DIR),$(WINDOW_SPEF_DIR)/$$corner.spef) \
	    CHECK_ODB=$(FLOW_RESULTS)/$(FLOW_STAGE).odb CHECK_SDC=$(FLOW_SDC) CHECK_DIR=$(FLOW_CHECKS) \
	    LAYER_PARASITICS_FILE=$(LAYER_PARASITICS_FILE) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/port_window.tcl \
	    > $(FLOW_CHECKS)/$(FLOW_STAGE)_port_window_$$corner.log 2>&1) \
	  || { tail -20 $(FLOW_CHECKS)/$(FLOW_STAGE)_port_window_$$corner.log; exit 1; }; \
	done
	python3 $(FLOW_DIR)/port_window.py --ss $(FLOW_CHECKS)/port_window_SS.tsv --ff $(FLOW_CHECKS)/port_window_FF.tsv

# Slew and arrival at the macro clock pins from a sign-off run's extraction, at TT against the clock slew limit
MACRO_CLOCK_SPEF_DIR ?= $(PROJECT_ROOT)/build/signoff/$(FLOW_LEVEL)/parasitics
MACRO_CLOCK_CORNER ?= TT
MACRO_CLOCK_MAX_SLEW ?= 60
MACRO_CLOCK_PINS ?= 38
MACRO_CLOCK_LIBS = $(foreach vt,$(ASAP7_USE_VT),$(sort $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(MACRO_CLOCK_CORNER)_nldm_2*.lib*))) \
  $(SYNTH_MACRO_LIBS)
.PHONY: flow-macro-clocks flow-macro-clocks-test
flow-macro-clocks:
	@test -f $(MACRO_CLOCK_SPEF_DIR)/$(MACRO_CLOCK_CORNER).spef || { echo "flow-macro-clocks: no $(MACRO_CLOCK_SPEF_DIR)/$(MACRO_CLOCK_CORNER).spef"; exit 1; }
	mkdir -p $(FLOW_CHECKS)
	cd $(FLOW_BUILD) && env MACRO_CLOCK_LIBS="$(MACRO_CLOCK_LIBS)" MACRO_CLOCK_CORNER=$(MACRO_CLOCK_CORNER) \
	  MACRO_CLOCK_SPEF=$(MACRO_CLOCK_SPEF_DIR)/$(MACRO_CLOCK_CORNER).spef CHECK_ODB=$(FLOW_RESULTS)/6_final.odb \
	  CHECK_SDC=$(FLOW_SDC) CHECK_DIR=$(FLOW_CHECKS) \
	  $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/macro_clocks.tcl \
	  > $(FLOW_CHECKS)/macro_clocks_$(MACRO_CLOCK_CORNER).log 2>&1 \
	  || { tail -20 $(FLOW_CHECKS)/macro_clocks_$(MACRO_CLOCK_CORNER).log; exit 1; }
	python3 $(FLOW_DIR)/macro_clocks.py --table $(FLOW_CHECKS)/macro_clocks_$(MACRO_CLOCK_CORNER).tsv \
	  --max-slew $(MACRO_CLOCK_MAX_SLEW) --expect $(MACRO_CLOCK_PINS)

# The same table must fail against a bar below its largest slew
flow-macro-clocks-test:
	@output=$$(python3 $(FLOW_DIR)/macro_clocks.py --table $(FLOW_CHECKS)/macro_clocks_$(MACRO_CLOCK_CORNER).tsv \
	  --max-slew 20 --expect $(MACRO_CLOCK_PINS)); status=$$?; echo "$$output" | tail -2; \
	if [ $$status -ne 1 ]; then echo "flow-macro-clocks-test: the table passed a 20 ps bar"; exit 1; fi
	@echo "flow-macro-clocks-test: PASS the table fails a 20 ps bar"
# Hold of the link inputs at FF on a routed layout, with the extraction and constraints of a sign-off run of the
# same layout (LINK_HOLD_SIGNOFF, the level's folder of the run), timed with the derates and without them
LINK_HOLD_ODB ?= $(FLOW_RESULTS)/6_final.odb
LINK_HOLD_SIGNOFF ?=
LINK_HOLD_DIR ?= $(FLOW_CHECKS)/link_hold
LINK_HOLD_INPUTS = $(LINK_HOLD_ODB) $(LINK_HOLD_SIGNOFF)/parasitics/FF.spef $(LINK_HOLD_SIGNOFF)/timing/func/FF/effective.sdc
.PHONY: flow-link-hold
flow-link-hold:
	@test -n "$(LINK_HOLD_SIGNOFF)" || { echo "flow-link-hold: name the level's folder of a sign-off run as LINK_HOLD_SIGNOFF"; exit 1; }
	@for file in $(LINK_HOLD_INPUTS) $(VIEWS_LIBS_ff); do test -f $$file || { echo "flow-link-hold: no $$file"; exit 1; }; done
	mkdir -p $(LINK_HOLD_DIR)
	cd $(LINK_HOLD_DIR) && env LINK_HOLD_LIBS="$(VIEWS_LIBS_ff)" LINK_HOLD_ODB=$(LINK_HOLD_ODB) \
	  LINK_HOLD_SPEF=$(LINK_HOLD_SIGNOFF)/parasitics/FF.spef LINK_HOLD_SDC=$(LINK_HOLD_SIGNOFF)/timing/func/FF/effective.sdc \
	  LINK_HOLD_DIR=$(LINK_HOLD_DIR) $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/link_hold.tcl \
	  > $(LINK_HOLD_DIR)/link_hold.log 2>&1 || { tail -20 $(LINK_HOLD_DIR)/link_hold.log; exit 1; }
	@grep "^link hold:" $(LINK_HOLD_DIR)/link_hold.log
	@! grep -q "^link hold: FAIL" $(LINK_HOLD_DIR)/link_hold.log
