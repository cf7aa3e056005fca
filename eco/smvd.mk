# Symmetric-MVD change of the power-recovery revision: patched RTL and its synthesis

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../flow/config.mk

SMVD_DIR := $(PROJECT_ROOT)/eco/smvd
SMVD_SRC ?= $(PROJECT_ROOT)/build/smvd/src
SMVD_BUILD ?= $(PROJECT_ROOT)/build/cabac_lp_smvd
SMVD_DESIGN = design_cabac_lp_smvd.json
SMVD_RTL_PATCH = $(SMVD_DIR)/rtl.patch
SMVD_RTL_BASE ?= $(PROJECT_ROOT)/build/power_recovery/rtl

.PHONY: smvd-rtl smvd-rtl-test smvd-synth

# Copy the power-recovery RTL and apply the patch, refusing a reject, an offset or fuzz
smvd-rtl: $(if $(filter $(PROJECT_ROOT)/build/power_recovery/rtl,$(SMVD_RTL_BASE)),power-recovery-rtl)
	rm -rf $(SMVD_SRC)/rtl.new
	mkdir -p $(SMVD_SRC)/rtl.new
	cp -r $(SMVD_RTL_BASE) $(SMVD_SRC)/rtl.new/rtl
	@output=$$(patch -p1 -F0 --batch --forward --dry-run -d $(SMVD_SRC)/rtl.new < $(SMVD_RTL_PATCH) 2>&1) \
	  && ! echo "$$output" | grep -Eq "offset|fuzz|FAILED|Reversed" \
	  || { echo "$$output"; echo "smvd-rtl: $(SMVD_RTL_PATCH) does not apply cleanly"; exit 1; }
	patch -p1 -F0 --batch --forward --no-backup-if-mismatch -d $(SMVD_SRC)/rtl.new < $(SMVD_RTL_PATCH)
	@if [ -d $(SMVD_SRC)/rtl ] && diff -rq $(SMVD_SRC)/rtl.new/rtl $(SMVD_SRC)/rtl > /dev/null; then \
	  rm -rf $(SMVD_SRC)/rtl.new; echo "smvd-rtl: $(SMVD_SRC)/rtl unchanged"; \
	else \
	  rm -rf $(SMVD_SRC)/rtl; mv $(SMVD_SRC)/rtl.new/rtl $(SMVD_SRC)/rtl; rm -rf $(SMVD_SRC)/rtl.new; \
	  echo "smvd-rtl: patched RTL in $(SMVD_SRC)/rtl"; \
	fi

# Shift the first patched file by a line in a copy and require the patch to refuse it
smvd-rtl-test: power-recovery-rtl
	rm -rf $(PROJECT_ROOT)/build/smvd/shifted
	mkdir -p $(PROJECT_ROOT)/build/smvd/shifted
	cp -r $(PROJECT_ROOT)/build/power_recovery/rtl $(PROJECT_ROOT)/build/smvd/shifted/rtl
	file=$$(sed -n 's#^--- a/##p' $(SMVD_RTL_PATCH) | head -1); sed -i '1i\\' $(PROJECT_ROOT)/build/smvd/shifted/$$file
	@if $(MAKE) --no-print-directory smvd-rtl SMVD_RTL_BASE=$(PROJECT_ROOT)/build/smvd/shifted/rtl \
	  SMVD_SRC=$(PROJECT_ROOT)/build/smvd/shifted/out > $(PROJECT_ROOT)/build/smvd/shifted.log 2>&1; then \
	  echo "smvd-rtl-test: FAIL the patch applied to a shifted copy"; exit 1; fi
	grep "does not apply cleanly" $(PROJECT_ROOT)/build/smvd/shifted.log
	@echo "smvd-rtl-test: PASS the patch refuses a shifted copy"

# Synthesis of the patched RTL with the power-recovery revision's settings; sign-off proves the layout equal to it
smvd-synth: smvd-rtl
	+$(MAKE) --no-print-directory synth FLOW_LEVEL=cabac_lp FLOW_BUILD=$(SMVD_BUILD) DESIGN_JSON=$(PROJECT_ROOT)/$(SMVD_DESIGN)
