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

# Keep the south pins off the core grid's M5 strap pairs. Each pair is two 0.12 um straps 0.072 um apart, the first
# centred 0.3 um inside the core and a pair every 5.4 um, so it covers 0.312 um from 2.4 um on the tall core.
PIN_PLAN_KEEP_OUT ?= M5 2.4 5.4 0.312

.PHONY: pin-plan pin-plan-trial

pin-plan: $(PIN_PLAN)

# Write the pins again whenever the table, the script or the level's die changes
$(PIN_PLAN): $(FLOW_DIR)/pin_plan.py $(PIN_PLAN_INTERFACE) $(FLOW_DIR)/config.mk $(wildcard $(FLOW_DIR)/$(FLOW_LEVEL).mk)
	@test -n "$(PIN_PLAN_DIE)" || { echo "pin-plan: no die, set DIE_AREA or PIN_PLAN_DIE"; exit 1; }
	mkdir -p $(dir $@)
	python3 $(FLOW_DIR)/pin_plan.py --interface $(PIN_PLAN_INTERFACE) --die $(PIN_PLAN_DIE) \
	  $(if $(PIN_PLAN_KEEP_OUT),--keep-out $(PIN_PLAN_KEEP_OUT)) --out $@

# Hand the plan to the flow, whose placement starts again when the plan changes
flow-netlist: $(PIN_PLAN)
FLOW_LEVEL_SCRIPTS_place += $(PIN_PLAN)

# Place the planned pins on the level's floorplan, or on an empty one before the flow has made it, and check them
PIN_PLAN_TRIAL_ODB ?= $(wildcard $(FLOW_RESULTS)/2_floorplan.odb)
PIN_PLAN_NETLIST ?= $(SYNTH_NETLIST)
PIN_PLAN_TRIAL_DEF = $(FLOW_BUILD)/floorplan/pin_plan_trial.def
PIN_PLAN_LEFS = $(foreach vt,$(patsubst %VT,%,$(ASAP7_USE_VT)),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ADDITIONAL_LEFS)

pin-plan-trial: $(PIN_PLAN) $(if $(PIN_PLAN_TRIAL_ODB),,$(PIN_PLAN_NETLIST))
	@test -n "$(PNR_EXE)" || { echo "pin-plan-trial: PNR_EXE is not set, and tools/tools.mk should give it"; exit 1; }
	@echo "pin-plan-trial: placing the pins on $(or $(PIN_PLAN_TRIAL_ODB),an empty floorplan)"
	cd $(FLOW_BUILD)/floorplan && env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TRIAL_ODB="$(PIN_PLAN_TRIAL_ODB)" \
	  TRIAL_LEFS="$(PIN_PLAN_LEFS)" \
	  TRIAL_NETLIST=$(PIN_PLAN_NETLIST) TRIAL_DIE="$(PIN_PLAN_DIE)" TRIAL_CORE="$(PIN_PLAN_CORE)" \
	  TRIAL_PINS=$(PIN_PLAN) TRIAL_DEF=$(PIN_PLAN_TRIAL_DEF) \
	  $(PNR_EXE) -exit -no_init $(FLOW_DIR)/pin_plan_trial.tcl > pin_plan_trial.log 2>&1 \
	  || { tail -20 pin_plan_trial.log; exit 1; }
	python3 $(PROJECT_ROOT)/scripts/check_pin_order.py --interface $(PIN_PLAN_INTERFACE) --def $(PIN_PLAN_TRIAL_DEF) \
	  $(if $(PIN_PLAN_TRIAL_ODB),,--no-grid)
endif
