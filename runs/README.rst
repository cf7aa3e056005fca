Runs
====

The block has been taken from a stub netlist through a first full pass at three lanes, and the choice of four lanes,
to a first pass through placement at four lanes in a frozen outline and then to a first routed pass with clock
trees, fill, extraction and GDS, and then through the whole sign-off, which passed at fe68c48. The kit update followed
by ECO, and the 1 GHz speed grade was built from synthesis on the updated kit; release 1.1 signs off all three. The derivative in a tall outline was later built from synthesis on the updated kit and signed off on its own. The power-recovery revision, with a clock gate on every macro clock pin, followed in the same way, and then its symmetric-MVD change as a functional ECO on its routed database. All seven levels were then laid out again with the repair of the CTU interlock. Figures of placed
runs are at SS after placement repair, with ideal clocks. Figures of routed runs are the flow's own final timing on
the extracted design, setup at SS and hold at FF, and those of whole runs are the sign-off's. A path through a macro rests on the macros' typical-only Liberty views, so it is an estimate.
Synthesis figures are the synthesis tool's own estimate of the clock.

``signoff.csv`` holds the main figures of the last whole run. It is written by ``signoff run --record`` (through
``make signoff SIGNOFF_ARGS=--record``), and the sign-off's record check compares each later run with it.

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 10 5 8 5 6 8 14 10

   * - Run
     - Stage reached
     - WNS ``core_clk`` / ``out_clk`` (ps)
     - TNS ``core_clk`` / ``out_clk`` (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Commit or settings
     - Record
   * - Flow bring-up on a stub netlist, three lanes' macros
     - detailed placement
     - +78.5 / +565
     - 0 / 0
     - not run
     - not run
     - not run
     - 2,217
     - 16,184 synthesized
     - flow 6978063, planned cell area 6,500 um2
     - ``stub_flow_bringup.rst``
   * - CI checks on broken inputs
     - global placement of the stub
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 2,217
     - 16,184 synthesized
     - one broken input each
     - ``ci_checks_broken_inputs.rst``
   * - First full pass, three lanes, committed flow SDC
     - detailed placement
     - -1,281 / -926
     - -10,693,226 / -591,248
     - not run
     - 2 gcell edges over by 2 tracks (trial global route)
     - not run
     - 5,189
     - 36,593 placed
     - flow b145532, tools 0250b65
     - ``first_full_pass.rst``
   * - First full pass, three lanes, functional SDC
     - detailed placement
     - +69.2 / +465.9
     - 0 / 0
     - not run
     - not run
     - not run
     - 5,189
     - 36,590 placed
     - as above, ``constraints/cabac_func.sdc``
     - ``first_full_pass.rst``
   * - Early sign-off, three lanes
     - global placement, sign-off FAIL on exceptions
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 5,189
     - 38,832 on rows, taps included
     - CI flow before commit ca17524
     - ``early_signoff_exceptions.rst``
   * - Early sign-off after the exception fix
     - detailed placement, early checks pass
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 5,189
     - 36,593 placed
     - commit ca17524
     - ``early_signoff_exceptions.rst``
   * - Flow SDC trial, false path from ``test_mode``
     - detailed placement
     - -1,199 / -936
     - -9,694,882 / not recorded
     - not run
     - not run
     - not run
     - 5,189
     - same netlist
     - trial SDC, not committed
     - ``flow_sdc_trials.rst``
   * - Flow SDC trial, test input delays removed
     - detailed placement, CI check FAIL
     - +76.4 / +498.4
     - 0 / not recorded
     - not run
     - not run
     - not run
     - 5,189
     - same netlist
     - trial SDC, not committed
     - ``flow_sdc_trials.rst``
   * - Flow SDC trial, test inputs bound by ``set_max_delay``
     - detailed placement, CI check FAIL
     - +50.3 / +463.3
     - 0 / not recorded
     - not run
     - not run
     - not run
     - 5,189
     - same netlist
     - trial SDC, not committed
     - ``flow_sdc_trials.rst``
   * - Synthesis, three lanes
     - synthesis
     - -11 (estimate)
     - not recorded
     - not run
     - not run
     - not run
     - 5,189
     - 34,963
     - RTL of the first full pass, functional SDC
     - ``lane_count.rst``
   * - Synthesis, four lanes
     - synthesis
     - -24 (estimate)
     - not recorded
     - not run
     - not run
     - not run
     - 6,828
     - 45,959
     - as above, ``LANES`` = 4
     - ``lane_count.rst``
   * - Testbench, four lanes
     - RTL simulation, 12 of 12 runs pass, 5,250 cycles a CTU
     - not timed
     - not timed
     - not run
     - not run
     - not run
     -
     -
     - commit 18f341b
     - ``lane_count.rst``
   * - Synthesis, four lanes, first four-lane pass
     - synthesis
     - -16 (estimate)
     - not recorded
     - not run
     - not run
     - not run
     - 6,762
     - 45,059
     - flow c4dd224, ``LANES`` = 4
     - ``four_lane_floorplan.rst``
   * - First four-lane pass, functional SDC
     - detailed placement
     - +73.5 / +527.5
     - 0 / 0
     - not run
     - 0 (trial global route, 17.85% usage)
     - not run
     - 6,762
     - 48,746 placed
     - flow c4dd224, ``constraints/cabac_func.sdc``
     - ``four_lane_placement.rst``
   * - First four-lane pass, committed flow SDC (CI)
     - detailed placement
     - -1,290.4 / -975.4
     - -14,355,724 / -813,357
     - not run
     - 0 (trial global route, 17.42% usage)
     - not run
     - 6,762
     - not recorded
     - flow c4dd224, committed defaults
     - ``four_lane_placement.rst``
   * - Early sign-off, four lanes
     - global placement, early checks pass
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 6,762
     - 50,753 on rows, taps included
     - flow c4dd224, CI build
     - ``four_lane_placement.rst``
   * - First routed trial, four lanes (r1)
     - detailed route, stopped after 5 rounds
     - not recorded
     - not recorded
     - not recorded
     - 11 gcell edges (global route)
     - 2,114 router violations
     - not recorded
     - 45,059 synthesized
     - flow before e35e1ea, macro pin columns on M5 tracks
     - ``first_routed_pass.rst``
   * - First routed pass, four lanes, run 13
     - routed, filled, extracted and GDS, shift setup -455 ps at 3 ends
     - +113.7 / +434.9
     - 0 / 0
     - +10.1 ``core_clk``, +11.7 ``out_clk``, +10.1 shift
     - 0 (global route, 18.70% usage)
     - 0 router violations
     - 8,536 routed
     - 55,875 routed, no fill or taps
     - flow 5418dc5, ``constraints/cabac_func.sdc`` and ``cabac_shift.sdc``
     - ``first_routed_pass.rst``
   * - First routed pass, four lanes, run 14, resets held released in shift
     - routed, filled, extracted and GDS, shift setup met
     - +134.6 / not recorded
     - 0 / not recorded
     - +9.8 ``core_clk``
     - not recorded
     - not recorded
     - not recorded
     - 55,769 routed
     - as run 13, constraints 741a52d
     - ``first_routed_pass.rst``
   * - First whole sign-off run, from a clean checkout
     - routed and signed off except ir, rtl and record
     - +130.7 (both clocks, SS)
     - 0 / 0
     - +9.1 at FF, shift +9.1
     - 0
     - 0 router markers, drc pass
     - 8,548 routed
     - 56,027 placed
     - 99dbdd0, ``make signoff``
     - ``first_routed_pass.rst``
   * - Power grid trial 1: M8 and M9 at 10.8 um, M5 straps on every macro
     - routed, not kept
     - +108.0 (flow's own, SS)
     - 0
     - +6.1 at FF (flow's own)
     - 0
     - 24 router markers
     - not recorded
     - not recorded
     - 5a674c8, reverted
     - ``ir_grid_trials.rst``
   * - Power grid trial 2: macro straps 2 um inside the edges
     - routed, not kept
     - +49.2 (flow's own, SS)
     - 0
     - -2.9 at FF, 2 ends (flow's own)
     - 0
     - 0 router markers; drop 1.65% / 2.14%
     - not recorded
     - not recorded
     - working copy, not committed
     - ``ir_grid_trials.rst``
   * - Whole sign-off run with the reset port gates on their own clock
     - routed and signed off except ir
     - +103.3 (both clocks, SS)
     - 0 / 0
     - +8.7 at FF, shift +8.7
     - 0
     - 0 router markers, drc pass
     - 8,553 routed
     - 55,560 placed
     - f1d24b0, ``make signoff``
     - ``reset_port_gates.rst``
   * - Power grid trial 3: trial 2's grid on the netlist of edda3cf
     - detailed route, 31 router markers, extraction stopped on 3 shorts
     - not reported
     - not reported
     - not reported
     - 0
     - 31 router markers
     - not recorded
     - not recorded
     - working copy, not committed
     - ``ir_grid_trials.rst``
   * - Power grid trial 4: M8 and M9 at 10.8 um alone
     - routed, drop 2.84% / 2.94%
     - +77.3 / +512.5 (flow's own, SS)
     - 0 / 0
     - +10.3 at FF (flow's own)
     - 0
     - 0 router markers
     - 8,500 routed
     - 54,854 placed
     - fe68c48
     - ``ir_grid_trials.rst``
   * - Whole sign-off run with the finer mesh
     - SIGNOFF PASS
     - +82.0 (both clocks, SS)
     - 0 / 0
     - +9.6 at FF, shift +9.6
     - 0
     - 0 router markers, drc pass
     - 8,500 routed
     - 54,854 placed
     - fe68c48, ``make signoff``
     - ``ir_grid_trials.rst``
   * - Whole sign-off run after the slices case change
     - SIGNOFF PASS, record within 2%
     - +82.0 (both clocks, SS)
     - 0 / 0
     - +9.6 at FF, shift +9.6
     - 0
     - 0 router markers, drc pass
     - 8,500 routed
     - 54,854 placed
     - 0329b18, ``make signoff``
     - ``ir_grid_trials.rst``
   * - Late synchronizer runs, 75%
     - RTL simulation, 6 of 6 runs pass in both simulators, 5,250 cycles a CTU
     - not timed
     - not timed
     - not run
     - not run
     - not run
     -
     -
     - 640021e, ``make bench``
     - ``late_synchronizers.rst``
   * - Kit update written, banned cells counted in the signed-off layout
     - routed layout of the signed-off scripts, unchanged
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
     - 54,876 in the final netlist, 131 of them banned
     - scripts 7c8bed5, layout of 2ae6253's scripts
     - ``kit_update_scripts.rst``
   * - Whole sign-off run after the M7 strap change
     - SIGNOFF PASS, drop 1.89% (VDD) and 1.70% (VSS)
     - +103.6 (both clocks, SS)
     - 0 / 0
     - +7.5 at FF, shift +7.5
     - 0
     - 0 router markers, drc pass
     - 8,654 routed
     - 56,298 placed
     - 5f0609b, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
     - ``ir_grid_trials.rst``
   * - Frozen layout under the updated extraction rules, M7 at 5.4 um
     - routed layout of 5f0609b's scripts, unchanged, extracted with the update's rules
     - +99.8 / +439.8 (ECO's own timing, SS)
     - 0 / 0
     - +7.5 at FF, shift +7.5
     - not run
     - not run
     - 8,654 routed
     - 56,298 placed, 128 of them banned
     - ``make eco-timing`` at 410e1ac
     - ``kit_update_eco.rst``
   * - Kit-update ECO on the layout with M7 at 10.8 um
     - routed, filled, extracted and GDS; slack, electrical, frozen, ir and routing pass
     - +79.2 (both clocks, SS)
     - 0 / 0
     - +9.7 at FF
     - 0
     - 0 router markers; drop 2.84% / 2.94%
     - not recorded
     - 131 replaced, 72 added
     - ECO b99725a on the layout of 2ae6253's scripts
     - ``kit_update_eco.rst``
   * - Kit-update ECO on the layout with M7 at 5.4 um, whole sign-off
     - SIGNOFF PASS (``--record``, after a first run that failed record alone); drop 1.89% (VDD) and 1.70% (VSS)
     - +102.4 (both clocks, SS)
     - 0 / 0
     - +8.7 at FF, shift +8.7
     - 0
     - 0 router markers, drc pass
     - 8,662 routed
     - 56,368 placed, 128 replaced, 70 added
     - ECO 410e1ac on the layout of bcec0d0's scripts, ``signoff run signoff/cabac_eco.toml --record`` at 3552c08
     - ``kit_update_eco.rst``
   * - RTL check with only the MVD sign registers set apart
     - final layout rebuilt, rtl and equiv PASS
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - 45,144 synthesized
     - layout at 2ae6253, configuration 9c0be91
     - ``rtl_check_sign_registers.rst``
   * - Release 1.0: both levels, release bars, from a clean checkout
     - SIGNOFF PASS at both levels, drop 1.89%
     - +103.6 (both clocks, SS); ECO +102.4
     - 0 / 0
     - +7.5 / ECO +8.7 at FF
     - 0
     - 0 router markers, drc pass at both
     - 8,654 / ECO 8,662
     - 56,298 / ECO 56,368 placed
     - cb1a2f2, ``make signoff SIGNOFF_ARGS=--release``
     - ``release_1_0.rst``
   * - Released ECO layout timed at 1,000 ps, one corner a session
     - routed (release build)
     - -63.5 / +452.9
     - -5,301.9 / 0
     - +8.0 at FF
     - not run
     - not run
     - 8,662
     - 56,368 placed
     - release cb1a2f2, scripts 0e112f1, sign-off's extraction
     - ``speed_grade_released_timing.rst``
   * - Hold estimate difference, release build
     - routed (release build)
     - not timed
     - not timed
     - +11.5 global route, +6.8 final, +7.5 sign-off (FF)
     - not run
     - not run
     - 8,654
     - 56,298 placed
     - release cb1a2f2, scripts 0e112f1
     - ``hold_margin_difference.rst``
   * - RTL check retried without the sign register entries
     - rtl FAIL, 275 of 12,015 registers differ
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - release layout
     - layout of cb1a2f2, ``--only rtl`` on a copy without ``[[retimed]]``
     - ``rtl_check_sign_registers.rst``
   * - ECO frozen check with the clock tree kept
     - frozen PASS, 6 of 6, no clock tree change
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - release layout
     - layouts of cb1a2f2, ``--only frozen`` at acc49e8
     - ``kit_update_eco.rst``
   * - Hand-off views rebuilt, one corner a session
     - views-check PASS at both levels
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - release layouts
     - layouts of cb1a2f2, ``make views`` at 861b21b
     - ``views_per_corner.rst``
   * - Speed grade, first synthesis and placed trial at 1,000 ps
     - placement, ideal clocks
     - +30.3 / +427.3
     - 0 / 0
     - bin inputs +3.3 at FF (ideal clocks)
     - not run
     - not run
     - 6,769 synthesized
     - 44,919 synthesized
     - 4dcbadd, ``make FLOW_LEVEL=cabac_1ghz flow-place``
     - ``speed_grade_trials.rst``
   * - Speed grade, link inputs padded for hold by SLVT buffers
     - global route
     - +1.6 / +455.2
     - 0 / 0
     - +10.6 at FF, bin inputs +9.9
     - 1 track on 1 edge
     - 19 router markers at macro pins
     - not measured
     - not counted
     - 20f1d15
     - ``speed_grade_trials.rst``
   * - Speed grade, barred masters at every step
     - final layout, no barred master in 20 stages
     - +0.1 / +426.8 (global route)
     - 0 / 0
     - +3.6 at FF (global route)
     - 1 track on 1 edge
     - 19 router markers on M4
     - 8,575
     - 55,160 placed
     - 8524466, ``make FLOW_LEVEL=cabac_1ghz flow-final``
     - ``barred_cells_by_step.rst``
   * - Speed grade, routed trials with hold margins of 12 ps and 8 ps at the ports
     - routed, sign-off timing PASS
     - +7.0, +12.2, +11.7 (sign-off, SS)
     - 0 / 0
     - +10.5, +8.4, +9.9 at FF
     - 1 track on 1 edge
     - 0 router markers
     - not measured
     - not counted
     - bdf6c49, 95c1399, 92a48db, ``--only timing``
     - ``speed_grade_trials.rst``
   * - Speed grade with the pins of ``cabac`` and the route repair, whole run with ``--record``
     - SIGNOFF PASS, 29 checks, drop 2.11%
     - +8.4 / met (SS)
     - 0 / 0
     - +6.7 at FF
     - 1 track on 1 edge
     - 0 router markers after one repair round (18 before), drc pass
     - 8,776
     - 57,451 placed
     - 88225b5, ``signoff run signoff/cabac_1ghz.toml --record``
     - ``speed_grade_trials.rst``
   * - Release 1.1: all three levels, release bars, from a clean checkout
     - SIGNOFF PASS at every level, drop 1.89%, 1.89% and 2.11%
     - +103.6 / ECO +102.4 / speed grade +8.4 (SS)
     - 0 / 0
     - +7.5 / ECO +8.7 / speed grade +6.7 at FF
     - 0
     - 0 router markers, drc pass at every level
     - 8,654 / 8,662 / 8,776
     - 56,298 / 56,368 / 57,451 placed
     - 5a3608e (and 8f31dcc, the same layouts), ``make signoff SIGNOFF_ARGS=--release``
     - ``release_1_1.rst``
   * - ``mvd_l1_zero_flag`` cases of the metal-only change, released RTL
     - model and RTL simulation, 109 model tests pass, 6 of 12 runs fail as they must
     - not timed
     - not timed
     - not run
     - not run
     - not run
     -
     -
     - 9b78d10, ``make metal-eco-bench-release``
     - ``metal_eco_cases.rst``
   * - Speed grade with spares, first whole run
     - SIGNOFF FAIL: structure and constrained, 97 spare flops with the scan enable open
     - +7.7 / met (SS)
     - 0 / 0
     - +6.9 at FF
     - 1 track on 1 edge
     - 0 router markers, drc pass
     - 8,679
     - 56,283 placed
     - flow before 3527a81, ``signoff run signoff/cabac_1ghz.toml``
     - ``spare_cells_speed_grade.rst``
   * - Speed grade with spares, scan enable connected, whole run with ``--record``
     - SIGNOFF PASS, 29 checks, drop 2.11% (the run before it failed only ``record`` on the wire length)
     - +12.1 / met (SS)
     - 0 / 0
     - +3.4 at FF
     - 1 track on 1 edge
     - 0 router markers, drc pass
     - 8,910
     - 58,713 placed, 970 of them spares
     - 3527a81, ``signoff run signoff/cabac_1ghz.toml --record``
     - ``spare_cells_speed_grade.rst``
   * - Metal-only change, upper wires of one net rerouted, whole run
     - SIGNOFF FAIL: frozen (M6, M7 and V6 of one net) and equiv (lane 2's list 1 MVD slot)
     - met (SS)
     - 0 / 0
     - met
     - not changed
     - 0 router violations
     - 8,910
     - 0 cells added
     - uncommitted stage between dc808cd and 25aa2e5, ``signoff run signoff/cabac_1ghz_metal_eco.toml``
     - ``metal_eco_layout.rst``
   * - Metal-only change, pruned upper wires, whole run with ``--record``
     - SIGNOFF PASS, 29 checks, drop 2.11%, M6 to M9 kept
     - +14.2 / met (SS)
     - 0 / 0
     - +3.9 at FF
     - not changed
     - 0 router violations, drc pass
     - 8,910
     - 0 cells added, removed, resized or moved; 36 spares used
     - 47ee99c, ``signoff run signoff/cabac_1ghz_metal_eco.toml --record``
     - ``metal_eco_layout.rst``
   * - Own checks, views and CI step of the metal-only change
     - routed change, own checks pass, each new check fails on its bad input
     - not timed
     - not timed
     - not run
     - not run
     - 0 router markers in the change's route
     - not measured
     - 58,735 placed, 970 spares, 36 used
     - 1c0fe4f, ``make signoff-metal-eco-checks``, ``make metal-eco-views``, ``.ci/run`` under ``env -i``
     - ``metal_eco_checks.rst``
   * - Release 1.2: all four levels, release bars, from a clean checkout
     - SIGNOFF PASS at every level, drop 1.89%, 1.89%, 2.11% and 2.11%
     - +103.6 / ECO +102.4 / speed grade +12.1 / change +14.2 (SS)
     - 0 / 0
     - +7.5 / +8.7 / +3.4 / +3.9 at FF
     - 0
     - 0 router markers, drc pass at every level
     - 8,654 / 8,662 / 8,910 / 8,910
     - 56,298 / 56,368 / 58,713 / 58,713 placed
     - 6de15e9, ``make signoff SIGNOFF_ARGS=--release``
     - ``release_1_2.rst``
   * - Release 1.3: all five levels, release bars, from a clean checkout
     - SIGNOFF PASS at every level, drop 1.89%, 1.89%, 2.11%, 2.11% and 1.53%
     - +103.6 / ECO +102.4 / speed grade +12.1 / change +14.2 / tall +119.1 (SS)
     - 0 / 0
     - +7.5 / +8.7 / +3.4 / +3.9 / +13.5 at FF
     - 0
     - 0 router markers, drc pass at every level
     - 8,654 / 8,662 / 8,910 / 8,910 / 8,606
     - 56,298 / 56,368 / 58,713 / 58,713 / 55,128 placed
     - e483243, ``make signoff SIGNOFF_ARGS=--release``
     - ``release_1_3.rst``
   * - Scan chains reordered by clock leaf after the tree, copy of ``cabac``
     - global route
     - +111.3 / +448.2 (SS, global route)
     - 0 / 0
     - +10.0 at FF
     - 0
     - not run
     - 8,667
     - 52,975 at global route, 3,425 hold buffers against 6,740
     - aaeb9da, ``SCAN_REORDER_BY_LEAF=1``, from ``4_1_cts``
     - ``added_cells_by_cause.rst``
   * - Scan chains reordered and scan enable tree rebuilt, copy of ``cabac``
     - global route
     - +57.4 / +488.2 (SS, global route)
     - 0 / 0
     - +11.4 at FF
     - 0
     - not run
     - 8,572
     - 52,019 at global route, 3,193 hold buffers, 547 tree cells against 975
     - aaeb9da, ``SCAN_REORDER_BY_LEAF=1 SCAN_ENABLE_TREE_REBUILD=1``, from ``3_1_place_gp_skip_io``
     - ``added_cells_by_cause.rst``
   * - Tall outline, lane fences against none, copies at global route
     - global route
     - +38.2 no fence, -68.5 and -3.7 fenced / not recorded (SS, global route)
     - not recorded
     - +15.0 at FF
     - 0 without fences, 5,343 and 8,048 with them
     - not run
     - not recorded
     - 45,140 synthesized
     - 9a039f3, fences in global placement
     - ``tall_outline_floorplan.rst``
   * - Tall outline, plan's arrangement against rows beside the middle, pins from the interface table
     - global route
     - +73.4 against +63.2 / not recorded (SS, global route)
     - not recorded
     - +15.0 at FF
     - 0
     - not run
     - not recorded
     - 45,140 synthesized
     - 94fef30, ``FLOORPLAN_ARRANGEMENT`` ``bands`` and ``bands-inner``
     - ``tall_outline_floorplan.rst``
   * - Tall outline before the chain reorder, whole run
     - SIGNOFF FAIL: record alone (no row for the level in ``signoff.csv``)
     - +92.7 / met (SS)
     - 0 / 0
     - +12.3 at FF
     - not recorded
     - drc pass
     - 8,939
     - 45,140 synthesized
     - settings before 0c37df8, ``signoff run signoff/cabac_tall.toml``
     - ``tall_outline_signoff.rst``
   * - Tall outline, chains reordered by leaf, whole run with ``--record``
     - SIGNOFF PASS, 28 checks, drop 1.53%, own checks pass
     - +119.1 / met (SS)
     - 0 / 0
     - +13.5 at FF
     - not recorded
     - 0 router violations, drc pass
     - 8,606
     - 55,128 standard cells, 1,507 of them spares and ties
     - 0c37df8's settings, ``signoff run signoff/cabac_tall.toml --record``
     - ``tall_outline_signoff.rst``
   * - Tall outline link inputs, release 1.3 layouts timed again at FF against ``cabac_eco``
     - routed layout, hold at FF only
     - not timed
     - not timed
     - +18.8 on the CU inputs (``cabac_eco`` +8.7) at FF
     - not run
     - not run
     - 8,606
     - 1,094 link input hold buffers (``cabac_eco`` 541)
     - e483243's layouts, ``make flow-link-hold``
     - ``tall_outline_link_hold.rst``
   * - Power recovery, macro gates hung with the released parent search (one level up)
     - global route
     - +95.7 / met (SS, global route)
     - 0 / 0
     - +15.1 at FF
     - not recorded
     - not run
     - not recorded
     - 45,312 synthesized; macros up to +47.6 ps from their registers at the tree
     - 46cf8a8's flow before the two-level parent search
     - ``power_recovery_trials.rst``
   * - Power recovery, macro gates with parents two levels up, whole run with ``--record``
     - SIGNOFF PASS, 29 checks, 73.74 mW, drop 1.20%, own checks pass
     - +101.6 / met (SS)
     - 0 / 0
     - +10.3 at FF
     - not recorded
     - 0 router violations, drc pass
     - 8,422
     - 53,169 standard cells
     - 46cf8a8, ``signoff run signoff/cabac_lp.toml --record``
     - ``power_recovery_signoff.rst``
   * - Power recovery with the byte FIFO side words and group FIFO entries gated too
     - sign-off's power, slack and clocks only
     - +67.8 / met (SS)
     - 0 / 0
     - +12.1 at FF
     - not recorded
     - 0 router violations
     - not recorded
     - 45,135 synthesized; 71.69 mW
     - ``power_recovery_bank_gates.patch`` on 46cf8a8, not kept
     - ``power_recovery_trials.rst``
   * - Release 1.4: all six levels, release bars, from a clean checkout
     - SIGNOFF PASS at every level, drop 1.89%, 1.89%, 2.11%, 2.11%, 1.53% and 1.20%
     - +103.6 / ECO +102.4 / speed grade +12.1 / change +14.2 / tall +119.1 / power recovery +101.6 (SS)
     - 0 / 0
     - +7.5 / +8.7 / +3.4 / +3.9 / +13.5 / +10.3 at FF
     - 0
     - 0 router markers, drc pass at every level
     - 8,654 / 8,662 / 8,910 / 8,910 / 8,606 / 8,422
     - 56,298 / 56,368 / 58,713 / 58,713 / 55,128 / 53,169 placed
     - edb735f, ``make signoff SIGNOFF_ARGS=--release``
     - ``release_1_4.rst``
   * - Symmetric-MVD change, stage trial on a three-cell patch
     - GDS; layout tool's timing with sign-off's extraction only
     - extracted +103.2 / met (SS)
     - 0 / 0
     - +8.0 at FF before repair; 549 buffers and 208 resized cells without the hold option, 2 buffers with it
     - not recorded
     - 0 router violations; 2 shorts after the first repair
     - not recorded
     - 3 cells added
     - hand-written patch on ``cabac_lp``'s routed database
     - ``smvd_eco_trials.rst``
   * - Symmetric-MVD change, trial 1: new cells at their neighbours' mean place
     - global route, stopped
     - -910.7 / met (SS, global routes)
     - -4,815.0 / 0
     - +15.3 at FF
     - not recorded
     - not routed
     - not recorded
     - 884 added, 664 removed by the patch
     - first netlist patch
     - ``smvd_eco_trials.rst``
   * - Symmetric-MVD change, trial 2: global placement of the new cells, repair to 60 ps
     - GDS; layout tool's timing with sign-off's extraction
     - extracted +96.1 / met (SS)
     - 0 / 0
     - +8.0 at FF
     - not recorded
     - 0 router violations
     - not recorded
     - 884 added, 664 removed, 20 base cells resized
     - 878dd9f
     - ``smvd_eco_trials.rst``
   * - Symmetric-MVD change, trial 3: base cells locked and untouchable, repair to 100 ps
     - SIGNOFF FAIL on the record check alone (no row yet), 29 checks passed
     - +102.5 / met (SS)
     - 0 / 0
     - +13.0 at FF
     - not recorded
     - 0 router violations, drc pass
     - 8,444
     - 53,396 placed; 891 added, 664 removed, 3,074 nets rerouted
     - 27fcc77 with the first netlist patch
     - ``smvd_eco_trials.rst``
   * - Symmetric-MVD change, trial 4: final netlist patch, whole run with ``--record``
     - SIGNOFF PASS, 29 checks, 73.71 mW, drop 1.20%, own checks pass
     - +102.6 / met (SS)
     - 0 / 0
     - +13.0 at FF
     - 1 after the incremental pass, rerouted
     - 0 router violations, drc pass
     - 8,440
     - 53,396 placed; 829 added, 602 removed, 2,779 nets rerouted
     - 33b5b43, ``signoff run signoff/cabac_lp_smvd.toml --record``
     - ``smvd_eco_signoff.rst``
   * - Symmetric-MVD level, byte packer mutant in lane 2, slices case with two waiting words a lane
     - RTL simulation, 12 of 12 runs pass, every lane's fault caught on 40 seeds of 40, mutants 100% and 100%
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not run
     - not run
     - the slices case of eco/smvd/cases.patch, ``signoff run signoff/cabac_lp_smvd.toml --only mutants``, and a
       repaired copy of the packer probe outside the repository
     - ``smvd_packer_mutant.rst``
   * - Release 1.5: all seven levels, release bars, from a clean checkout
     - SIGNOFF PASS at every level, record 16 of 16 at each, own checks pass
     - +103.6 / ECO +102.4 / speed grade +12.1 / change +14.2 / tall +119.1 / power recovery +101.6 / SMVD +102.6 (SS)
     - 0 / 0
     - +7.5 / +8.7 / +3.4 / +3.9 / +13.5 / +10.3 / +13.0 at FF
     - 0
     - 0 router markers, drc pass at every level
     - as release 1.4; SMVD 8,440
     - as release 1.4; SMVD 53,396 placed
     - 33b5b43, ``make signoff SIGNOFF_ARGS=--release``
     - ``release_1_5.rst``
   * - CTU interlock repair: all seven levels laid out again from an empty build folder, sign-off with ``--record``
     - SIGNOFF PASS at every level, own checks pass
     - +92.9 / ECO +85.4 / speed grade +9.5 / change +9.5 / tall +39.8 / power recovery +89.8 / SMVD +90.1 (SS)
     - 0 / 0
     - +9.0 / +9.6 / +9.8 / +9.8 / +14.1 / +8.5 / +7.7 at FF
     - 0
     - 0 router markers, drc pass at every level
     - 8,658 / 8,667 / 8,749 / 8,749 / 8,534 / 8,391 / 8,407
     - 56,448 / 56,509 / 56,958 / 56,958 / 54,422 / 52,898 / 53,077 placed
     - 0f915ce, ``make signoff SIGNOFF_ARGS=--record``, then the two 1 GHz levels again
     - ``interlock_repair.rst``
   * - Release 1.6: all seven levels, release bars, from a clean checkout
     - SIGNOFF PASS at every level, record 16 of 16 at each, own checks pass
     - as the interlock repair's recorded runs
     - 0 / 0
     - as the interlock repair's recorded runs
     - 0
     - 0 router markers, drc pass at every level
     - as the interlock repair's
     - as the interlock repair's, every final DEF byte for byte
     - 37f49ca, ``make signoff SIGNOFF_ARGS=--release``
     - ``release_1_6.rst``
