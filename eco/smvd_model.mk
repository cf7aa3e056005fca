# Symmetric-MVD change of the power-recovery revision: model, cases and bench

PYTHON ?= python3
SMVD_MODEL_BUILD := build/smvd
SMVD_MODEL_SRC := $(SMVD_MODEL_BUILD)/src
SMVD_MODEL_BASE ?= model
SMVD_MODEL_PATCHES := eco/smvd/model.patch eco/smvd/cases.patch
SMVD_MODEL_DESIGN := design_cabac_lp_smvd.json

# Folders that take the flag's cases, the bench runs of those folders, and the runs that use none of them
SMVD_MODEL_CASES := workload mvd_syntax slices short_a short_b
SMVD_MODEL_FLAG_RUNS := workload mvd_syntax slices short_a
SMVD_MODEL_CLEAN_RUNS := cu_layout snapshot random_order shared_word

.PHONY: smvd-model smvd-apply-test smvd-model-test smvd-cases smvd-cases-test smvd-bench smvd-bench-clear \
  smvd-bench-release

# Copy the released model and apply the patches, refusing a reject, an offset or fuzz
smvd-model:
	rm -rf $(SMVD_MODEL_SRC)/model
	mkdir -p $(SMVD_MODEL_SRC)
	cp -r $(SMVD_MODEL_BASE) $(SMVD_MODEL_SRC)/model
	find $(SMVD_MODEL_SRC)/model -name __pycache__ -prune -exec rm -rf {} +
	@set -e; for file in $(SMVD_MODEL_PATCHES); do \
	  echo "smvd-model: applying $$file"; \
	  output=$$(patch -p1 -F0 --batch --forward --dry-run -d $(SMVD_MODEL_SRC) < $$file 2>&1) \
	    || { echo "$$output"; echo "smvd-model: $$file does not apply"; exit 1; }; \
	  if echo "$$output" | grep -Ei "offset|fuzz|reject|fail|reversed|malformed|garbage"; then \
	    echo "smvd-model: $$file applies only with an offset or fuzz"; exit 1; fi; \
	  patch -p1 -F0 --batch --forward --no-backup-if-mismatch -d $(SMVD_MODEL_SRC) < $$file; \
	done

# Shift one patched file by a line and change a line that a hunk reads in a second copy, and require the patches
# to be refused on both
SMVD_MODEL_BAD = $(SMVD_MODEL_BUILD)/bad_model
smvd-apply-test:
	rm -rf $(SMVD_MODEL_BAD)
	mkdir -p $(SMVD_MODEL_BAD)
	cp -r model $(SMVD_MODEL_BAD)/shifted
	sed -i '1s/^/\n/' $(SMVD_MODEL_BAD)/shifted/motion.py
	cp -r model $(SMVD_MODEL_BAD)/changed
	sed -i 's/lists = 2 if self.inter_pred_idc == PRED_BI else 1/lists = 1 + (self.inter_pred_idc == PRED_BI)/' \
	  $(SMVD_MODEL_BAD)/changed/formats.py
	@for pair in shifted:"applies only with an offset" changed:"does not apply"; do \
	  copy=$${pair%%:*}; message=$${pair#*:}; \
	  if $(MAKE) --no-print-directory smvd-model SMVD_MODEL_BASE=$(SMVD_MODEL_BAD)/$$copy \
	    SMVD_MODEL_SRC=$(SMVD_MODEL_BAD)/$$copy-src > $(SMVD_MODEL_BAD)/$$copy.log 2>&1; then \
	    echo "smvd-apply-test: the patches applied to the $$copy model"; exit 1; fi; \
	  grep -F "$$message" $(SMVD_MODEL_BAD)/$$copy.log || { echo "smvd-apply-test: no '$$message' for the $$copy model"; exit 1; }; \
	done; \
	echo "smvd-apply-test: both broken copies of the model are refused"

# Run the patched model's tests over the patched case folders
smvd-model-test: smvd-cases
	cd $(SMVD_MODEL_SRC) && $(PYTHON) -m unittest discover -v -s model/tests -t .

# Write the flag's cases into a copy of every case folder, and every case again with the SMVD bits clear
smvd-cases: smvd-model
	rm -rf $(SMVD_MODEL_SRC)/tests $(SMVD_MODEL_BUILD)/clear
	mkdir -p $(SMVD_MODEL_SRC)/tests
	cp -r tests/cases $(SMVD_MODEL_SRC)/tests/cases
	cd $(SMVD_MODEL_SRC) && $(PYTHON) -m model.generate --out tests/cases $(SMVD_MODEL_CASES)
	cd $(SMVD_MODEL_SRC) && $(PYTHON) -m model.generate --smvd-clear --out ../clear
	$(PYTHON) eco/metal/compare_cases.py --released tests/cases --patched $(SMVD_MODEL_SRC)/tests/cases \
	  --clear $(SMVD_MODEL_BUILD)/clear --flag-cases $(SMVD_MODEL_CASES)

# Plant three faults in copies of the written folders, and require the comparison to report each
SMVD_MODEL_PLANTED = $(SMVD_MODEL_BUILD)/planted
SMVD_MODEL_PLANTED_FAULTS = "snapshot: expect.hex differs" "short_b: the patched folder equals the released one" \
  "cu_layout: written with the flag clear, expect.hex differs"
smvd-cases-test: smvd-cases
	rm -rf $(SMVD_MODEL_PLANTED)
	mkdir -p $(SMVD_MODEL_PLANTED)
	cp -r $(SMVD_MODEL_SRC)/tests/cases $(SMVD_MODEL_PLANTED)/cases
	cp -r $(SMVD_MODEL_BUILD)/clear $(SMVD_MODEL_PLANTED)/clear
	$(PYTHON) tb/flip_expected_byte.py $(SMVD_MODEL_PLANTED)/cases/snapshot/expect.hex
	$(PYTHON) tb/flip_expected_byte.py $(SMVD_MODEL_PLANTED)/clear/cu_layout/expect.hex
	rm -rf $(SMVD_MODEL_PLANTED)/cases/short_b
	cp -r tests/cases/short_b $(SMVD_MODEL_PLANTED)/cases/short_b
	@output=$$($(PYTHON) eco/metal/compare_cases.py --released tests/cases --patched $(SMVD_MODEL_PLANTED)/cases \
	  --clear $(SMVD_MODEL_PLANTED)/clear --flag-cases $(SMVD_MODEL_CASES) 2>&1); status=$$?; \
	echo "$$output" | grep FAIL; \
	if [ $$status -ne 1 ]; then echo "smvd-cases-test: the comparison gave $$status on the planted faults"; exit 1; fi; \
	for fault in $(SMVD_MODEL_PLANTED_FAULTS); do \
	  echo "$$output" | grep "^FAIL" | grep -qF "$$fault" || { echo "smvd-cases-test: no fault '$$fault'"; exit 1; }; \
	done; \
	echo "smvd-cases-test: the comparison fails on every planted fault"

# The design file's runs name the case folder in a plusarg, and the bench script turns each run's plusargs into
# the name of its log, so make the folders that the slashes of that path put under the build folder
define smvd_model_log_folders
$(PYTHON) -c 'import json, os, shlex, sys; \
  runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
  names = [",".join(word.lstrip("+") for word in shlex.split(run)) for run in runs]; \
  [os.makedirs(os.path.dirname(os.path.join(sys.argv[2], name.replace("=", "_").replace(",", "__"))), exist_ok=True) \
   for name in names]' $(1) $(2)
endef

# Run the level's twelve bench runs on the patched RTL and the patched folders
smvd-bench: smvd-rtl smvd-cases
	$(call smvd_model_log_folders,$(SMVD_MODEL_DESIGN),$(SMVD_MODEL_BUILD)/bench)
	$(PYTHON) tb/run_bench.py --design $(SMVD_MODEL_DESIGN) --build $(SMVD_MODEL_BUILD)/bench \
	  --threads $(BENCH_THREADS) --models $(BENCH_MODELS)

# Run the patched RTL on the released cases, in which no packet sets bit 93 or bit 63: every run must give
# cabac_lp's bytes
SMVD_MODEL_CLEAR_DESIGN = $(SMVD_MODEL_BUILD)/design_clear.json
smvd-bench-clear: smvd-rtl
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["bench"]["plusargs"] = [" ".join(word for word in run.split() if not word.startswith("+cases=")) \
	                            for run in d["bench"]["plusargs"]]; \
	  d["bench"]["data"] = ["tests/cases"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(SMVD_MODEL_DESIGN) $(SMVD_MODEL_CLEAR_DESIGN)
	$(PYTHON) tb/run_bench.py --design $(SMVD_MODEL_CLEAR_DESIGN) --build $(SMVD_MODEL_BUILD)/bench_clear \
	  --threads $(BENCH_THREADS) --models $(BENCH_MODELS)

# Run cabac_lp's RTL on the patched folders. Every run of a folder with the flag's cases must fail, and every
# other run must pass.
smvd-bench-release: power-recovery-rtl smvd-cases
	$(PYTHON) tb/run_bench.py --design design_cabac_lp.json --build $(SMVD_MODEL_BUILD)/bench_release \
	  --threads $(BENCH_THREADS) --models $(BENCH_MODELS) --extra +cases=$(SMVD_MODEL_SRC)/tests/cases \
	  $(addprefix --only +case=,$(SMVD_MODEL_FLAG_RUNS)) --expect-fail
	$(PYTHON) tb/run_bench.py --design design_cabac_lp.json --build $(SMVD_MODEL_BUILD)/bench_release \
	  --threads $(BENCH_THREADS) --models $(BENCH_MODELS) --extra +cases=$(SMVD_MODEL_SRC)/tests/cases \
	  $(addprefix --only +case=,$(SMVD_MODEL_CLEAN_RUNS))
