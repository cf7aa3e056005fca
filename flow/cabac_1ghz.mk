# Flow settings for the 1 GHz speed grade

# Kit update, written by make kit-update
FLOW_KIT_DIR = $(PROJECT_ROOT)/build/kit_update
FLOW_KIT_DONT_USE = $(if $(wildcard $(FLOW_KIT_DIR)/dont_use.txt),$(shell grep -v '^\#' $(FLOW_KIT_DIR)/dont_use.txt),$(error no $(FLOW_KIT_DIR)/dont_use.txt, run make kit-update first))

# Cells and corners
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* $(FLOW_KIT_DONT_USE)
export LAYER_PARASITICS_FILE = $(FLOW_KIT_DIR)/layer_rc.tcl

# Synthesis and layout under the speed grade's functional constraints
SYNTH_SDC = $(PROJECT_ROOT)/constraints/cabac_1ghz_func.sdc
FLOW_SDC = $(PROJECT_ROOT)/constraints/cabac_1ghz_func.sdc

# Floorplan and placement
# Bar the masters before the floorplan repair and the setup repair after detailed placement, which run
# in stages whose own scripts set no list
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl

# Fix every signal pin where the 857 MHz design's routed layout has it, so that the speed grade drops into the
# same chip floorplan. The pin placer then finds no pin left to place.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/cabac_pins.tcl

# Spare cells for metal-only changes (flow/spare_cells.tcl): one flop a group before the scan stitch, so
# that it joins its region's chain and the tree, and the group's gates after global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/speed_grade_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/speed_grade_place.tcl

# Timing repair, from the tree on
# Global-route estimates read hold up to 6 ps better than sign-off's extraction on the release layout, and a
# block should keep about 6 ps for the top's flat timing, so the speed grade repairs hold to 12 ps.
export HOLD_SLACK_MARGIN = 12

# The link inputs read 1.6 ps more hold at sign-off than at global route on the first routed layout, and every
# picosecond of hold there costs about 1.65 ps of setup at SS, so their own margin keeps only the 6 ps for the
# top's flat timing and 2 ps beside it.
export PORT_HOLD_SLACK_MARGIN = 8

# Repair after the tree and at global route, with the link inputs padded for hold by SLVT buffers
export POST_CTS_TCL = $(FLOW_DIR)/speed_grade_cts.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/speed_grade_grt.tcl

# Detailed route
# Route the nets that the router left with markers again, ahead of the others. Two of five trials left 18 and
# 19 markers at macro pins on M4 one track from the macros' supply stripes, and routing those nets first
# cleared them.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl

# Scripts whose changes restart their stage group
FLOW_LEVEL_SCRIPTS_floorplan = $(FLOW_KIT_DIR)/layer_rc.tcl $(FLOW_DIR)/dont_use.tcl
FLOW_LEVEL_SCRIPTS_place = $(FLOW_DIR)/dont_use.tcl $(FLOW_DIR)/cabac_pins.tcl $(FLOW_DIR)/spare_cells.tcl \
  $(FLOW_DIR)/speed_grade_stitch.tcl $(FLOW_DIR)/speed_grade_place.tcl
FLOW_LEVEL_SCRIPTS_cts = $(FLOW_DIR)/speed_grade_cts.tcl $(FLOW_DIR)/port_hold.tcl
FLOW_LEVEL_SCRIPTS_grt = $(FLOW_DIR)/speed_grade_grt.tcl $(FLOW_DIR)/port_hold.tcl
FLOW_LEVEL_SCRIPTS_route = $(FLOW_DIR)/route_repair.tcl
FLOW_LEVEL_SETTINGS_cts = PORT_HOLD_SLACK_MARGIN
FLOW_LEVEL_SETTINGS_grt = PORT_HOLD_SLACK_MARGIN

# Hand-off views with the updated extraction rules
VIEWS_DIR = $(PROJECT_ROOT)/build/views_1ghz
VIEWS_RCX_RULES = $(FLOW_KIT_DIR)/rcx_patterns.rules
VIEWS_FUNC_SDC = $(PROJECT_ROOT)/constraints/cabac_1ghz_func.sdc

# Own checks in folders of their own
CHECKS_BUILD = $(PROJECT_ROOT)/build/scansim_1ghz
FOUR_STATE_DESIGN = design_cabac_1ghz.json
