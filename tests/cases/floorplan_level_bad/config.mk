# Broken level case settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_LEVEL ?= cabac

export DIE_AREA = 0 0 100 50
export CORE_AREA = 2.16 2.16 97.84 47.79
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Leave room above the plan, so that only the level's own density fails it
export PLACE_DENSITY = 0.70

ifneq ($(FLOW_LEVEL),cabac)
include $(FLOW_DIR)/$(FLOW_LEVEL).mk
endif
