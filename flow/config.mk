# Flow settings for cabac

ifndef FLOW_CONFIG_READ
FLOW_CONFIG_READ := 1
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_LEVEL ?= cabac
FLOW_BUILD ?= $(PROJECT_ROOT)/build/$(FLOW_LEVEL)

# Take the machine's flow folder where the environment names none, as CI does. Without it every kit path
# starts at /platforms and synthesis stops on the first macro library.
export FLOW_HOME ?= /opt/orfs/flow

export DESIGN_NAME = cabac
export DESIGN_NICKNAME = cabac
export PLATFORM = asap7

# Cells and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
MACRO_MASTERS = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export FLOW_DIR

# Time and repair at SS and FF together. The macros have one typical view, which serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 and DFFLQx4 have no scan twin. The platform's own list bars the smallest drives and the scan cells.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Synthesis
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/cabac.v

# Synthesize under the functional constraints. The flow's own file leaves scan_en and test_mode
# free, which times static test paths such as test_mode to bin_ready across both clocks.
SYNTH_SDC ?= $(PROJECT_ROOT)/constraints/cabac_func.sdc

# Lay out under the functional constraints as well. The flow's own file still pairs the out_clk input
# delay of scan_en and test_mode with core_clk registers, a cross-clock path that no repair meets.
FLOW_SDC ?= $(PROJECT_ROOT)/constraints/cabac_func.sdc
export SDC_FILE ?= $(FLOW_SDC)
export FLOW_SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/cabac_shift.sdc

# Floorplan
# The outline is frozen from the first four-lane pass: 53% starting utilization on a 2:1 die.
export DIE_AREA = 0 0 240.84 120.42
export CORE_AREA = 2.16 2.16 238.68 118.26
export FLOORPLAN_PLAN = $(FLOW_BUILD)/floorplan/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
# Pins where the released layout has them, so that the block keeps its place in the chip. flow/pins.tcl holds the
# pin regions that first placed them.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/cabac_pins.tcl
FLOW_LEVEL_SCRIPTS_place = $(PRE_IO_PLACEMENT_TCL)
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export SCAN_CHAIN_FILE = $(FLOW_BUILD)/scan_chains.txt
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_enable_tree.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Clock tree
# The macros' clock pins leave the tree before it is built and come back on leaf buffers of their own.
# Skew is bounded because the tree builder otherwise spends it on timing, and port registers must stay
# near the mean arrival.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_detach.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export CTS_ARGS = -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(FLOW_SDC)

# Timing repair, from the tree on
# Hold at the fast corner came within 1 ps of sign-off's on the first routed layout. Shift mode keeps
# a smaller margin because its many short scan links would otherwise take a thousand more buffers.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SHIFT_HOLD_SLACK_MARGIN = 5

# Global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_report.tcl

# Detailed route and fill
# Route the nets that the router left with markers again, ahead of the others. The repaired RTL's layout left 30
# markers on M4 at bin-queue and context-store macro pins, one track from the macros' supply stripes, as the
# updated-kit levels had.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
FLOW_LEVEL_SCRIPTS_route = $(FLOW_DIR)/route_repair.tcl
export GDS_ALLOW_EMPTY = fake.*

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

# Speed grades, each with its own settings over these
ifneq ($(FLOW_LEVEL),cabac)
include $(FLOW_DIR)/$(FLOW_LEVEL).mk
endif
endif
