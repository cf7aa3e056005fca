# Flow settings of a level built from synthesis on the updated kit, with spare cells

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

# Spare cells for metal-only changes (flow/spare_cells.tcl): one flop a group before the scan stitch, so
# that it joins its region's chain and the tree, and the group's gates after global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/speed_grade_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/speed_grade_place.tcl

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
FLOW_LEVEL_SCRIPTS_place = $(FLOW_DIR)/dont_use.tcl $(PRE_IO_PLACEMENT_TCL) $(FLOW_DIR)/spare_cells.tcl \
  $(FLOW_DIR)/speed_grade_stitch.tcl $(FLOW_DIR)/speed_grade_place.tcl
FLOW_LEVEL_SCRIPTS_cts = $(FLOW_DIR)/speed_grade_cts.tcl $(FLOW_DIR)/port_hold.tcl
FLOW_LEVEL_SCRIPTS_grt = $(FLOW_DIR)/speed_grade_grt.tcl $(FLOW_DIR)/port_hold.tcl
FLOW_LEVEL_SCRIPTS_route = $(FLOW_DIR)/route_repair.tcl
FLOW_LEVEL_SETTINGS_cts = PORT_HOLD_SLACK_MARGIN
FLOW_LEVEL_SETTINGS_grt = PORT_HOLD_SLACK_MARGIN

# Hand-off views with the updated extraction rules
VIEWS_RCX_RULES = $(FLOW_KIT_DIR)/rcx_patterns.rules
