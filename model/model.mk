# Reference model and test cases

PYTHON ?= python3

.PHONY: model-test
model-test:
	$(PYTHON) -m unittest discover -v -s model/tests -t .
