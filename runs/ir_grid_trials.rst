Power grid trials for the static drop
=====================================

The first whole sign-off run (99dbdd0) failed the static drop on both rails::

   fail drop/VDD: 3.8081 % (at most 3), 24 mV at gen_lanes[3].u_lane.u_byte_fifo.u_buffer.u_macro (234.468, 16.08)
   fail drop/VSS: 4.0419 % (at most 3), 25.5 mV at gen_lanes[1].u_lane.u_byte_fifo.u_buffer.u_macro (234.468, 104.16)

The current map of that run shows where the drop builds up. Each byte FIFO macro, 8.36 um wide, is crossed by a
single M5 strap of each net, and all 18 of its M4 supply pins feed that strap through two-cut vias. The strap
reaches M6 through two-cut vias carrying 1.3 to 1.9 mA each, the current then runs 2.7 um along M6 to the one M7
strap, and the M8 straps stand 21.6 um apart. The byte FIFOs against the east core edge also lie beyond the last
M9 strap (224.56 to 226.16 um), so ordinary cells there already sat 9 mV down. The workload takes 141.9 mW, of
which 131.8 mW is charged to the macros (their Liberty power and the 2 mW that the limits add to each).

Two grids were tried on the same netlist and outline, each with ``make flow-final`` and ``signoff run
signoff/cabac.toml --only power,ir,grid,routing``.

Trial 1 halved the M8 and M9 pitch to 10.8 um, which gives each net 22 pin shapes on M9 and puts a VDD strap over
the east macros, and gave every macro its own M5 straps at 2.16 um, starting 0.5 um inside the macro, with M4 to M5
and M5 to M6 connects. The drop fell to 1.62% on VDD and 1.89% on VSS, and the grid check passed. The router,
however, left 24 M4 markers (8 end-of-line spacing, 16 metal spacing) at the pin edges of four mirrored register
files, between signal wires and the ends of the macros' M4 supply pins, where the nearest new strap and its vias
stood 1.1 um inside the macro. By the flow's own timing, setup at SS fell from +128.3 to +108.0 ps and hold at FF
from +7.9 to +6.1 ps.

Trial 2 kept trial 1 but started the macro straps 2 um inside the macro, so that they clear both edges by at least
1.7 um. The grid and routing checks passed, with no router marker, and the drop fell to 1.65% on VDD and 2.14%
on VSS::

   drop/VDD 1.654 % (at most 3), 10.4 mV at gen_lanes[1].u_lane.u_byte_fifo.u_buffer.u_macro (234.468, 104.16)
   drop/VSS 2.1405 % (at most 3), 13.5 mV at gen_lanes[1].u_lane.u_byte_fifo.u_buffer.u_macro (234.468, 104.16)

By the flow's own timing, however, setup at SS fell to +49.2 ps and hold at FF to -2.9 ps at two endpoints
(-5.1 ps in all), so the layout no longer met hold. The sign-off slack check was not run on it.

===========================  ==============  ==============  ==================
Figure                       Whole run       Trial 1         Trial 2
===========================  ==============  ==============  ==================
Drop, VDD / VSS              3.81% / 4.04%   1.62% / 1.89%   1.65% / 2.14%
Router markers               0               24              0
Setup at SS (flow's own)     +128.3 ps       +108.0 ps       +49.2 ps
Hold at FF (flow's own)      +7.9 ps         +6.1 ps         -2.9 ps, 2 ends
===========================  ==============  ==============  ==================

Neither trial was kept then, and the drop stayed open in ``signoff/pending``.

After the reset change (RTL edda3cf) the whole run at f1d24b0 gave 3.80% on VDD and 4.05% on VSS on the old grid.
Its drop map, binned over the die, showed every macro at 17 to 25 mV and the cells at 3 to 12 mV, with the worst
cells again beside the east edge.

Trial 3 took trial 2's grid onto the new netlist. The router ended with 31 M4 markers (end-of-line and metal
spacing, three shorts) at the pin edges of the bin buffers of lanes 0 and 2 and the context macros of lanes 1 and
3, which it reported as pins hemmed in by obstructions or supply wires, and extraction stopped on the three
shorts::

   Violations left: 17 Metal Spacing on M4, 10 Lef58SpacingEndOfLine on M4, 3 Short on M4, 1 Lef58EolKeepOut on M4.
   [ERROR RCX-0577] 3 faults of the layout; no parasitics are kept.

The macro straps therefore stay out. Trial 4 kept only the finer M8 and M9 mesh of trials 1 and 2, which touches
no routing layer. It routed with no marker and met the limit, though with little to spare::

   drop/VDD 2.8402 % (at most 3), 17.9 mV at gen_lanes[3].u_lane.u_byte_fifo.u_buffer.u_macro (234.468, 16.08)
   drop/VSS 2.9435 % (at most 3), 18.5 mV at gen_lanes[1].u_lane.u_byte_fifo.u_buffer.u_macro (234.468, 104.16)

===========================  ==============  ==============  ==================
Figure (netlist of edda3cf)  Whole run       Trial 3         Trial 4
===========================  ==============  ==============  ==================
Drop, VDD / VSS              3.80% / 4.05%   not extracted   2.84% / 2.94%
Router markers               0               31              0
Setup at SS (flow's own)     +102.4 ps       not reported    +77.3 ps
Hold at FF (flow's own)      +5.1 ps         not reported    +10.3 ps
===========================  ==============  ==============  ==================

Trial 4's grid is kept (fe68c48). The setup at SS fell by 25 ps with the new placement. The 0.06% left on VSS is
small, so a later change that adds current near the east byte FIFOs should be checked for the drop first.

The whole run at fe68c48 (``make signoff SIGNOFF_ARGS=--record``) rebuilt the layout with this grid and passed
every check::

   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS cabac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It gave setup +82.0 ps at SS and hold +9.6 ps at FF, against +103.3 ps and +8.7 ps at f1d24b0. The scan shift
simulation, the four-state reset check and the floorplan check passed as well.

Room for the kit update
-----------------------

The kit update raises the wire capacitance of M1 to M5 by 12%, and its ECO adds replacement cells and repair
buffers, so the drop of the signed-off grid (2.94% on VSS) was estimated against that growth first. In the power
check of a rebuild of the signed-off scripts, the standard cells took 9.66 mW of the 141.5 mW workload power
(6.03 mW internal, 3.42 mW switching, 0.20 mW leakage), and the macros the rest (87.8 mW from their Liberty views
and 2 mW each from the limits). Only the switching power follows the wire capacitance. The kit update's
extraction rules raise the routed layout's total wire capacitance by 9.1% (``kit_update_scripts.rst``), and pin
capacitance does not change, so the switching power grows by less than that, about 0.3 mW. A bound of 10% on all
standard-cell power, which also covers slower slews and the ECO's added cells, is about 1 mW, or 0.7% of the
workload power. The macros' current does not change.

The current map of the rebuild located the cause of the east peak. The byte FIFO macro of lane 1 draws 9.7 mA
from VSS. Its 18 M4 supply pins feed the one VSS M5 strap that crosses the 8.36 um macro through two-cut V4
arrays (up to 0.87 mA each). The strap reaches the M6 straps through two-cut V5 arrays carrying up to 1.7 mA each,
and the current then ran about 3.7 um along each 0.288 um M6 strap to the nearest M7 strap, since M7 stood at a
10.8 um pitch on an offset that put it beside the macro, not over its M5 strap. The M6 run and the V5 arrays
held most of the 18.5 mV.

Trial 5 puts an M7 strap pair over every M5 pair, at 5.4 um with the M5 straps' offset, so that the current goes
up the via stack at the M5 strap. It adds no shape on M4 or M5 and none near a macro's pin edge. The trial was
judged first by re-running the sign-off drop analysis on the signed-off placement with only the grid rebuilt
(scratch runs, not kept):

=================================  ==============  ==============
Grid change (same placement)       VDD             VSS
=================================  ==============  ==============
None                               2.84%           2.94%
M6 straps doubled to 0.576 um      2.54%           2.35%
M7 at 5.4 um, old offset           2.06%           2.00%
M7 at 7.2 um, old offset           2.03%           2.21%
M7 at 5.4 um over the M5 pairs     1.88%           1.70%
=================================  ==============  ==============

The last row was kept (bcec0d0). ``make flow-final`` then routed with 0 router markers, and global routing lost
14% of the M7 resources to the straps, with M7 still 10% used. ``signoff run signoff/cabac.toml --only
power,ir,grid,routing,slack,electrical,clocks`` on that layout passed all seven checks::

   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=141.89 setup_slack_ns=0.10363 hold_slack_ns=0.007526 ir_drop_pct=1.885

The analysis was then repeated on that layout with every standard cell's power raised by 10% and by 25%, the
macros' unchanged. The peak stays at the byte FIFO macros and does not move by 0.01 point. The worst standard cell,
a macro clock buffer, rises from 4.41 to 5.48 mV (0.87%) at 25%:

==========================  ==============  ==============  ==============
Standard-cell power         x 1.00          x 1.10          x 1.25
==========================  ==============  ==============  ==============
Drop, VDD                   1.885%          1.885%          1.885%
Drop, VSS                   1.698%          1.698%          1.699%
Worst cell, VDD             4.41 mV         4.84 mV         5.48 mV
==========================  ==============  ==============  ==============

The drop therefore leaves 1.1 points for the ECO. The cost is in hold: the sign-off hold slack at FF fell from
+9.6 ps to +7.5 ps with the new placement, while setup at SS rose from +82.0 to +103.6 ps. Clock skew rose from
35.8 to 47.6 ps, within its limit.

The whole run at 5f0609b (``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, 23 minutes) rebuilt the
layout with this grid, passed every check and wrote ``runs/signoff.csv`` again::

   PASS  ir           2 of 2 items passed
   figures: ... power_mw=141.89 period_ns=1.167 setup_slack_ns=0.10363 hold_slack_ns=0.007526 ...
   SIGNOFF PASS cabac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop was 1.885% on VDD (11.9 mV at the byte FIFO macro of lane 3) and 1.70% on VSS. The scan shift simulation
(8 chains, 12,007 flops), the four-state reset check and the floorplan check passed as well. The run placed 56,298
cells against 54,854 at fe68c48.
