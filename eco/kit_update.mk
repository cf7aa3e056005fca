# Kit update

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../flow/config.mk

KIT_UPDATE_SCRIPTS := $(PROJECT_ROOT)/eco
KIT_UPDATE_DIR ?= $(PROJECT_ROOT)/build/kit_update
KIT_UPDATE_THREADS ?= 2
KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7

# Layers and factor of the capacitance raise
KIT_UPDATE_LAYERS = M1 M2 M3 M4 M5
KIT_UPDATE_FACTOR = 1.12

KIT_LIBERTY_DIR = $(KIT_PLATFORM)/lib/NLDM
KIT_LIBERTY = $(wildcard $(KIT_LIBERTY_DIR)/asap7sc7p5t_*.lib $(KIT_LIBERTY_DIR)/asap7sc7p5t_*.lib.gz)
KIT_TECH_LEF = $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef

.PHONY: kit-update kit-update-settings
kit-update: $(KIT_UPDATE_DIR)/banned_cells.txt $(KIT_UPDATE_DIR)/layer_rc.tcl $(KIT_UPDATE_DIR)/rcx_patterns.rules

# Rewrite the settings record only when a setting changes, so that make redoes what depends on it
$(KIT_UPDATE_DIR)/settings.txt: kit-update-settings
	@mkdir -p $(KIT_UPDATE_DIR)
	@printf '%s\n' 'KIT_UPDATE_LAYERS=$(KIT_UPDATE_LAYERS)' 'KIT_UPDATE_FACTOR=$(KIT_UPDATE_FACTOR)' \
	  'KIT_PLATFORM=$(KIT_PLATFORM)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KIT_UPDATE_DIR)/banned_cells.txt: $(KIT_LIBERTY) $(KIT_UPDATE_SCRIPTS)/banned_cells.py $(KIT_UPDATE_DIR)/settings.txt
	@test -n "$(KIT_LIBERTY)" || { echo "kit-update: no Liberty in $(KIT_LIBERTY_DIR)"; exit 1; }
	python3 $(KIT_UPDATE_SCRIPTS)/banned_cells.py --liberty-dir $(KIT_LIBERTY_DIR) --lef-dir $(KIT_PLATFORM)/lef \
	  --out $(KIT_UPDATE_DIR) --threads $(KIT_UPDATE_THREADS)

$(KIT_UPDATE_DIR)/layer_rc.tcl: $(KIT_PLATFORM)/setRC.tcl $(FLOW_DIR)/layer_rc.tcl $(KIT_UPDATE_SCRIPTS)/layer_rc.py \
  $(KIT_UPDATE_DIR)/settings.txt
	python3 $(KIT_UPDATE_SCRIPTS)/layer_rc.py --kit $(KIT_PLATFORM)/setRC.tcl --project $(FLOW_DIR)/layer_rc.tcl \
	  --layers $(KIT_UPDATE_LAYERS) --factor $(KIT_UPDATE_FACTOR) --out $@

$(KIT_UPDATE_DIR)/rcx_patterns.rules: $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_TECH_LEF) $(KIT_UPDATE_SCRIPTS)/rcx_rules.py \
  $(KIT_UPDATE_DIR)/settings.txt
	python3 $(KIT_UPDATE_SCRIPTS)/rcx_rules.py --rules $(KIT_PLATFORM)/rcx_patterns.rules --tech-lef $(KIT_TECH_LEF) \
	  --layers $(KIT_UPDATE_LAYERS) --factor $(KIT_UPDATE_FACTOR) --out $@
