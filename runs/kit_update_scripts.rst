Kit update scripts and the ECO's checks
========================================

The kit update is written from the installed kit by ``make kit-update`` into ``build/kit_update``
(``KIT_UPDATE_DIR``). It took 39 s on two threads at 7c8bed5 and wrote four files, each of which names its script
and input files in its first lines:

======================  ==========================================================================================
File                    Contents
======================  ==========================================================================================
``banned_cells.txt``    One line ``MASTER RULE`` for each banned master, 84 in all
``dont_use.txt``        59 name patterns for the layout tools' dont-use list
``layer_rc.tcl``        The flow's layer RC with the capacitance of M1 to M5 raised by 12%
``rcx_patterns.rules``  The extraction rules with every capacitance row of a wire on M1 to M5 raised by 12%
======================  ==========================================================================================

Banned cells
------------

The script reads all 88 standard-cell Liberty files of the kit (four threshold flavours, three corners), 835
masters, and stops on any statement, pin or function that it cannot read. A master is below unit drive when the
drive in its name is under x1 (xp33, xp5, xp67 and the like). A four-input AND-OR-invert master is found from its
function alone: its output must be the complement of an OR of AND terms that use each of its four inputs once, with
at least two terms and one term of two or more inputs. Only AOI22, AOI211 and AOI31 have that form. A2O1A1I and
O2A1O1I, which add a further AND level, and the OAI cells are not banned.

=====================  =======  ============================================================================
Rule                   Count    Masters
=====================  =======  ============================================================================
``aoi_four_input``     28       AOI22 (xp33, xp5, x1), AOI211 (xp5, x1) and AOI31 (xp33, xp67) in RVT, LVT,
                                SLVT and the SRAM flavour
``slvt_below_unit``    56       every other SLVT master below x1, from A2O1A1Ixp33 to XOR2xp5
=====================  =======  ============================================================================

Five SLVT AOI masters below unit drive break both rules. They are listed once, under ``aoi_four_input``, because
no change of flavour clears them. The dont-use patterns were read into OpenROAD with the SS libraries of all four
flavours, and ``report_dont_use`` listed exactly the 84 banned masters.

Layer RC and extraction rules
-----------------------------

The per-layer capacitance of the flow's layer RC changes as follows. Resistance, vias, M6, M7 and the flow's own
settings (M8 and M9 resistance, clock wires on M5) are kept. The kit's signal and clock averages are raised by 12%
as well, because unrouted wires run mostly on M2 to M5.

======  ================  ================
Layer   Kit (fF/um)       Update (fF/um)
======  ================  ================
M1      1.0e-10           1.12e-10
M2      0.184542          0.206687
M3      0.153955          0.172430
M4      0.189434          0.212166
M5      0.171593          0.192184
Signal  0.173323          0.194122
Clock   0.144549          0.161895
======  ================  ================

The extractor charges each row of the rules to the wire on the row's own layer, so a row counts as M1 to M5 when
that layer is one of them, whatever planes it names. ``Metal 5 UNDER 6`` is raised, and ``Metal 6 OVER 5`` is
not. In each raised row the coupling and fringe columns are multiplied by 1.12, and the resistance column and the
resistance tables are copied as they stand.

.. code-block:: none

   rcx_rules: M5: rows raised by 1.12: DIAGUNDER 52, OVER 60, OVERUNDER 192, UNDER 48
   rcx_rules: M6: 240 capacitance rows that name a raised layer as a plane kept
   rcx_rules: 1400 capacitance rows raised, 1538 rows kept (resistance tables and the layers above M5)

To see the rules take effect, OpenROAD extracted the routed layout that the flow built from the scripts of
2ae6253, once with the kit's rules and once with the update's, after sourcing the update's layer RC. Of 56,862
nets, 52,971 rose by 12.0% and 3,886 by 0.3 to 11.9%. Every net of the second group has wires on M6 or M7 in the
DEF. Five nets of 0.9 to 9.5 fF rose by 13 to 24%, and they were not looked into.

=================================  ========  ========  ======
Wire capacitance, sum of all nets  Kit       Update    Change
=================================  ========  ========  ======
Ground (pF)                        29.7      32.6      +9.6%
Coupling (pF)                      25.6      27.7      +8.5%
Total (pF)                         55.3      60.3      +9.1%
=================================  ========  ========  ======

Checks on the signed-off layout
-------------------------------

``make check-banned-cells`` read the netlist and DEF of the same layout, which is a rebuild of the signed-off
scripts and not the database of the whole run at fe68c48. It found 131 banned instances in both, which the ECO has
to replace.

==========================  ========  ===========================  ========
``aoi_four_input``          Count     ``slvt_below_unit``          Count
==========================  ========  ===========================  ========
AOI22x1_ASAP7_75t_R         14        NAND3xp33_ASAP7_75t_SL       8
AOI22xp33_ASAP7_75t_R       13        NOR2xp33_ASAP7_75t_SL        8
AOI22x1_ASAP7_75t_L         8         A2O1A1Ixp33_ASAP7_75t_SL     6
AOI31xp33_ASAP7_75t_R       8         MAJIxp5_ASAP7_75t_SL         5
AOI211x1_ASAP7_75t_R        6         NAND2xp5_ASAP7_75t_SL        5
AOI211xp5_ASAP7_75t_R       6         OAI21xp5_ASAP7_75t_SL        5
AOI22xp5_ASAP7_75t_R        5         NAND4xp25_ASAP7_75t_SL       4
AOI22xp5_ASAP7_75t_SL       5         AOI21xp5_ASAP7_75t_SL        3
AOI22xp33_ASAP7_75t_SL      3         XOR2xp5_ASAP7_75t_SL         3
AOI31xp33_ASAP7_75t_L       2         NAND5xp2_ASAP7_75t_SL        2
AOI211xp5_ASAP7_75t_SL      1         OAI211xp5_ASAP7_75t_SL       2
AOI22x1_ASAP7_75t_SL        1         OAI22xp33_ASAP7_75t_SL       2
                                      XNOR2xp5_ASAP7_75t_SL        2
                                      INVxp67_ASAP7_75t_SL         1
                                      NAND2xp33_ASAP7_75t_SL       1
                                      OAI21xp33_ASAP7_75t_SL       1
                                      OAI32xp33_ASAP7_75t_SL       1
Total                       72        Total                        59
==========================  ========  ===========================  ========

Note that the layout holds 2,989 cells below unit drive of every flavour after placement, although the flow's
dont-use list bars ``*xp*``. None is in the synthesized netlist, and 2,979 are there after the floorplan step,
whose timing repair runs before the flow applies the dont-use list (from global placement on). The ECO must
therefore set the update's dont-use list in its own session before any repair, and run the banned check on its
result.

``make check-macros`` compared the placed DEF of the same layout with its final DEF. All 22 macros kept their place
and orientation. This compares two stages of the signed-off flow, not an ECO.

Both checks were seen to fail on their broken inputs in ``tests/cases`` (``make check-banned-cells-test`` and
``make check-macros-test``).

Not checked
-----------

* No ECO layout existed, so neither check has run on one, and the update's layer RC and rules have not been used
  by the flow or by the sign-off command.
* The layer RC was only sourced, and its estimates were not compared with extraction.
* The kit's physical cells have no Liberty view and no drive strength, so the SLVT fillers (359
  ``FILLERxp5_ASAP7_75t_SL`` in the layout) are not banned by this reading of the update.
