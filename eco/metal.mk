# Metal-only change model and cases

PYTHON ?= python3
METAL_ECO_BUILD := build/metal_eco
METAL_ECO_SRC := $(METAL_ECO_BUILD)/src
METAL_ECO_MODEL ?= model
METAL_ECO_PATCHES := eco/metal/model.patch eco/metal/cases.patch

# Folders that take the flag's cases, and the bench runs that use none of them
METAL_ECO_CASES := mvd_syntax slices short_a short_b
METAL_ECO_CLEAN_RUNS := workload cu_layout snapshot random_order shared_word
METAL_ECO_BENCH_DESIGN ?= design_cabac_1ghz.json

.PHONY: metal-eco-model metal-eco-apply-test metal-eco-model-test metal-eco-cases metal-eco-cases-test \
  metal-eco-bench-release

# Copy the released model and apply the patches, refusing a reject, an offset or fuzz
metal-eco-model:
	rm -rf $(METAL_ECO_SRC)/model
	mkdir -p $(METAL_ECO_SRC)
	cp -r $(METAL_ECO_MODEL) $(METAL_ECO_SRC)/model
	find $(METAL_ECO_SRC)/model -name __pycache__ -prune -exec rm -rf {} +
	@set -e; for file in $(METAL_ECO_PATCHES); do \
	  echo "metal-eco-model: applying $$file"; \
	  output=$$(patch -p1 -F0 --batch --forward --dry-run -d $(METAL_ECO_SRC) < $$file 2>&1) \
	    || { echo "$$output"; echo "metal-eco-model: $$file does not apply"; exit 1; }; \
	  if echo "$$output" | grep -Ei "offset|fuzz|reject|fail|reversed|malformed|garbage"; then \
	    echo "metal-eco-model: $$file applies only with an offset or fuzz"; exit 1; fi; \
	  patch -p1 -F0 --batch --forward --no-backup-if-mismatch -d $(METAL_ECO_SRC) < $$file; \
	done

# Shift one patched file by a line and change a line that a hunk reads in a second copy, and require the patches
# to be refused on both
METAL_ECO_BAD = $(METAL_ECO_BUILD)/bad
metal-eco-apply-test:
	rm -rf $(METAL_ECO_BAD)
	mkdir -p $(METAL_ECO_BAD)
	cp -r model $(METAL_ECO_BAD)/shifted
	sed -i '1s/^/\n/' $(METAL_ECO_BAD)/shifted/formats.py
	cp -r model $(METAL_ECO_BAD)/changed
	sed -i 's/lists = 2 if self.inter_pred_idc == PRED_BI else 1/lists = 1 + (self.inter_pred_idc == PRED_BI)/' \
	  $(METAL_ECO_BAD)/changed/formats.py
	@for pair in shifted:"applies only with an offset" changed:"does not apply"; do \
	  copy=$${pair%%:*}; message=$${pair#*:}; \
	  if $(MAKE) --no-print-directory metal-eco-model METAL_ECO_MODEL=$(METAL_ECO_BAD)/$$copy \
	    METAL_ECO_SRC=$(METAL_ECO_BAD)/$$copy-src > $(METAL_ECO_BAD)/$$copy.log 2>&1; then \
	    echo "metal-eco-apply-test: the patches applied to the $$copy model"; exit 1; fi; \
	  grep -F "$$message" $(METAL_ECO_BAD)/$$copy.log || { echo "metal-eco-apply-test: no '$$message' for the $$copy model"; exit 1; }; \
	done; \
	echo "metal-eco-apply-test: both broken copies of the model are refused"

# Run the patched model's tests over the patched case folders
metal-eco-model-test: metal-eco-cases
	cd $(METAL_ECO_SRC) && $(PYTHON) -m unittest discover -v -s model/tests -t .

# Write the flag's cases into a copy of every case folder, and every case again with the flag clear
metal-eco-cases: metal-eco-model
	rm -rf $(METAL_ECO_SRC)/tests $(METAL_ECO_BUILD)/clear
	mkdir -p $(METAL_ECO_SRC)/tests
	cp -r tests/cases $(METAL_ECO_SRC)/tests/cases
	cd $(METAL_ECO_SRC) && $(PYTHON) -m model.generate --out tests/cases $(METAL_ECO_CASES)
	cd $(METAL_ECO_SRC) && $(PYTHON) -m model.generate --mvd-l1-zero-clear --out ../clear
	$(PYTHON) eco/metal/compare_cases.py --released tests/cases --patched $(METAL_ECO_SRC)/tests/cases \
	  --clear $(METAL_ECO_BUILD)/clear --flag-cases $(METAL_ECO_CASES)

# Plant three faults in copies of the written folders, and require the comparison to report each
METAL_ECO_PLANTED = $(METAL_ECO_BUILD)/planted
METAL_ECO_PLANTED_FAULTS = "snapshot: expect.hex differs" "short_a: the patched folder equals the released one" \
  "shared_word: written with the flag clear, expect.hex differs"
metal-eco-cases-test: metal-eco-cases
	rm -rf $(METAL_ECO_PLANTED)
	mkdir -p $(METAL_ECO_PLANTED)
	cp -r $(METAL_ECO_SRC)/tests/cases $(METAL_ECO_PLANTED)/cases
	cp -r $(METAL_ECO_BUILD)/clear $(METAL_ECO_PLANTED)/clear
	$(PYTHON) tb/flip_expected_byte.py $(METAL_ECO_PLANTED)/cases/snapshot/expect.hex
	$(PYTHON) tb/flip_expected_byte.py $(METAL_ECO_PLANTED)/clear/shared_word/expect.hex
	rm -rf $(METAL_ECO_PLANTED)/cases/short_a
	cp -r tests/cases/short_a $(METAL_ECO_PLANTED)/cases/short_a
	@output=$$($(PYTHON) eco/metal/compare_cases.py --released tests/cases --patched $(METAL_ECO_PLANTED)/cases \
	  --clear $(METAL_ECO_PLANTED)/clear --flag-cases $(METAL_ECO_CASES) 2>&1); status=$$?; \
	echo "$$output" | grep FAIL; \
	if [ $$status -ne 1 ]; then echo "metal-eco-cases-test: the comparison gave $$status on the planted faults"; exit 1; fi; \
	for fault in $(METAL_ECO_PLANTED_FAULTS); do \
	  echo "$$output" | grep "^FAIL" | grep -qF "$$fault" || { echo "metal-eco-cases-test: no fault '$$fault'"; exit 1; }; \
	done; \
	echo "metal-eco-cases-test: the comparison fails on every planted fault"

# Run the released RTL on the patched folders. Every run of a folder with the flag's cases must fail, and every
# other run must pass.
metal-eco-bench-release: metal-eco-cases
	python3 tb/run_bench.py --design $(METAL_ECO_BENCH_DESIGN) --build $(METAL_ECO_BUILD)/bench_release \
	  --threads $(BENCH_THREADS) --models $(BENCH_MODELS) --extra +cases=$(METAL_ECO_SRC)/tests/cases \
	  $(addprefix --only +case=,$(METAL_ECO_CASES)) --expect-fail
	python3 tb/run_bench.py --design $(METAL_ECO_BENCH_DESIGN) --build $(METAL_ECO_BUILD)/bench_release \
	  --threads $(BENCH_THREADS) --models $(BENCH_MODELS) --extra +cases=$(METAL_ECO_SRC)/tests/cases \
	  $(addprefix --only +case=,$(METAL_ECO_CLEAN_RUNS))
