# Metal-only change of the speed grade: ph_mvd_l1_zero_flag on the spare cells of cabac_1ghz

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../flow/config.mk

METAL_LAYOUT_DIR := $(PROJECT_ROOT)/eco/metal
METAL_LAYOUT_SRC ?= $(PROJECT_ROOT)/build/metal_eco/src
METAL_LAYOUT_BUILD ?= $(PROJECT_ROOT)/build/cabac_1ghz_metal_eco
METAL_LAYOUT_VARIANT = metal_eco
METAL_LAYOUT_RESULTS = $(METAL_LAYOUT_BUILD)/results/asap7/cabac/$(METAL_LAYOUT_VARIANT)
METAL_LAYOUT_LOGS = $(METAL_LAYOUT_BUILD)/logs/asap7/cabac/$(METAL_LAYOUT_VARIANT)
METAL_LAYOUT_SUMS = $(METAL_LAYOUT_BUILD)/sums
METAL_LAYOUT_DESIGN = design_cabac_1ghz_metal_eco.json
METAL_LAYOUT_THREADS ?= 4

# The base: the speed grade's routed database, with its spare cells
METAL_LAYOUT_BASE ?= $(PROJECT_ROOT)/build/cabac_1ghz/results/asap7/cabac/base

# The changed nets are routed on M2 to M6, so that M7 to M9 keep the base's wires. The speed grade's layout of
# the interlock repair routes every net that could carry the flag's take strobe in lanes 0 and 3 on M6, so a tap on
# it reroutes M6 wires. The spare report still counts the groups that a change keeping M6 to M9 could use.
METAL_LAYOUT_ROUTING_LAYERS ?= M2-M6
METAL_LAYOUT_ROUTE_TOP_LEVEL ?= 6
METAL_LAYOUT_TOP_LEVEL ?= 5

METAL_LAYOUT_LIBS = $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)
METAL_LAYOUT_LEFS = $(IMAGE_LEFS)

.PHONY: metal-eco-doc-image metal-eco-prune-test metal-eco-splice-test metal-eco-rtl metal-eco-bench-clear metal-eco-synth metal-eco-sums metal-eco-layout metal-eco-timing metal-eco-candidates metal-eco-clean \
  metal-eco-design-check metal-eco-design-check-test metal-eco-points-test metal-eco-views spare-report spare-report-test \
  spare-report-upper-test spare-reach spare-reach-test

# Patched copy of the RTL
metal-eco-rtl:
	rm -rf $(METAL_LAYOUT_SRC)/rtl $(METAL_LAYOUT_SRC)/rtl.new
	mkdir -p $(METAL_LAYOUT_SRC)/rtl.new
	cp -r $(PROJECT_ROOT)/rtl $(METAL_LAYOUT_SRC)/rtl.new/
	cd $(METAL_LAYOUT_SRC)/rtl.new && patch -p1 --dry-run --no-backup-if-mismatch -F 0 < $(METAL_LAYOUT_DIR)/rtl.patch > /dev/null \
	  && patch -p1 --no-backup-if-mismatch -F 0 < $(METAL_LAYOUT_DIR)/rtl.patch
	mv $(METAL_LAYOUT_SRC)/rtl.new/rtl $(METAL_LAYOUT_SRC)/rtl
	rmdir $(METAL_LAYOUT_SRC)/rtl.new

# Synthesis of the patched RTL, with the speed grade's settings; sign-off proves the layout equal to it
metal-eco-synth: metal-eco-rtl
	+$(MAKE) --no-print-directory synth FLOW_LEVEL=cabac_1ghz FLOW_BUILD=$(METAL_LAYOUT_BUILD) DESIGN_JSON=$(PROJECT_ROOT)/$(METAL_LAYOUT_DESIGN)

# Write a step's input sums, touched only when their content changes
define metal_layout_sum
@mkdir -p $(METAL_LAYOUT_SUMS)
@md5sum $(2) > $(METAL_LAYOUT_SUMS)/$(1).new
@if cmp -s $(METAL_LAYOUT_SUMS)/$(1).new $(METAL_LAYOUT_SUMS)/$(1).sum; then rm $(METAL_LAYOUT_SUMS)/$(1).new; \
  else mv $(METAL_LAYOUT_SUMS)/$(1).new $(METAL_LAYOUT_SUMS)/$(1).sum; fi
endef

define metal_layout_run
@mkdir -p $(METAL_LAYOUT_RESULTS) $(METAL_LAYOUT_LOGS)
@echo "metal eco: $(1), log $(METAL_LAYOUT_LOGS)/$(2).log"
@cd $(METAL_LAYOUT_BUILD) && $(3) > $(METAL_LAYOUT_LOGS)/$(2).log 2>&1 || { tail -30 $(METAL_LAYOUT_LOGS)/$(2).log; exit 1; }
endef

METAL_LAYOUT_INPUTS_points = $(METAL_LAYOUT_BASE)/6_final.v $(METAL_LAYOUT_DIR)/patch_points.py
METAL_LAYOUT_INPUTS_patch = $(METAL_LAYOUT_BASE)/6_final.odb $(METAL_LAYOUT_DIR)/patch.tcl $(METAL_LAYOUT_DIR)/prune_def.py
METAL_LAYOUT_INPUTS_route = $(METAL_LAYOUT_DIR)/route.tcl $(METAL_LAYOUT_DIR)/splice_def.py
METAL_LAYOUT_INPUTS_final = $(METAL_LAYOUT_DIR)/final.tcl

metal-eco-sums:
	@test -f $(METAL_LAYOUT_BASE)/6_final.odb || { echo "metal eco: no base at $(METAL_LAYOUT_BASE); run make FLOW_LEVEL=cabac_1ghz flow-final"; exit 1; }
	$(call metal_layout_sum,points,$(METAL_LAYOUT_INPUTS_points))
	$(call metal_layout_sum,patch,$(METAL_LAYOUT_INPUTS_patch))
	$(call metal_layout_sum,route,$(METAL_LAYOUT_INPUTS_route))
	$(call metal_layout_sum,final,$(METAL_LAYOUT_INPUTS_final))

# 1. Patch points in the base's routed netlist
$(METAL_LAYOUT_RESULTS)/1_points.tcl: $(METAL_LAYOUT_SUMS)/points.sum
	$(call metal_layout_run,patch points,1_points,python3 $(METAL_LAYOUT_DIR)/patch_points.py \
	  --netlist $(METAL_LAYOUT_BASE)/6_final.v --liberty $(METAL_LAYOUT_LIBS) --out $@)
	@grep -E "cut of|FAIL" $(METAL_LAYOUT_LOGS)/1_points.log

# 2. Spares wired in place of their ties, changed nets unrouted
$(METAL_LAYOUT_RESULTS)/2_patch.def: $(METAL_LAYOUT_RESULTS)/1_points.tcl $(METAL_LAYOUT_SUMS)/patch.sum
	$(call metal_layout_run,patch,2_patch,env METAL_IN_DB=$(METAL_LAYOUT_BASE)/6_final.odb METAL_POINTS=$< \
	  METAL_OUT_NETS=$(METAL_LAYOUT_RESULTS)/2_patch_nets.txt METAL_OUT_PRUNED=$(METAL_LAYOUT_RESULTS)/2_patch_pruned.txt \
	  METAL_OUT_SPARES=$(METAL_LAYOUT_RESULTS)/2_patch_spares.txt \
	  METAL_OUT_DB=$(METAL_LAYOUT_RESULTS)/2_patch.odb METAL_OUT_DEF=$@ METAL_TOP_LEVEL=$(METAL_LAYOUT_ROUTE_TOP_LEVEL) \
	  $(PNR_EXE) -exit -no_init $(METAL_LAYOUT_DIR)/patch.tcl)
	@grep -E "^metal patch: [0-9]+ spares" $(METAL_LAYOUT_LOGS)/2_patch.log
	python3 $(METAL_LAYOUT_DIR)/prune_def.py --def $@ --nets $(METAL_LAYOUT_RESULTS)/2_patch_pruned.txt \
	  --lef $(METAL_LAYOUT_LEFS) --out $(METAL_LAYOUT_RESULTS)/2_prune.def > $(METAL_LAYOUT_LOGS)/2_prune.log 2>&1 \
	  || { tail -5 $(METAL_LAYOUT_LOGS)/2_prune.log; exit 1; }
	@tail -1 $(METAL_LAYOUT_LOGS)/2_prune.log

# 3. Route of the changed nets in a session of their own, spliced into the patched DEF
$(METAL_LAYOUT_RESULTS)/3_splice.def: $(METAL_LAYOUT_RESULTS)/2_patch.def $(METAL_LAYOUT_SUMS)/route.sum
	$(call metal_layout_run,route of the changed nets,3_route,env METAL_LEFS="$(METAL_LAYOUT_LEFS)" \
	  METAL_IN_DEF=$(METAL_LAYOUT_RESULTS)/2_prune.def \
	  METAL_IN_NETS=$(METAL_LAYOUT_RESULTS)/2_patch_nets.txt METAL_ROUTING_LAYERS=$(METAL_LAYOUT_ROUTING_LAYERS) \
	  METAL_OUT_DIR=$(METAL_LAYOUT_RESULTS) METAL_OUT_DEF=$(METAL_LAYOUT_RESULTS)/3_route.def \
	  $(PNR_EXE) -exit -no_init -threads $(METAL_LAYOUT_THREADS) $(METAL_LAYOUT_DIR)/route.tcl)
	@grep -E "^metal route:|Number of violations" $(METAL_LAYOUT_LOGS)/3_route.log | tail -2
	python3 $(METAL_LAYOUT_DIR)/splice_def.py --patched $(METAL_LAYOUT_RESULTS)/2_prune.def --routed $(METAL_LAYOUT_RESULTS)/3_route.def \
	  --nets $(METAL_LAYOUT_RESULTS)/2_patch_nets.txt --out $@

# 4. Database, DEF and netlist of the spliced layout
$(METAL_LAYOUT_RESULTS)/6_final.odb: $(METAL_LAYOUT_RESULTS)/3_splice.def $(METAL_LAYOUT_SUMS)/final.sum
	$(call metal_layout_run,final,6_final,env METAL_LEFS="$(METAL_LAYOUT_LEFS)" METAL_IN_DEF=$< \
	  METAL_OUT_DIR=$(METAL_LAYOUT_RESULTS) $(PNR_EXE) -exit -no_init $(METAL_LAYOUT_DIR)/final.tcl)
	@grep -E "^metal final:" $(METAL_LAYOUT_LOGS)/6_final.log

# GDS by the flow's own merge step, on the ECO's DEF
METAL_LAYOUT_ORFS = $(MAKE) --no-print-directory -C $(METAL_LAYOUT_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_LEVEL=cabac_1ghz WORK_HOME=$(METAL_LAYOUT_BUILD) \
  FLOW_VARIANT=$(METAL_LAYOUT_VARIANT) $(ORFS_TOOL_ARGS)
$(METAL_LAYOUT_RESULTS)/6_final.gds: $(METAL_LAYOUT_RESULTS)/6_final.odb
	rm -f $@
	$(METAL_LAYOUT_ORFS) do-gds > $(METAL_LAYOUT_LOGS)/6_gds.log 2>&1 || { tail -20 $(METAL_LAYOUT_LOGS)/6_gds.log; exit 1; }
	@test -s $@ && echo "metal eco: $@"

metal-eco-layout: metal-eco-sums
	+$(MAKE) --no-print-directory $(METAL_LAYOUT_RESULTS)/6_final.gds

# Setup at SS and hold at FF of the ECO's layout, each corner in a session of its own
metal-eco-timing:
	+$(MAKE) --no-print-directory speed-grade-timing SPEED_LAYOUT=$(METAL_LAYOUT_RESULTS)/6_final.odb \
	  SPEED_DIR=$(METAL_LAYOUT_BUILD)/timing

metal-eco-clean:
	rm -rf $(METAL_LAYOUT_BUILD)/results $(METAL_LAYOUT_BUILD)/logs $(METAL_LAYOUT_SUMS)

# Slack of the ends and nets that the change reaches, in the base's sign-off timing. Under make signoff, which
# gives SIGNOFF_OUT, the speed grade's whole run extracts into its own folder there.
METAL_LAYOUT_BASE_SIGNOFF = $(if $(SIGNOFF_OUT),$(abspath $(SIGNOFF_OUT))/speed_grade/whole,$(PROJECT_ROOT)/build/signoff/cabac_1ghz)
METAL_LAYOUT_BASE_SPEF ?= $(METAL_LAYOUT_BASE_SIGNOFF)/parasitics/SS.spef
metal-eco-candidates: $(METAL_LAYOUT_RESULTS)/1_points.tcl
	@test -f $(METAL_LAYOUT_BASE_SPEF) || { echo "metal eco: no sign-off extraction at $(METAL_LAYOUT_BASE_SPEF)"; exit 1; }
	$(call metal_layout_run,candidate slack,1_candidates,env SLACK_LIBS="$(METAL_LAYOUT_LIBS)" \
	  SLACK_ODB=$(METAL_LAYOUT_BASE)/6_final.odb SLACK_SDC=$(PROJECT_ROOT)/constraints/cabac_1ghz_func.sdc \
	  SLACK_SPEF=$(METAL_LAYOUT_BASE_SPEF) SLACK_POINTS=$< SLACK_OUT=$(METAL_LAYOUT_RESULTS)/1_candidates.txt \
	  $(PNR_EXE) -exit -no_init -threads $(METAL_LAYOUT_THREADS) $(METAL_LAYOUT_DIR)/candidate_slack.tcl)
	@cat $(METAL_LAYOUT_RESULTS)/1_candidates.txt

# The patched RTL on the released cases, in which every settings packet leaves bit 94 clear: every run must give
# release 1.1's bytes
METAL_LAYOUT_CLEAR_DESIGN = $(METAL_LAYOUT_SRC)/../design_clear.json
metal-eco-bench-clear: metal-eco-rtl
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [f.replace("rtl/", sys.argv[2] + "/rtl/", 1) for f in d["files"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' design_cabac_1ghz.json $(METAL_LAYOUT_SRC) $(METAL_LAYOUT_CLEAR_DESIGN)
	python3 tb/run_bench.py --design $(METAL_LAYOUT_CLEAR_DESIGN) --build $(METAL_LAYOUT_SRC)/../bench_clear \
	  --threads $(BENCH_THREADS) --models $(BENCH_MODELS)

# The level's design file must list the patched copy of every released RTL file, and the copy must hold the change
METAL_LAYOUT_RTL_CHANGE = mvd_l1_zero <= config_data[94];
define metal_design_check
cd $(PROJECT_ROOT) && python3 -c 'import json, os, sys; \
  patched = json.load(open(sys.argv[1]))["files"]; released = json.load(open(sys.argv[2]))["files"]; \
  outside = [f for f in patched if os.path.dirname(os.path.abspath(f)) != sys.argv[3] or not os.path.isfile(f)]; \
  names = sorted(map(os.path.basename, patched)) == sorted(map(os.path.basename, released)); \
  good = bool(patched) and names and not outside; verdict = "pass" if good else "FAIL"; \
  print(f"metal eco: {verdict} {sys.argv[1]} lists {len(patched)} RTL files, {len(outside)} outside " \
    f"{sys.argv[3]} or missing, " + ("the same names as " if names else "other names than ") + sys.argv[2]); \
  sys.exit(0 if good else 1)' $(1) design_cabac_1ghz.json $(2) && \
if grep -qF '$(METAL_LAYOUT_RTL_CHANGE)' $(2)/cabac_lane_config.sv; then \
  echo "metal eco: pass the RTL copy holds '$(METAL_LAYOUT_RTL_CHANGE)'"; \
else echo "metal eco: FAIL the RTL copy $(2) holds no '$(METAL_LAYOUT_RTL_CHANGE)'"; exit 1; fi
endef

metal-eco-design-check: metal-eco-rtl
	@$(call metal_design_check,$(METAL_LAYOUT_DESIGN),$(METAL_LAYOUT_SRC)/rtl)

# The check, shown failing on the speed grade's design file, which lists the released RTL, and on a design file
# of a copy without the change
METAL_DESIGN_BAD = $(METAL_LAYOUT_BUILD)/design_check_bad
metal-eco-design-check-test: metal-eco-rtl
	rm -rf $(METAL_DESIGN_BAD)
	mkdir -p $(METAL_DESIGN_BAD)
	cp -r $(METAL_LAYOUT_SRC)/rtl $(METAL_DESIGN_BAD)/rtl
	sed -i '/$(subst [,\[,$(subst ],\],$(METAL_LAYOUT_RTL_CHANGE)))/d' $(METAL_DESIGN_BAD)/rtl/cabac_lane_config.sv
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [f.replace(sys.argv[2], sys.argv[3], 1) for f in d["files"]]; \
	  json.dump(d, open(sys.argv[4], "w"), indent=2)' $(METAL_LAYOUT_DESIGN) build/metal_eco/src/rtl $(METAL_DESIGN_BAD)/rtl \
	  $(METAL_DESIGN_BAD)/design.json
	@output=$$( ($(call metal_design_check,design_cabac_1ghz.json,$(METAL_LAYOUT_SRC)/rtl)) 2>&1); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 0 ]; then echo "metal-eco-design-check-test: the released design file passed"; exit 1; fi; \
	echo "$$output" | grep -q "^metal eco: FAIL design_cabac_1ghz.json lists 27 RTL files, 27 outside" \
	  || { echo "metal-eco-design-check-test: the released RTL files were not found outside the copy"; exit 1; }
	@output=$$( ($(call metal_design_check,$(METAL_DESIGN_BAD)/design.json,$(METAL_DESIGN_BAD)/rtl)) 2>&1); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 0 ]; then echo "metal-eco-design-check-test: the copy without the change passed"; exit 1; fi; \
	echo "$$output" | grep -q "^metal eco: FAIL the RTL copy .* holds no" \
	  || { echo "metal-eco-design-check-test: the copy without the change was not caught"; exit 1; }
	@echo "metal-eco-design-check-test: the released design file and a copy without the change both fail"

# Spare cells of the base, and with SPARE_REPORT_ECO what the change used and rewired. The groups wired above the
# change's top layer are listed, and with SPARE_REPORT_EXPECT_NO_UPPER set any such group fails the report.
SPARE_REPORT = python3 $(METAL_LAYOUT_DIR)/spare_report.py
SPARE_REPORT_BASE ?= $(METAL_LAYOUT_BASE)/6_final.def
SPARE_REPORT_ECO ?=
SPARE_REPORT_EXPECT_NO_UPPER ?=
spare-report:
	$(SPARE_REPORT) --base $(SPARE_REPORT_BASE) $(if $(SPARE_REPORT_ECO),--eco $(SPARE_REPORT_ECO)) \
	  --top-layer $(METAL_LAYOUT_TOP_LEVEL) $(if $(SPARE_REPORT_EXPECT_NO_UPPER),--expect-no-upper)

# The report, shown failing on a change with planted faults and passing on a clean one
SPARE_BAD = $(PROJECT_ROOT)/tests/cases/spare_report_bad
SPARE_BAD_FAULTS = "spare spare_lane0_001_nand2 is used with B still tied" \
  "spare spare_lane1_002_inv0 is used with its output open" "spare spare_core_000_inv0 is wired but not to a lane's change" \
  "1 cells added, 1 removed" "1 cells resized or moved, such as u_logic_b"
spare-report-test:
	@echo "spare-report-test: change with planted faults"; \
	output=$$($(SPARE_REPORT) --base $(SPARE_BAD)/base.def --eco $(SPARE_BAD)/eco.def 2>&1); status=$$?; \
	echo "$$output" | grep FAIL; \
	if [ $$status -ne 1 ]; then echo "spare-report-test: the report gave $$status on the planted faults"; exit 1; fi; \
	for fault in $(SPARE_BAD_FAULTS); do \
	  echo "$$output" | grep -qxF "spare report: FAIL $$fault" || { echo "spare-report-test: no fault '$$fault'"; exit 1; }; \
	done; \
	count=$$(echo "$$output" | grep -c "^spare report: FAIL ."); \
	if [ $$count -ne 5 ]; then echo "spare-report-test: $$count faults reported, 5 planted"; exit 1; fi
	@echo "spare-report-test: clean change"; \
	output=$$($(SPARE_REPORT) --base $(SPARE_BAD)/base.def --eco $(SPARE_BAD)/eco_clean.def 2>&1); status=$$?; \
	echo "$$output" | grep -E "used|changed|PASS|FAIL"; \
	if [ $$status -ne 0 ]; then echo "spare-report-test: the report gave $$status on the clean change"; exit 1; fi; \
	echo "$$output" | grep -q "^spare report: 4 spares used, 8 left" \
	  || { echo "spare-report-test: the clean change did not count 4 spares used and 8 left"; exit 1; }
	@echo "spare-report-test: base alone, and a wired layout given as the base"; \
	output=$$($(SPARE_REPORT) --base $(SPARE_BAD)/base.def 2>&1); status=$$?; \
	echo "$$output" | grep -E "placed cells|PASS|FAIL"; \
	if [ $$status -ne 0 ]; then echo "spare-report-test: the report gave $$status on the base"; exit 1; fi; \
	echo "$$output" | grep -q "^spare report: placed cells 19: logic 4, spares 12 and their 3 tie cells in 3 groups" \
	  || { echo "spare-report-test: the base's cells were not counted as 4 logic, 12 spares and 3 tie cells"; exit 1; }; \
	output=$$($(SPARE_REPORT) --base $(SPARE_BAD)/eco_clean.def 2>&1); status=$$?; \
	echo "$$output" | grep FAIL; \
	if [ $$status -ne 1 ]; then echo "spare-report-test: the report gave $$status on a wired base"; exit 1; fi; \
	echo "$$output" | grep -q "^spare report: FAIL 4 spares of the base are wired already" \
	  || { echo "spare-report-test: the wired base did not fail on its 4 wired spares"; exit 1; }
	@echo "spare-report-test: no group wired above M5, then a tie net on M7 and a scan output on M6"; \
	output=$$($(SPARE_REPORT) --base $(SPARE_BAD)/base.def --expect-no-upper 2>&1); status=$$?; \
	echo "$$output" | grep -E "or above|PASS|FAIL"; \
	if [ $$status -ne 0 ]; then echo "spare-report-test: the report gave $$status on a base wired below M6"; exit 1; fi; \
	output=$$($(SPARE_REPORT) --base $(SPARE_BAD)/base_upper.def --expect-no-upper 2>&1); status=$$?; \
	echo "$$output" | grep -E "or above|FAIL"; \
	if [ $$status -ne 1 ]; then echo "spare-report-test: the report gave $$status on a base wired above M5"; exit 1; fi; \
	echo "$$output" | grep -qxF "spare report: on M6 or above: spare_core_000 (4 left): spare_core_000_low M7" \
	  && echo "$$output" | grep -qxF "spare report: on M6 or above: spare_lane0_001 (4 left): chain_0_2 M6" \
	  && echo "$$output" | grep -q "^spare report: FAIL 2 groups have wiring on M6 or above" \
	  || { echo "spare-report-test: the two groups wired above M5 were not listed and failed"; exit 1; }; \
	if echo "$$output" | grep -q "or above: spare_lane1_002"; then \
	  echo "spare-report-test: spare_lane1_002 was listed for its scan input, which a change does not rewire"; exit 1; fi
	@echo "spare-report-test: the report fails on every planted fault and passes the clean change"

# Spare groups within reach of each lane's motion binarizer and configuration cells in a level's layout. The reach
# is the 20 um hop that the metal-only change's slack was budgeted for. With SPARE_REACH_LEAST a lane with fewer
# groups within reach fails.
SPARE_REACH = python3 $(METAL_LAYOUT_DIR)/spare_reach.py
SPARE_REACH_DEF ?= $(FLOW_RESULTS)/6_final.def
SPARE_REACH_UM ?= 20
SPARE_REACH_LEAST ?= 0
spare-reach:
	$(SPARE_REACH) --def $(SPARE_REACH_DEF) --reach-um $(SPARE_REACH_UM) --least-groups $(SPARE_REACH_LEAST)

# The count, shown failing on a layout whose lane 3 stands beyond every group and on one without lane cells
SPARE_REACH_BAD = $(PROJECT_ROOT)/tests/cases/spare_reach_bad
spare-reach-test:
	@echo "spare-reach-test: lane 3 beyond every group"; \
	output=$$($(SPARE_REACH) --def $(SPARE_REACH_BAD)/placed.def --least-groups 1 2>&1); status=$$?; \
	echo "$$output" | grep -E "groups within reach [0-9]|FAIL"; \
	if [ $$status -ne 1 ]; then echo "spare-reach-test: the count gave $$status with lane 3 out of reach"; exit 1; fi; \
	for line in "lane 0: groups within reach 1, core 1" "lane 1: groups within reach 1, lane1 1" \
	  "lane 2: groups within reach 1, lane2 1" "FAIL lane 3 has 0 spare groups within 20 um of its cells, fewer than 1"; do \
	  echo "$$output" | grep -qxF "spare reach: $$line" || { echo "spare-reach-test: no line '$$line'"; exit 1; }; \
	done; \
	count=$$(echo "$$output" | grep -c "^spare reach: FAIL ."); \
	if [ $$count -ne 1 ]; then echo "spare-reach-test: $$count lanes failed, 1 planted"; exit 1; fi
	@echo "spare-reach-test: a layout without lane cells"; \
	output=$$($(SPARE_REACH) --def $(SPARE_BAD)/base.def 2>&1); status=$$?; \
	echo "$$output"; \
	if [ $$status -ne 1 ]; then echo "spare-reach-test: the count gave $$status without lane cells"; exit 1; fi; \
	echo "$$output" | grep -q "^spare reach: FAIL cannot run: no motion binarizer or configuration cells of lane 0" \
	  || { echo "spare-reach-test: the missing lane cells were not reported"; exit 1; }
	@echo "spare-reach-test: the count fails with a lane out of reach and without lane cells"

# The bar on wiring above the change's top layer, shown failing on the speed grade's routed DEF, in which some tie
# nets and scan outputs reach M6. It reads the whole DEF, so it stays out of CI, which routes nothing.
spare-report-upper-test:
	@test -f $(SPARE_REPORT_BASE) || { echo "spare-report-upper-test: no DEF $(SPARE_REPORT_BASE)"; exit 1; }
	@echo "spare-report-upper-test: $(SPARE_REPORT_BASE) with --expect-no-upper"; \
	output=$$($(SPARE_REPORT) --base $(SPARE_REPORT_BASE) --top-layer $(METAL_LAYOUT_TOP_LEVEL) --expect-no-upper 2>&1); \
	status=$$?; \
	echo "$$output" | grep -E "or above in|left in groups|FAIL"; \
	if [ $$status -ne 1 ]; then echo "spare-report-upper-test: the report gave $$status"; exit 1; fi; \
	listed=$$(echo "$$output" | grep -c "^spare report: on M[0-9]* or above: "); \
	if [ $$listed -eq 0 ] || ! echo "$$output" | grep -q "^spare report: FAIL $$listed groups have wiring on M[0-9]* or above"; then \
	  echo "spare-report-upper-test: the failure does not name the $$listed groups listed"; exit 1; fi
	@echo "spare-report-upper-test: the report fails on the groups wired above the change's top layer"

# The cut check of the patch points, shown failing on the base's routed netlist when one load is left out of
# lane 0's cut. It reads the whole netlist, so it stays out of CI, which routes nothing.
METAL_POINTS_TEST_NETLIST ?= $(METAL_LAYOUT_BASE)/6_final.v
METAL_POINTS_TEST_DIR = $(METAL_LAYOUT_BUILD)/points_test
metal-eco-points-test:
	@test -f $(METAL_POINTS_TEST_NETLIST) || { echo "metal-eco-points-test: no netlist $(METAL_POINTS_TEST_NETLIST)"; exit 1; }
	@mkdir -p $(METAL_POINTS_TEST_DIR); \
	output=$$(python3 $(METAL_LAYOUT_DIR)/patch_points.py --netlist $(METAL_POINTS_TEST_NETLIST) --liberty $(METAL_LAYOUT_LIBS) \
	  --out $(METAL_POINTS_TEST_DIR)/1_points.tcl --test-drop-lane0-load 2>&1); status=$$?; \
	echo "$$output" > $(METAL_POINTS_TEST_DIR)/1_points.log; \
	echo "$$output" | grep -E "instances|without|FAIL"; \
	if [ $$status -ne 1 ]; then echo "metal-eco-points-test: the check gave $$status on the cut without a load"; exit 1; fi; \
	echo "$$output" | grep -qx "patch points: FAIL lane 0: the cut gives a wrong MVD count, bit [0-2]" \
	  || { echo "metal-eco-points-test: lane 0's cut without a load did not fail the simulation"; exit 1; }; \
	echo "metal-eco-points-test: lane 0's cut without one load gives a wrong MVD count, and the check fails"

# Hand-off views of the change's layout, from its own database, with the updated extraction rules and the
# speed grade's functional constraints that its level settings give
METAL_VIEWS_DIR ?= $(PROJECT_ROOT)/build/views_metal_eco
metal-eco-views:
	+$(MAKE) --no-print-directory FLOW_LEVEL=cabac_1ghz views-files views-check VIEWS_RESULTS=$(METAL_LAYOUT_RESULTS) \
	  VIEWS_DIR=$(METAL_VIEWS_DIR)

# Floorplan picture of the change with every spare cell marked, and those that it wired in red
METAL_LAYOUT_IMAGE = $(PROJECT_ROOT)/doc/images/cabac_1ghz_metal_eco_spares.png
metal-eco-doc-image:
	cd $(METAL_LAYOUT_BUILD) && $(KLAYOUT_PYTHON) $(FLOW_DIR)/plan_image.py --def $(METAL_LAYOUT_RESULTS)/6_final.def \
	  --lef $(IMAGE_LEFS) --plan $(PROJECT_ROOT)/build/cabac_1ghz/floorplan/floorplan.json --width 1100 --spares \
	  --used $(METAL_LAYOUT_RESULTS)/2_patch_spares.txt --out $(METAL_LAYOUT_BUILD)/6_final_spares.png \
	  2> $(METAL_LAYOUT_LOGS)/6_final_spares_image.log || { tail -20 $(METAL_LAYOUT_LOGS)/6_final_spares_image.log; exit 1; }
	mkdir -p $(dir $(METAL_LAYOUT_IMAGE))
	python3 $(FLOW_DIR)/image_palette.py $(METAL_LAYOUT_BUILD)/6_final_spares.png $(METAL_LAYOUT_IMAGE) --limit-kb 300

# The pruning, shown failing on a copy of the patched DEF whose pruned nets lost their M6 wires, so that the wires
# left no longer join their pins. Where the patch pruned no net, five nets of the patched DEF with M6 wires between
# cell pins stand in, and the pruning must first keep them whole.
METAL_LAYOUT_PRUNE_BAD = $(METAL_LAYOUT_BUILD)/prune_bad
metal-eco-prune-test:
	@test -s $(METAL_LAYOUT_RESULTS)/2_patch.def || { echo "metal-eco-prune-test: no patched DEF; run make metal-eco-layout"; exit 1; }
	rm -rf $(METAL_LAYOUT_PRUNE_BAD)
	mkdir -p $(METAL_LAYOUT_PRUNE_BAD)
	@if [ -s $(METAL_LAYOUT_RESULTS)/2_patch_pruned.txt ]; then \
	  cp $(METAL_LAYOUT_RESULTS)/2_patch_pruned.txt $(METAL_LAYOUT_PRUNE_BAD)/nets.txt; \
	else \
	  echo "metal-eco-prune-test: the patch pruned no net"; \
	  python3 $(METAL_LAYOUT_DIR)/prune_case.py --def $(METAL_LAYOUT_RESULTS)/2_patch.def --out $(METAL_LAYOUT_PRUNE_BAD)/nets.txt || exit 1; \
	  python3 $(METAL_LAYOUT_DIR)/prune_def.py --def $(METAL_LAYOUT_RESULTS)/2_patch.def --nets $(METAL_LAYOUT_PRUNE_BAD)/nets.txt \
	    --lef $(METAL_LAYOUT_LEFS) --out $(METAL_LAYOUT_PRUNE_BAD)/2_prune_whole.def > $(METAL_LAYOUT_PRUNE_BAD)/whole.log 2>&1 \
	    || { tail -3 $(METAL_LAYOUT_PRUNE_BAD)/whole.log; echo "metal-eco-prune-test: the pruning failed on whole nets"; exit 1; }; \
	  tail -1 $(METAL_LAYOUT_PRUNE_BAD)/whole.log; \
	fi
	awk 'NR == FNR { pruned[$$1] = 1; next } $$1 == "-" { inside = ($$2 in pruned) } \
	  !(inside && $$1 == "NEW" && $$2 == "M6" && $$7 == "(") { print }' \
	  $(METAL_LAYOUT_PRUNE_BAD)/nets.txt $(METAL_LAYOUT_RESULTS)/2_patch.def > $(METAL_LAYOUT_PRUNE_BAD)/2_patch.def
	@echo "metal-eco-prune-test: $$(( $$(wc -l < $(METAL_LAYOUT_RESULTS)/2_patch.def) - $$(wc -l < $(METAL_LAYOUT_PRUNE_BAD)/2_patch.def) )) M6 wires taken off the pruned nets"
	@output=$$(python3 $(METAL_LAYOUT_DIR)/prune_def.py --def $(METAL_LAYOUT_PRUNE_BAD)/2_patch.def \
	  --nets $(METAL_LAYOUT_PRUNE_BAD)/nets.txt --lef $(METAL_LAYOUT_LEFS) --out $(METAL_LAYOUT_PRUNE_BAD)/2_prune.def 2>&1); \
	status=$$?; echo "$$output" | tail -2; \
	if [ $$status -ne 1 ]; then echo "metal-eco-prune-test: the pruning gave $$status on wires that no longer join"; exit 1; fi; \
	echo "$$output" | grep -q "^prune: FAIL net .*: the wires left do not join its pins" \
	  || { echo "metal-eco-prune-test: no FAIL line for the broken nets"; exit 1; }; \
	echo "metal-eco-prune-test: the pruning fails where the wires left do not join the pins"

# The splice, shown failing on a copy of the route's DEF in which the first changed net lost its wiring
metal-eco-splice-test:
	@test -s $(METAL_LAYOUT_RESULTS)/3_route.def || { echo "metal-eco-splice-test: no route; run make metal-eco-layout"; exit 1; }
	rm -rf $(METAL_LAYOUT_PRUNE_BAD)/splice
	mkdir -p $(METAL_LAYOUT_PRUNE_BAD)/splice
	net=$$(head -1 $(METAL_LAYOUT_RESULTS)/2_patch_nets.txt); \
	awk -v net="$$net" '$$1 == "-" { inside = ($$2 == net) } \
	  inside && ($$1 == "+" && $$2 == "ROUTED" || $$1 == "NEW") { if ($$NF == ";") print "      ;"; next } { print }' \
	  $(METAL_LAYOUT_RESULTS)/3_route.def > $(METAL_LAYOUT_PRUNE_BAD)/splice/3_route.def; \
	output=$$(python3 $(METAL_LAYOUT_DIR)/splice_def.py --patched $(METAL_LAYOUT_RESULTS)/2_prune.def \
	  --routed $(METAL_LAYOUT_PRUNE_BAD)/splice/3_route.def --nets $(METAL_LAYOUT_RESULTS)/2_patch_nets.txt \
	  --out $(METAL_LAYOUT_PRUNE_BAD)/splice/3_splice.def 2>&1); status=$$?; echo "$$output"; \
	if [ $$status -ne 1 ]; then echo "metal-eco-splice-test: the splice gave $$status without the wiring of $$net"; exit 1; fi; \
	echo "$$output" | grep -qF "splice: FAIL net $$net has" || { echo "metal-eco-splice-test: no FAIL line for $$net"; exit 1; }; \
	echo "metal-eco-splice-test: the splice fails on a changed net without wiring"
