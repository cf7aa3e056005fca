# Netlist patch of the symmetric-MVD change, from the routed power-recovery netlist to the changed synthesis

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../flow/config.mk

SMVD_PATCH_BASE ?= $(PROJECT_ROOT)/build/cabac_lp/results/asap7/cabac/base/6_final.v
SMVD_PATCH_NEW ?= $(PROJECT_ROOT)/build/cabac_lp_smvd/synth/cabac.v
SMVD_PATCH_DIR ?= $(PROJECT_ROOT)/build/cabac_lp_smvd/patch
SMVD_PATCH_TEST_DIR ?= $(PROJECT_ROOT)/build/cabac_lp_smvd/patch_test
SMVD_PATCH_LIBS = $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)
SMVD_PATCH_SCRIPT = $(PROJECT_ROOT)/eco/smvd/patch_netlist.py
SMVD_PATCH_RUN = python3 $(SMVD_PATCH_SCRIPT) --base $(SMVD_PATCH_BASE) --new $(SMVD_PATCH_NEW) --liberty $(SMVD_PATCH_LIBS)

.PHONY: smvd-patch smvd-patch-inputs smvd-patch-test

smvd-patch-inputs:
	@test -f $(SMVD_PATCH_BASE) || { echo "smvd-patch: no base netlist $(SMVD_PATCH_BASE); run make FLOW_LEVEL=cabac_lp flow-final"; exit 1; }
	@test -f $(SMVD_PATCH_NEW) || { echo "smvd-patch: no new netlist $(SMVD_PATCH_NEW); run make smvd-synth"; exit 1; }

# Patch and its report, written only when the patched base proves equal to the new netlist
smvd-patch: smvd-patch-inputs
	@mkdir -p $(SMVD_PATCH_DIR)
	rm -f $(SMVD_PATCH_DIR)/patch.json $(SMVD_PATCH_DIR)/report.txt
	{ $(SMVD_PATCH_RUN) --out $(SMVD_PATCH_DIR) 2>&1; echo $$? > $(SMVD_PATCH_DIR)/status; } | tee $(SMVD_PATCH_DIR)/patch.log
	@exit $$(cat $(SMVD_PATCH_DIR)/status)

# Cut the cones at nets whose names match, without proof, and require the self-check to fail on binarizer points
smvd-patch-test: smvd-patch-inputs
	@rm -rf $(SMVD_PATCH_TEST_DIR)
	@mkdir -p $(SMVD_PATCH_TEST_DIR)
	@echo "smvd-patch-test: patching with cuts at matching net names"
	@$(SMVD_PATCH_RUN) --out $(SMVD_PATCH_TEST_DIR) --trust-net-names > $(SMVD_PATCH_TEST_DIR)/patch.log 2>&1; \
	status=$$?; \
	grep -E "names match|cones copied|FAIL" $(SMVD_PATCH_TEST_DIR)/patch.log; \
	grep -E "self-check: .*(active_mask|mvds_owed).* (differs|is undecided)" $(SMVD_PATCH_TEST_DIR)/patch.log | head -6; \
	if [ $$status -ne 1 ]; then echo "smvd-patch-test: FAIL the script gave $$status, not 1"; exit 1; fi; \
	if [ -e $(SMVD_PATCH_TEST_DIR)/patch.json ]; then echo "smvd-patch-test: FAIL a patch was written"; exit 1; fi; \
	grep -q "FAIL self-check" $(SMVD_PATCH_TEST_DIR)/patch.log \
	  || { echo "smvd-patch-test: FAIL the script stopped before its self-check"; exit 1; }; \
	grep -Eq "self-check: gen_lanes\[[0-3]\]\.u_lane\.u_binarizer\.(active_mask|mvds_owed)\[[0-9]+\][^ ]* differs" \
	  $(SMVD_PATCH_TEST_DIR)/patch.log || { echo "smvd-patch-test: FAIL no mask or MVD count bit named among the differences"; exit 1; }; \
	echo "smvd-patch-test: PASS the self-check refuses cuts at matching net names"
