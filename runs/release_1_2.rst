Release 1.2 run
===============

Release 1.2 is commit 6de15e9. ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of that commit rebuilt
the four levels from synthesis: the frozen design, the kit-update ECO on its routed database, the 1 GHz speed grade
with its spare cells, and the metal-only change on the speed grade's routed database, with the patched copies of the
RTL, model and cases that make writes. It signed off each with the release bars, which allow no open item and
compare the record, and ran the project's own checks after each. It took 68 minutes on this machine, run alone::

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
   SIGNOFF PASS cabac_1ghz_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 8 chains, 12104 flops
   FOUR STATE PASS
   check_banned_cells: pass, no banned instance
   check_floorplan: PASS
   spare report: layers changed: M2 M3 M4 M5 via VIA12 via VIA23 via VIA34 via VIA45
   spare report: PASS
   metal-eco-points-test: lane 0's cut without one load gives a wrong MVD count, and the check fails

The record check compared every level with ``runs/signoff.csv`` and passed 16 of 16 figures at each. The rows of
``cabac_1ghz`` and ``cabac_1ghz_metal_eco`` were written by their whole runs with ``--record`` at 3527a81 and 47ee99c.
Between the sign-off runs, the release run also wrote the candidate slack table of the metal-only change from the
speed grade's own extraction, with the same figures as before (least 124.8 ps, lane 2's list 1 MVD slot), and the
design file check of the change passed.

Every final DEF is the same, byte for byte, as the one that its figures in the README come from: ``cabac`` and
``cabac_eco`` as in release 1.1, the speed grade as built at 3527a81 on 8 threads (the release run used 4), and the
metal-only change as built at 47ee99c.

=============================  ===============  ===============  ===============  =====================
Figure                         ``cabac``        ``cabac_eco``    ``cabac_1ghz``   ``cabac_1ghz_metal_eco``
=============================  ===============  ===============  ===============  =====================
Core clock                     1,167 ps         1,167 ps         1,000 ps         1,000 ps
Setup, ``func``, SS            +103.6 ps        +102.4 ps        +12.1 ps         +14.2 ps
Hold, FF (both modes)          +7.5 ps          +8.7 ps          +3.4 ps          +3.9 ps
Setup, ``shift``, SS           +4.470 ns        +4.466 ns        +4.466 ns        +4.466 ns
Synthesized cells              45,144           45,144           44,919           45,070
Placed cells                   56,298           56,368           58,713           58,713
Cell area                      8,653.8 um2      8,662.0 um2      8,910.3 um2      8,910.3 um2
Wire length                    371,525 um       371,618 um       369,753 um       370,153 um
Router violations              0                0                0                0
Drop, VDD                      1.885%           1.885%           2.112%           2.112%
Workload power                 141.89 mW        141.98 mW        164.85 mW        164.86 mW
Clock slew, skew               27.2, 47.6 ps    27.8, 50.2 ps    27.4, 37.7 ps    27.4, 37.8 ps
Port skew (worst clock)        39.2 ps          42.0 ps          28.6 ps          28.6 ps
Coverage, lines / branches     99.5% / 98.6%    99.5% / 98.6%    99.5% / 98.6%    99.5% / 98.6%
Mutants, all / control         96.7% / 100%     96.7% / 100%     96.7% / 100%     96.7% / 100%
Frozen check                   not judged       70 added,        pins, pin order  0 added, removed,
                                                587 nets         and outline      resized or moved,
                                                rerouted         kept             70 nets rerouted
=============================  ===============  ===============  ===============  =====================

After the run, ``make FLOW_LEVEL=cabac_1ghz views-files views-check`` and ``make metal-eco-views`` wrote and checked
the two 1 GHz levels' hand-off views from the release run's databases (integration notes, section Hand-off views).

After the run, the pruning of nets that only lose pins was shown to pass a net whose kept wires join none of its
pins, and its check was corrected (``metal_eco_layout.rst``). The corrected script writes the same DEF, byte for
byte, and ``make signoff`` now runs its test with the change's own checks.
