Symmetric-MVD ECO: layout trials
================================

The change's layout stages were run four times on ``cabac_lp``'s routed database before the layout that is signed
off, and once on a patch of three cells to try the stages. Each run below names what it changed and what it showed.
Timing at the place stage is the layout tool's on the global routes; "extracted" is the layout tool's timing of
the routed change with sign-off's own extraction (stage ``5_repair``, before its repair), which is what the repair
acts on.

Stage trial on three cells
--------------------------

A hand-written patch added the two lane 0 registers and an inverter, with no logic change. Patch, placement, route,
extraction, repair, fill and GDS ran through.

Two faults of the repair showed here. With sign-off's extraction, hold repair at FF found 1 end below the 10.3 ps
margin, yet inserted 549 hold buffers and resized 208 cells, because the layout tool also pads ends that meet the
margin narrowly. The repair now takes the tool's option that keeps it to ends that miss, and moves no cell, and it
then inserted 2 buffers. The routed layout of the first repair also had two shorts that the extraction refused
(RCX-0577). The end below the margin was a bin buffer input, ``u_bin_queue.u_buffer.u_macro/wdata_in[50]`` of lane
0, at +8.0 ps in the layout tool's timing, where sign-off reads ``cabac_lp``'s worst hold end, the same pin, at
+10.3 ps. The repair pads that pin in every run.

The frozen check printed the new registers as added clock-tree sinks, with the names unescaped, and passed
placement with the fill removed and placed again. The frozen-exception generator writes names in that form.

Trial 1: new cells at their neighbours' mean place
--------------------------------------------------

The patch of the first version of the netlist patch (884 cells added, 664 removed) was placed with each new cell
at the mean place of the placed cells that it shares a net with, then legalized.

::

   slack: place      setup slow       all      WNS    -910.7 ps  TNS     -4815.0 ps  failing 64

The worst path ran into lane 2's ``mvds_owed[1]`` through ``smvd_1007``, an ``AO32x1`` whose other inputs are nets
with pins across the die (``net3140``, ``net3246``). The mean of its neighbours put it at x = 192 um, 120 um from its
register, and the cells after it carried 10 to 22 fF. The run was stopped before sign-off.

Trial 2: global placement of the new cells, repair to 60 ps
-----------------------------------------------------------

The new cells were placed globally with every base cell locked, legalized, and sized and buffered on the global
routes to a 60 ps setup margin. That repair could still resize base cells, and resized 20 of them, such as the
buffers of lane 2's CU queue read pointer.

===============================  ==========  ==========
Figure                           Trial 1     Trial 2
===============================  ==========  ==========
Setup at SS, global routes       -910.7 ps   +78.5 ps
Setup at SS, extracted           not run     +96.1 ps
Hold at FF, extracted            not run     +8.0 ps
===============================  ==========  ==========

The worst extracted end was lane 0's group FIFO ``head[0]``, a changed cone, against +103.2 ps for the base's own
worst path (``u_link_input.u_bin_channel.pin_valid``). The global-route estimate reads the base's worst paths at
about 85 ps, 18 ps below their extracted slack, so a 60 ps margin there leaves a changed path below the base.

Trial 3: base cells locked and untouchable, repair to 100 ps
------------------------------------------------------------

The repair of the new cones now runs with every base cell locked and set dont-touch, to a 100 ps margin on the
global routes, above the base's own worst paths there. The first attempt stopped on its own check, since the
repair still moved 52 base cells by a few sites while they were only dont-touch. They are now locked through the
repair as well.

===============================  ==========  ==========
Figure                           Trial 2     Trial 3
===============================  ==========  ==========
Setup at SS, global routes       +78.5 ps    +84.8 ps
Setup at SS, extracted           +96.1 ps    +103.1 ps
Changed cone, extracted          +96.1 ps    +111.2 ps
Hold at FF, extracted            +8.0 ps     +8.1 ps
Base cells resized or moved      20          0
===============================  ==========  ==========

The worst extracted end is now the base's ``pin_valid`` again, and lane 0's ``head[0]`` reads +111.2 ps. Sign-off
on this layout (the 884-cell patch) gave SIGNOFF FAIL with 29 checks passed and only the record check failed, which
had no row for the level yet: setup +102.5 ps at SS, hold +13.0 ps at FF, 73.70 mW, frozen check passing with 664
removed cells and 8 clock-tree sinks excepted, 891 cells added, none resized or moved, 3,074 nets rerouted. Its
mutants check passed at 100% and 95%, with one survivor in the byte packer (README, open items).

Trial 4: the final netlist patch
--------------------------------

The netlist patch now also cuts at base nets of the opposite polarity through an added inverter, keeps the nets of
every cut out of the sweep, and drops copied cells that lose their last load: 824 cells added and 602 removed in
204 s, where the first version took 559 s. The layout stages ran unchanged.

===============================  ==========  ==========
Figure                           Trial 3     Trial 4
===============================  ==========  ==========
Cells added by the patch         884         824
Base cells removed               664         602
Setup at SS, global routes       +84.8 ps    +84.6 ps
Setup at SS, extracted           +103.1 ps   +103.2 ps
Hold at FF, extracted            +8.1 ps     +8.0 ps
Hold buffers of the repair       2           2
Sign-off setup at SS             +102.5 ps   +102.6 ps
Sign-off hold at FF              +13.0 ps    +13.0 ps
Sign-off wirelength              375,485 um  375,228 um
Sign-off nets rerouted           3,074       2,779
===============================  ==========  ==========

This is the layout that is signed off (``smvd_eco_signoff.rst``).
