# Reference model and test cases

PYTHON ?= python3
MODEL_BUILD := build/model

.PHONY: model-test cases cases-check

model-test:
	$(PYTHON) -m unittest discover -v -s model/tests -t .

cases:
	$(PYTHON) -m model.generate --out tests/cases

# Regenerate every case apart and compare it with the committed files
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) -m model.generate --out $(MODEL_BUILD)/cases
	set -e; for name in $$(ls $(MODEL_BUILD)/cases); do diff -r $(MODEL_BUILD)/cases/$$name tests/cases/$$name; done
	@echo "cases-check: the generator reproduces tests/cases"
