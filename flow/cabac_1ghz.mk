# Flow settings for the 1 GHz speed grade

# Kit update, written by make kit-update
FLOW_KIT_DIR = $(PROJECT_ROOT)/build/kit_update
FLOW_KIT_DONT_USE = $(if $(wildcard $(FLOW_KIT_DIR)/dont_use.txt),$(shell grep -v '^\#' $(FLOW_KIT_DIR)/dont_use.txt),$(error no $(FLOW_KIT_DIR)/dont_use.txt, run make kit-update first))

# Cells and corners
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* $(FLOW_KIT_DONT_USE)
export LAYER_PARASITICS_FILE = $(FLOW_KIT_DIR)/layer_rc.tcl

# Floorplan and placement
# Bar the masters before the floorplan repair and the setup repair after detailed placement, which run
# in stages whose own scripts set no list
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl
FLOW_LEVEL_SCRIPTS_floorplan = $(FLOW_DIR)/dont_use.tcl
FLOW_LEVEL_SCRIPTS_place = $(FLOW_DIR)/dont_use.tcl

# Synthesis and layout under the speed grade's functional constraints
SYNTH_SDC = $(PROJECT_ROOT)/constraints/cabac_1ghz_func.sdc
FLOW_SDC = $(PROJECT_ROOT)/constraints/cabac_1ghz_func.sdc
