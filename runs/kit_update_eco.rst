Kit-update ECO
==============

The kit update bans 84 masters and raises wire capacitance on M1 to M5 by 12% (``kit_update_scripts.rst``).
``make eco`` closes it on a copy of the frozen design's routed database, as ``make flow-final`` rebuilds it, in
``build/cabac_eco``. It times the unchanged layout under the updated extraction rules, counts the banned
instances, replaces them, legalizes and repairs the changed cells on the global routes, routes the changed nets
in detail, fills, extracts, times and writes the views. A whole run took 1.5 minutes on six threads.

The ECO was run twice. The first run was on the layout of 2ae6253's scripts, with M7 straps at 10.8 um. The second
was on the layout rebuilt after the power grid change of bcec0d0, which halved the M7 pitch to 5.4 um, and it is
the one that is handed over. Figures below are from the second run (ECO scripts at 410e1ac, whose DEF and netlist
c8e2603 gave again bit for bit) unless a table says otherwise. Timing from the ECO's own steps reads the extracted SPEF into every scene. The sign-off figures come
from ``signoff run signoff/cabac_eco.toml``.

Frozen layout under the updated rules
-------------------------------------

Step 1 extracts the frozen layout unchanged with the updated rules. The same step with the kit's own rules gives
the reference, so the table separates the update's own effect from the ECO's::

   make eco-timing ECO_RCX_RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules ECO_BUILD=$PWD/build/cabac_eco_kit_rules

========================  ==================  ==================  ==================
Worst slack (ps)          Kit's rules         Updated rules       After the ECO
========================  ==================  ==================  ==================
Setup, ``func``, SS       +102.5              +99.8               +99.6
Setup, ``func``, FF       +242.6              +241.3              +241.2
Hold, ``func``, SS        +23.7               +24.0               +24.2
Hold, ``func``, FF        +6.8                +7.5                +7.6
Setup, ``shift``, SS      +4,466.1            +4,461.0            +4,461.0
Setup, ``shift``, FF      +4,711.6            +4,709.2            +4,709.2
Hold, ``shift``, FF       +6.8                +7.5                +7.6
========================  ==================  ==================  ==================

The update costs the frozen layout 2.7 ps of setup at SS, and hold at FF gains 0.7 ps because the paths are
slower. On the first layout the update cost 3.5 ps (+77.3 to +73.8). The frozen layout meets timing under the
updated rules in both runs, so the ECO has only the banned cells to answer for.

Banned instances
----------------

Step 2 counts the banned instances by rule, master and part of the layout. The parts are the logic, the clock
tree (cells that drive a clock net, clock gates included), the repair buffers (buffers and inverters that the
layout flow added), tie cells, tap cells and fill. The count after the ECO reads its final database the same way.

=====================  =====  ==========  ==============  ===  ===  ====  =====  ======
Rule                   Logic  Clock tree  Repair buffers  Tie  Tap  Fill  Total  After
=====================  =====  ==========  ==============  ===  ===  ====  =====  ======
``aoi_four_input``     70     0           0               0    0    0     70     0
``slvt_below_unit``    55     0           3               0    0    0     58     0
=====================  =====  ==========  ==============  ===  ===  ====  =====  ======

The first layout had 72 and 59 (131), as ``kit_update_scripts.rst`` found in the same rebuild. The synthesized
netlist holds 31 of them (AOI22x1 and AOI211x1), and the rest come from the layout flow's repairs. The tree, ties,
taps and fill hold none. The SLVT fillers at half a site are physical cells without a drive and are not on the
list.

Replacement
-----------

``eco/replace.tcl`` gives each banned master one replacement, chosen from what the kit's Liberty offers:

* SLVT families that exist at unit drive keep SLVT at the smallest such size (INV, NAND2, NOR2, NAND3, NOR3,
  AOI21, OAI21, OAI22, XOR2, XNOR2). The path keeps the speed that it had SLVT for, and the driver ahead sees 1.3
  to 3 times the pin load.
* The other SLVT families exist only below unit drive (A2O1A1I, MAJI, NAND4, NAND5, OAI211, OAI311, OAI32). They
  take the LVT cell of the same size, which has the same outline, pins and obstructions in the LEF, so the cell
  keeps its place and wires.
* AOI22, AOI211 and AOI31 are split into an AOI21x1 and an AND2x2 or OR2x2 of the same flavour. The AOI21 takes
  the inputs with the least setup slack, which so pass one stage as before. AO22 with an inverter would have put
  three stages on every input.

======================  =====  ==================================================
Kind                    Cells  Result
======================  =====  ==================================================
SLVT at unit drive      39     same pins, 1 to 2.2 times the width
LVT of the same size    19     same outline and pins
Split                   70     70 AOI21x1 under the original names, 70 cells added
======================  =====  ==================================================

54 of the 128 replaced cells overlapped a neighbour afterwards. Those 54 and the 70 added cells were legalized with
every other cell locked, and 98 of them moved. On the global routes setup fell from the frozen layout's +99.8 ps
(extracted) to +90.2 ps, which met the 10 ps margin, so setup repair was skipped. Slew repair resized 2 cells,
and hold repair found no end under its margin. Setup at SS was +89.9 ps and hold at FF +11.3 ps on the global
routes, so the layout went on to detailed routing.

The incremental global route took the wires off the 606 nets whose pins changed or moved, and the router rerouted
them with the other wires kept. It started from 35 violations and ended with none after five passes, in 3 s.
Fill went back with the platform's fill cells.

Results
-------

The first whole sign-off of the ECO (``signoff run signoff/cabac_eco.toml``, 34 minutes with ``-j 4``) passed
every check but record, which had no row for ``cabac_eco`` yet in ``runs/signoff.csv``::

   ERROR record       0 of 1 items passed
     error run: runs/signoff.csv has no row for cabac_eco: run once with --record, and commit it
   SIGNOFF FAIL cabac_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The second, with ``--record``, ran on the same layout at 3552c08, after the integration of the row_wrap and slices
cases, and wrote the ECO's rows into ``runs/signoff.csv`` (32 minutes)::

   PASS  frozen       5 of 5 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
     drop/VDD 1.8851 % (at most 3), 11.9 mV at gen_lanes[3].u_lane.u_byte_fifo.u_buffer.u_macro (234.468, 16.08)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cabac_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen layout's figures are those of the whole run at 5f0609b, which rebuilt the same layout from the same
scripts and timed it with the kit's own rules.

==========================================  ======================  ======================
Figure (sign-off)                           Frozen layout, 5f0609b  After the ECO
==========================================  ======================  ======================
Banned instances                            128                     0
Setup, ``func``, SS                         +103.6 ps               +102.4 ps
Hold, ``func``, FF                          +7.5 ps                 +8.7 ps
Setup, ``shift``, SS                        not recorded            +4.47 ns
Router markers                              0                       0
DRC                                         pass                    pass, 0 violations
Static drop, VDD / VSS                      1.885% / 1.698%         1.885% / 1.698%
Power on the workload                       141.89 mW               141.98 mW
Placed cells, cell area                     56,298, 8,653.8 um2     56,368, 8,662.0 um2
Wire length                                 371,525 um              371,618 um
Cells added, removed, resized, moved        -                       70, 0, 130, 50
Nets rerouted                               -                       587
==========================================  ======================  ======================

Hold at FF rises by 1.2 ps, mostly because the update's capacitance slows the short paths: the ECO's own timing
gives the unchanged layout 0.7 ps of it, above. The drop does not move, since the macros draw 131.8 of the 142 mW and the ECO adds
0.09 mW, so the grid needs no more metal. The equivalence check proved the final netlist equal to the synthesized one at every register, output
and macro input, and the RTL check, the gate simulation, LVS and the crossings passed as for the frozen design.
After the configuration set apart only the MVD sign registers (866fa83), ``signoff run signoff/cabac_eco.toml --only
rtl`` proved all 12,015 registers, 78 outputs and 2,714 macro inputs of the ECO's netlist equal to the RTL.

``make eco-checks`` found no banned instance in the final netlist and DEF, all 22 macros in place with their
orientation, all eight scan chains shifting (12,007 flops) and the floorplan check passing. ``make eco-views`` wrote
the ECO's GDS, LEF, netlist, SDC, and Liberty and SPEF at SS and FF, each corner in a session of its own, and every
model was within 2 ps of the layout.

The ``[frozen]`` table of ``signoff/cabac_eco.toml`` now keeps the clock tree as well, because the ECO replaced no
tree cell and left the tree's places and sinks alone. ``signoff run signoff/cabac_eco.toml --only frozen`` with
signoff 1.6d, on the frozen and ECO layouts of the release run at cb1a2f2, found no change to the tree and no
entry to add under ``except``::

   PASS  frozen       6 of 6 items passed, 98 s
           note: placement: frozen.except allows 50 changes

The items were pins, pin order, outline, placement and clock tree with 0 changes each, and every name under
``except`` matched a change. The run counted 70 cells added, 130 resized, 50 moved and 587 nets rerouted.

On the first layout (M7 at 10.8 um) the ECO gave sign-off slack of +79.2 ps setup and +9.7 ps hold, with 131
replacements, 49 moved cells and 603 rerouted nets, and its drop stayed at that layout's 2.84% (VDD) and 2.94%
(VSS).

What failed on the way
----------------------

All four were met on the first layout, and the figures are that layout's.

* The first repair resized 821 cells, 563 of them to another flavour, although setup met its margin, and put 168
  hold buffers at ends that already met theirs. The layout tool sizes every cell before detailed routing
  and pads ends that meet hold narrowly unless told otherwise. The ECO now repairs setup only where it misses the
  margin, and hold only at ends that miss, with the tool's options for that in ``tools/tools.mk``. The changed
  cells fell from 1,263 to 207.
* With every replaced cell free to move, 59 cells of the frozen layout moved. Only the replaced cells that
  overlap a neighbour are now free, which left 49.
* The frozen check then still found 8 moved cells that the ECO's own list lacked: mirrored cells swapped to a
  wider master kept their origin but not their lower left corner. The swap now puts the corner back.
* Four nets of swapped cells kept their wires and their global routes, although their pins had moved. The
  replaced cells' nets now lose their wires at the start of the first incremental session, so that its end routes
  them again.

Not checked
-----------

* The router never stopped on a pin without access, so the workaround of removing the wires of the nets it names
  was not needed and is not scripted.
* Hold at FF is 8.7 ps at sign-off and 7.6 ps by the ECO's own timing. Both are below the flow's 10 ps margin,
  as they were in the frozen layout (7.5 ps under the updated rules), since the ECO pads only ends that miss.
* The list of moved cells in ``signoff/cabac_eco_moved.toml`` is written from the ECO's run, and must be written
  again (``make eco-frozen-except``) whenever the frozen layout is rebuilt differently.
