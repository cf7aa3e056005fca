Late synchronizer runs
======================

Cause
-----

The zero-delay bench never makes a synchronizer metastable. A port that closes after the third edge of its clock,
which the interface specification allows, and a Gray pointer that reaches the other domain a cycle late were
accepted by the checks but never occurred in them.

Fix
---

The bench has a late synchronizer model (specification, section Late synchronizers). ``make bench`` runs the two
workload runs and the four reset runs under it with ``+late_sync=75``, in their own build, and ``make bench-4state``
runs them in the four-state simulator.

The first version of the model, not committed, forced each first stage once to the model's copy. In Verilator
every reset run then failed, because the forced reset synchronizer passed its set on only at the next clock edge and
the ports closed an edge later than the model meant::

   ERROR at 1982.150 ns: core reset: cu_ready 1 bin_ready 1 at core_clk edge 4 after the assertion, must be low from edge 4 on

The model now forces again at every change of its copy. A temporary probe, not kept, then compared each
synchronizer's second stage with the model's copy at every edge of all six runs, in both simulators, and found no
difference in 3,123,804 comparisons.

At 50% the ``out_rst_n`` run with seed 6 drew no late close among its four chances (two port gates, at power-up and
at the mid-traffic reset) and failed its count check::

   late synchronizers: 0 late closes, 69 late pointer bits, 10 other late changes, of 142 changes at 50%
   FAIL in 0.1 s: BENCH FAIL: late synchronizers: no port gate closed late

The runs use 75%, where every run draws at least one late close.

Result
------

At 640021e the six runs pass in Verilator and in the four-state simulator, with the byte-for-byte comparison and the
reset checks of every run. ``make bench-late-sync-fault`` builds the model in with the option off, and each run
fails with ``BENCH FAIL: late synchronizers: no port gate closed late``.

==============================  ======================  ======================  ======================
Figure                          Zero-delay runs         Late synchronizers 75%  Late synchronizers 100%
==============================  ======================  ======================  ======================
Runs passed                     6 of 6                  6 of 6                  6 of 6
Late closes a run               0                       1 to 4                  2 to 4
Late pointer bits a run         0                       64 to 11,868            97 to 15,986
Latest closing edge at a port   2                       3                       3
First access after release      11 to 13 cycles         13 to 17 cycles         15 to 17 cycles
``cycles_per_ctu``              5,250                   5,250                   5,251
==============================  ======================  ======================  ======================

Not checked: sign-off's bench, coverage and mutants do not run the model, and neither do the netlist simulations.
A reset synchronizer is never late at assertion, which it takes asynchronously, so the model holds it only at the
release.
