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

# Every picosecond of hold at the link inputs costs about 1.65 ps of setup at SS, so their own margin keeps only
# the 6 ps for the top's flat timing. The layout of the interlock repair, padded to 8 ps, read +23.3 ps of hold
# on the bin inputs and +18.8 ps on the CU inputs in sign-off's extraction, and bin_valid's setup +0.4 ps.
export PORT_HOLD_SLACK_MARGIN = 6

# Hand-off views
VIEWS_DIR = $(PROJECT_ROOT)/build/views_1ghz
VIEWS_FUNC_SDC = $(PROJECT_ROOT)/constraints/cabac_1ghz_func.sdc

# Own checks in folders of their own
CHECKS_BUILD = $(PROJECT_ROOT)/build/scansim_1ghz
FOUR_STATE_DESIGN = design_cabac_1ghz.json
