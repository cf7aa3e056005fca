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

# The script on a small pair of netlists whose changed register reads a net that keeps its name in both with
# another function: the patch must copy that register's cone and pass its self-check, and the same run with cuts at
# matching names must fail it
SMVD_PATCH_SMALL = $(PROJECT_ROOT)/tests/cases/smvd_patch_small
SMVD_PATCH_SMALL_RUN = python3 $(SMVD_PATCH_SCRIPT) --base $(SMVD_PATCH_SMALL)/base.v --new $(SMVD_PATCH_SMALL)/new.v \
  --liberty $(SMVD_PATCH_LIBS)
.PHONY: smvd-patch-unit-test
smvd-patch-unit-test:
	@rm -rf $(SMVD_PATCH_TEST_DIR)/small
	@mkdir -p $(SMVD_PATCH_TEST_DIR)/small
	@echo "smvd-patch-unit-test: the small pair, with proved cuts"
	@$(SMVD_PATCH_SMALL_RUN) --out $(SMVD_PATCH_TEST_DIR)/small/good > $(SMVD_PATCH_TEST_DIR)/small/good.log 2>&1 \
	  || { tail -5 $(SMVD_PATCH_TEST_DIR)/small/good.log; echo "smvd-patch-unit-test: FAIL the proved patch failed"; exit 1; }
	@grep -E "self-check: PASS|cells added" $(SMVD_PATCH_TEST_DIR)/small/good.log
	@grep -q "lane 0 binarizer: 1 register changed" $(SMVD_PATCH_TEST_DIR)/small/good.log \
	  || { echo "smvd-patch-unit-test: FAIL the changed register was not found"; exit 1; }
	@echo "smvd-patch-unit-test: the small pair, cut at matching names"
	@$(SMVD_PATCH_SMALL_RUN) --out $(SMVD_PATCH_TEST_DIR)/small/bad --trust-net-names > $(SMVD_PATCH_TEST_DIR)/small/bad.log 2>&1; \
	status=$$?; grep -E "differs|FAIL" $(SMVD_PATCH_TEST_DIR)/small/bad.log; \
	if [ $$status -ne 1 ]; then echo "smvd-patch-unit-test: FAIL the script gave $$status, not 1"; exit 1; fi; \
	if [ -e $(SMVD_PATCH_TEST_DIR)/small/bad/patch.json ]; then echo "smvd-patch-unit-test: FAIL a patch was written"; exit 1; fi; \
	grep -q 'gen_lanes\[0\]\.u_lane\.u_binarizer\.count\[0\]$$_DFF_P_/D differs' $(SMVD_PATCH_TEST_DIR)/small/bad.log \
	  || { echo "smvd-patch-unit-test: FAIL the changed register was not named"; exit 1; }
	@echo "smvd-patch-unit-test: PASS the proved patch passes its self-check and cuts at matching names fail it"
