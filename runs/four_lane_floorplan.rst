Floorplan at four lanes
=======================

The first four-lane pass sized the outline and froze it (flow commit c4dd224). The RTL was synthesized with
``LANES`` = 4 and then placed with the functional SDC and, in a CI run beside it, with the committed defaults, on 4
threads each. Synthesis gave 45,059 cells (6,762.4 um2), 12,142 registers and 22 macros, with 977 SLVT cells
(2.2%). Its estimate missed the clock by 16 ps on the path from ``link_ready`` to ``bin_ready``, as at three lanes.
The four-lane trial of the lane-count decision had given 45,959 cells and 6,828 um2 on older RTL. The floorplan
sizes the macros by their LEF footprint, 7,818 um2, where the Liberty areas give 7,659 um2.

The three-lane rows faced the macros in pairs across shared logic gaps, but lane 1's bin buffer faced east into
the back of its own context bank A, so one gap served a single macro. Carried to four lanes, that pairing left 11
macros and 7 logic gaps in each row. Every gap must be at least 12.16 um wide (a 14 um cell row less the 4 um
channel, plus both halos), because a shorter row beside a macro gets no taps, and the generator stopped:

.. code-block:: none

   the north row needs 242.6 um, the core is 237.1 um wide

The generator now alternates the pin sides along each row, starting with a west-facing above-flag macro. Every
macro stands back to back with one neighbour, and every logic gap is faced by two macros. Narrower gaps were not
taken, because they would leave rows without taps. The outline was then frozen in ``flow/config.mk`` as
``DIE_AREA`` and ``CORE_AREA``, and the generator takes it from there.

.. code-block:: none

   floorplan: north row of 11 macros and 6 logic gaps needs 230.4 um, the core is 236.5 um wide
   floorplan: 4 lanes, frozen die 240.84 x 120.42 um (29002.0 um2), core 2.16 2.16 238.68 118.26
   floorplan: macros 7818 um2, cells 6762 um2, planned utilization 0.531

==============================  ==========================  ==========================
Figure                          Three-lane pairing          Alternating pin sides
==============================  ==========================  ==========================
Logic gaps in a row             7                           6
Row width needed                242.6 um                    230.4 um
Core width                      237.1 um                    236.5 um
Outline                         none fits at 53%            240.84 x 120.42 um, frozen
==============================  ==========================  ==========================

The floorplan check gained five rules with this change. It now requires ``DIE_AREA`` and ``CORE_AREA`` in the
settings to equal the layout's and fails when they are unset. It takes the starting utilization from the
synthesized area and fails when the floorplan holds none, where before it passed a frozen outline unconditionally.
It also requires each row in data-flow order, each lane's macros in one row, and 90% of each lane's named cells in
that row's half. ``make check-floorplan-test`` was seen to fail on three faults added to the broken case, among 22
faults in all, with exit status 1:

.. code-block:: none

   "DIE_AREA in the settings is 0 0 100 60"
   "north row runs west to east in data-flow order (byte_fifo, above)"
   "lane 0 logic in the north half (0 of 1 named cells"

Not checked
-----------

The generator refuses a lane count that is not a multiple of four, so the floorplan can no longer be drawn for
three lanes. The outline rests on the cell area of this pass's synthesis, and a later rise in cell area now comes
out of the utilization rather than the outline.
