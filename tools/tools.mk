# Tools of the cabac flow

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TOOLS_DIR)/../flow/config.mk

# Synthesis runs on gatesyn, the layout on laypnr in the flow's OpenROAD scripts
SYNTH_EXE ?= /usr/local/bin/gatesyn
PNR_EXE ?= /usr/local/bin/laypnr

# Hook that holds the spare cells' nets to their layers with the layout tool's own net routing command
export SPARE_NET_LAYERS_TCL = $(TOOLS_DIR)/spare_net_layers.tcl
SYNTH_THREADS ?= 4

# RTL and constraints
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
RTL_FILES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(DESIGN_JSON))
RTL_INCLUDES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d.get("inc") or []))' $(DESIGN_JSON))
SYNTH_SDC_DIR ?= /opt/signoff
LANES ?=

# SS libraries of each flavour in use, macros last
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_CELL_LIBS = $(foreach vt,$(ASAP7_USE_VT),$(sort $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
SYNTH_MACRO_LIBS = $(ADDITIONAL_LIBS)

SYNTH_DIR = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/cabac.v

.PHONY: synth synth-ref synth-settings
synth: $(SYNTH_NETLIST)

# Settings that synthesis reads, rewritten only when one changes, so that later edits of the
# layout settings keep the netlist
SYNTH_SETTINGS = ASAP7_USE_VT FLOW_DONT_USE SYNTH_EFFORT SYNTH_LEAK_PRICE SYNTH_SDC SYNTH_SDC_DIR LANES \
  SYNTH_CELL_LIBS SYNTH_MACRO_LIBS
$(SYNTH_DIR)/settings.txt: synth-settings
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(foreach name,$(SYNTH_SETTINGS),'$(name)=$($(name))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(DESIGN_JSON) $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES)) $(SYNTH_SDC) $(TOOLS_DIR)/synth.tcl $(SYNTH_DIR)/settings.txt
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	@test -n "$(SYNTH_CELL_LIBS)" || { echo "synth: no SS libraries for $(ASAP7_USE_VT)"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	cd $(PROJECT_ROOT) && env SYNTH_OUT_DIR=$(SYNTH_DIR) SYNTH_TOP=cabac SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	  SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_RTL="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	  SYNTH_SDC="$(SYNTH_SDC)" SYNTH_SDC_DIR="$(SYNTH_SDC_DIR)" SYNTH_PARAMETERS="$(if $(LANES),LANES=$(LANES))" \
	  $(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json $(TOOLS_DIR)/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001|OUT-012" $(SYNTH_DIR)/synth.log || true
	python3 $(FLOW_DIR)/cell_count.py --netlist $(SYNTH_NETLIST) --lib $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) | tee $(SYNTH_DIR)/cell_count.txt

# Reference for the equivalence check, with the scan outputs taken off
synth-ref: $(SYNTH_NETLIST)
	cd $(PROJECT_ROOT) && $(SYNTH_EXE) ref --top cabac $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)) \
	  $(addprefix -I ,$(RTL_INCLUDES)) $(if $(LANES),-G LANES=$(LANES)) --remove-port scan_out \
	  --findings $(SYNTH_DIR)/ref.findings -o $(SYNTH_DIR)/ref.v $(RTL_FILES)

# The flow's OpenROAD scripts run on the layout tool
ORFS_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE)

# Four-state simulation on poppy, for the bench and the unit benches
FOUR_STATE_SIM ?= poppy sim -f {files} --top {top} --timescale {timescale}
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# Repair options of the layout tool that keep the kit-update ECO small. Before detailed routing its
# setup repair resizes cells on paths that met as well (RSZ-9969), unless -few_cells is given, and its
# hold repair pads ends that meet the margin narrowly (RSZ-9495), unless -hold_missed_only is given.
ECO_SETUP_REPAIR_ARGS = -few_cells
ECO_HOLD_REPAIR_ARGS = -hold_missed_only

# The symmetric-MVD change keeps the frozen placement and clock tree, so its repairs also move no cell and
# take no last-gasp step, which may change the clock tree. Without -hold_missed_only, hold repair on the
# extracted block padded 72 ends that met the margin and touched about 800 cells (RSZ-9495).
SMVD_SETUP_REPAIR_ARGS = -few_cells -skip_cell_moves -skip_last_gasp
SMVD_HOLD_REPAIR_ARGS = -hold_missed_only -skip_cell_moves

# Nets that the speed grade's route repair takes up are routed again ahead of all others with this option of the
# layout tool's router. Without it they are only routed again.
export ROUTE_REPAIR_PRIORITY = -first_nets
