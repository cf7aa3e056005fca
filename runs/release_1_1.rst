Release 1.1 run
===============

Release 1.1 is commit 5a3608e. ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of that commit
rebuilt the three levels from synthesis: the frozen design, the kit-update ECO on its routed database, and the
1 GHz speed grade on its own. It signed off each with the release bars, which allow no open item and compare the
record, and ran the project's own checks after each. It took 52 minutes on this machine, run alone::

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
   SCAN SHIFT PASS: 8 chains, 12007 flops
   FOUR STATE PASS
   check_floorplan: PASS
   check_banned_cells: pass, no banned instance
   count_barred: PASS no barred master in 20 stages

The record check compared every level with ``runs/signoff.csv`` (written at 5f0609b for ``cabac``, 3552c08 for
``cabac_eco`` and 88225b5 for ``cabac_1ghz``) and passed 16 of 16 figures at each. The ECO's frozen check now keeps
the clock tree as well, and found no change in it. The speed grade's frozen check compares its pins, pin order and
outline with the routed DEF of ``cabac`` and found no change.

A first release run at 8f31dcc had passed the same way in 50 minutes. The commits after it moved the route
repair's router option into the tools' settings, added the lock check to CI's speed grade step and brought the
records up to date. Both runs gave the same final DEF at every level, byte for byte.

The two 857 MHz levels came out with the figures of release 1.0 (``release_1_0.rst``). The speed grade's final DEF
is the same, byte for byte, as that of its whole run at 88225b5 (``speed_grade_trials.rst``).

=============================  =====================  =====================  =====================
Figure                         ``cabac``              ``cabac_eco``          ``cabac_1ghz``
=============================  =====================  =====================  =====================
Core clock                     1,167 ps               1,167 ps               1,000 ps
Setup, ``func``, SS            +103.6 ps              +102.4 ps              +8.4 ps
Hold, FF (both modes)          +7.5 ps                +8.7 ps                +6.7 ps
Setup, ``shift``, SS           +4.470 ns              +4.466 ns              +4.525 ns
Synthesized cells              45,144                 45,144                 44,919
Placed cells                   56,298                 56,368                 57,451
Cell area                      8,653.8 um2            8,662.0 um2            8,775.9 um2
Wire length                    371,525 um             371,618 um             362,076 um
Router violations              0                      0                      0
Drop, VDD / VSS                1.885% / 1.698%        1.885% / 1.698%        2.112% / 1.903%
Workload power                 141.89 mW              141.98 mW              164.63 mW
Clock slew, skew               27.2 ps, 47.6 ps       27.8 ps, 50.2 ps       27.2 ps, 45.7 ps
Port skew (worst clock)        39.2 ps                42.0 ps                33.3 ps (``out_clk``)
Coverage, lines / branches     99.5% / 98.6%          99.5% / 98.6%          99.5% / 98.6%
Mutants, all / control         96.7% / 100%           96.7% / 100%           96.7% / 100%
Banned instances               128                    0                      0
=============================  =====================  =====================  =====================

The speed grade's layout logged one round of its route repair, which routed six nets again first and left no
router marker. Its port skew on ``core_clk`` was 7.9 ps at the worst corner, against 50 ps.

``make views`` on the build of the run at 8f31dcc then wrote and checked the views of all three layouts, each from its own
database, in one minute, since the layouts were built. The speed grade's models were within 0.25 ps of the flat
timing at their ports (doc/integration.rst, section Hand-off views), and those of the two 857 MHz levels gave
the figures of release 1.0.

Not run
-------

The speed grade's bench, coverage and mutants run the same twelve bench runs as the other levels, at 1,000 ps, and
the late synchronizer and row_wrap runs are outside sign-off's bench at every level.
