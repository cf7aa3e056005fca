# Symmetric-MVD change: frozen exceptions and change report

# The layout stages' variables (SMVD_RESULTS, SMVD_BASE, SMVD_PATCH_JSON, SMVD_REPORTS) come from
# eco/smvd_layout.mk, which the Makefile includes first.
SMVD_EXCEPT ?= $(PROJECT_ROOT)/signoff/cabac_lp_smvd_except.toml
SMVD_EXCEPT_NAMES ?= plain
SMVD_CHANGE_REPORT ?= $(SMVD_REPORTS)/change_report

.PHONY: smvd-frozen-except smvd-change-report smvd-report-test

# Sign-off's exceptions to the frozen placement and clock tree, rewritten from the change's last run and
# committed with it. The frozen check prints names without the DEF's backslashes, and takes them so.
SMVD_FROZEN_EXCEPT = python3 $(SMVD_LAYOUT_DIR)/frozen_except.py
smvd-frozen-except:
	$(SMVD_FROZEN_EXCEPT) --base $(SMVD_BASE)/6_final.def --final $(SMVD_RESULTS)/6_final.def --patch $(SMVD_PATCH_JSON) \
	  --removed $(SMVD_RESULTS)/1_patch_removed.txt --added $(SMVD_RESULTS)/1_patch_added.txt \
	  --stitched $(SMVD_RESULTS)/1_patch_stitched.txt --touched $(SMVD_RESULTS)/5_repair_touched.txt \
	  --names $(SMVD_EXCEPT_NAMES) --out $(SMVD_EXCEPT)

# Size of the change from the base's routed layout to the change's final one
SMVD_CHANGE = python3 $(SMVD_LAYOUT_DIR)/change_report.py
smvd-change-report:
	@mkdir -p $(dir $(SMVD_CHANGE_REPORT))
	$(SMVD_CHANGE) --base-def $(SMVD_BASE)/6_final.def --final-def $(SMVD_RESULTS)/6_final.def \
	  --base-netlist $(SMVD_BASE)/6_final.v --final-netlist $(SMVD_RESULTS)/6_final.v --patch $(SMVD_PATCH_JSON) \
	  --added $(SMVD_RESULTS)/1_patch_added.txt --removed $(SMVD_RESULTS)/1_patch_removed.txt \
	  --nets $(SMVD_RESULTS)/1_patch_nets.txt --stitched $(SMVD_RESULTS)/1_patch_stitched.txt \
	  --touched $(SMVD_RESULTS)/5_repair_touched.txt --json $(SMVD_CHANGE_REPORT).json --rst $(SMVD_CHANGE_REPORT).rst

# Both scripts on a small change whose figures are known, then on copies with one planted fault each,
# every one of which must stop the script with its own message
SMVD_REPORT_CASE = $(PROJECT_ROOT)/tests/cases/smvd_report_bad
SMVD_REPORT_TEST = $(PROJECT_ROOT)/build/smvd_report_test
SMVD_REPORT_LISTS = --patch $(SMVD_REPORT_TEST)/patch.json --removed $(SMVD_REPORT_TEST)/removed.txt \
  --added $(SMVD_REPORT_TEST)/added.txt --stitched $(SMVD_REPORT_TEST)/stitched.txt \
  --touched $(SMVD_REPORT_TEST)/touched.txt
SMVD_REPORT_FROZEN = $(SMVD_FROZEN_EXCEPT) --base $(SMVD_REPORT_TEST)/base.def --final $(SMVD_REPORT_TEST)/final.def \
  $(SMVD_REPORT_LISTS) --out $(SMVD_REPORT_TEST)/except.toml
SMVD_REPORT_CHANGE = $(SMVD_CHANGE) --base-def $(SMVD_REPORT_TEST)/base.def --final-def $(SMVD_REPORT_TEST)/final.def \
  --base-netlist $(SMVD_REPORT_TEST)/base.v --final-netlist $(SMVD_REPORT_TEST)/final.v $(SMVD_REPORT_LISTS) \
  --nets $(SMVD_REPORT_TEST)/nets.txt --json $(SMVD_REPORT_TEST)/report.json

# Run a command that must exit with 1 and print the given text
define smvd_must_fail
	@echo "smvd-report-test: $(1)"
	@output=$$($(2) 2>&1); status=$$?; \
	if [ $$status -ne 1 ]; then echo "$$output" | tail -5; echo "smvd-report-test: exit $$status on $(1)"; exit 1; fi; \
	echo "$$output" | grep -F -- '$(3)' \
	  || { echo "$$output" | tail -5; echo "smvd-report-test: no '$(3)' on $(1)"; exit 1; }
endef

smvd-report-test:
	@rm -rf $(SMVD_REPORT_TEST) && mkdir -p $(SMVD_REPORT_TEST) && cp $(SMVD_REPORT_CASE)/* $(SMVD_REPORT_TEST)/
	@echo "smvd-report-test: exceptions of the clean change"
	@$(SMVD_REPORT_FROZEN)
	@diff $(SMVD_REPORT_CASE)/except.toml $(SMVD_REPORT_TEST)/except.toml \
	  || { echo "smvd-report-test: the exceptions differ from except.toml"; exit 1; }
	@echo "smvd-report-test: figures of the clean change"
	@$(SMVD_REPORT_CHANGE) > $(SMVD_REPORT_TEST)/report.rst
	@python3 -c 'import json, sys; want = json.load(open(sys.argv[1])); got = json.load(open(sys.argv[2])); \
	  wrong = [key for key in want if got.get(key) != want[key]]; \
	  [print(f"smvd-report-test: {key} is {got.get(key)}, expected {want[key]}") for key in wrong]; \
	  print(f"smvd-report-test: {len(want) - len(wrong)} of {len(want)} figure groups as expected"); \
	  sys.exit(1 if wrong else 0)' $(SMVD_REPORT_CASE)/expect.json $(SMVD_REPORT_TEST)/report.json

	@cd $(SMVD_REPORT_TEST) && sed 's/^hold10 BUFx2_ASAP7_75t_R /hold10 /' touched.txt > touched_short.txt \
	  && sed 's/ 5.0$$//' stitched.txt > stitched_short.txt && : > stitched_empty.txt \
	  && { cat touched.txt; echo 'ghost BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R 1000 2000 R0'; } > touched_ghost.txt \
	  && : > empty.txt && echo '{"remove": [], "nets": [], "connect": [], "points": [], "add": []}' > patch_empty.json \
	  && grep -v smvd_cell_1 added.txt > added_stale.txt
	$(call smvd_must_fail,exceptions from a repair line without its master,\
	  $(SMVD_REPORT_FROZEN) --touched $(SMVD_REPORT_TEST)/touched_short.txt,touched_short.txt:3: expected)
	$(call smvd_must_fail,exceptions from a stitched line without its distance,\
	  $(SMVD_REPORT_FROZEN) --stitched $(SMVD_REPORT_TEST)/stitched_short.txt,stitched_short.txt:1: expected)
	$(call smvd_must_fail,exceptions from an empty stitched list,\
	  $(SMVD_REPORT_FROZEN) --stitched $(SMVD_REPORT_TEST)/stitched_empty.txt,stitched_empty.txt does not list exactly)
	$(call smvd_must_fail,exceptions from a repair list that names an unknown cell,\
	  $(SMVD_REPORT_FROZEN) --touched $(SMVD_REPORT_TEST)/touched_ghost.txt,ghost is neither a base cell)
	$(call smvd_must_fail,exceptions against the wrong base,\
	  $(SMVD_REPORT_FROZEN) --base $(SMVD_REPORT_TEST)/final.def,removed cell _001_ is not in the base)
	$(call smvd_must_fail,exceptions from empty lists and an unchanged layout,\
	  $(SMVD_REPORT_FROZEN) --final $(SMVD_REPORT_TEST)/base.def --patch $(SMVD_REPORT_TEST)/patch_empty.json \
	  --removed $(SMVD_REPORT_TEST)/empty.txt --added $(SMVD_REPORT_TEST)/empty.txt \
	  --stitched $(SMVD_REPORT_TEST)/empty.txt --touched $(SMVD_REPORT_TEST)/empty.txt,show no removed)
	@echo "smvd-report-test: exceptions where a cell moved outside the repair's list"
	@cd $(SMVD_REPORT_TEST) && sed 's/^\(    - output1 .*\)( 12000 13000 )/\1( 12108 13000 )/' final.def > final_moved.def
	@$(SMVD_REPORT_FROZEN) --final $(SMVD_REPORT_TEST)/final_moved.def --out $(SMVD_REPORT_TEST)/except_moved.toml \
	  | grep "outside the repair"
	@grep -qxF "  'output1'," $(SMVD_REPORT_TEST)/except_moved.toml \
	  || { echo "smvd-report-test: output1, moved outside the repair's list, is not excepted"; exit 1; }

	@cd $(SMVD_REPORT_TEST) && sed 's/\.SI(qs)/.SI(scan_open)/' final.v > final_cut.v \
	  && sed 's/\.SI(si1)/.SI(q0)/' final.v > final_fork.v \
	  && sed '/^END NETS/,$$d' final.def > final_short.def \
	  && sed '0,/( 12000 \* )/s//( 12000 )/' final.def > final_point.def \
	  && sed 's/^COMPONENTS 16 ;/COMPONENTS 17 ;/' final.def > final_count.def
	$(call smvd_must_fail,report with a chain cut after the new flop,\
	  $(SMVD_REPORT_CHANGE) --final-netlist $(SMVD_REPORT_TEST)/final_cut.v,\
	  chain 0 cannot be traced after gen_lanes[0].u_lane.u_binarizer.sym$$_DFF_P_: 0 scan inputs)
	$(call smvd_must_fail,report with a chain that forks into another,\
	  $(SMVD_REPORT_CHANGE) --final-netlist $(SMVD_REPORT_TEST)/final_fork.v,\
	  chain 0 cannot be traced after gen_lanes[0].u_lane.u_binarizer.flag$$_DFF_P_: 2 scan inputs)
	$(call smvd_must_fail,report on a DEF cut short,\
	  $(SMVD_REPORT_CHANGE) --final-def $(SMVD_REPORT_TEST)/final_short.def,no complete NETS section)
	$(call smvd_must_fail,report on a DEF with a point of one coordinate,\
	  $(SMVD_REPORT_CHANGE) --final-def $(SMVD_REPORT_TEST)/final_point.def,cannot read the point)
	$(call smvd_must_fail,report on a DEF that declares one component more,\
	  $(SMVD_REPORT_CHANGE) --final-def $(SMVD_REPORT_TEST)/final_count.def,16 components read)
	$(call smvd_must_fail,report from a repair line without its master,\
	  $(SMVD_REPORT_CHANGE) --touched $(SMVD_REPORT_TEST)/touched_short.txt,touched_short.txt:3: expected)
	$(call smvd_must_fail,report from an added list that misses a patch cell,\
	  $(SMVD_REPORT_CHANGE) --added $(SMVD_REPORT_TEST)/added_stale.txt,added_stale.txt does not list)
	@echo "smvd-report-test: PASS, the clean change as expected, 14 planted faults caught"
