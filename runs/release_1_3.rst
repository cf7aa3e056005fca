Release 1.3 run
===============

Release 1.3 is commit e483243. ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of that commit rebuilt
the five levels from synthesis: the frozen design, the kit-update ECO on its routed database, the 1 GHz speed grade
with its spare cells, the metal-only change on the speed grade's routed database, and the derivative in the tall
outline. It signed off each with the release bars, which allow no open item and compare the record, and ran the
project's own checks after each. It took 81 minutes on this machine (80 min 38 s), run alone::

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

The record check compared every level with ``runs/signoff.csv`` and passed 16 of 16 figures at each. The rows of
``cabac_tall`` were written by its whole run with ``--record`` on the layout built at 0c37df8's settings
(``tall_outline_signoff.rst``). The speed grade's spare report with ``--expect-no-upper`` failed on its 22 groups
wired on M6 or above, as its test wants, and the tall outline's passed with none.

Every final DEF is the same, byte for byte, as the one that its figures in the README come from: ``cabac``,
``cabac_eco``, ``cabac_1ghz`` and ``cabac_1ghz_metal_eco`` as in the release 1.2 run at 6de15e9, and ``cabac_tall`` as
built on 8 threads for its recorded run (the release run used 4). The shared scripts that the tall outline changed,
the floorplan generator, the settings split into ``flow/updated_kit.mk`` and the options behind the chain reorder and
the scan-enable tree rebuild, therefore leave the released levels as they were.

=====================  ===========  =============  ==============  ========================  ==============
Figure                 ``cabac``    ``cabac_eco``  ``cabac_1ghz``  ``cabac_1ghz_metal_eco``  ``cabac_tall``
=====================  ===========  =============  ==============  ========================  ==============
Core clock             1,167 ps     1,167 ps       1,000 ps        1,000 ps                  1,167 ps
Setup, ``func``, SS    +103.6 ps    +102.4 ps      +12.1 ps        +14.2 ps                  +119.1 ps
Hold, FF (both modes)  +7.5 ps      +8.7 ps        +3.4 ps         +3.9 ps                   +13.5 ps
Synthesized cells      45,144       45,144         44,919          45,070                    45,140
Cell area              8,653.8 um2  8,662.0 um2    8,910.3 um2     8,910.3 um2               8,606.3 um2
Wire length            371,525 um   371,618 um     369,753 um      370,153 um                372,596 um
Workload power         141.89 mW    141.98 mW      164.85 mW       164.86 mW                 142.18 mW
=====================  ===========  =============  ==============  ========================  ==============
