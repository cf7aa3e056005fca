Release 1.0 run
===============

Release 1.0 is commit cb1a2f2. ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of that commit
rebuilt the frozen design from synthesis, ran the kit-update ECO on its routed database, and signed off both
levels with the release bars, which allow no open item and compare the record. It took 30 minutes on this machine::

   SIGNOFF PASS cabac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 8 chains, 12007 flops
   FOUR STATE PASS
   check_floorplan: PASS
   SIGNOFF PASS cabac_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check_banned_cells: pass, no banned instance
   check_macros: pass, all 22 macros in place with their orientation
   SCAN SHIFT PASS: 8 chains, 12007 flops
   check_floorplan: PASS

The record check compared both levels with ``runs/signoff.csv``, written at 5f0609b for ``cabac`` and at 3552c08
for ``cabac_eco``, and passed 16 of 16 figures at each. The four-state reset check simulates the RTL, so it was
run once, with the frozen design.

=============================  =====================  =====================
Figure                         ``cabac``              ``cabac_eco``
=============================  =====================  =====================
Setup, ``func``, SS            +103.6 ps              +102.4 ps
Hold, FF (both modes)          +7.5 ps                +8.7 ps
Setup, ``shift``, SS           +4.470 ns              +4.466 ns
Placed cells                   56,298                 56,368
Cell area                      8,653.8 um2            8,662.0 um2
Wire length                    371,525 um             371,618 um
Router violations              0                      0
Drop, VDD / VSS                1.885% / 1.698%        1.885% / 1.698%
Workload power                 141.89 mW              141.98 mW
Clock slew, skew               27.2 ps, 47.6 ps       27.8 ps, 50.2 ps
Banned instances               128                    0
Cells added, resized, moved                           70, 130, 50
Nets rerouted                                         587
=============================  =====================  =====================

``make views`` on the same checkout then wrote and checked the views of both layouts. Every model was within
0.50 ps of the flat timing at its ports (doc/integration.rst, section Hand-off views).

What failed on the way
----------------------

The first attempt at the same commit ran beside a release run of ``cabac`` alone and a CI run, in 47 GB. The
kernel stopped one detailed-route tile of its routing check for want of memory::

   ERROR routing      5 of 6 items passed, 301 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 49 STEP 2428 ;; ...
   Out of memory: Killed process 25467 (openroad.bin) total-vm:6227484kB, anon-rss:5854284kB

That attempt was stopped, and the run above was started alone. The release run of ``cabac`` alone, at the same
commit, had already ended in SIGNOFF PASS with its routing check passing. A whole sign-off should run alone on
this machine.
