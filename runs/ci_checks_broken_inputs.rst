CI checks on broken inputs
==========================

CI fails the flow through global placement on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply, and the floorplan check holds the placed design to the floorplan and scan
targets. Each of these checks was run once on a broken copy of the stub placement or of its inputs, to see it
fail. The clean stub passes all of them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Broken input
     - Command
   * - One ``get_ports`` of a port that does not exist
     - ``make flow-check FLOW_STAGE=3_3_place_gp FLOW_SDC=bad_unmatched.sdc``
   * - Output delays of ``bs_tvalid`` and ``bs_tdata`` removed
     - ``make flow-check FLOW_SDC=bad_unconstrained.sdc``
   * - Lane 0's context bank A moved 20 um west and 13 nm up, and left unfixed
     - ``make flow-check FLOW_STAGE=bad_macro``
   * - 62 grid vias over lane 1's byte FIFO removed
     - ``make flow-check FLOW_STAGE=bad_supply``
   * - The committed broken layout in ``tests/cases/floorplan_bad``
     - ``make check-floorplan-test``

The checks reported these lines, among others. The lines of the unmatched port and of the supply check carry the
layout tool's own messages and are kept in ``tools/logs/layout.txt``.

.. code-block:: none

   check: unconstrained endpoints, 77 report lines
   check: FAIL ...u_bank_a.u_macro is PLACED, not fixed
   check: FAIL ...u_bank_a.u_macro has 210 M4 pins off the track grid
   check: FAIL ...u_bin_queue.u_buffer.u_macro overlaps ...u_bank_a.u_macro
   check: FAIL ...u_byte_fifo.u_buffer.u_macro/VDD gets no via from the grid

The floorplan check found all 17 faults planted in ``tests/cases/floorplan_bad``, among them macro pins that face
west where the floorplan says east, ``cu_valid`` on the east edge, one cell inside a pin channel, signal routing
allowed on M2 to M9, 3 of 3 cells SLVT, chains 1 to 7 not stitched and a starting utilization of 0.191.

===========================  ===========  ===============================================================
Check                        Clean stub   Broken input
===========================  ===========  ===============================================================
Unmatched constraint         pass         FAIL on the missing port
Unconstrained endpoints      pass         FAIL, 76 unconstrained endpoints
Macro legality               pass         FAIL, unfixed, 210 pins off the M4 grid, overlap
Supply connection            pass         FAIL on ``VDD`` and ``VSS``, macro supply pin without a via
Floorplan check              pass         FAIL on all 17 planted faults
===========================  ===========  ===============================================================

Not checked
-----------

Only the floorplan check has its broken input in the repository, where ``make check-floorplan-test`` runs it again.
The broken SDC files and placements of the other four checks were made in the build folder and not kept, so
those four failures cannot be repeated from a checkout. The checks were run on the stub placement, not on the
real netlist, and no routed stage existed to check.
