Tall outline floorplan
======================

The derivative ``cabac_tall`` puts the 857 MHz block into the 2:1 die turned, 120.42 by 240.84 um, with one band a
lane north to south (specification, section Derivative in a tall outline). The generator's row sum and the
above-flag columns were checked before any placement::

   floorplan: a lane's row of 5 macros (50.16 um), 5 channels of 4 um, 3 logic gaps of at least 12.16 um and 5 x
   0.432 um of grid allowance needs 108.80 um, the core is 116.10 um wide
   floorplan: above-flag bank 0 column needs 115.68 um of the middle bands' 118.26 um, halo gaps 4.51 and 4.51 um
   floorplan: macros 7818 um2, cells 6772 um2, planned utilization 0.531

Every trial below was synthesized once on the updated kit (45,140 cells) and taken to global route on 8 threads
(6 for the second arrangement run beside it). Figures are the flow's own at global route, setup at SS and hold at
FF with the hold repair's margins, and the link ports' window read by ``make flow-port-window WINDOW_PROPAGATED=1``
on the global-routed database.

Lanes drawn to the middle
-------------------------

The first placement, with the released pin script's edge regions, kept every macro where the plan puts it, but the
lanes' logic did not follow their bands: lane 0's coder stood below lane 1's snapshot, and lane 1's queues filled the
west gap of lane 0's band. The above-flag store, the link input stage and the output arbiter all stand in the middle
bands, and every lane talks to each of them, so the placer pulls the outer lanes' logic towards the middle. Each
lane pair still keeps to its half of the core.

Fencing each lane into its band during global placement (an exclusive region for every band, removed after global
placement so that the repair and tree buffers could stand anywhere) held the lanes in their bands but cost far more
than it gained. Two fence shapes were tried at 9a039f3: the whole band less two shared boxes in the middle bands,
and the band between the bin buffer's channel and the snapshot's, with the lanes' queues and FIFOs left free. Both
left the shared logic too little room, which the placer reported (``GPL-0302``), and both overflowed.

=================================  ===============  ===============  ==================  ==================
Run at global route                No fence         Full bands       Core of each lane   No fence, planned
                                                                                         pins
=================================  ===============  ===============  ==================  ==================
Pins                               edge regions     edge regions     edge regions        interface table
Wire length                        470,630 um       763,955 um       774,889 um          475,603 um
Overflow (total)                   0                5,343            8,048               0
Setup WNS at SS                    +38.2 ps         -68.5 ps         -3.7 ps             +73.4 ps
Hold WNS at FF                     +15.0 ps         +15.0 ps         +15.0 ps            +15.0 ps
=================================  ===============  ===============  ==================  ==================

The fences were taken out of the flow at 94fef30. The floorplan check holds each lane to its pair's half of the
core, as it does in the two-row floorplan, and prints each lane's share of its own band as a note.

Second arrangement
------------------

The plan's arrangement stands the outer lanes' rows on the core edges. The second arrangement (``bands-inner``)
stands them beside the middle lanes' rows instead, two halos apart, so that the logic of lanes 0 and 3 lies along the
north and south core edges. Both ran at 94fef30 with the pins written from the interface table.

=========================================  ====================  ====================
Figure at global route                     Rows on core edges    Rows beside the
                                           (``bands``)           middle (``bands-inner``)
=========================================  ====================  ====================
Wire length                                475,603 um            492,324 um
Overflow                                   0                     0
Setup WNS at SS                            +73.4 ps              +63.2 ps
Hold WNS at FF                             +15.0 ps              +15.0 ps
Bin inputs, setup at SS / hold at FF       +104.7 / +27.8 ps     +90.7 / +36.4 ps
CU inputs, setup at SS / hold at FF        +321.0 / +17.6 ps     +323.5 / +36.1 ps
Link stage to the farthest lane            109.3 um (lane 3)     124.5 um (lane 0)
=========================================  ====================  ====================

The distance is from the centre of the link input stage's cells to the centre of a lane's named cells
(``flow/lane_distance.py`` on the global-routed DEF). The plan's arrangement is better on wire, setup, the bin link and
the distance, and the same on overflow and hold, so it is kept. The second arrangement also stacks five macros in the
above-flag columns, since its outer rows stand next to the middle ones, which the floorplan check rejects.

Scan chains and the scan-enable tree
------------------------------------

Two settings from the count of added cells (``added_cells_by_cause.rst``) were tried on copies of the plan's layout,
restarted at the tree and at global placement.

===============================================  =============  ==========  ===========  =========
At global route                                  Neither        Reorder     Tree         Both
===============================================  =============  ==========  ===========  =========
Wire length                                      475,603 um     481,156 um  472,465 um   476,859 um
Setup WNS at SS                                  +73.4 ps       +105.8 ps   +45.6 ps     +30.2 ps
Hold WNS at FF                                   +15.0 ps       +15.1 ps    +15.0 ps     +15.1 ps
===============================================  =============  ==========  ===========  =========

Walking each chain leaf by leaf after the tree (``SCAN_REORDER_BY_LEAF``) cut the hops between clock leaves from
7,144 to 889 and gained setup, so the level takes it. Rebuilding the scan-enable tree after global placement
(``SCAN_ENABLE_TREE_REBUILD``) lost 28 ps of setup alone and 76 ps with the reorder, as it lost 42 ps beside the
reorder on the 857 MHz layout.

Since one placement draw moves setup by tens of picoseconds, the rebuild was compared with the reorder on over two
more draws of the placer (``GLOBAL_PLACEMENT_ARGS=-random_seed N``, copies restarted at global placement, 3 threads
each). The rebuild gave 534 buffers in 2 levels in place of 960 in 15.

===============================  ==========  ==========  ==========  ==========
Setup WNS at SS, global route    Seed 1      Seed 2      Seed 3      Mean
===============================  ==========  ==========  ==========  ==========
Reorder                          +105.8 ps   +100.6 ps   +75.3 ps    +93.9 ps
Reorder and tree rebuild         +30.2 ps    +85.8 ps    +113.5 ps   +76.5 ps
===============================  ==========  ==========  ==========  ==========

The best draw with the rebuild (seed 3) was taken on to the routed layout on 8 threads. The flow's final report gave
setup +123.5 ps and hold +8.7 ps at FF (+7.8 ps in shift mode), against +117.1 ps and +14.0 ps for the level's
layout, so it would give away 5 ps of hold for 6 ps of setup. The level keeps placement's own tree and the first
draw (weak points in the README).
