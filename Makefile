# Mossbunker-CABAC

.PHONY: all ci signoff
all: ci

-include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include tests/interlock.mk
-include rtl/power_recovery/power_recovery.mk
-include scripts/gating/gating.mk
-include flow/flow.mk
-include flow/added_cells.mk
-include flow/pin_plan.mk
-include scripts/pin_order.mk
-include flow/views.mk
-include flow/barred.mk
-include signoff/signoff.mk
-include scripts/checks.mk
-include scripts/level_checks.mk
-include scripts/power.mk
-include eco/kit_update.mk
-include eco/eco.mk
-include tests/unit/coder/unit.mk
-include tests/unit/frontend/unit.mk
-include tests/unit/shared/unit.mk
-include flow/speed_grade.mk
-include eco/metal_eco.mk
-include eco/metal.mk
-include eco/smvd.mk
-include eco/smvd_model.mk
-include eco/smvd_patch.mk
-include eco/smvd_layout.mk
-include eco/smvd_report.mk
