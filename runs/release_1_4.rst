Release 1.4 run
===============

Release 1.4 is commit edb735f. ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of that commit rebuilt
the six levels from synthesis: the frozen design, the kit-update ECO on its routed database, the 1 GHz speed grade
with its spare cells, the metal-only change on the speed grade's routed database, the derivative in the tall
outline, and the power-recovery revision. It signed off each with the release bars, which allow no open item and
compare the record, and ran the project's own checks after each. It took 110 minutes on this machine (109 min 52 s),
run alone::

   SIGNOFF PASS cabac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 8 chains, 12007 flops
   FOUR STATE PASS
   check_floorplan: PASS
   SIGNOFF PASS cabac_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check_banned_cells: pass, no banned instance
   check_macros: pass, all 22 macros in place with their orientation
   SCAN SHIFT PASS: 8 chains, 12007 flops
   check_floorplan: PASS
   SIGNOFF PASS cabac_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 8 chains, 12104 flops
   FOUR STATE PASS
   check_floorplan: PASS
   check_banned_cells: pass, no banned instance
   count_barred: PASS no barred master in 20 stages
   spare report: PASS
   spare-report-upper-test: the report fails on the groups wired above the change's top layer
   SIGNOFF PASS cabac_1ghz_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 8 chains, 12104 flops
   FOUR STATE PASS
   check_banned_cells: pass, no banned instance
   check_floorplan: PASS
   spare report: layers changed: M2 M3 M4 M5 via VIA12 via VIA23 via VIA34 via VIA45
   spare report: PASS
   metal-eco-points-test: lane 0's cut without one load gives a wrong MVD count, and the check fails
   metal-eco-prune-test: the pruning fails where the wires left do not join the pins
   metal-eco-splice-test: the splice fails on a changed net without wiring
   SIGNOFF PASS cabac_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 8 chains, 12144 flops
   FOUR STATE PASS
   check_floorplan: PASS
   check_banned_cells: pass, no banned instance
   count_barred: PASS no barred master in 20 stages
   spare report: PASS
   check_pin_order: PASS
   SIGNOFF PASS cabac_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 8 chains, 12007 flops
   FOUR STATE PASS
   check_floorplan: PASS
   check_banned_cells: pass, no banned instance
   count_barred: PASS no barred master in 20 stages
   GATING PASS
   MACRO GATES PASS 38 macro clock pins, each on a gate of its own
   MACRO CLOCKS PASS 38 macro clock pins within 60.0 ps
   flow-macro-clocks-test: PASS the table fails a 20 ps bar

The record check compared every level with ``runs/signoff.csv`` and passed 16 of 16 figures at each. The rows of
``cabac_lp`` were written by its whole run with ``--record`` on the layout built by 46cf8a8's flow on 8 threads
(``power_recovery_signoff.rst``). The FAIL lines that the log also shows belong to the tests that must fail: the
speed grade's spare report with ``--expect-no-upper`` on its 22 groups wired on M6 or above, the metal-only change's
tests of the patch points, the pruning and the splice, and the macro clock table against a 20 ps bar.

Every final DEF is the same, byte for byte, as the one that its figures in the README come from: ``cabac``,
``cabac_eco``, ``cabac_1ghz``, ``cabac_1ghz_metal_eco`` and ``cabac_tall`` as in the release 1.3 run at e483243, and
``cabac_lp`` as built on 8 threads for its recorded run (the release run used 4). The tree scripts that the revision
changed therefore leave the released levels as they were.

=====================  ===========  =============  ==============  ========================  ==============  ============
Figure                 ``cabac``    ``cabac_eco``  ``cabac_1ghz``  ``cabac_1ghz_metal_eco``  ``cabac_tall``  ``cabac_lp``
=====================  ===========  =============  ==============  ========================  ==============  ============
Core clock             1,167 ps     1,167 ps       1,000 ps        1,000 ps                  1,167 ps        1,167 ps
Setup, ``func``, SS    +103.6 ps    +102.4 ps      +12.1 ps        +14.2 ps                  +119.1 ps       +101.6 ps
Hold, FF (both modes)  +7.5 ps      +8.7 ps        +3.4 ps         +3.9 ps                   +13.5 ps        +10.3 ps
Synthesized cells      45,144       45,144         44,919          45,070                    45,140          45,312
Cell area              8,653.8 um2  8,662.0 um2    8,910.3 um2     8,910.3 um2               8,606.3 um2     8,422.1 um2
Wire length            371,525 um   371,618 um     369,753 um      370,153 um                372,596 um      372,990 um
Workload power         141.89 mW    141.98 mW      164.85 mW       164.86 mW                 142.18 mW       73.74 mW
=====================  ===========  =============  ==============  ========================  ==============  ============
