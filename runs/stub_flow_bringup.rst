Flow bring-up on a stub netlist
===============================

The physical flow was first run through detailed placement on a stub netlist with the block's real ports and the
17 macro wrappers of three lanes at their instance paths. The stub had 16,184 cells (2,217 um2) and 3,498 flops,
and it was never committed. The floorplan was sized with the planned cell area of 6,500 um2, so the placed
utilization was only 0.37. The flow settings were those of commit 6978063, with 4 threads and the SS libraries of
the RVT, LVT and SLVT cells. Synthesis took 7 s, and the floorplan to detailed placement 50 to 90 s.

Timing was met at placement. The run found six faults of the flow, and each was fixed before the real netlist
arrived.

#. The scan swap failed. OpenROAD's master swap refuses to put the scan twin (SDFH) in place of a DFFHQN flop,
   because the twin has two more pins. ``flow/scan_swap.tcl`` now creates the twin, moves every connection to it,
   removes the flop and gives the twin the flop's name.
#. Detailed placement failed with the macros' pin channels as hard placement blockages, because 2,217 endcaps
   and taps that the tap step had put at the row ends beside the macros were fixed under a blockage.
   ``flow/tapcell.tcl`` now cuts the rows out of the channels before taps are inserted, so no cell, tap or endcap
   can stand there and no blockage is needed.
#. Timing-driven global placement buffered ``scan_en`` only in part and left 32 nets of more than 24 loads.
   ``flow/scan_enable_tree.tcl`` now runs after global placement and splits every net of the ``scan_en`` cone
   with more than 24 loads into groups of 24 by location.
#. The scan stitch found none of the 42 synchronizer first stages, because a DFFHQN flop's QN reaches the
   synchronizer's D through an inverter. Chain 7 ended on a byte FIFO's write pointer synchronizer, and the
   floorplan check (``scripts/check_floorplan.py``) caught it. The stitch now follows buffers and inverters back
   from D.
#. The starting utilization was 0.519 against 0.53, because the generator sized a 2:1 core and then added the
   margins to it. ``flow/floorplan.py`` now solves for the core height of a 2:1 die.
#. The layout picture could not leave out the grid's special wires, because ``save_image`` takes one
   ``-display_option`` and no display controls outside the GUI. ``flow/save_image.tcl`` removes those wires in a
   session of its own.

The layout tool's own messages for faults 1 and 2 are kept in ``tools/logs/layout.txt``. The run's notes give
these results after the fixes.

.. code-block:: none

   core_clk WNS +78.5 ps, TNS 0, 0 of 8,230 endpoints failing (report_timing on 3_place)
   out_clk  WNS +565 ps
   SLVT 955 of 22,858 cells (4.2%)
   chains: 7 x 472..473 core_clk flops (spread 0.2%), chain 7 181 out_clk flops

==========================================  ====================================  ====================================
Item                                        Before                                After
==========================================  ====================================  ====================================
Scan swap                                   refused by the master swap            every flop swapped, 8 chains
Detailed placement                          failed on 2,217 fixed cells under     passes, with no blockage
                                            blockages
``scan_en`` nets of more than 24 loads      32                                    split into groups of 24, 3,490
                                                                                  loads behind 277 buffers and
                                                                                  inverters, 11 levels
Synchronizer first stages found             0 of 42                               42 of 42, floorplan check passes
Starting utilization                        0.519                                 0.530
==========================================  ====================================  ====================================

Not checked
-----------

The stub's logic is not the block's, so its timing, SLVT share and congestion say nothing about the design. No clock
tree was built and nothing was routed, so hold, overflow and DRC were not measured. The floorplan check failed on
one item that was left open: lane 0's north byte FIFO had no cells within 20 um of its pin channel. On the real
netlist of the first full pass the floorplan check passed.
