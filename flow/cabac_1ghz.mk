# Flow settings for the 1 GHz speed grade

include $(FLOW_DIR)/updated_kit.mk

# Synthesis and layout under the speed grade's functional constraints
SYNTH_SDC = $(PROJECT_ROOT)/constraints/cabac_1ghz_func.sdc
FLOW_SDC = $(PROJECT_ROOT)/constraints/cabac_1ghz_func.sdc

# Fix every signal pin where the 857 MHz design's routed layout has it, so that the speed grade drops into the
# same chip floorplan. The pin placer then finds no pin left to place.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/cabac_pins.tcl

# Timing repair, from the tree on
# Global-route estimates read hold up to 6 ps better than sign-off's extraction on the release layout, and a
# block should keep about 6 ps for the top's flat timing, so the speed grade repairs hold to 12 ps.
export HOLD_SLACK_MARGIN = 12

# The link inputs read 1.6 ps more hold at sign-off than at global route on the first routed layout, and every
# picosecond of hold there costs about 1.65 ps of setup at SS, so their own margin keeps only the 6 ps for the
# top's flat timing and 2 ps beside it.
export PORT_HOLD_SLACK_MARGIN = 8

# Hand-off views
VIEWS_DIR = $(PROJECT_ROOT)/build/views_1ghz
VIEWS_FUNC_SDC = $(PROJECT_ROOT)/constraints/cabac_1ghz_func.sdc

# Own checks in folders of their own
CHECKS_BUILD = $(PROJECT_ROOT)/build/scansim_1ghz
FOUR_STATE_DESIGN = design_cabac_1ghz.json
