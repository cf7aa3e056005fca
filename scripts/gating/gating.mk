# Macro clock gating check

GATING_BUILD ?= build/gating
GATING_THREADS ?= 2
GATING_DESIGN ?= $(POWER_RECOVERY_DESIGN)
GATING_RUN ?= +figure
GATING_MODELS = $(wildcard rtl/models/*.sv)
GATING_SCRIPT = python3 scripts/gating/check_gating.py --models $(GATING_MODELS) --threads $(GATING_THREADS)
GATING_CHECK = $(GATING_SCRIPT) --run=$(GATING_RUN)

# Gate held open in the second failing case: the snapshot RAM's, one pin a lane
GATING_OPEN_GATE ?= cabac_ram_256x64.sv:u_gate
GATING_OPEN_PIN ?= u_snapshot.u_store.u_macro.clk

.PHONY: check-gating check-gating-test

# Count each macro clock pin's edges against its port's accesses on the workload
check-gating: power-recovery-rtl
	$(GATING_CHECK) --design $(GATING_DESIGN) --build $(GATING_BUILD)/cabac_lp

# Require the check to fail on the released RTL, whose macros are clocked every cycle, and on a copy of the
# power-recovery RTL with one gate held open, where only that gate's pins may fail
check-gating-test: power-recovery-rtl
	@echo "check-gating-test: released RTL"; \
	output=$$($(GATING_CHECK) --design design.json --build $(GATING_BUILD)/released 2>&1); status=$$?; \
	echo "$$output" | grep -E "^check_gating: (FAIL|built)|^GATING"; \
	if [ $$status -ne 1 ]; then echo "check-gating-test: the check gave $$status on the released RTL"; exit 1; fi; \
	echo "$$output" | grep -Eq "^check_gating: FAIL ([0-9]+) of \1 pins: edges above accesses$$" \
	  || { echo "check-gating-test: not every pin of the released RTL failed on edges above accesses"; exit 1; }; \
	if echo "$$output" | grep -E "^check_gating: FAIL [0-9]+ of [0-9]+ pins:" | grep -vq "edges above accesses$$"; then \
	  echo "check-gating-test: the released RTL failed for another reason too"; exit 1; fi
	@echo "check-gating-test: power-recovery RTL with $(GATING_OPEN_GATE) held open"; \
	output=$$($(GATING_CHECK) --design $(GATING_DESIGN) --build $(GATING_BUILD)/open_gate \
	  --open-gate $(GATING_OPEN_GATE) 2>&1); status=$$?; \
	echo "$$output" | grep -E "^check_gating: (FAIL|built|line .* held open)|^GATING"; \
	if [ $$status -ne 1 ]; then echo "check-gating-test: the check gave $$status with the gate held open"; exit 1; fi; \
	failed=$$(echo "$$output" | grep -E "^check_gating: FAIL [^ ]+: [0-9]+ edges above [0-9]+ accesses$$" | wc -l); \
	open=$$(echo "$$output" | grep -E "^check_gating: FAIL [^ ]+: " | grep -c "\.$(GATING_OPEN_PIN):"); \
	lanes=$$(echo "$$output" | sed -n 's/^check_gating: \([0-9]*\) lanes,.*/\1/p'); \
	if [ "$$failed" -ne "$$lanes" ] || [ "$$open" -ne "$$lanes" ]; then \
	  echo "check-gating-test: $$failed pins failed, $$open of them at $(GATING_OPEN_PIN), against $$lanes lanes"; exit 1; fi; \
	if echo "$$output" | grep -E "^check_gating: FAIL [0-9]+ of [0-9]+ pins:" | grep -vq "edges above accesses$$"; then \
	  echo "check-gating-test: the copy failed for another reason too"; exit 1; fi
	@echo "check-gating-test: PASS the check fails on ungated macros and on one gate held open, and only there"

# Above-flag bank 1 holds CTU columns 32 to 63, so only a row of more than 32 CTUs opens its gate. The workload is
# 4 CTUs wide, and the second picture of cu_layout is 34 wide, which puts each of its five rows into bank 1 twice.
GATING_ABOVE_RUN ?= +case=cu_layout
GATING_ABOVE_PINS ?= u_above_store.u_bank1.*
GATING_ABOVE_CHECK = $(GATING_SCRIPT) --require-edges '$(GATING_ABOVE_PINS)'

.PHONY: check-gating-above check-gating-above-test

# Count every pin on the cu_layout run and require bank 1's gate to open
check-gating-above: power-recovery-rtl
	$(GATING_ABOVE_CHECK) --run=$(GATING_ABOVE_RUN) --design $(GATING_DESIGN) --build $(GATING_BUILD)/cabac_lp_above

# Require the workload run, which never reaches bank 1, to fail on bank 1 alone, and a pin pattern that matches
# nothing to stop the check before it builds
check-gating-above-test: power-recovery-rtl
	@echo "check-gating-above-test: workload run with $(GATING_ABOVE_PINS) required to open"; \
	output=$$($(GATING_ABOVE_CHECK) --run=$(GATING_RUN) --design $(GATING_DESIGN) \
	  --build $(GATING_BUILD)/cabac_lp_above_test 2>&1); status=$$?; \
	echo "$$output" | grep -E "^check_gating: (FAIL|built|required)|^GATING"; \
	if [ $$status -ne 1 ]; then echo "check-gating-above-test: the check gave $$status on the workload run"; exit 1; fi; \
	echo "$$output" | grep -Eq "^check_gating: FAIL 1 of [0-9]+ pins: no edges on a required pin$$" \
	  || { echo "check-gating-above-test: bank 1 did not fail as a required pin without edges"; exit 1; }; \
	if [ $$(echo "$$output" | grep -Ec "^check_gating: FAIL [0-9]+ of [0-9]+ pins:") -ne 1 ] \
	  || [ $$(echo "$$output" | grep -Ec "^check_gating: FAIL [^ ]+: ") -ne 1 ] \
	  || ! echo "$$output" | grep -Eq "^check_gating: FAIL u_above_store\.u_bank1\.u_macro\.clk: no edges"; then \
	  echo "check-gating-above-test: the workload run failed on more than bank 1's clock pin"; exit 1; fi
	@echo "check-gating-above-test: a pin pattern that matches nothing"; \
	output=$$($(GATING_SCRIPT) --require-edges 'u_above_store.u_bank2.*' --run=$(GATING_RUN) --design $(GATING_DESIGN) \
	  --build $(GATING_BUILD)/cabac_lp_above_test 2>&1); status=$$?; \
	echo "$$output" | grep -E "^check_gating: |^GATING"; \
	if [ $$status -ne 2 ] || ! echo "$$output" | grep -q "matches no macro clock pin"; then \
	  echo "check-gating-above-test: the check gave $$status on a pattern that matches nothing"; exit 1; fi
	@echo "check-gating-above-test: PASS the requirement fails where bank 1 is never opened, and on a pattern of no pin"

# Symmetric-MVD level on its own RTL and cases. Set GATING_SMVD_DESIGN and GATING_SMVD_NEEDS to run the target on
# another level's design file.
GATING_SMVD_DESIGN ?= design_cabac_lp_smvd.json
GATING_SMVD_NEEDS ?= smvd-rtl smvd-cases

.PHONY: check-gating-smvd

check-gating-smvd: $(GATING_SMVD_NEEDS)
	$(GATING_CHECK) --design $(GATING_SMVD_DESIGN) --build $(GATING_BUILD)/cabac_lp_smvd

# Every macro clock pin of a laid-out netlist on a strong gate of its own, whose test enable reaches scan_en
MACRO_GATES_NETLIST ?= $(FLOW_RESULTS)/6_final.v
MACRO_GATES_CHECK = python3 scripts/gating/check_macro_gates.py --gate 'ICGx8DC_*'
MACRO_GATES_CASES = tests/cases/macro_gates

.PHONY: check-macro-gates check-macro-gates-test

check-macro-gates:
	$(MACRO_GATES_CHECK) --netlist $(MACRO_GATES_NETLIST) --expect 38

# The clean case must pass, and each broken copy must fail on its own fault alone
check-macro-gates-test:
	@$(MACRO_GATES_CHECK) --netlist $(MACRO_GATES_CASES)/good.v --expect 3 | tail -1 | grep "^MACRO GATES PASS" \
	  || { echo "check-macro-gates-test: the clean case did not pass"; exit 1; }
	@for case in "bypassed:rclk: driven by BUFx12f" "weak:is ICGx1_ASAP7_75t_R, not" "inverted_test_enable:test enable comes from not scan_en"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  output=$$($(MACRO_GATES_CHECK) --netlist $(MACRO_GATES_CASES)/$$name.v --expect 3); status=$$?; \
	  echo "$$output" | grep "FAIL"; \
	  if [ $$status -ne 1 ] || [ $$(echo "$$output" | grep -c "^check_macro_gates: FAIL") -ne 1 ] \
	    || ! echo "$$output" | grep -q "$$message"; then \
	    echo "check-macro-gates-test: the $$name case did not fail on its fault alone"; exit 1; fi; \
	done
	@echo "check-macro-gates-test: PASS the check fails on a bypassed gate, a weak gate and an inverted test enable"
