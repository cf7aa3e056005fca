# Flow settings for the power-recovery revision

include $(FLOW_DIR)/updated_kit.mk

# RTL with a clock gate on every macro clock pin
DESIGN_JSON = $(PROJECT_ROOT)/design_cabac_lp.json

# Pins where the 857 MHz design's routed layout has them, so that the revision drops into the same chip slot
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/cabac_pins.tcl

# Placement
# No spare cells: the scan stitch and the scan enable tree of the released design
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_enable_tree.tcl
FLOW_LEVEL_SCRIPTS_place = $(FLOW_DIR)/dont_use.tcl $(PRE_IO_PLACEMENT_TCL)

# Timing repair, from the tree on
# The link inputs must keep the released layout's hold (+8.7 ps at FF), and sign-off's extraction reads them
# up to 6 ps below the global-route estimate, so they are padded to 15 ps, as in the tall outline.
export HOLD_SLACK_MARGIN = 12
export PORT_HOLD_SLACK_MARGIN = 15

# Scan chains
# Walk each chain leaf by leaf once the tree is built, with its ends kept, which takes most of the scan hops'
# hold buffers out
export SCAN_REORDER_BY_LEAF = 1
FLOW_LEVEL_SETTINGS_cts += SCAN_REORDER_BY_LEAF
FLOW_LEVEL_SCRIPTS_cts += $(FLOW_DIR)/scan_reorder.tcl

# Hand-off views
VIEWS_DIR = $(PROJECT_ROOT)/build/views_lp

# Own checks in folders of their own
CHECKS_BUILD = $(PROJECT_ROOT)/build/scansim_lp
FOUR_STATE_DESIGN = design_cabac_lp.json

# Pictures for the documents
PLAN_IMAGE = $(PROJECT_ROOT)/doc/images/cabac_lp_plan.png
DOC_IMAGE = $(PROJECT_ROOT)/doc/images/cabac_lp_$(if $(filter 6_final,$(FLOW_STAGE)),routed,placed).png
PLAN_IMAGE_GATES = ICGx8DC_*
