# Speed grade timing of a routed layout

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# The released ECO layout and the updated kit, each open to another build
SPEED_LAYOUT ?= $(PROJECT_ROOT)/build/cabac_eco/results/asap7/cabac/eco/6_final.odb
SPEED_KIT_DIR ?= $(PROJECT_ROOT)/build/kit_update
SPEED_RCX_RULES ?= $(SPEED_KIT_DIR)/rcx_patterns.rules
SPEED_SDC ?= $(PROJECT_ROOT)/constraints/cabac_1ghz_func.sdc
SPEED_DIR ?= $(PROJECT_ROOT)/build/speed_grade_timing
SPEED_THREADS ?= 4

# A finished extraction of the same layout may stand in for the extraction, read at both corners
SPEED_SPEF ?=

.PHONY: speed-grade-timing speed-grade-timing-clean

# Time each corner in a session of its own, since one session with both corners mixes their clock
# latencies in the port references, then sort the failing ends by class
speed-grade-timing: $(SPEED_DIR)/ss/setup_ends.rpt $(SPEED_DIR)/ff/hold_ends.rpt
	python3 $(FLOW_DIR)/speed_grade_classes.py --dir $(SPEED_DIR) --out $(SPEED_DIR)/classes.txt
	@cat $(SPEED_DIR)/classes.txt

$(SPEED_DIR)/%/setup_ends.rpt $(SPEED_DIR)/%/hold_ends.rpt: $(SPEED_LAYOUT) $(SPEED_SDC) $(FLOW_DIR)/speed_grade_timing.tcl
	@test -f $(SPEED_LAYOUT) || { echo "speed grade: no layout at $(SPEED_LAYOUT)"; exit 1; }
	@test -n "$(SPEED_SPEF)" || test -f $(SPEED_RCX_RULES) || { echo "speed grade: no rules at $(SPEED_RCX_RULES)"; exit 1; }
	@test -n "$(PNR_EXE)" -a -n "$(VIEWS_LIBS_$*)" || { echo "speed grade: run from the top Makefile, which names the layout tool and the libraries"; exit 1; }
	@for lib in $(VIEWS_LIBS_$*); do test -f $$lib || { echo "speed grade: no library $$lib"; exit 1; }; done
	mkdir -p $(SPEED_DIR)/$*
	cd $(SPEED_DIR) && env SPEED_CORNER=$* SPEED_LIBS="$(VIEWS_LIBS_$*)" SPEED_ODB=$(SPEED_LAYOUT) \
	  SPEED_SDC=$(SPEED_SDC) SPEED_SPEF=$(SPEED_SPEF) SPEED_RCX_RULES=$(SPEED_RCX_RULES) SPEED_OUT_DIR=$(SPEED_DIR)/$* \
	  $(PNR_EXE) -exit -no_init -threads $(SPEED_THREADS) $(FLOW_DIR)/speed_grade_timing.tcl \
	  > $(SPEED_DIR)/$*.log 2>&1 || { tail -30 $(SPEED_DIR)/$*.log; exit 1; }
	@grep -E "^speed grade:|^worst slack|^tns" $(SPEED_DIR)/$*.log

speed-grade-timing-clean:
	rm -rf $(SPEED_DIR)

# Hold of the frozen design as the flow's last repair and its final report saw it, end by end against
# sign-off's fast corner
HOLD_BUILD ?= $(FLOW_BUILD)
HOLD_RESULTS = $(HOLD_BUILD)/results/asap7/cabac/base
HOLD_SIGNOFF_FACTS ?= $(PROJECT_ROOT)/build/signoff/cabac/timing/func/FF/sta.tsv
HOLD_DIR ?= $(PROJECT_ROOT)/build/hold_difference
HOLD_ENV = env SLOW_LIB_FILES="$(VIEWS_LIBS_ss)" FAST_LIB_FILES="$(VIEWS_LIBS_ff)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  HOLD_SDC=$(FLOW_SDC) FLOW_DIR=$(FLOW_DIR) FLOW_SHIFT_SDC_FILE=$(FLOW_SHIFT_SDC_FILE) \
  LAYER_PARASITICS_FILE=$(LAYER_PARASITICS_FILE)

.PHONY: hold-difference hold-difference-check

$(HOLD_DIR)/grt/hold_ends_fast.rpt: $(HOLD_RESULTS)/5_1_grt.odb $(FLOW_DIR)/flow_hold_timing.tcl
	mkdir -p $(HOLD_DIR)/grt
	cd $(HOLD_DIR) && $(HOLD_ENV) HOLD_ODB=$< HOLD_PARASITICS=global_route HOLD_OUT_DIR=$(HOLD_DIR)/grt \
	  $(PNR_EXE) -exit -no_init -threads $(SPEED_THREADS) $(FLOW_DIR)/flow_hold_timing.tcl > $(HOLD_DIR)/grt.log 2>&1 \
	  || { tail -30 $(HOLD_DIR)/grt.log; exit 1; }

$(HOLD_DIR)/final/hold_ends_fast.rpt: $(HOLD_RESULTS)/6_final.odb $(HOLD_RESULTS)/6_final.spef $(FLOW_DIR)/flow_hold_timing.tcl
	mkdir -p $(HOLD_DIR)/final
	cd $(HOLD_DIR) && $(HOLD_ENV) HOLD_ODB=$< HOLD_PARASITICS=$(HOLD_RESULTS)/6_final.spef HOLD_OUT_DIR=$(HOLD_DIR)/final \
	  $(PNR_EXE) -exit -no_init -threads $(SPEED_THREADS) $(FLOW_DIR)/flow_hold_timing.tcl > $(HOLD_DIR)/final.log 2>&1 \
	  || { tail -30 $(HOLD_DIR)/final.log; exit 1; }

$(HOLD_DIR)/grt/hold_ends_fast.rpt $(HOLD_DIR)/final/hold_ends_fast.rpt: | hold-difference-check

hold-difference-check:
	@test -n "$(PNR_EXE)" -a -n "$(VIEWS_LIBS_ss)" -a -n "$(VIEWS_LIBS_ff)" || { echo "hold difference: run from the top Makefile, which names the layout tool and the libraries"; exit 1; }

hold-difference: $(HOLD_DIR)/grt/hold_ends_fast.rpt $(HOLD_DIR)/final/hold_ends_fast.rpt
	@test -f $(HOLD_SIGNOFF_FACTS) || { echo "hold difference: no sign-off facts at $(HOLD_SIGNOFF_FACTS)"; exit 1; }
	python3 $(FLOW_DIR)/hold_difference.py --signoff $(HOLD_SIGNOFF_FACTS) \
	  --estimate grt $(HOLD_DIR)/grt/hold_ends_fast.rpt --estimate final $(HOLD_DIR)/final/hold_ends_fast.rpt \
	  --out $(HOLD_DIR)/difference.txt
