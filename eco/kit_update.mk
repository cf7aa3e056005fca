# Kit update and the ECO's own checks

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

# Banned instances, by default in the signed-off layout
KIT_CHECK_RESULTS = $(FLOW_BUILD)/results/asap7/cabac/base
BANNED_CHECK_NETLIST ?= $(KIT_CHECK_RESULTS)/6_final.v
BANNED_CHECK_DEF ?= $(KIT_CHECK_RESULTS)/6_final.def
BANNED_CHECK = python3 $(PROJECT_ROOT)/scripts/check_banned_cells.py --banned $(KIT_UPDATE_DIR)/banned_cells.txt

.PHONY: check-banned-cells check-banned-cells-test check-macros check-macros-test
check-banned-cells: $(KIT_UPDATE_DIR)/banned_cells.txt
	$(BANNED_CHECK) --netlist $(BANNED_CHECK_NETLIST) --def $(BANNED_CHECK_DEF)

# Macros of the ECO's layout against the signed-off one. The ECO's DEF has no default, so that the
# check never compares a layout with itself.
MACRO_START_DEF ?= $(KIT_CHECK_RESULTS)/6_final.def
MACRO_CHECK_DEF ?=
MACRO_CHECK = python3 $(PROJECT_ROOT)/scripts/check_macros.py --lef $(ADDITIONAL_LEFS)
check-macros:
	@test -n "$(MACRO_CHECK_DEF)" || { echo "check-macros: give the ECO's layout as MACRO_CHECK_DEF"; exit 1; }
	$(MACRO_CHECK) --start $(MACRO_START_DEF) --eco $(MACRO_CHECK_DEF)

# Both checks, shown failing on small broken inputs
BANNED_BAD = $(PROJECT_ROOT)/tests/cases/eco_banned_cells
BANNED_BAD_FAULTS = "netlist: aoi_four_input AOI22xp5_ASAP7_75t_R 2" "netlist: slvt_below_unit INVxp33_ASAP7_75t_SL 1" \
  "def: aoi_four_input AOI31xp33_ASAP7_75t_L 1" "def: slvt_below_unit total 1" \
  "FAIL 3 banned instances in the netlist and 4 in the DEF"
check-banned-cells-test: $(KIT_UPDATE_DIR)/banned_cells.txt
	@output=$$($(BANNED_CHECK) --netlist $(BANNED_BAD)/cabac.v --def $(BANNED_BAD)/cabac.def 2>&1); status=$$?; \
	echo "$$output" | grep -v " 0$$"; \
	if [ $$status -ne 1 ]; then echo "check-banned-cells-test: the check gave $$status on the broken netlist"; exit 1; fi; \
	for fault in $(BANNED_BAD_FAULTS); do \
	  echo "$$output" | grep -qF "check_banned_cells: $$fault" || { echo "check-banned-cells-test: no line '$$fault'"; exit 1; }; \
	done; \
	echo "check-banned-cells-test: the broken netlist and DEF fail on every planted cell"

MACROS_BAD = $(PROJECT_ROOT)/tests/cases/eco_macros_moved
MACROS_BAD_FAULTS = "u_byte_fifo.u_buffer.u_macro moved from (198.336, 90.24) to (198.336, 90.241)" \
  "u_bank_a.u_macro turned from FN to N" "u_snapshot.u_store.u_macro (fakeram_256x64) is missing" \
  "u_spare_store.u_macro (fakeram7_256x32) is new" "FAIL 4 of 7 macros"
check-macros-test:
	@output=$$($(MACRO_CHECK) --start $(MACROS_BAD)/start.def --eco $(MACROS_BAD)/eco.def 2>&1); status=$$?; \
	echo "$$output" | grep -E "FAIL|note"; \
	if [ $$status -ne 1 ]; then echo "check-macros-test: the check gave $$status on the broken layout"; exit 1; fi; \
	for fault in $(MACROS_BAD_FAULTS); do \
	  echo "$$output" | grep "FAIL" | grep -qF "$$fault" || { echo "check-macros-test: no fault '$$fault'"; exit 1; }; \
	done; \
	if echo "$$output" | grep "FAIL" | grep -qF "u_bin_queue"; then \
	  echo "check-macros-test: the macro that only lost its FIXED status failed"; exit 1; fi; \
	echo "check-macros-test: the broken layout fails on every planted fault"
