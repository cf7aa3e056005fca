Lane count
==========

The lane count sets most of the block's area. Three lanes were planned, and three or four are allowed after trial
synthesis, so the RTL of the first full pass was synthesized at both counts. Both runs used the project's
synthesis script with the SS libraries of the RVT, LVT and SLVT cells, every register kept and the functional
constraints. Only the three-lane netlist was placed (``first_full_pass.rst``).

.. code-block:: none

     LANES=3: 34,963 cells, 5,189 um2 of cells, 9,293 registers (incl. 102 instantiated ICGs),
              17 macros; SLVT 2.4%. Estimate: clock missed by 11 ps (link_ready -> bin_ready).
     LANES=4: 45,959 cells, 6,828 um2, 12,142 registers, 22 macros; SLVT 2.5%; missed by 24 ps.

Three lanes placed 36,593 cells without taps or macros, 4.7% more than synthesis gave and 27% short of the estimate
of 50,000. At the same rate four lanes place about 48,100 cells, 4% short. Four lanes therefore come nearest the
estimate, and ``LANES`` is 4. A lane then has 28,000 core cycles a CTU in place of 21,000.

The lane count was set to 4 in ``rtl/cabac.sv``, and the case generator wrote every test case again for it
(commit f6fd61d). The workload changed from two pictures of 4 rows by 5 columns to two pictures of 5 rows by 4
columns, so that each picture's row count is still not a multiple of ``LANES``, and it still holds 40 CTUs. At four
lanes all 9 runs of the testbench passed. The testbench then grew to 12 runs (commit 998b130), with a run that
fills every byte FIFO under long output stalls and two more reset runs, and all 12 pass at commit 18f341b
(``tb/run_bench.py`` on one thread, 6.7 s of simulation). The workload run reports:

.. code-block:: none

   FIGURE cycles_per_ctu 5250
   210018 core cycles from the first input word to the last output word, 40 CTUs

The reference model's streaming estimate of the same case, from the case generator, is close to the RTL:

.. code-block:: none

   case workload: 2346 CU words, 7030 bin entries (124634 words), 7993 output words, 40 CTUs, rules checked,
   streams in 210270 cycles

The three-lane floorplan does not carry over. Its pairing left one logic gap in a row that served a single macro,
and at four lanes that pairing needs more width than the core has, because every logic gap must leave a cell row
of at least 14 um for taps:

.. code-block:: none

     LANES=4 does not fit this scheme at 53%: the north row needs 242.6 um, the core is 237.1 um.

At four lanes, lanes 0 and 1 take the north macro row and lanes 2 and 3 the south row, each row ordered west to
east by data flow with the two lanes' macros side by side by type (``four_lane_floorplan.rst``).

=================================  ===============================  ===============================
Figure                             Three lanes                      Four lanes
=================================  ===============================  ===============================
Cells after synthesis              34,963                           45,959
Cell area after synthesis          5,189 um2                        6,828 um2
Registers                          9,293                            12,142
SLVT share of cells                2.4%                             2.5%
Synthesis estimate of the clock    missed by 11 ps                  missed by 24 ps
Macros                             17                               22
Macro footprint (LEF)              6,039 um2                        7,818 um2
Cells placed, without taps         36,593                           about 48,100 (estimate)
Workload ``cycles_per_ctu``        6,381 (4 rows by 5 columns)      5,250 (5 rows by 4 columns)
Streaming estimate of the model                                     5,257
=================================  ===============================  ===============================

Not checked
-----------

The lane-count figures come from the RTL of the first full pass, not from one commit, and later RTL changes moved
them. The first four-lane pass synthesized 45,059 cells and placed 48,746 (``four_lane_placement.rst``), 2.5%
short of the estimate. The synthesis estimate misses the clock at both counts, by 24 ps at four lanes, on the path
from ``link_ready`` to ``bin_ready``. The two throughput figures come from different workloads, so they show that
each lane count meets the bound of 7,000 but do not compare the counts with each other. The macro area that
synthesis reports (7,659 um2 at four lanes) is that of the macros' Liberty views, which is smaller than their LEF
footprint.
