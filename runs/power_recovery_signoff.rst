Power-recovery sign-off
=======================

The level ``cabac_lp`` was built from synthesis on the updated kit to its routed layout by ``make
FLOW_LEVEL=cabac_lp flow-final`` on 8 threads with the flow of 46cf8a8, and signed off with ``--record`` (the run
that wrote the level's rows of ``signoff.csv``). That run ended in SIGNOFF PASS with 29 checks passed. Synthesis
gave 45,312 cells, and sign-off's size check counts 45,296 with buffers and ties aside. The trials that led to this
layout are in ``power_recovery_trials.rst``. The detailed router's first pass left 15 markers and its last none, and
sign-off found no violation, so no ECO round was needed.

Sign-off
--------

The worst paths in the sign-off report::

   setup/func/SS  0.10155 ns (at least 0), bin_valid to u_link_input.u_bin_channel.pin_valid$_SDFF_PP0_/D
   output_setup/func/SS  0.15605 ns (at least 0), u_link_input.u_bin_channel.link_ready$_DFF_P_/QN to bin_ready
   hold/func/FF  0.010311 ns (at least 0), u_link_input.u_bin_channel.gen_skid[1].stored[50]$_DFF_P_/QN to
   gen_lanes[0].u_lane.u_bin_queue.u_buffer.u_macro/wdata_in[50]
   setup/shift/SS  4.4248 ns (at least 0), bs_tready to gen_lanes[1].u_lane.u_byte_fifo.u_buffer.u_read_gate.u_cell/ENA

==========================================  =================================  ==============================
Figure                                      ``cabac_lp``                       ``cabac_eco``, release 1.3
==========================================  =================================  ==============================
Power on the workload at SS                 73.74 mW (estimate)                141.98 mW
Setup at SS                                 +101.6 ps (``bin_valid``)          +102.4 ps (``bin_data[56]``)
Hold at FF                                  +10.3 ps                           +8.7 ps (``cu_data[125]``)
Shift setup at SS                           +4.425 ns
Bin inputs, setup at SS / hold at FF        +102.5 / +21.7 ps
CU inputs, setup at SS / hold at FF         +321.4 / +15.4 ps
``bin_ready`` / ``cu_ready``, setup at SS   +121.7 / +211.1 ps
Mean arrival at SS, port registers          313.1 ps ``core_clk``, 177.0 ps    318.3 ps ``core_clk``
                                            ``out_clk``
Port skew at SS                             13.9 ps ``core_clk``, 7.1 ps
                                            ``out_clk``
Clock slew at TT                            26.5 ps                            27.8 ps
Macro clock pins' slew at TT                25.3 to 28.3 ps
Wire length                                 372,990 um                         371,618 um
Cell area                                   8,422.1 um2                        8,662.0 um2
Placed standard cells                       53,169, SLVT 2,522 (4.7%)          56,368
Static IR drop                              1.20% on VDD, 1.09% on VSS         1.89%
Routing                                     0 violations, nothing above M7
Outline, pins and pin order                 0 changes against ``cabac_eco``
DRC, LVS                                    pass, macros as black boxes
Coverage, lines / branches                  99.5 / 98.6%
Mutants, all / control                      100 / 100% (30 of 30, 20 of 20)
Bench                                       5,250 cycles a CTU
==========================================  =================================  ==============================

The link ports' figures were read by ``make flow-port-window`` with ``WINDOW_SPEF_DIR`` set to the sign-off run's
extraction, and the macro clock pins' by ``make flow-macro-clocks`` from the same extraction. The worst setup is the
bin link's ``bin_valid`` into its port register, 0.8 ps under ``cabac_eco``'s worst, which is a bin input too. The
link inputs are padded for hold to 15 ps where ``cabac_eco`` keeps +8.7 ps, and every picosecond of hold there
costs about 1.65 ps of setup at SS (the speed grade's record), so the bin inputs' setup window is given up for the
hold margin that the top's flat timing needs. The CU inputs keep +15.4 ps of hold against ``cabac_eco``'s +8.7 ps.

Power
-----

=================  =======  =======
Group              mW       Leakage
=================  =======  =======
Macros, Liberty    19.75    2.84
Macros, charge     44.00
Clock tree         2.93     0.01
Sequential         4.50     0.05
Combinational      2.56     0.22
Total              73.74    3.11
=================  =======  =======

The macros' internal power is 16.85 mW, 0.4% above the 16.78 mW that the access rates of the gating check give
with the Liberty energy. The clock tree group holds the 38 gates.

Own checks
----------

The level's own checks, those that ``make signoff-lp`` runs, passed on the final layout.

==============================  ====================================================================
Check                           Result
==============================  ====================================================================
Scan shift                      SCAN SHIFT PASS, 8 chains, 12,007 flops
Four-state reset                FOUR STATE PASS
Floorplan                       PASS, starting utilization 0.532, SLVT 4.7%
Banned cells                    pass, no banned instance in the final netlist and DEF
Barred masters                  PASS, none in 20 saved stages
Gating                          GATING PASS, every one of the 38 pins has as many edges as accesses
Macro gates                     MACRO GATES PASS, 38 pins, each on an ``ICGx8DC`` of its own
Macro clocks                    MACRO CLOCKS PASS, largest slew 28.3 ps at TT; the test fails it at
                                a bar of 20 ps
==============================  ====================================================================

Added cells
-----------

``make flow-added-cells`` counts the cells that each stage adds by cause, here against the released ``cabac``,
whose stages ``cabac_eco`` keeps (the ECO replaced cells and added none).

=====================================  =====  ========  ==========
Cause                                  cabac  cabac_lp  Difference
=====================================  =====  ========  ==========
Scan-enable tree                         975       942         -33
Clock tree                               956       944         -12
Hold, functional repair, scan hops      3059       493       -2566
Hold, functional repair, data paths     2223      1684        -539
Hold, shift repair, scan hops            845        10        -835
Hold, shift repair, data paths           613       383        -230
Hold, link input repair                    0      1076       +1076
Setup and design-rule repair            2834      2542        -292
Port buffers                             289       273         -16
Tie cells                                551       551          +0
Taps and endcaps                        4497      4497          +0
Removed                                -1191     -1041        +150
Growth from synthesis through 6_final  11154      7857       -3297
=====================================  =====  ========  ==========

The chain walk by clock leaf takes 3,401 hold buffers off the scan hops, and the link inputs' own hold padding adds
1,076. The scan-enable tree is still the one that placement builds (942 cells), as in the tall outline.

Not checked
-----------

The shift power with the gates open is computed, not measured. The bin inputs' 0.8 ps of setup under
``cabac_eco`` was not traded back for hold.
