# Power-recovery RTL: the released RTL with a clock gate on every macro clock pin

POWER_RECOVERY_DIR = $(PROJECT_ROOT)/build/power_recovery
POWER_RECOVERY_PATCH = rtl/power_recovery/rtl.patch
POWER_RECOVERY_DESIGN = design_cabac_lp.json
POWER_RECOVERY_RELEASED := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
POWER_RECOVERY_RTL = $(addprefix $(POWER_RECOVERY_DIR)/,$(POWER_RECOVERY_RELEASED))

.PHONY: power-recovery-rtl power-recovery-rtl-test

power-recovery-rtl: $(POWER_RECOVERY_RTL)

# Copy the released RTL and apply the patch, refusing a reject, an offset or fuzz
$(POWER_RECOVERY_RTL) &: $(POWER_RECOVERY_RELEASED) $(POWER_RECOVERY_PATCH) design.json
	rm -rf $(POWER_RECOVERY_DIR)/new
	mkdir -p $(POWER_RECOVERY_DIR)/new/rtl
	cp $(POWER_RECOVERY_RELEASED) $(POWER_RECOVERY_DIR)/new/rtl/
	@output=$$(patch -p1 -F0 --batch --forward --dry-run -d $(POWER_RECOVERY_DIR)/new < $(POWER_RECOVERY_PATCH) 2>&1) \
	  && ! echo "$$output" | grep -Eq "offset|fuzz|FAILED|Reversed" \
	  || { echo "$$output"; echo "power-recovery-rtl: $(POWER_RECOVERY_PATCH) does not apply cleanly"; exit 1; }
	patch -p1 -F0 --batch --forward --no-backup-if-mismatch -d $(POWER_RECOVERY_DIR)/new < $(POWER_RECOVERY_PATCH)
	rm -rf $(POWER_RECOVERY_DIR)/rtl
	mv $(POWER_RECOVERY_DIR)/new/rtl $(POWER_RECOVERY_DIR)/rtl
	rm -rf $(POWER_RECOVERY_DIR)/new
	@echo "power-recovery-rtl: $(words $(POWER_RECOVERY_RELEASED)) files in $(POWER_RECOVERY_DIR)/rtl"

# Shift the first patched file by a line in a copy and require the patch to refuse it
power-recovery-rtl-test:
	rm -rf $(POWER_RECOVERY_DIR)/shifted
	mkdir -p $(POWER_RECOVERY_DIR)/shifted/rtl
	cp $(POWER_RECOVERY_RELEASED) $(POWER_RECOVERY_DIR)/shifted/rtl/
	file=$$(sed -n 's#^--- a/##p' $(POWER_RECOVERY_PATCH) | head -1); sed -i '1i\\' $(POWER_RECOVERY_DIR)/shifted/$$file
	@if $(MAKE) --no-print-directory power-recovery-rtl POWER_RECOVERY_DIR=$(POWER_RECOVERY_DIR)/shifted/out \
	  POWER_RECOVERY_RELEASED="$(addprefix $(POWER_RECOVERY_DIR)/shifted/,$(POWER_RECOVERY_RELEASED))" > $(POWER_RECOVERY_DIR)/shifted.log 2>&1; then \
	  echo "power-recovery-rtl-test: FAIL the patch applied to a shifted copy"; exit 1; fi
	grep "does not apply cleanly" $(POWER_RECOVERY_DIR)/shifted.log
	@echo "power-recovery-rtl-test: PASS the patch refuses a shifted copy"
