Release 1.5 run
===============

Release 1.5 is commit 33b5b43. ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of that commit rebuilt
the seven levels: the six of release 1.4 from synthesis, and the symmetric-MVD change from the power-recovery
revision's routed database through its synthesis, netlist patch and layout stages. It signed off each with the
release bars and ran the project's own checks after each. It took 227 minutes (227 min 5 s). It did not run alone:
CI ran beside it for its first 40 minutes, and the level's CI step and a sign-off run of its bench, coverage and
mutants for another 10, so the time is longer than the run takes by itself::

   SIGNOFF PASS cabac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cabac_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cabac_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cabac_1ghz_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cabac_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cabac_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cabac_lp_smvd: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN SHIFT PASS: 8 chains, 12015 flops
   FOUR STATE PASS
   count_barred: PASS no barred master in 5 stages
   GATING PASS
   MACRO GATES PASS 38 macro clock pins, each on a gate of its own
   smvd-patch-test: PASS the self-check refuses cuts at matching net names
   smvd-report-test: PASS, the clean change as expected, 14 planted faults caught

The record check passed 16 of 16 figures at every level. The own checks of the first six levels passed as in
release 1.4, and those of the symmetric-MVD change as above, with the floorplan and banned-cell checks and the change
report. The FAIL lines that the log also shows belong to the tests that must fail, as in release 1.4.

The symmetric-MVD change's final DEF and netlist are the same, byte for byte, as those of its recorded run, and
``cabac_lp``'s final DEF is the same as a build of this session on 8 threads (the release run used 4). The other
levels' DEFs were not compared with earlier builds on this machine; their record checks passed.

The level's mutants check passed at 100% and 95%, with the packer mutant of ``smvd_packer_mutant.rst`` surviving,
since the slices rows that kill it came after the release commit (e60bf4a).

===========================  =================  =================
Figure                       ``cabac_lp``       ``cabac_lp_smvd``
===========================  =================  =================
Setup, ``func``, SS          +101.6 ps          +102.6 ps
Hold, FF (both modes)        +10.3 ps           +13.0 ps
Workload power               73.74 mW           73.71 mW
Wire length                  372,990 um         375,228 um
===========================  =================  =================

By group (``make power-table`` on the two release folders), the macros' Liberty power went from 19.748 to
19.704 mW, the clock tree from 2.929 to 2.932 mW, the sequential cells from 4.503 to 4.513 mW and the combinational
cells from 2.563 to 2.558 mW, with 44 mW charged to the macros in both.
