Added cells by cause
====================

From synthesis to the routed layout, ``cabac`` grows by 11,154 standard cells, from 45,144 to 56,298. Taps, fill
and macros are not counted. ``make flow-added-cells`` lists the instances of every saved stage, compares each stage
with the one before it and sorts every added cell by cause. The cause is read from the cell's name and master. The
stage logs give the order of the hold repairs. The cell's connections show whether a buffer sits on the scan enable
tree, or whether its output reaches only scan inputs (a scan hop) or also data pins. A cell that no rule matches is
counted as unclassified. The count fails if a stage database, a list or a log is missing
(``make flow-added-cells-test``). ``make flow-added-cells-compare`` sets two levels side by side.

You can point the count at another build (``ADDED_CELLS_BUILD``, ``ADDED_CELLS_LEVEL``), and stop it at an earlier
stage (``ADDED_CELLS_THROUGH=5_1_grt``). The lists and tables are written under ``build/added_cells/<level>``.
Both released builds of release 1.2 (commit 6de15e9) were read in place and were not rebuilt. The counts of
``cabac``, by stage, were as follows (2.1 is the floorplan, 2.3 the taps, 3.1 the global placement without pins
with the scan stitch, 3.3 the global placement, 3.4 the resizer, 3.5 the detailed placement with its repair, 4 the
clock tree, 5.1 the global route). The stages 2, 5 and 6 add no cell apart from fill:

=====================================  =====  =====  =====  =====  =====  =====  =====  =====  ======
Cause                                    2.1    2.3    3.1    3.3    3.4    3.5      4    5.1   Total
=====================================  =====  =====  =====  =====  =====  =====  =====  =====  ======
Scan-enable tree                           0      0      0    974      0      0      0      1     975
Clock tree                                 0      0      0      0      0      0    956      0     956
Hold, functional repair, scan hops         0      0      0      0      0      0   1957   1102    3059
Hold, functional repair, data paths        0      0      0      0      0     13   1990    220    2223
Hold, shift repair, scan hops              0      0      0      0      0      0     30    815     845
Hold, shift repair, data paths             0      0      0      0      0      0    295    318     613
Setup and design-rule repair              26      0      0   1858      6    871     68      5    2834
Port buffers                               0      0      0    289      0      0      0      0     289
Tie cells                                  0      0      0      0    551      0      0      0     551
Taps and endcaps (not counted)             0   4497      0      0      0      0      0      0    4497
Unclassified                               0      0      0      0      0      0      0      0       0
Removed                                    0      0     -8    -88      0  -1021    -74      0   -1191
Standard cells after the stage         45170  45170  45162  48195  48752  48615  53837  56298
=====================================  =====  =====  =====  =====  =====  =====  =====  =====  ======

The scan swap replaces 12,007 flops by their scan twins and adds no cell. The route adds 59,579 fill and decap cells,
which are left out. The totals of the two released levels are:

=====================================  ======  ==========  ==========
Cause                                  cabac   cabac_1ghz  Difference
=====================================  ======  ==========  ==========
Scan-enable tree                          975        1038         +63
Clock tree                                956         993         +37
Hold, functional repair, scan hops       3059        3994        +935
Hold, functional repair, data paths      2223        2292         +69
Hold, shift repair, scan hops             845         534        -311
Hold, shift repair, data paths            613         424        -189
Hold, link input repair                     0        1302       +1302
Setup and design-rule repair             2834        3683        +849
Port buffers                              289         284          -5
Tie cells                                 551         551          +0
Spare cells                                 0        1067       +1067
Removed                                 -1191       -2368       -1177
Growth from synthesis                   11154       13794       +2640
=====================================  ======  ==========  ==========

Hold buffers on scan hops
-------------------------

Hold buffers are the largest cause: 6,740 in ``cabac``, 3,904 of them on scan hops. Most of these come from the
functional repair, not from the shift repair. The scan input's hold check in the Liberty has no condition on the scan
enable, so functional mode times it against the 10 ps hold margin although ``scan_en`` is held low. ``make
flow-scan-hops`` lists every hop with its length and the leaf nets of both flops' clocks. At global route of
``cabac``:

========================  =====  ============  =============  =========  ======  ===============
Hops                      Count  Hold buffers  Within a leaf  Median um  90% um  Leaf to leaf um
========================  =====  ============  =============  =========  ======  ===============
Every hop                 11999          3925           5029       1.35    3.78             1.57
Hops with hold buffers     3034          3925              2       1.30    3.94             5.29
Hops within one leaf       5029             2           5029       1.19    2.59             0.00
Hops between leaves        6970          3923              0       1.40    4.97             5.45
========================  =====  ============  =============  =========  ======  ===============

The padded hops are not long. They are short hops between two leaves, whose skew exceeds the hop's own delay. The
core clock's leaves arrive from 294 to 393 ps. The stitch orders each clock's flops along 5.4 um strips before the
tree exists, so 58% of the hops cross from one leaf to another. ``cabac_1ghz`` shows the same picture: 3,950 of its
7,167 hops between leaves carry 4,780 hold buffers, against 5 buffers on its 4,929 hops within a leaf.

The fix is ``flow/scan_reorder.tcl``, which runs first in ``cts_finish.tcl`` when ``SCAN_REORDER_BY_LEAF=1``. The
tree has been built at that point. Each chain keeps its flops, its first and its last flop, so the ports, the chain
lengths and the inversion at ``scan_out`` stay as stitched. The chain is then walked from its first flop to the
nearest leaf, through that leaf's flops, nearest first, and on to the next leaf. Buffers left driving nothing are
taken out, and ``scan_chains.txt`` is written again. On ``cabac`` this cut the hops between leaves from 6,970 to
1,055, and the hop length from 28,529 to 26,052 um. A first version ordered the leaves along a serpentine of their
centres, and it lengthened the global routes by 16,000 um.

Scan-enable tree
----------------

``scan_en`` has 12,140 loads. Timing-driven global placement buffers the net with its own repair (``rebuffer``
cells), which left 689 buffers and inverters. The tree step then added 285 buffers on the 142 nets that still had more
than 24 loads. That gives 974 cells in 17 levels. ``scan_en`` is a constant in both modes, so only fanout and slew
bind the tree. At a fanout of 24, 12,140 loads need 506 buffers, 22 above them, and the port: 528 buffers in 2 levels.
With ``SCAN_ENABLE_TREE_REBUILD=1``, ``scan_enable_tree.tcl`` takes out placement's buffers and inverters, checks
that no load receives ``scan_en`` inverted, and builds the whole tree from the loads. Placement stays as before up to
that step. Two other ways were tried and dropped. Marking the net dont_touch through global placement did give 528
buffers, but setup WNS at global route fell from 99.0 to 35.4 ps. Building the tree at the stitch did not help,
because placement buffered it again (984 cells in 15 levels).

Trials
------

Each trial copied the released ``cabac`` build up to the pin placement and ran ``make flow-grt FLOW_THREADS=4`` from
``3_1_place_gp_skip_io``. The reorder-only trial ran from ``4_1_cts``. The scripts were those of commit aaeb9da. With
both settings off, the global-route database came out byte for byte equal to the released one (sha1 946a8b80). Figures
are the flow's own slack tables at global route, where 10 ps is the repair margin for setup and hold and 5 ps for
shift hold:

=======================================  ========  ==========  ==========  ========
Figure at global route                   Released  Reorder     Tree        Both
=======================================  ========  ==========  ==========  ========
Cells added since synthesis              11,154    7,831       9,326       6,875
Hold buffers                             6,740     3,425       5,579       3,193
Scan-enable tree cells                   975       974         549         547
Clock tree cells                         956       956         796         796
Setup WNS ``core_clk`` SS (ps)           +99.0     +111.3      +116.0      +57.4
Setup WNS ``out_clk`` SS (ps)            +448.5    +448.2      +507.8      +488.2
Hold WNS ``core_clk`` FF (ps)            +11.5     +10.0       +10.9       +11.4
Hold WNS ``core_clk`` SS (ps)            +24.4     +20.3       +22.0       +29.9
Hold WNS shift mode FF (ps)              +11.5     +10.0       +10.9       +11.4
Wire length (um)                         477,959   481,803     474,056     479,494
Overflow                                 0         0           0           0
=======================================  ========  ==========  ==========  ========

The reorder removes 3,315 hold buffers (2,527 functional and 771 shift on scan hops) and gives away no setup. The
rebuilt tree removes 426 tree cells. The tree trial placed the cells after global placement differently, and its
clock tree came out with 796 buffers instead of 956, with a largest slew of 56.5 ps instead of 44.7 ps. That
difference, and the hold buffers that it saved, follow from the new placement rather than from the tree itself. Both
settings together came out at +57.4 ps of setup. An earlier run of both, with the serpentine order, came out at
+81.3 ps. Each setting alone gained setup, so the loss rests on how the two changes meet in placement, and it was
not traced. The worst path of the combined trial runs from lane 2's coder to lane 1's snapshot state.

Settings for a level built from synthesis
-----------------------------------------

Both settings default to off. A level turns them on in its own settings file:

.. code-block:: make

   export SCAN_REORDER_BY_LEAF = 1
   export SCAN_ENABLE_TREE_REBUILD = 1
   FLOW_LEVEL_SETTINGS_place += SCAN_ENABLE_TREE_REBUILD
   FLOW_LEVEL_SETTINGS_cts += SCAN_REORDER_BY_LEAF
   FLOW_LEVEL_SCRIPTS_cts += $(FLOW_DIR)/scan_reorder.tcl

The reorder can be taken as it stands. The rebuilt tree should be kept only if the level's own global route shows no
setup loss against the same level without it.

Not run or not removed
----------------------

The project's scan shift simulation passed on the global-route netlists of both reordered trials, with their
rewritten chain lists (``make scan-shift SCAN_ODB=... SCAN_CHAINS=...``)::

   SCAN SHIFT PASS: 8 chains, 12007 flops

Its broken copy failed on chain 3 alone, as it should. The chain list is rewritten at the tree, so it no longer
matches the placed database: ``make scan-shift`` on ``3_place.odb`` of the combined trial failed on all 8 chains.
A level with the reorder must therefore simulate its chains on a database from the tree on, as the sign-off already
does on ``6_final.odb``. No trial went past global route, and none was extracted or
signed off. The speed grade was not rebuilt with either setting, and the new level does not exist yet. The count splits the hold
buffers of one stage between its repairs by the order of their numbers. Some numbers in a stage's range belong to
no hold buffer that the logs count (10 at global route in ``cabac``, 118 at global route in the speed grade), so the
split between the repairs can be off by that many. The 1,133 buffers that the
shift repair adds at global route in ``cabac`` pad ends that already meet the margin. They are not removed, because
the option that stops this padding would also leave functional ends between the 5 ps shift margin and the 10 ps
functional one. The clock tree, ties (512 of the 551 hold pins of the bin queue and byte FIFO macros high), taps, port buffers and the spare scheme
are set by the floorplan and the design, not by a step that a build from synthesis can leave out.
