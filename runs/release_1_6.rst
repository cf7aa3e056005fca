Release 1.6 run
===============

Release 1.6 is commit 37f49ca, the CTU interlock repair (``interlock_repair.rst``). ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of that commit, with an empty build folder, rebuilt the seven levels:
``cabac``, ``cabac_1ghz``, ``cabac_tall`` and ``cabac_lp`` from synthesis, the kit-update ECO, the metal-only change
and the symmetric-MVD change on the new routed databases. It signed off each with the release bars and ran the
project's own checks after each. It took 112 minutes (111 min 58 s), with CI running from a second clean checkout
beside it for the first 19::

   SIGNOFF PASS cabac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cabac_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cabac_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cabac_1ghz_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cabac_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cabac_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cabac_lp_smvd: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 16 of 16 figures at every level against the rows of ``signoff.csv`` that the recorded runs
of ``interlock_repair.rst`` wrote. The own checks passed at every level: scan shift (12,011 flops for ``cabac``,
``cabac_eco`` and ``cabac_lp``, 12,110 for the two 1 GHz levels, 12,115 for the tall outline, 12,019 for the
symmetric-MVD change), the four-state reset check, the floorplan check, the barred-master count, the spare reports,
the pin order, the gating, macro gate and macro clock checks, and the tests of the metal-only change and the
symmetric-MVD change. The FAIL lines in the log belong to the tests that must fail.

The seven final DEFs are the same, byte for byte, as those of the session build that the recorded runs signed off
(MD5 compared for each).
