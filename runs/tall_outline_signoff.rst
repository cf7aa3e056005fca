Tall outline sign-off
=====================

The level ``cabac_tall`` was built from synthesis on the updated kit to its routed layout by ``make
FLOW_LEVEL=cabac_tall flow-final`` on 8 threads with the settings of 0c37df8, and signed off with ``--record``
(the run that wrote the level's rows of ``signoff.csv``). That run ended in SIGNOFF PASS with 28 checks passed. Synthesis gave 45,140
cells, and sign-off's size check counts 45,121 with buffers and ties aside. The floorplan and the choice of
arrangement are recorded in ``tall_outline_floorplan.rst``. A second build from synthesis in a folder of its own on
4 threads, as ``make signoff`` runs it, gave the same routed DEF and netlist, byte for byte.

Sign-off
--------

The worst paths in the sign-off report::

   setup/func/SS  0.11907 ns (at least 0), bin_data[34] to u_link_input.u_bin_channel.pin_word[34]$_DFF_P_/D
   output_setup/func/SS  0.15082 ns (at least 0), u_reset_control.u_core_gate.data_out$_DFF_P_/QN to bin_ready
   hold/func/FF  0.013496 ns (at least 0), gen_lanes[3].u_lane.u_packer.fifo_data[21]$_DFF_P_/QN to
   gen_lanes[3].u_lane.u_packer.word[33]$_DFFE_PP_/SI

The worst setup is a bin input into its port register, and the worst hold a scan hop in lane 3's packer.

======================================  ====================================================
Figure                                  Final layout
======================================  ====================================================
Setup at SS                             +119.1 ps
Hold at FF                              +13.5 ps
Shift setup at SS                       +4.498 ns
Output setup at SS                      +150.8 ps (``bin_ready``)
Bin inputs, setup at SS / hold at FF    +121.0 / +24.9 ps
CU inputs, setup at SS / hold at FF     +320.2 / +16.3 ps
``cu_ready``, setup at SS               +239.3 ps
Insertion delay at SS                   373.7 ps ``core_clk``, 177.0 ps ``out_clk``
Port skew at SS                         13.2 ps ``core_clk``, 20.5 ps ``out_clk``
Clock slew at TT                        26.5 ps
Wire length                             372,596 um
Cell area                               8,606.3 um2
Power                                   142.18 mW (estimate, 2 mW a macro)
Static IR drop                          1.53% on VDD, 1.48% on VSS (estimate)
Routing                                 0 violations, nothing above M7
DRC, LVS                                pass, macros as black boxes
Coverage                                99.5 / 98.6
Mutants                                 96.7 / 100
Bench                                   5,250 cycles a CTU
======================================  ====================================================

The link ports' figures were read by ``make flow-port-window`` with ``WINDOW_SPEF_DIR`` set to the sign-off run's
extraction. Against ``cabac_eco``, the same layout on the updated kit (+102.4 ps setup at ``bin_data[56]``, +8.7 ps
hold at ``cu_data[125]``), every link input keeps at least both figures. The port window's +121.0 ps on the bin
inputs and sign-off's +119.1 ps on ``bin_data[34]`` differ by 1.9 ps, which was not traced.

Own checks
----------

The level's own checks, those that ``make signoff-tall`` runs, passed on the final layout.

==============================  ====================================================================
Check                           Result
==============================  ====================================================================
Scan shift                      SCAN SHIFT PASS, 8 chains, 12,144 flops with the 137 spare flops
Four-state reset                FOUR STATE PASS
Floorplan check                 PASS: lanes in their pair's half 97.4, 97.3, 96.2 and 97.8%, own-band
                                shares 59 to 65% noted
Banned cells                    pass
Barred masters                  PASS, no barred master in 20 stages
Spare report                    PASS, 0 of 137 groups with wiring on M6 or above
Pin order                       PASS
==============================  ====================================================================

``make FLOW_LEVEL=cabac_tall views-files views-check`` wrote the views into ``build/views_tall`` and passed, with
each model within 2.0 ps of the layout.

Added cells
-----------

``make flow-added-cells`` was run on both builds, and ``make flow-added-cells-compare`` set them side by side
(``build/added_cells/cabac_cabac_tall.rst``). Growth counts every standard cell added from synthesis through the
final stage, taps, endcaps, fill and decap aside, so the level has 45,140 + 9,988 = 55,128 standard cells.

=====================================  ======  ==========  ==========
Cause                                  cabac   cabac_tall  Difference
=====================================  ======  ==========  ==========
Scan-enable tree                          975         949         -26
Clock tree                                956        1053         +97
Hold, functional repair, scan hops       3059         371       -2688
Hold, functional repair, data paths      2223        1549        -674
Hold, shift repair, scan hops             845           9        -836
Hold, shift repair, data paths            613         416        -197
Hold, link input repair                     0        2110       +2110
Setup and design-rule repair             2834        3031        +197
Port buffers                              289         285          -4
Tie cells                                 551         551          +0
Spare cells                                 0        1507       +1507
Removed                                 -1191       -1843        -652
Growth from synthesis                   11154        9988       -1166
Taps and endcaps (not counted)           4497        5048        +551
Fill and decap (not counted)            59579       58179       -1400
=====================================  ======  ==========  ==========

The chain reorder by clock leaf after the tree (``SCAN_REORDER_BY_LEAF=1``, ``flow/scan_reorder.tcl``) cut the
hops between leaves from 7,144 to 889, and the hold padding of scan hops is 380 buffers against 3,904 in ``cabac``. The link
inputs get their own SLVT hold padding to ``PORT_HOLD_SLACK_MARGIN`` = 15 ps, 2,110 buffers, because the clock
reaches the port registers about 58 ps later than in ``cabac`` (the longer trunk from the south pin to the centre
root) and the level must keep ``cabac_eco``'s +8.7 ps hold. Sign-off reads +16.3 ps on the CU inputs. The spare
cells count 1,370 spares and their 137 ties.

The scan-enable tree was not removed. Placement's own tree has 949 cells in 17 levels, where 2 levels of about 534
buffers would do. Rebuilding it after global placement lost 28 ps of setup alone and 76 ps with the reorder at
global route on this level, 17 ps on the mean of three placement draws, and 42 ps with the reorder on a copy of
``cabac``. The best draw with the rebuild, routed, gave away 5 ps of hold at FF for 6 ps of setup (the record of the
tall outline floorplan). Keeping ``scan_en`` from
placement's repair lost 60 ps of setup on ``cabac``, and building the tree at the stitch did not help, because
placement built it again (984 cells in 15 levels).

Failed on the way
-----------------

The first sign-off of the level ran on the layout built before the chain reorder (settings before 0c37df8), without
``--record``. It failed its record check alone, since ``runs/signoff.csv`` had
no row for the level yet::

   runs/signoff.csv has no row for cabac_tall: run once with --record, and commit it

Every other check of that run passed. The reorder was then added, the layout rebuilt, and the second run recorded
its figures.

==============================  ====================  ====================
Figure                          Before the reorder    With the reorder
==============================  ====================  ====================
Setup at SS                     +92.7 ps              +119.1 ps
Hold at FF                      +12.3 ps              +13.5 ps
Cell area                       8,939.3 um2           8,606.3 um2
Power                           142.31 mW             142.18 mW
==============================  ====================  ====================

Not checked
-----------

The macros are black boxes in DRC and LVS, and their timing views are typical only, so paths through them, the
power and the drop are estimates. The timing model figures of the other levels' views tables were not recorded for
this level.
