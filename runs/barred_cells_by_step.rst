Barred cells by step
====================

The speed grade ``cabac_1ghz`` is built from synthesis on the updated kit, so no step that picks a cell master may
pick a barred one. Two lists bar masters. The project's own list (``FLOW_DONT_USE``) holds the platform's smallest
drives (``*x1p*_ASAP7*`` and ``*xp*_ASAP7*``), the scan cells (``SDF*``), the clock gates (``ICG*``), and DFFHQx4 and
DFFLQx4. The kit update bans 84 masters (``make kit-update``), every SLVT cell below unit drive
(``slvt_below_unit``) and every four-input AND-OR-invert cell (``aoi_four_input``). The speed grade adds the kit's
patterns to the project's list.

Release 1.0 holds about 2,900 cells below unit drive although its own list bars them. This record finds every step
of the layout flow that picks a master, the list in force there, and the steps that made those cells. It then bars
the speed grade's masters at those steps and counts every saved stage before and after.

Counting
--------

``make check-barred-stages`` counts every saved stage database of ``FLOW_BUILD``. The layout tool writes the
instances by master of each stage (``flow/master_census.tcl``), and ``flow/count_barred.py`` prints each stage's
barred instances by kit rule and by pattern of the project's list, with the masters found. It exits 1 if any stage
holds one. You run it on a level's own build or on another with, for example::

   make check-barred-stages FLOW_LEVEL=cabac_1ghz
   make check-barred-stages FLOW_BUILD=/path/to/build/cabac BARRED_DIR=$PWD/build/barred_rel

Three kinds of cell match the project's list on purpose and are reported as placed by name, not as barred. The scan
swap puts in the scan flops (``SDF*``), the RTL's clock-gate wrapper instantiates ``ICG*``, and fill places the
half-site fillers (``FILLERxp5``), which have no drive. The list only keeps the repairs from choosing them. A master
on the kit's list is barred even if it matches one of these patterns.

``make check-barred-stages-test`` runs the count on three planted stages in ``tests/cases/barred_stages`` and
requires exit 1 and a line for every planted cell, and a clean third stage.

Steps that pick a master
------------------------

Line numbers are those of ``$FLOW_HOME/scripts`` (OpenROAD-flow-scripts as installed), of the platform's
``config.mk`` and of the project's hooks at 8524466. The flow passes ``FLOW_DONT_USE`` to every stage as
``DONT_USE_CELLS`` on its command line (``flow/flow.mk``, the ``ORFS`` command), which overrides the platform's own
list (platform ``config.mk``:24-25). So wherever a stage calls ``set_dont_use`` in 1.0, the project's list is the one
in force, and it differs from the platform's only by DFFHQx4 and DFFLQx4. ``make print-DONT_USE_CELLS`` in the stock
flow gives the project's list with that command line and the platform's list without it.

Where a stage sets no list, none is in force, because every stage is a new session of the layout tool. A master
named outright (``insert_buffer -buffer_cell``, ``replace_cell``, ``odb::dbInst_create``) is put in even when it is
barred, with a warning only (``tools/logs/layout.txt``). So a hook that names its master is guarded by the stage
count alone.

.. list-table::
   :header-rows: 1
   :widths: 18 46 14 22

   * - Step
     - Where the master is chosen
     - List in force in 1.0
     - Speed grade
   * - Synthesis
     - ``tools/synth.tcl``:21 bars ``FLOW_DONT_USE`` before ``synthesize``
     - project's
     - project's and kit's
   * - Tie cells
     - ``floorplan.tcl``:127 and :134, TIELOx1 and TIEHIx1 RVT by name (platform ``config.mk``:126-127)
     - none, named
     - named, not barred
   * - Floorplan repair
     - ``floorplan.tcl``:148, ``repair_timing`` with unbuffer, sizeup, swap and vt_swap (``REMOVE_ABC_BUFFERS`` is 0)
     - none
     - ``PRE_FLOORPLAN_TCL`` sets the level's list at :5
   * - Scan swap
     - ``flow/scan_swap.tcl``:52, the SDF twin by name (``POST_FLOORPLAN_TCL``, :157)
     - none, named
     - unchanged, placed by name
   * - Taps and endcaps
     - ``flow/tapcell.tcl``:59-62, ``TAP_CELL_NAME`` (TAPCELL RVT, platform ``config.mk``:139)
     - none, named
     - named, not barred
   * - Macros, grid, pins, scan stitch
     - none, the scan stitch only removes the dead cone that tied a scan output
     - none
     - none
   * - Global placement
     - ``global_place.tcl``:7 sets the list, then ``remove_buffers`` :10 and ``buffer_ports`` :20 (BUFx3 SLVT in 1.0)
     - project's
     - level's
   * - Scan enable tree
     - ``flow/scan_enable_tree.tcl``:8, BUFx4 RVT by name (``POST_GLOBAL_PLACE_TCL``, :78)
     - project's, named
     - named, not barred
   * - Placement resize
     - ``resize.tcl``:12 sets the list, ``repair_design`` :25
     - project's
     - level's
   * - Setup repair after detailed placement
     - ``flow/place_repair.tcl``:4, ``repair_timing`` (``POST_DETAIL_PLACE_TCL``, ``detail_place.tcl``:42)
     - none
     - ``PRE_DETAIL_PLACE_TCL`` sets the level's list at :5
   * - Clock root
     - ``flow/cts_detach.tcl``:36, BUFx24 RVT by name (``PRE_CTS_TCL``, ``cts.tcl``:6, before the list at :34)
     - none, named
     - named, not barred
   * - Clock inverter clones
     - ``cts.tcl``:10, ``repair_clock_inverters``, which copies the inverter's own master
     - none
     - same master as the inverter cloned
   * - Clock tree buffers and root
     - ``cts.tcl``:34 sets the list, then ``clock_tree_synthesis`` :36. ``CTS_ARGS`` replaces the flow's arguments (:30-31), so no buffer list is given and the tree builder infers one from the masters not barred
     - project's
     - level's
   * - Macro clock leaf buffers
     - ``flow/cts_macros.tcl``:144 and :149-173, the leaf's master, then BUFx or INVx of its flavour by name, skipping names with xp or x1p
     - project's, named
     - candidates outside both lists
   * - Repair after the tree
     - ``flow/cts_finish.tcl``:25 ``repair_design`` of constant nets, :29 setup and hold, :39 shift hold. The hold repair picks its own buffers (``HOLD_BUF_CELL`` is not read)
     - project's
     - level's
   * - Global route repair
     - ``global_route.tcl``:47-49 sets the list, then ``repair_design`` :57, ``repair_timing`` :74, antennas :101, and ``flow/grt_report.tcl``:6 and :16
     - project's
     - level's
   * - Antennas after detailed route
     - ``detail_route.tcl``:61, ``repair_antennas`` (no violation in 1.0, no diode placed)
     - none
     - none, no violation found
   * - Fill and decaps
     - ``fillcell.tcl``:9, ``FILL_CELLS`` by name (platform ``config.mk``:107-113, :137 and :187)
     - none, named
     - named, placed by name
   * - Kit-update ECO, for reference
     - ``eco/replace.tcl``:45-55 refuses a banned replacement, and ``eco/load.tcl``:30-31 bars both lists for every ECO repair
     - kit's and project's
     - not run

Two steps pick masters by their own choice with no list in force: the floorplan repair and the setup repair after
detailed placement. Neither stage script calls ``set_dont_use``, and the project's hooks in those stages set none.

Release 1.0
-----------

The counts below are from the release build of cb1a2f2, read with ``make check-barred-stages`` at 46ead53. Stages
that change no cell repeat the row above them and are left out (2_2 to 3_2, 3_place, 4_cts, 5_2 to 6_1).

=====================  ===============  ==============  ============  ===========  ======
Stage                  SLVT below unit  AOI four-input  ``*x1p*``     ``*xp*``     Barred
=====================  ===============  ==============  ============  ===========  ======
1_synth                0                31              0             0            31
2_1_floorplan          12               31              3             2,979        3,013
3_3_place_gp           1                31              0             2,370        2,401
3_4_place_resized      1                31              0             2,370        2,401
3_5_place_dp           60               68              0             2,925        2,949
4_1_cts                60               70              0             2,917        2,943
5_1_grt                58               70              0             2,904        2,935
6_final                58               70              0             2,904        2,935
=====================  ===============  ==============  ============  ===========  ======

The netlist from synthesis holds no cell below unit drive. The floorplan repair put in 2,982, mostly RVT
(INVxp33 1,610, NOR2xp67 670, INVxp67 396, NAND2xp67 220), while it resized 5,329 cells under wire load.
Global placement, the first stage with the list in force, ends with 612 fewer. The setup repair after detailed
placement added 555 more, among them 59 SLVT ones and 37 four-input AOIs, when it rebuilt 683 cones of logic.

Each instance of a barred master in 6_final was traced back through the saved stages 1_synth, 2_1, 3_4, 3_5, 4_1
and 5_1 to the first stage from which it has held that master. Of the 2,904 cells below unit drive, 2,325 come
from the floorplan repair and 579 from the setup repair after detailed placement. All 58 SLVT ones come from the
latter. Of the 70 four-input AOIs, 14 come from synthesis (AOI22x1 and AOI211x1, which the project's list allows),
39 from the setup repair after detailed placement, 13 from the global route repair and 4 from other repairs. The
trace was a one-off comparison of instance lists and is not kept in the project.

Release 1.0 keeps these cells. ``cabac`` and ``cabac_eco`` are released as they are and are not rebuilt. Cells
below unit drive break only the project's own list, which the platform keeps for pin access in detailed routing,
and both routed layouts signed off with no DRC marker. The kit update bans only the SLVT ones among them, and the
four-input AOIs. The ECO replaced those 128 cells, and ``cabac_eco``'s final database holds no banned instance and
2,826 RVT and LVT cells below unit drive (counted the same way).

Fix for the speed grade
-----------------------

``flow/dont_use.tcl`` calls ``set_dont_use`` with the flow's ``DONT_USE_CELLS`` at the start of a stage, and
``flow/cabac_1ghz.mk`` selects it as ``PRE_FLOORPLAN_TCL`` and ``PRE_DETAIL_PLACE_TCL``. Both hooks run after the
stage has loaded its design and before anything in it picks a master. Every other stage that picks a master by
choice already sets the level's list. ``FLOW_LEVEL_SCRIPTS_floorplan`` and ``FLOW_LEVEL_SCRIPTS_place`` add the hook
to the groups' settings records in ``flow/flow.mk``, so that a build made without it starts again from
2_1_floorplan. They are empty for ``cabac``, whose records and hooks are unchanged.

The hooks that name their masters (scan swap, scan enable tree, clock root, macro clock leaf buffers, ties, taps
and fill) were left as they are, so that ``cabac`` rebuilds as released. None of their masters is on either list,
except the scan flops and fillers that are placed by name. The count after each stage is what would catch a change
of that.

Giving the flow the full list on its command line was not enough by itself. The level at 4dcbadd already did
that, and its build, from the same synthesized netlist (an identical ``1_2_yosys.v``), is the before column below.
The after column is the level at 8524466, run through ``make FLOW_LEVEL=cabac_1ghz flow-final FLOW_THREADS=4``.

=====================  ===========================  ===========================
Stage                  Before (4dcbadd), barred     After (8524466), barred
=====================  ===========================  ===========================
1_synth                0                            0
2_1_floorplan          2,794 (118 SLVT)             0
3_3_place_gp           1,798 (40 SLVT)              0
3_5_place_dp           10,696 (520 SLVT, 54 AOI)    0
4_1_cts                9,483 (350 SLVT, 54 AOI)     0
5_1_grt                9,374 (269 SLVT, 54 AOI)     0
6_final                not counted                  0
=====================  ===========================  ===========================

At 1,000 ps the setup repair after detailed placement left almost four times 1.0's count at 3_5. After the
fix, all 20 saved stages from 1_synth to 6_final hold no barred master::

   count_barred: 6_final                           0              0            0           0      0      0        0        0       0
   count_barred: PASS no barred master in 20 stages

``dont_use.tcl`` reports the list at each of its stages::

   dont use: 65 patterns, 510 library cells barred

Barring the small cells cost no timing at placement. The floorplan repair ends at +14.8 ps under wire load
(+2.9 ps before), and the setup repair after detailed placement at +44.9 ps with ideal clocks at SS (+43.9 ps
before). SLVT cells are 4.6% of the standard cells at 3_place (5.3% before). At the global route the flow's slack
table gives setup +0.1 ps at SS and hold +3.6 ps at FF.

Open points
-----------

* The speed grade's run did not finish cleanly. Detailed routing ended with 19 markers on M4 at the pins of the
  context-store and bin-queue macros, one of them a short of a signal net to VDD, and extraction in the final
  report then refused the layout, so no parasitics or final timing were made. The 6_final database was written
  before that and was counted. The route was not examined further here.
* ``detail_place.tcl``:7 sources the platform's ``setRC.tcl`` after the stage's pre hook, so the setup repair after
  detailed placement estimates wires with the kit's own layer RC instead of ``LAYER_PARASITICS_FILE``. For the speed
  grade that is the RC without the 12% rise on M1 to M5. This concerns timing, not masters, and was not changed.
* The hooks that name a master do not read the list, and the layout tool does not refuse a barred master named
  outright. A list that bars one of those masters would show up only in the count.
* ``make check-barred-stages`` is not part of CI or of ``make signoff``.
