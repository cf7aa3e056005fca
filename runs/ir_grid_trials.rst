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

Neither trial is kept yet: the committed grid is that of the whole run, and the drop stays open in
``signoff/pending``. Trial 2 meets the drop limit and routes clean, so the next step is to adopt its grid, find
why setup fell by 80 ps (the macro straps take M5 tracks over every macro), and close the two hold misses by a
repair on the routed database, then run the whole sign-off again.
