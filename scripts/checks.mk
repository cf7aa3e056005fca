# Scan shift and four-state reset checks

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../flow/config.mk

CHECKS_DIR := $(PROJECT_ROOT)/scripts
CHECKS_BUILD ?= $(PROJECT_ROOT)/build/scansim
CHECK_THREADS ?= 2
FOUR_STATE_DESIGN ?= design.json
CHECK_MODELS = $(wildcard $(PROJECT_ROOT)/rtl/models/*.sv)

# Placed design and its chain list, as the flow leaves them
SCAN_ODB ?= $(FLOW_BUILD)/results/asap7/cabac/base/3_place.odb
SCAN_CHAINS ?= $(SCAN_CHAIN_FILE)
SCAN_NETLIST = $(CHECKS_BUILD)/cabac_placed.v
SCAN_CELL_LIBS = $(foreach vt,$(ASAP7_USE_VT),$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))

# Flop whose follower is fed past it in the broken copy
SCAN_BYPASS ?= 3:800

# RTL line removed in the broken copy; it leaves the link skid count, and so both readies, unknown
FOUR_STATE_FAULT ?= rtl/cabac_link_channel.sv:skid_count <= 2

.PHONY: scan-netlist scan-shift scan-shift-fault four-state four-state-fault

scan-netlist: $(SCAN_NETLIST)

$(SCAN_NETLIST): $(SCAN_ODB) $(CHECKS_DIR)/scan_shift/write_netlist.tcl
	@test -n "$(PNR_EXE)" || { echo "scan-shift: PNR_EXE is not set, and tools/tools.mk should give it"; exit 1; }
	mkdir -p $(CHECKS_BUILD)
	cd $(CHECKS_BUILD) && env NETLIST_ODB=$(SCAN_ODB) NETLIST_OUT=$@.part \
	  $(PNR_EXE) -exit -no_init $(CHECKS_DIR)/scan_shift/write_netlist.tcl > $(CHECKS_BUILD)/netlist.log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/netlist.log; exit 1; }
	mv $@.part $@

# Stop on a missing database. The rule is a pattern so that a stage's own rule for the same file (the ECO's or the
# metal-only change's final database) takes precedence and no recipe is overridden.
$(dir $(SCAN_ODB))%.odb:
	@echo "scan-shift: no placed database $@; run the flow through placement first"; exit 1

# Both drivers take the simulator's command with {files}, {top} and {timescale} in it
SCAN_SHIFT_RUN = python3 $(CHECKS_DIR)/scan_shift/run_scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
  --libraries $(SCAN_CELL_LIBS) --models $(CHECK_MODELS) --simulator '$(FOUR_STATE_SIM)' --threads $(CHECK_THREADS)
FOUR_STATE_RUN = cd $(PROJECT_ROOT) && python3 $(CHECKS_DIR)/four_state/run_four_state.py --design $(FOUR_STATE_DESIGN) \
  --models $(CHECK_MODELS) --simulator '$(FOUR_STATE_SIM)' --threads $(CHECK_THREADS)

define check_inputs
@test -n "$(FOUR_STATE_SIM)" || { echo "$@: FOUR_STATE_SIM is not set, and tools/tools.mk should give it"; exit 1; }
$(if $(1),@test -f $(SCAN_CHAINS) || { echo "$@: no chain list $(SCAN_CHAINS)"; exit 1; })
endef

# Shift a random pattern through all eight chains of the placed netlist
scan-shift: $(SCAN_NETLIST)
	$(call check_inputs,chains)
	$(SCAN_SHIFT_RUN) --build $(CHECKS_BUILD)/shift

# Bypass one flop in a copy of the netlist, and require that chain alone to fail on its length
scan-shift-fault: $(SCAN_NETLIST)
	$(call check_inputs,chains)
	@chain=$(firstword $(subst :, ,$(SCAN_BYPASS))); \
	output=$$($(SCAN_SHIFT_RUN) --build $(CHECKS_BUILD)/shift_fault --bypass $(SCAN_BYPASS) 2>&1); status=$$?; \
	echo "$$output" | grep -E "^(chain|[0-9]) |FAIL"; \
	if [ $$status -ne 1 ]; then echo "scan-shift-fault: the check gave $$status on the broken chain"; exit 1; fi; \
	echo "$$output" | grep -q "FAIL chain $$chain: scan_out\[$$chain\] repeats scan_in after" \
	  || { echo "scan-shift-fault: chain $$chain did not fail on its length"; exit 1; }; \
	echo "$$output" | grep -q "^SCAN SHIFT FAIL: 1 of 8 chains" \
	  || { echo "scan-shift-fault: other chains failed too"; exit 1; }; \
	echo "scan-shift-fault: the broken chain $$chain fails and the other seven pass"

# Reset in four states, then idle inputs and a short stream
four-state:
	$(call check_inputs)
	$(FOUR_STATE_RUN) --build $(CHECKS_BUILD)/four_state

# Remove one reset in a copy of the RTL, and require both readies to be caught unknown
four-state-fault:
	$(call check_inputs)
	@output=$$($(FOUR_STATE_RUN) --build $(CHECKS_BUILD)/four_state_fault --remove-line '$(FOUR_STATE_FAULT)' 2>&1); \
	status=$$?; \
	echo "$$output" | grep -E "removed|FAIL"; \
	if [ $$status -ne 1 ]; then echo "four-state-fault: the check gave $$status on the broken RTL"; exit 1; fi; \
	for name in cu_ready bin_ready; do \
	  echo "$$output" | grep -q "^FAIL $$name is unknown" || { echo "four-state-fault: $$name was not caught"; exit 1; }; \
	done; \
	echo "four-state-fault: the removed reset leaves cu_ready and bin_ready unknown, and the check fails"
