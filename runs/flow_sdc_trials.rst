Layout flow SDC trials
======================

The first full pass failed placement timing under the committed layout flow SDC and met it under the functional
SDC (``first_full_pass.rst``). To find the cause, the same netlist and floorplan were placed three more times,
differing only in the flow SDC. The trial SDC files were kept in the build folder and never committed. Timing is
at SS after placement repair, with ideal clocks and the derates and uncertainty of each SDC.

.. code-block:: none

     flow SDC                                   core_clk WNS/TNS (ps)   out_clk WNS   CI check
     committed (scan_en, test_mode delays        -1,281 / -10,693,226    -926          pass
       on both clocks, -add_delay)
     + set_false_path -from test_mode            -1,199 / -9,694,882     -936          pass
     test input delays removed (left free)       +76.4 / 0               +498.4        FAIL: 9,285
                                                                                       SE pins unconstrained
     test input delays replaced by               +50.3 / 0               +463.3        FAIL: 9,285
       set_max_delay 1167 -from the ports                                               SE pins unconstrained
     functional SDC (cabac_func.sdc)             +69.2 / 0               +465.9        pass

With the committed file the worst paths start at ``test_mode``, which reaches every synchronous reset through the
reset bypass. Once ``test_mode`` is cut, they start at ``scan_en``, which reaches the scan enable pins of all 9,183
scan flops behind a 15-level buffer tree. Both ports carry an input delay of 583.5 ps on ``core_clk`` and one of
833 ps on ``out_clk`` with ``-add_delay``, so the delay on ``out_clk`` is also timed into ``core_clk`` flops as a
path between the clocks, which no repair can meet. Both inputs are static in each sign-off mode, so these are not
real paths. Leaving the ports without an input delay, or bounding them by ``set_max_delay`` alone, makes the scan
enable pins unconstrained endpoints, which the CI check rejects.

The flow SDC needs a form that times the shift paths without pairing the ``out_clk`` delay with ``core_clk``
flops, for example one clock for each port and a reasoned false path to the other clock, or case analysis on
``test_mode``. No such change has been committed yet. Wherever the test ports are not timed across the clocks,
placement meets both clocks, with +50 to +76 ps on ``core_clk`` and +463 to +498 ps on ``out_clk``.

A global route of the placement under the committed SDC, on M2 to M7 with the platform's adjustment of 0.25,
found 2 gcell edges over the adjusted capacity by 2 tracks, all with free tracks beside them.

======================================  ==========================  ==========================
Figure                                  Committed flow SDC          Test ports not timed
                                                                    across the clocks
======================================  ==========================  ==========================
``core_clk`` WNS                        -1,281 ps                   +50.3 to +76.4 ps
``core_clk`` TNS                        -10,693,226 ps              0
``out_clk`` WNS                         -926 ps                     +463.3 to +498.4 ps
CI check at global placement            pass                        pass with the functional
                                                                    SDC only
======================================  ==========================  ==========================

Not checked
-----------

The fix is open, so the committed flow SDC still gives the failing column, and no trial had a form that both meets
timing and passes the CI check other than the functional SDC, which does not time the shift paths. The first
four-lane pass failed in the same way, by 1,290.4 ps from ``test_mode`` on ``out_clk`` into a ``core_clk`` flop
(``four_lane_placement.rst``). Hold and the
shift mode were not timed. The global route was a trial, not part of the flow, and no detailed route was run.
