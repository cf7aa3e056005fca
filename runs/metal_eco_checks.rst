Checks of the metal-only change
===============================

The level ``cabac_1ghz_metal_eco`` got the project's own checks, its views and a CI step (specification, section
Checks of the change). Each new check was run once on a bad input, and one of them, the simulation of the patch
points' cut, could not fail as it was written. The speed grade and the change were built in one build folder with
``make kit-update``, ``make FLOW_LEVEL=cabac_1ghz flow-final``, ``make metal-eco-cases``, ``make metal-eco-synth`` and
``make metal-eco-layout``, at 4 threads, while the machine ran other sign-off runs. The speed grade took 4 min 46 s
with the kit update, and the change's cases, synthesis and layout 21 s, 19 s and 113 s. The change was built
first with the layout scripts of ca1ade1 and again with those of a665768, which keep the base's upper wires.

Cut check of the patch points
-----------------------------

``eco/metal/patch_points.py`` checks its cut by simulating the MVD count on 2,048 random register states. With the
new option ``--test-drop-lane0-load``, which leaves one load out of lane 0's cut, the check still passed at
ca1ade1, so ``make metal-eco-points-test`` failed::

   patch points: lane 0 cut without its load _072381_/B2 (same), to see the check fail
   metal-eco-points-test: the check gave 0 on the cut without a load

The same happened with the AND2 load ``_072387_/A`` left out. A count of the states showed why. The flag changed
lane 0's MVD count in none of the 2,048 states, and in 3 of 65,536 in a trial with more states. The count moves
only when the lane takes a CU from its queue, and the CU is an AMVP PRED_BI CU of a B slice, which random states
seldom give. The check therefore compared equal counts and would have passed any cut.

The check now holds a PRED_BI AMVP CU of a B slice in every queue entry in half of the states, chosen by a random
mask of its own, and fails when the flag changes the count in none of them. It also walks the count's cone in
name order, so that a run repeats whatever Python's hash seed is. With ca1ade1's scripts, the patch points that it
wrote were byte for byte those written before the check changed, under two hash seeds.

=====================================================  ============================  ============================
Lane 0, 2,048 states                                   Before                        After (d4d9d04 and later)
=====================================================  ============================  ============================
States in which the flag changes the MVD count         0                             17 (lanes 1 to 3: 24, 21, 24)
Cut without ``_072381_/B2``                            pass                          FAIL, bit 1
Cut without ``_072387_/A``                             pass                          FAIL, bit 2
Each of the six loads left out in turn                 not run                       FAIL (bits 1, 2, 0, 0, 1, 1)
=====================================================  ============================  ============================

Only the first load is left out by the option. The other five were left out by a scratch copy of the script,
which was not kept.

Tests on broken inputs
----------------------

``make spare-report-test`` first stopped with a Python error on the change whose spare is wired to no lane's
change, because the report sorted its rows with that spare's lane as None. It now sorts by master within a lane
(ba15a63), and the report gives every planted fault::

   spare report: FAIL spare spare_core_000_inv0 is wired but not to a lane's change
   spare report: FAIL spare spare_lane0_001_nand2 is used with B still tied
   spare report: FAIL spare spare_lane1_002_inv0 is used with its output open
   spare report: FAIL 1 cells added, 1 removed
   spare report: FAIL 1 cells resized or moved, such as u_logic_b

The clean change passes with 4 spares used and 8 left. ``make check-floorplan-spares-test`` fails the plan with 88
spare cells (9.8 um2) at 0.561 against the level's 0.560, where the same plan passes at 0.558 on the layout without
them. ``make metal-eco-design-check-test`` fails the speed grade's design file (27 of 27 files outside the patched
copy) and a copy of the patched RTL without the flag's settings register. Copies of the spare report and the
floorplan check with one rule taken out, made in ``/tmp`` and not kept, each failed its test.

The level's own checks
----------------------

``make signoff-metal-eco-checks`` passed in 98 s on the change built with a665768's layout scripts.

===================  ===================================================================================================
Check                Result
===================  ===================================================================================================
Scan shift           8 chains, 12,104 flops, all 97 spare flops among them and the 4 that the change uses
Design file          27 RTL files, all in the patched copy, which holds ``mvd_l1_zero <= config_data[94];``
Four-state reset     pass, all 38 words of ``short_b`` as the case gives them
Banned cells         0 in the netlist and the DEF
Floorplan check      pass, starting utilization 0.536 with 1,067 spare and tie cells (118.8 um2), bound 0.560, SLVT
                     4,243 of 58,713 cells (7.2%)
Spare report         pass, 36 spares used (9 a lane: 1 AOI21, 1 OAI21, 3 INV, 2 NAND2, 1 NOR2, 1 scan flop), 934
                     left, 70 nets rewired on M2 to M5
Cut check test       FAIL as required, lane 0's cut without ``_072381_/B2``, bit 1
===================  ===================================================================================================

The spare report of the base alone gives 58,735 placed cells: 57,668 logic, 970 spares and 97 tie cells in 97
groups. On the change built with ca1ade1's scripts, its list of changed layers showed the upper metal touched::

   spare report: layer M6: 3 statements removed, 0 added
   spare report: layer M7: 1 statements removed, 0 added
   spare report: layers changed: M2 M3 M4 M5 M6 M7 via VIA12 via VIA23 via VIA34 via VIA45 via VIA56 via VIA67

Those wires and cuts belonged to one net, ``_039438_``, lane 3's inverted PRED_BI decode, whose loads the patch
moved and whose base wiring reached M7. With a665768's scripts, which prune such a net to the wires that join its
other pins, the list reads ``M2 M3 M4 M5 via VIA12 via VIA23 via VIA34 via VIA45``.

``make metal-eco-candidates`` was run with its extraction at the SS extraction of a whole sign-off run of the same
base layout (the DEF is byte for byte the same). The least setup slack of an end or net that the change reaches is
124.8 ps, at lane 2's ``active_mask[36]`` and its ``lookup_take`` net, against the 100 ps that a two-stage patch
needs (specification, section Spare cells and metal-only changes). With no extraction at the given path the target
fails with ``metal eco: no sign-off extraction at ...``.

Views
-----

``make metal-eco-views`` wrote ``cabac.gds``, ``cabac.lef``, ``cabac.v``, ``cabac_func.sdc``, ``cabac_shift.sdc``
and a Liberty model and SPEF at SS and FF in ``build/views_metal_eco`` in 23 s. The abstract check passed (block
240.84 x 120.42 um, 295 signal pins on M4 and M5, VDD and VSS on M8 and M9, obstructions on M1 to M7), and each
model was within 2.0 ps of the layout. The speed grade's own views were made beside them for comparison.

============================================  ==================  ==================  ============================
Figure at SS (ps), layout                     ``cabac_1ghz``      Change              ``cabac_1ghz`` read from DEF
============================================  ==================  ==================  ============================
``bs_tvalid`` clock to output, late           412.77              416.35              416.35
``bs_tvalid`` clock to output, early          340.18              342.88              342.88
``bin_data`` setup                            -98.76              -101.98             -101.96
``bin_data`` hold                             201.66              206.34              206.32
============================================  ==================  ==================  ============================

The change's figures differ from the speed grade's by up to 4.7 ps, but the speed grade's own layout, read back
from its DEF as the change's final step reads the spliced DEF, gives the same figures to 0.02 ps. The difference
therefore comes from reading the layout from DEF, and not from the change. Its ``bs_tvalid`` path shows a clock
latency 2.85 ps longer and a port wire 1.38 ps slower after the read. The layout probes list 1,002 unannotated
drivers in the speed grade and 971 in the change.

CI
--

The metal-only change's step took 88 s in a built clone. A run of ``.ci/run`` under ``env -i`` with an empty HOME in a fresh
clone first failed in synthesis, because FLOW_HOME was unset and the libraries' paths began at
``/platforms``, and the change's sign-off bench then lacked the updated kit's extraction rules. ``.ci/run`` now
takes the machine's FLOW_HOME and PDK_ROOT where none is given, and the step writes the updated kit first
(54e5188). A fresh clone of 1c0fe4f, run the same way beside other sign-off runs, passed all eleven verdicts in
708 s (earlier clones of the same changes took 939 s and 868 s while the machine was busier):

=============  ========  =============  ========
Step           Time (s)  Step           Time (s)
=============  ========  =============  ========
model          25        floorplan      4
signoff        77        checks         80
flow           70        speed          226
equivalence    20        metal          88
early          118
=============  ========  =============  ========

Not run
-------

No whole sign-off run of any level was made, and ``make signoff`` ran only once, with the sign-off command
replaced by ``echo`` and short check lists, to see its order and its status on a failing check. The frozen check
of the change, its timing and ``make views`` as a whole were not run. ``make metal-eco-points-test`` needs the
routed speed grade, so it runs in ``make signoff`` and not in CI.
