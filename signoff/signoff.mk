# Sign-off runs and the CI sequence

SIGNOFF ?= signoff
SIGNOFF_JOBS ?=
SIGNOFF_OUT ?=
SIGNOFF_ARGS = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
SIGNOFF_CONFIG ?= signoff/cabac.toml
SIGNOFF_LIMITS ?= signoff/cabac.limits.toml
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_DEV ?= build/signoff_dev
SIGNOFF_BUILD_TARGETS ?= flow-final eco
SIGNOFF_ECO_CONFIG ?= signoff/cabac_eco.toml

# Last placed design of the CI flow, and the synthesis stages behind it
PLACED_STAGE ?= 3_place
PLACED_ODB ?= $(FLOW_RESULTS)/$(PLACED_STAGE).odb
PLACED_DEF ?= $(FLOW_RESULTS)/$(PLACED_STAGE).def
SYNTH_STAGES ?= $(SYNTH_DIR)/stages
EQUIVALENCE_DIR ?= $(SIGNOFF_DEV)/equivalence
EQUIVALENCE_WALL_S ?= 1800
EQUIVALENCE_THREADS ?= 2

# CI steps, in order
CI_LOGS ?= $(SIGNOFF_DEV)/ci
CI_STEPS ?= model signoff flow equivalence early floorplan checks speed metal tall lp smvd
CI_FLOORPLAN_CHECK ?= python3 scripts/check_floorplan.py --def $(PLACED_DEF) --plan $(FLOW_BUILD)/floorplan/floorplan.json \
  $(LEVEL_FLOORPLAN_ARGS)

.PHONY: signoff signoff-speed-grade signoff-tall signoff-lp signoff-smvd signoff-metal-eco signoff-metal-eco-checks signoff-floorplan signoff-run signoff-validate \
  signoff-ci signoff-early equivalence ci $(addprefix ci-,$(CI_STEPS))

# Configuration and lock
signoff-validate:
	$(SIGNOFF) validate $(SIGNOFF_LIMITS)
	$(SIGNOFF) validate $(SIGNOFF_CONFIG)
	$(SIGNOFF) lock

# Sources and bench only
signoff-ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/checks) --only $(SIGNOFF_CI_CHECKS)

# Constraints and taps on the placed design
signoff-early:
	@test -f $(PLACED_DEF) || { echo "signoff-early: no placed DEF at $(PLACED_DEF)"; exit 1; }
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/early) --early $(PLACED_DEF)

# Placed netlist against the RTL
equivalence:
	python3 tools/equivalence/check.py --odb $(PLACED_ODB) --stages $(SYNTH_STAGES) --work $(EQUIVALENCE_DIR) \
	  --wall $(EQUIVALENCE_WALL_S) --threads $(EQUIVALENCE_THREADS)

# Whole sign-off on what is built, then from a rebuild
signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/whole)

# The project's own checks beside the command: scan shift, four-state reset, floorplan and scan targets
SIGNOFF_OWN_CHECKS ?= scan-shift four-state signoff-floorplan

# The kit-update ECO follows the frozen design, and the speed grade is built on its own, each with its
# own configuration and checks
SIGNOFF_SPEED_CONFIG ?= signoff/cabac_1ghz.toml
SIGNOFF_SPEED_CHECKS ?= scan-shift four-state signoff-floorplan check-banned-cells check-barred-stages spare-report \
  spare-report-upper-test
SIGNOFF_SPEED_OUT = $(if $(SIGNOFF_OUT),$(SIGNOFF_OUT)/speed_grade)
FLOORPLAN_CHECK_DEF ?= $(FLOW_RESULTS)/6_final.def
signoff-floorplan:
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_CHECK_DEF) --plan $(FLOW_BUILD)/floorplan/floorplan.json \
	  $(LEVEL_FLOORPLAN_ARGS)

# The derivative in the tall outline is built on its own, with the speed grade's kit checks, the spare report that
# expects no spare wiring on M6 or above, and the pin order of its plan
SIGNOFF_TALL_CONFIG ?= signoff/cabac_tall.toml
SIGNOFF_TALL_RESULTS = $(PROJECT_ROOT)/build/cabac_tall/results/asap7/cabac/base
SIGNOFF_TALL_CHECKS ?= scan-shift four-state signoff-floorplan check-banned-cells check-barred-stages spare-report \
  check-pin-order
SIGNOFF_TALL_ARGS = FLOW_LEVEL=cabac_tall SCAN_ODB=$(SIGNOFF_TALL_RESULTS)/6_final.odb \
  SPARE_REPORT_BASE=$(SIGNOFF_TALL_RESULTS)/6_final.def SPARE_REPORT_EXPECT_NO_UPPER=1 \
  PIN_ORDER_DEF=$(SIGNOFF_TALL_RESULTS)/6_final.def

# The power-recovery revision is built on its own, with the speed grade's kit checks and the gating check on its
# own RTL. Sign-off holds its outline, pins and pin order to the released ECO layout.
SIGNOFF_LP_CONFIG ?= signoff/cabac_lp.toml
SIGNOFF_LP_RESULTS = $(PROJECT_ROOT)/build/cabac_lp/results/asap7/cabac/base
SIGNOFF_LP_CHECKS ?= scan-shift four-state signoff-floorplan check-banned-cells check-barred-stages check-gating \
  check-gating-above check-macro-gates flow-macro-clocks flow-macro-clocks-test
SIGNOFF_LP_ARGS = FLOW_LEVEL=cabac_lp SCAN_ODB=$(SIGNOFF_LP_RESULTS)/6_final.odb \
  $(if $(SIGNOFF_OUT),MACRO_CLOCK_SPEF_DIR=$(abspath $(SIGNOFF_OUT))/lp/whole/parasitics)

# The symmetric-MVD change is built on the power-recovery revision's routed database. Its own checks run with that
# level's settings on the change's layout and RTL, with the patch script's and the change report's tests.
SIGNOFF_SMVD_CONFIG ?= signoff/cabac_lp_smvd.toml
SIGNOFF_SMVD_BUILD_TARGETS ?= smvd-cases smvd-synth smvd-layout
SIGNOFF_SMVD_STAGES = 1_patch 2_place 3_route 5_repair 6_final
SIGNOFF_SMVD_CHECKS ?= scan-shift four-state signoff-floorplan check-banned-cells check-barred-stages check-gating-smvd \
  check-macro-gates smvd-change-report smvd-patch-test smvd-report-test
SIGNOFF_SMVD_ARGS = FLOW_LEVEL=cabac_lp SCAN_ODB=$(SMVD_RESULTS)/6_final.odb SCAN_CHAINS=$(SMVD_RESULTS)/scan_chains.txt \
  CHECKS_BUILD=$(PROJECT_ROOT)/build/scansim_smvd \
  FOUR_STATE_DESIGN=$(SMVD_DESIGN) BANNED_CHECK_NETLIST=$(SMVD_RESULTS)/6_final.v BANNED_CHECK_DEF=$(SMVD_RESULTS)/6_final.def \
  FLOORPLAN_CHECK_DEF=$(SMVD_RESULTS)/6_final.def MACRO_GATES_NETLIST=$(SMVD_RESULTS)/6_final.v \
  BARRED_RESULTS=$(SMVD_RESULTS) BARRED_STAGES="$(SIGNOFF_SMVD_STAGES)" BARRED_DIR=$(SMVD_LAYOUT_BUILD)/barred

# The metal-only change is built on the speed grade's routed database. Its own checks run with the speed grade's
# settings, which hold its floorplan, scan chains, SLVT share and utilization bound, on the change's layout.
SIGNOFF_METAL_CONFIG ?= signoff/cabac_1ghz_metal_eco.toml
SIGNOFF_METAL_BUILD_TARGETS ?= metal-eco-cases metal-eco-synth metal-eco-layout
SIGNOFF_METAL_CHECKS ?= scan-shift metal-eco-design-check four-state check-banned-cells signoff-floorplan spare-report \
  metal-eco-points-test metal-eco-prune-test metal-eco-splice-test
SIGNOFF_METAL_ARGS = FLOW_LEVEL=cabac_1ghz SCAN_ODB=$(METAL_LAYOUT_RESULTS)/6_final.odb \
  CHECKS_BUILD=$(PROJECT_ROOT)/build/scansim_metal_eco FOUR_STATE_DESIGN=$(METAL_LAYOUT_DESIGN) \
  BANNED_CHECK_NETLIST=$(METAL_LAYOUT_RESULTS)/6_final.v BANNED_CHECK_DEF=$(METAL_LAYOUT_RESULTS)/6_final.def \
  FLOORPLAN_CHECK_DEF=$(METAL_LAYOUT_RESULTS)/6_final.def SPARE_REPORT_ECO=$(METAL_LAYOUT_RESULTS)/6_final.def

# A metal-only change that fails to build is a failure of the run, and the other levels are still signed off
signoff:
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD_TARGETS)
	$(MAKE) --no-print-directory FLOW_LEVEL=cabac_1ghz flow-final
	status=0; metal=built; tall=built; lp=built; smvd=built; \
	$(MAKE) --no-print-directory FLOW_LEVEL=cabac_tall flow-final || { tall=failed; status=1; }; \
	$(MAKE) --no-print-directory FLOW_LEVEL=cabac_lp flow-final || { lp=failed; status=1; }; \
	for target in $(SIGNOFF_METAL_BUILD_TARGETS); do \
	  echo "signoff: metal-only change $$target"; \
	  $(MAKE) --no-print-directory $$target || { metal=failed; status=1; break; }; \
	done; \
	for target in $(SIGNOFF_SMVD_BUILD_TARGETS); do \
	  echo "signoff: symmetric-MVD change $$target"; \
	  $(MAKE) --no-print-directory $$target || { smvd=failed; status=1; break; }; \
	done; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check SCAN_ODB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	done; \
	echo "signoff: kit-update ECO"; \
	$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=$(SIGNOFF_ECO_CONFIG) \
	  SIGNOFF_OUT=$(if $(SIGNOFF_OUT),$(SIGNOFF_OUT)/eco) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	echo "signoff: speed grade"; \
	$(MAKE) --no-print-directory signoff-speed-grade || status=1; \
	echo "signoff: candidate slack of the metal-only change in the speed grade's sign-off timing"; \
	$(MAKE) --no-print-directory metal-eco-candidates || status=1; \
	if [ $$metal = built ]; then \
	  echo "signoff: metal-only change"; \
	  $(MAKE) --no-print-directory signoff-metal-eco || status=1; \
	else \
	  echo "signoff: FAIL the metal-only change did not build, so its sign-off and own checks did not run"; \
	fi; \
	if [ $$tall = built ]; then \
	  echo "signoff: tall outline"; \
	  $(MAKE) --no-print-directory signoff-tall || status=1; \
	else \
	  echo "signoff: FAIL the tall outline did not build, so its sign-off and own checks did not run"; \
	fi; \
	if [ $$lp = built ]; then \
	  echo "signoff: power-recovery revision"; \
	  $(MAKE) --no-print-directory signoff-lp || status=1; \
	else \
	  echo "signoff: FAIL the power-recovery revision did not build, so its sign-off and own checks did not run"; \
	fi; \
	if [ $$smvd = built ]; then \
	  echo "signoff: symmetric-MVD change"; \
	  $(MAKE) --no-print-directory signoff-smvd || status=1; \
	else \
	  echo "signoff: FAIL the symmetric-MVD change did not build, so its sign-off and own checks did not run"; \
	fi; \
	exit $$status

# The tall outline's sign-off and own checks on its built layout
signoff-tall:
	status=0; \
	$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=$(SIGNOFF_TALL_CONFIG) \
	  SIGNOFF_OUT=$(if $(SIGNOFF_OUT),$(SIGNOFF_OUT)/tall) || status=1; \
	for check in $(SIGNOFF_TALL_CHECKS); do \
	  echo "signoff: tall outline $$check"; \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_TALL_ARGS) || status=1; \
	done; \
	exit $$status

# The power-recovery revision's sign-off and own checks on its built layout
signoff-lp:
	status=0; \
	$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=$(SIGNOFF_LP_CONFIG) \
	  SIGNOFF_OUT=$(if $(SIGNOFF_OUT),$(SIGNOFF_OUT)/lp) || status=1; \
	for check in $(SIGNOFF_LP_CHECKS); do \
	  echo "signoff: power-recovery revision $$check"; \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_LP_ARGS) || status=1; \
	done; \
	exit $$status

# The symmetric-MVD change's sign-off and own checks on its built layout
signoff-smvd:
	status=0; \
	$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=$(SIGNOFF_SMVD_CONFIG) \
	  SIGNOFF_OUT=$(if $(SIGNOFF_OUT),$(SIGNOFF_OUT)/smvd) || status=1; \
	for check in $(SIGNOFF_SMVD_CHECKS); do \
	  echo "signoff: symmetric-MVD change $$check"; \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_SMVD_ARGS) || status=1; \
	done; \
	exit $$status

# The speed grade's sign-off and own checks on its built layout
signoff-speed-grade:
	status=0; \
	$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=$(SIGNOFF_SPEED_CONFIG) SIGNOFF_OUT=$(SIGNOFF_SPEED_OUT) || status=1; \
	for check in $(SIGNOFF_SPEED_CHECKS); do \
	  echo "signoff: speed grade $$check"; \
	  $(MAKE) --no-print-directory FLOW_LEVEL=cabac_1ghz $$check \
	    SCAN_ODB=$(PROJECT_ROOT)/build/cabac_1ghz/results/asap7/cabac/base/6_final.odb || status=1; \
	done; \
	exit $$status

# The metal-only change's sign-off and own checks on its built layout
signoff-metal-eco:
	status=0; \
	$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=$(SIGNOFF_METAL_CONFIG) \
	  SIGNOFF_OUT=$(if $(SIGNOFF_OUT),$(SIGNOFF_OUT)/metal_eco) || status=1; \
	$(MAKE) --no-print-directory signoff-metal-eco-checks || status=1; \
	exit $$status

signoff-metal-eco-checks:
	status=0; \
	for check in $(SIGNOFF_METAL_CHECKS); do \
	  echo "signoff: metal-only change $$check"; \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_METAL_ARGS) || status=1; \
	done; \
	exit $$status

# CI steps
ci-model:
	$(MAKE) --no-print-directory model-test

ci-signoff: signoff-ci

ci-flow:
	$(MAKE) --no-print-directory flow-ci

ci-equivalence: equivalence

ci-early: signoff-early

ci-floorplan:
	$(CI_FLOORPLAN_CHECK)

# The speed grade, on the updated kit: its description and bench, its flow to a legal placement with the checks on it, the
# early sign-off run and the floorplan check with the level's bound
CI_SPEED_CHECKS ?= lock,design,bench
ci-speed:
	$(MAKE) --no-print-directory kit-update
	$(MAKE) --no-print-directory signoff-ci SIGNOFF_CONFIG=$(SIGNOFF_SPEED_CONFIG) SIGNOFF_CI_CHECKS=$(CI_SPEED_CHECKS) \
	  SIGNOFF_OUT=$(SIGNOFF_DEV)/speed
	$(MAKE) --no-print-directory FLOW_LEVEL=cabac_1ghz flow-ci
	$(MAKE) --no-print-directory FLOW_LEVEL=cabac_1ghz signoff-early SIGNOFF_CONFIG=$(SIGNOFF_SPEED_CONFIG) \
	  SIGNOFF_OUT=$(SIGNOFF_DEV)/speed
	$(MAKE) --no-print-directory FLOW_LEVEL=cabac_1ghz ci-floorplan
	$(MAKE) --no-print-directory FLOW_LEVEL=cabac_1ghz check-barred-stages

# The tall outline: its lock and description, its flow to a legal placement with the checks on it, the floorplan
# check with the level's bound and the pin order of its plan on the placed design
CI_TALL_CHECKS ?= lock,design
ci-tall:
	$(MAKE) --no-print-directory kit-update
	$(MAKE) --no-print-directory signoff-ci SIGNOFF_CONFIG=$(SIGNOFF_TALL_CONFIG) SIGNOFF_CI_CHECKS=$(CI_TALL_CHECKS) \
	  SIGNOFF_OUT=$(SIGNOFF_DEV)/tall
	$(MAKE) --no-print-directory FLOW_LEVEL=cabac_tall flow-ci
	$(MAKE) --no-print-directory FLOW_LEVEL=cabac_tall ci-floorplan
	$(MAKE) --no-print-directory FLOW_LEVEL=cabac_tall check-pin-order PIN_ORDER_DEF=$(PROJECT_ROOT)/build/cabac_tall/placed.def

# The power-recovery revision: its patch applied and refused on a shifted copy, its lock and description, and the
# gating check on its RTL and on the released RTL, where it must fail
CI_LP_CHECKS ?= lock,design
ci-lp:
	status=0; \
	$(MAKE) --no-print-directory kit-update || status=1; \
	$(MAKE) --no-print-directory -k power-recovery-rtl power-recovery-rtl-test || status=1; \
	$(MAKE) --no-print-directory signoff-ci SIGNOFF_CONFIG=$(SIGNOFF_LP_CONFIG) SIGNOFF_CI_CHECKS=$(CI_LP_CHECKS) \
	  SIGNOFF_OUT=$(SIGNOFF_DEV)/lp || status=1; \
	$(MAKE) --no-print-directory -k check-gating check-gating-test check-macro-gates-test || status=1; \
	exit $$status

# The project's own checks on their broken inputs, the late synchronizer runs, and the interlock cases on the
# released RTL and on every patched copy
CI_CHECK_TARGETS ?= check-floorplan-test check-floorplan-level-test check-floorplan-spares-test \
  check-floorplan-bands-test check-banned-cells-test check-macros-test check-barred-stages-test spare-report-test \
  metal-eco-design-check-test check-pin-order-test power-table-test bench-late-sync bench-interlock \
  bench-interlock-levels
ci-checks:
	$(MAKE) --no-print-directory -k $(CI_CHECK_TARGETS)

# The metal-only change: its patches applied and refused on broken copies, the patched model's tests and cases,
# the level's description and bench, whose corners read the updated kit's extraction rules, and the patched RTL on
# the released cases. Every part runs after a failure, and the targets share one call so that the cases are written
# once.
CI_METAL_CHECKS ?= lock,design,bench
CI_METAL_TARGETS ?= metal-eco-apply-test metal-eco-rtl metal-eco-model-test metal-eco-cases-test
ci-metal:
	status=0; \
	$(MAKE) --no-print-directory kit-update || status=1; \
	echo "ci: metal $(CI_METAL_TARGETS)"; \
	$(MAKE) --no-print-directory -k $(CI_METAL_TARGETS) || status=1; \
	echo "ci: metal sign-off $(CI_METAL_CHECKS)"; \
	$(MAKE) --no-print-directory signoff-ci SIGNOFF_CONFIG=$(SIGNOFF_METAL_CONFIG) SIGNOFF_CI_CHECKS=$(CI_METAL_CHECKS) \
	  SIGNOFF_OUT=$(SIGNOFF_DEV)/metal || status=1; \
	echo "ci: metal metal-eco-bench-clear"; \
	$(MAKE) --no-print-directory metal-eco-bench-clear || status=1; \
	exit $$status

# The symmetric-MVD change: its RTL, model and case patches applied and refused on broken copies, the patched
# model's tests and cases, the level's lock, description and bench on the patched copies, the gating check on its
# RTL, and the tests of the netlist patch script and the change report on their broken inputs
CI_SMVD_CHECKS ?= lock,design,bench
CI_SMVD_TARGETS ?= smvd-rtl smvd-rtl-test smvd-apply-test smvd-model-test smvd-cases-test smvd-patch-unit-test \
  smvd-report-test
ci-smvd:
	status=0; \
	$(MAKE) --no-print-directory kit-update || status=1; \
	echo "ci: smvd $(CI_SMVD_TARGETS)"; \
	$(MAKE) --no-print-directory -k $(CI_SMVD_TARGETS) || status=1; \
	echo "ci: smvd sign-off $(CI_SMVD_CHECKS)"; \
	$(MAKE) --no-print-directory signoff-ci SIGNOFF_CONFIG=$(SIGNOFF_SMVD_CONFIG) SIGNOFF_CI_CHECKS=$(CI_SMVD_CHECKS) \
	  SIGNOFF_OUT=$(SIGNOFF_DEV)/smvd || status=1; \
	echo "ci: smvd check-gating-smvd"; \
	$(MAKE) --no-print-directory check-gating-smvd || status=1; \
	exit $$status

# Run every step, even after a failure, so that the log shows which parts stand
ci:
	@mkdir -p $(CI_LOGS); : > $(CI_LOGS)/steps.txt; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step started"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_LOGS)/$$step.log 2>&1; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); tail -n 25 $(CI_LOGS)/$$step.log | sed 's/^/    /'; fi; \
	  echo "$$verdict $$step" >> $(CI_LOGS)/steps.txt; \
	  echo "ci: $$step $$verdict in $$(( $$(date +%s) - start )) s (log $(CI_LOGS)/$$step.log)"; \
	done; \
	test $$failed -eq 0
