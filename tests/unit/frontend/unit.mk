# Front-end unit bench

FRONTEND_UNIT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FRONTEND_UNIT_ROOT := $(abspath $(FRONTEND_UNIT_DIR)/../../..)
FRONTEND_UNIT_BUILD ?= $(FRONTEND_UNIT_ROOT)/build/frontend/unit
FRONTEND_UNIT_PYTHON ?= python3
FRONTEND_UNIT_VERILATOR ?= verilator
FRONTEND_UNIT_JOBS ?= 2
FRONTEND_UNIT_LANES ?= 4

FRONTEND_UNIT_RTL = models/ICGx1_ASAP7_75t_R.sv cabac_clock_gate.sv cabac_group_fifo.sv cabac_lane_config.sv \
  cabac_motion_binarizer.sv cabac_context_selector.sv cabac_merge_stage.sv

# Cases as lane:seed:pictures:rows:columns:empty:quiet:ready, with empty fields and quiet words as
# fractions and the ready rate of every source and sink in percent
FRONTEND_UNIT_CASES = 0:1:2:4:3:0.1:0.05:100 0:2:2:4:3:0.1:0.05:70 0:3:2:4:3:0.1:0.05:40 \
  0:4:3:5:4:0.0:0.0:100 0:5:2:4:3:0.4:0.3:100 0:6:2:4:3:0.4:0.3:30 0:7:1:7:5:0.1:0.05:90 \
  2:8:2:4:3:0.1:0.05:100 2:9:2:5:3:0.2:0.1:60 2:10:3:3:2:0.1:0.05:25 1:11:2:4:3:0.1:0.05:80

# Committed cases, each lane at full rate and with stalls
FRONTEND_UNIT_COMMITTED = workload cu_layout slices snapshot random_order shared_word mvd_syntax short_a short_b
FRONTEND_UNIT_COMMITTED_READY = 100 60

.PHONY: frontend-unit
frontend-unit:
	mkdir -p $(FRONTEND_UNIT_BUILD)
	@set -e; for lane in 0 1 2; do \
	  echo "frontend-unit: building the bench for lane $$lane"; \
	  $(FRONTEND_UNIT_VERILATOR) --binary --timing -j $(FRONTEND_UNIT_JOBS) -Wall -Wno-PROCASSINIT -Wno-fatal \
	    -GLANE=$$lane -GLANES=$(FRONTEND_UNIT_LANES) --top-module frontend_tb --Mdir $(FRONTEND_UNIT_BUILD)/obj$$lane -o frontend_tb \
	    $(FRONTEND_UNIT_DIR)/frontend_tb.sv $(addprefix $(FRONTEND_UNIT_ROOT)/rtl/,$(FRONTEND_UNIT_RTL)) \
	    > $(FRONTEND_UNIT_BUILD)/build$$lane.log 2>&1 || { tail -20 $(FRONTEND_UNIT_BUILD)/build$$lane.log; exit 1; }; \
	done
	@passed=0; failed=0; \
	for unit_case in $(FRONTEND_UNIT_CASES); do \
	  set -- $$(echo $$unit_case | tr : ' '); \
	  stem=$(FRONTEND_UNIT_BUILD)/lane$$1-seed$$2; \
	  echo "frontend-unit: lane $$1 seed $$2, $$3 pictures of $$4 x $$5 CTUs, ready $$8%"; \
	  $(FRONTEND_UNIT_PYTHON) $(FRONTEND_UNIT_DIR)/generate.py $$stem --lanes $(FRONTEND_UNIT_LANES) --lane $$1 --seed $$2 --pictures $$3 \
	    --rows $$4 --columns $$5 --empty-rate $$6 --quiet-words $$7 || { failed=$$((failed + 1)); continue; }; \
	  if $(FRONTEND_UNIT_BUILD)/obj$$1/frontend_tb +case=$$stem +seed=$$2 +ready=$$8 > $$stem.log 2>&1 \
	    && grep -q "^frontend: PASS" $$stem.log; then \
	    grep "groups, " $$stem.log; passed=$$((passed + 1)); \
	  else \
	    tail -10 $$stem.log; echo "frontend-unit: FAIL lane $$1 seed $$2"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	for name in $(FRONTEND_UNIT_COMMITTED); do \
	  for lane in 0 1 2; do \
	    stem=$(FRONTEND_UNIT_BUILD)/$$name-lane$$lane; \
	    $(FRONTEND_UNIT_PYTHON) $(FRONTEND_UNIT_DIR)/from_case.py $(FRONTEND_UNIT_ROOT)/tests/cases/$$name $$lane $$stem \
	      || { failed=$$((failed + 1)); continue; }; \
	    for ready in $(FRONTEND_UNIT_COMMITTED_READY); do \
	      echo "frontend-unit: case $$name lane $$lane, ready $$ready%"; \
	      if $(FRONTEND_UNIT_BUILD)/obj$$lane/frontend_tb +case=$$stem +seed=$$lane +ready=$$ready > $$stem-$$ready.log 2>&1 \
	        && grep -q "^frontend: PASS" $$stem-$$ready.log; then \
	        grep "groups, " $$stem-$$ready.log; passed=$$((passed + 1)); \
	      else \
	        tail -10 $$stem-$$ready.log; echo "frontend-unit: FAIL case $$name lane $$lane"; failed=$$((failed + 1)); \
	      fi; \
	    done; \
	  done; \
	done; \
	echo "frontend-unit: corrupting one expected group, which the bench must reject"; \
	stem=$(FRONTEND_UNIT_BUILD)/lane0-seed1; \
	rm -rf $$stem-bad; cp -r $$stem $$stem-bad; \
	sed -i '100s/.$$/x/; 100y/0123456789abcdefx/123456789abcdef01/' $$stem-bad/groups.hex; \
	if $(FRONTEND_UNIT_BUILD)/obj0/frontend_tb +case=$$stem-bad +seed=1 +ready=100 > $$stem-bad.log 2>&1; then \
	  echo "frontend-unit: FAIL the bench passed a corrupted case"; failed=$$((failed + 1)); \
	else \
	  grep -m1 "group 99 is" $$stem-bad.log && passed=$$((passed + 1)) || failed=$$((failed + 1)); \
	fi; \
	echo "frontend-unit: publishing the other lanes' progress a column early, which the interlock check must reject"; \
	stem=$(FRONTEND_UNIT_BUILD)/lane2-seed8; \
	if $(FRONTEND_UNIT_BUILD)/obj2/frontend_tb +case=$$stem +seed=8 +ready=100 +publish_ahead > $$stem-ahead.log 2>&1; then \
	  echo "frontend-unit: FAIL the bench passed a lane that read ahead of an earlier row"; failed=$$((failed + 1)); \
	else \
	  grep -m1 "before an earlier row has passed its column" $$stem-ahead.log && passed=$$((passed + 1)) || failed=$$((failed + 1)); \
	fi; \
	echo "frontend-unit: $$passed passed, $$failed failed"; \
	test $$failed = 0
