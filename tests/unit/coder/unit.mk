# Coder unit bench
#
# The simulator command comes from tools/tools.mk as the function simulate (file list, top, seed).

CODER_UNIT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CODER_UNIT_ROOT := $(abspath $(CODER_UNIT_DIR)/../../..)
CODER_UNIT_BUILD ?= $(CODER_UNIT_ROOT)/build/coder/unit
CODER_UNIT_PYTHON ?= python3

CODER_UNIT_RTL = models/ICGx1_ASAP7_75t_R.sv models/fakeregfile_128x64.sv models/fakeram_256x64.sv \
  cabac_clock_gate.sv cabac_regfile_128x64.sv cabac_ram_256x64.sv cabac_context_store.sv \
  cabac_low_stage.sv cabac_coder.sv cabac_snapshot.sv cabac_byte_packer.sv

# Cases as lanes:pattern:seed:gap:stall:stagger, with gaps and stalls in percent of cycles and the
# stagger in cycles between the lanes' first groups
CODER_UNIT_CASES = 1:same:1:20:20:0 1:same:2:0:0:0 1:same:3:50:60:0 \
  1:pair:1:20:20:0 1:pair:2:0:0:0 1:pair:3:50:60:0 \
  1:random:1:20:20:0 1:random:2:0:0:0 1:random:3:50:60:0 1:random:4:10:90:0 \
  1:carry:1:20:20:0 1:carry:2:0:0:0 1:carry:3:40:40:0 \
  1:short:1:0:0:0 1:short:2:30:60:0 3:short:3:0:0:0 3:short:4:30:60:200 \
  3:random:11:20:20:0 3:random:12:0:0:0 3:random:13:20:20:6000 3:random:14:20:20:6000 3:random:15:20:20:6000 \
  3:pair:16:10:10:3000 3:carry:17:20:20:6000

.PHONY: coder-unit
coder-unit:
	@test -n "$(value simulate)" || { echo "coder-unit: no simulate function; tools/tools.mk defines it"; exit 1; }
	mkdir -p $(CODER_UNIT_BUILD)
	printf '%s\n' $(addprefix $(CODER_UNIT_ROOT)/rtl/,$(CODER_UNIT_RTL)) $(CODER_UNIT_DIR)/coder_tb.sv \
	  $(CODER_UNIT_DIR)/coder_ring_tb.sv > $(CODER_UNIT_BUILD)/files.f
	@set -e; for unit_case in $(CODER_UNIT_CASES); do \
	  set -- $$(echo $$unit_case | tr : ' '); \
	  lanes=$$1; pattern=$$2; seed=$$3; gap=$$4; stall=$$5; stagger=$$6; \
	  if [ $$lanes = 1 ]; then top=coder_tb; rows=6; else top=coder_ring_tb; rows=12; fi; \
	  if [ $$pattern = short ]; then rows=40; fi; \
	  stem=$(CODER_UNIT_BUILD)/$$pattern-$$lanes-$$seed; \
	  echo "coder-unit: $$pattern seed $$seed, $$lanes lanes, gaps $$gap%, stalls $$stall%, stagger $$stagger"; \
	  $(CODER_UNIT_PYTHON) $(CODER_UNIT_DIR)/generate.py --pattern $$pattern --seed $$seed --lanes $$lanes \
	    --rows $$rows --stimulus $$stem.stimulus --expected $$stem.expected; \
	  $(call simulate,$(CODER_UNIT_BUILD)/files.f,$$top,$$seed) +stimulus=$$stem.stimulus \
	    +expected=$$stem.expected +gap=$$gap +stall=$$stall +stagger=$$stagger > $$stem.log 2>&1 \
	    || { tail -20 $$stem.log; echo "coder-unit: FAIL $$pattern seed $$seed"; exit 1; }; \
	  grep "^coder_tb: PASS" $$stem.log; \
	done
	@echo "coder-unit: PASS"
