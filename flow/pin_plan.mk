# Pin plan of the tall outline

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# Levels whose pins are written from the port table. The other levels keep their own pin placement, and this
# file defines nothing for them.
PIN_PLAN_LEVELS = cabac_tall

ifneq ($(filter $(FLOW_LEVEL),$(PIN_PLAN_LEVELS)),)
PIN_PLAN_DIE ?= $(DIE_AREA)
PIN_PLAN_CORE ?= $(CORE_AREA)
PIN_PLAN = $(FLOW_BUILD)/floorplan/pin_plan.tcl
PIN_PLAN_INTERFACE = $(PROJECT_ROOT)/doc/interface.rst

.PHONY: pin-plan pin-plan-trial

pin-plan: $(PIN_PLAN)

# Write the pins again whenever the table, the script or the level's die changes
$(PIN_PLAN): $(FLOW_DIR)/pin_plan.py $(PIN_PLAN_INTERFACE) $(FLOW_DIR)/config.mk $(wildcard $(FLOW_DIR)/$(FLOW_LEVEL).mk)
	@test -n "$(PIN_PLAN_DIE)" || { echo "pin-plan: no die, set DIE_AREA or PIN_PLAN_DIE"; exit 1; }
	mkdir -p $(dir $@)
	python3 $(FLOW_DIR)/pin_plan.py --interface $(PIN_PLAN_INTERFACE) --die $(PIN_PLAN_DIE) --out $@

# Hand the plan to the flow, whose placement starts again when the plan changes
flow-netlist: $(PIN_PLAN)
FLOW_LEVEL_SCRIPTS_place += $(PIN_PLAN)

# Place the planned pins on an empty floorplan and check their order, ahead of any layout
PIN_PLAN_NETLIST ?= $(SYNTH_NETLIST)
PIN_PLAN_TRIAL_DEF = $(FLOW_BUILD)/floorplan/pin_plan_trial.def
PIN_PLAN_LEFS = $(foreach vt,$(patsubst %VT,%,$(ASAP7_USE_VT)),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ADDITIONAL_LEFS)

pin-plan-trial: $(PIN_PLAN) $(PIN_PLAN_NETLIST)
	@test -n "$(PNR_EXE)" || { echo "pin-plan-trial: PNR_EXE is not set, and tools/tools.mk should give it"; exit 1; }
	cd $(FLOW_BUILD)/floorplan && env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TRIAL_LEFS="$(PIN_PLAN_LEFS)" \
	  TRIAL_NETLIST=$(PIN_PLAN_NETLIST) TRIAL_DIE="$(PIN_PLAN_DIE)" TRIAL_CORE="$(PIN_PLAN_CORE)" \
	  TRIAL_PINS=$(PIN_PLAN) TRIAL_DEF=$(PIN_PLAN_TRIAL_DEF) \
	  $(PNR_EXE) -exit -no_init $(FLOW_DIR)/pin_plan_trial.tcl > pin_plan_trial.log 2>&1 \
	  || { tail -20 pin_plan_trial.log; exit 1; }
	python3 $(PROJECT_ROOT)/scripts/check_pin_order.py --interface $(PIN_PLAN_INTERFACE) --def $(PIN_PLAN_TRIAL_DEF)
endif
