# Flow settings for the derivative in a 1:2 outline

include $(FLOW_DIR)/updated_kit.mk

# Outline
# The 2:1 die turned, so the starting utilization follows from it (flow/floorplan.py prints it)
export DIE_AREA = 0 0 120.42 240.84
export CORE_AREA = 2.16 2.16 118.26 238.68

# A band a lane, north to south, with the above-flag macros in columns across the middle boundary
FLOORPLAN_ARRANGEMENT ?= bands

# Pins written from the interface table
export PRE_IO_PLACEMENT_TCL = $(FLOW_BUILD)/floorplan/pin_plan.tcl

# Placement
# Each lane's byte FIFO read pointers are moved into its band's east gap after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/band_place_end.tcl
FLOW_LEVEL_SCRIPTS_place += $(addprefix $(FLOW_DIR)/,east_gap_guide.tcl band_place_end.tcl)

# Timing repair, from the tree on
# The link inputs must keep the hold of the same layout on the updated kit (+8.7 ps at FF), and sign-off's
# extraction read them up to 6 ps below the global-route estimate, so they are padded to 15 ps. At 857 MHz
# the setup that this costs is there.
export HOLD_SLACK_MARGIN = 12
export PORT_HOLD_SLACK_MARGIN = 15

# Scan chains
# The stitch runs before the tree, so more than half of its hops join flops on different leaves, and the hold
# repair pads them in both modes. Once the tree is built, each chain is walked leaf by leaf with its ends kept,
# which took 3,315 hold buffers out of the 857 MHz layout at global route with no setup lost.
export SCAN_REORDER_BY_LEAF = 1
FLOW_LEVEL_SETTINGS_cts += SCAN_REORDER_BY_LEAF
FLOW_LEVEL_SCRIPTS_cts += $(FLOW_DIR)/scan_reorder.tcl

# Global and detailed route
# Hold the spare groups' tie nets below M4 and the spare flops' scan hops below M6, so that a later
# metal-only change can rewire any group without touching M6 and above
export PRE_GLOBAL_ROUTE_TCL = $(SPARE_NET_LAYERS_TCL)
export PRE_DETAIL_ROUTE_TCL = $(SPARE_NET_LAYERS_TCL)
FLOW_LEVEL_SCRIPTS_grt += $(SPARE_NET_LAYERS_TCL)
FLOW_LEVEL_SCRIPTS_route += $(SPARE_NET_LAYERS_TCL)

# Hand-off views
VIEWS_DIR = $(PROJECT_ROOT)/build/views_tall

# Own checks in folders of their own
CHECKS_BUILD = $(PROJECT_ROOT)/build/scansim_tall

# Pictures for the documents, as wide as they are for the 2:1 outline's height
DOC_IMAGE_WIDTH = 580
PLAN_IMAGE_WIDTH = 640
PLAN_IMAGE = $(PROJECT_ROOT)/doc/images/cabac_tall_plan.png
DOC_IMAGE = $(PROJECT_ROOT)/doc/images/cabac_tall_$(if $(filter 6_final,$(FLOW_STAGE)),routed,placed).png
