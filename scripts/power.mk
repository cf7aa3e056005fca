# Power table

POWER_SIGNOFF ?= build/signoff/cabac_eco
POWER_LIMITS ?= signoff/cabac.limits.toml
POWER_TABLE ?= build/power_table/$(notdir $(firstword $(POWER_SIGNOFF)))$(if $(word 2,$(POWER_SIGNOFF)),_to_$(notdir $(word 2,$(POWER_SIGNOFF)))).rst
POWER_TABLE_ARGS ?= --instances
POWER_TABLE_RUN = python3 scripts/power_table.py

# Clean case before and after a change, and the folder that the faults are planted in
POWER_TEST_CASE ?= tests/cases/power_table
POWER_TEST_BASE ?= $(POWER_TEST_CASE)/before
POWER_TEST_LIMITS ?= signoff/cabac.limits.toml
POWER_TEST_DIR = build/power_table_test

.PHONY: power-table power-table-test

# Tabulate one sign-off folder, or two as before and after (POWER_SIGNOFF="before after", with POWER_LIMITS one
# file for both or one each)
power-table:
	$(POWER_TABLE_RUN) $(POWER_SIGNOFF) --limits $(POWER_LIMITS) --out $(POWER_TABLE) $(POWER_TABLE_ARGS)

# The clean case must pass alone and against its gated copy, and every planted fault must fail with its own cause
power-table-test:
	@echo "power-table-test: clean case, alone and before and after"; \
	output=$$($(POWER_TABLE_RUN) $(POWER_TEST_CASE)/before --limits $(POWER_TEST_LIMITS) \
	  --out $(POWER_TEST_DIR)/clean.rst 2>&1); status=$$?; \
	echo "$$output" | grep -E "^power_table: (pass|FAIL|PASS)"; \
	if [ $$status -ne 0 ]; then echo "power-table-test: the clean case gave $$status"; exit 1; fi; \
	output=$$($(POWER_TABLE_RUN) $(POWER_TEST_CASE)/before $(POWER_TEST_CASE)/after --limits $(POWER_TEST_LIMITS) \
	  --out $(POWER_TEST_DIR)/saving.rst --instances 2>&1); status=$$?; \
	echo "$$output" | grep -E "^Total|^power_table: (FAIL|PASS)"; \
	if [ $$status -ne 0 ]; then echo "power-table-test: the clean case before and after gave $$status"; exit 1; fi; \
	echo "$$output" | grep -q "^Total  *29.440  *15.786  *13.654  " \
	  || { echo "power-table-test: the total saving is not 13.654 mW (29.440 less 15.786)"; exit 1; }; \
	echo "$$output" | grep -q "^fakeregfile_128x64  *2  *2  *4.754  *1.891  *13.508  *7.783  *5.725$$" \
	  || { echo "power-table-test: the row of fakeregfile_128x64 is not the case's"; exit 1; }
	@echo "power-table-test: planting faults in copies of $(POWER_TEST_BASE)"; \
	rm -rf $(POWER_TEST_DIR)/faults; \
	for fault in macro_row figure group line field json file; do \
	  mkdir -p $(POWER_TEST_DIR)/faults/$$fault/power; \
	  cp $(POWER_TEST_BASE)/report.json $(POWER_TEST_DIR)/faults/$$fault/; \
	  cp $(POWER_TEST_BASE)/power/instances.tsv $(POWER_TEST_DIR)/faults/$$fault/power/; \
	done; \
	cd $(POWER_TEST_DIR)/faults; \
	awk -F'\t' '!done && $$2 ~ /^fakeregfile_128x64$$/ { done = 1; next } { print }' macro_row/power/instances.tsv \
	  > macro_row/power/edited && mv macro_row/power/edited macro_row/power/instances.tsv; \
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["clock_power_mw"]; json.dump(report, open(sys.argv[1], "w"))' figure/report.json; \
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["clock_power_mw"] += 0.5; json.dump(report, open(sys.argv[1], "w"))' group/report.json; \
	sed -i '3s/\t[^\t]*$$//' line/power/instances.tsv; \
	sed -i '4s/\t[^\t]*\t/\tunknown\t/2' field/power/instances.tsv; \
	sed -i '$$d' json/report.json; \
	rm file/power/instances.tsv
	@cd $(POWER_TEST_DIR)/faults; failed=0; \
	for case in "macro_row|FAIL [^ ]* macro rows and charge: .*, [0-9.]* mW apart" \
	  "figure|FAIL report.json has no figure clock_power_mw" \
	  "group|FAIL [^ ]* groups: .*, [0-9.]* mW apart" \
	  "line|FAIL power/instances.tsv:3: cannot parse the line" \
	  "field|FAIL power/instances.tsv:4: cannot parse the figures of" \
	  "json|FAIL report.json:[0-9]*: cannot parse the JSON" \
	  "file|FAIL cannot read power/instances.tsv"; do \
	  fault=$${case%%|*}; expected=$${case#*|}; \
	  output=$$(cd $$fault && python3 $(CURDIR)/scripts/power_table.py . --limits $(abspath $(POWER_TEST_LIMITS)) \
	    --out table.rst 2>&1); status=$$?; \
	  echo "$$fault: $$(echo "$$output" | grep -m1 'FAIL')"; \
	  if [ $$status -ne 1 ]; then echo "power-table-test: $$fault gave $$status, not 1"; failed=1; \
	  elif ! echo "$$output" | grep -q "^power_table: $$expected"; then \
	    echo "power-table-test: $$fault did not fail with '$$expected'"; failed=1; \
	  elif [ -e $$fault/table.rst ]; then echo "power-table-test: $$fault left a table behind"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi
	@echo "power-table-test: the clean case passes and each of the 7 planted faults fails with its cause"
