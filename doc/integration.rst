Integration notes
=================

The block is delivered as a hard macro named ``cabac``, one flat level on ASAP7 with four lanes and 22 SRAM macros.
Its upstream links enter on the west edge, the bitstream leaves on the east edge, and clocks, the core reset and the
test pins sit on the south edge. The supplies are on an M8 and M9 mesh over the whole block. The outline is a 2:1
rectangle of 240.84 x 120.42 um, frozen at the first four-lane pass (specification, section Floorplan), and one
level has the same die turned for a tall slot (section Tall outline). The ports and everything seen at them are
defined in the interface specification.

Clocks
------

==============  =====  ===============  ==========  ======================================================
Port            Edge   Functional       Shift       Notes
==============  =====  ===============  ==========  ======================================================
``core_clk``    S      1,167 ps         10 ns       tree root at the centre of the core
``out_clk``     E      1,666 ps         10 ns       asynchronous to ``core_clk``, tree in the east strip
==============  =====  ===============  ==========  ======================================================

The block assumes no phase relation between the two clocks. Its constraints allow 35 ps of setup
uncertainty on ``core_clk``, 50 ps on ``out_clk`` and 8 ps of hold uncertainty on both, so the jitter of the
clocks that you supply must fit within those figures.

The Liberty model carries the block's clock insertion delay. The port budgets below count from the mean clock
arrival at the block's port registers, so balance your tree to clock the flops on your side of each link at
that arrival.

Both clocks must run whenever either reset is asserted, and for at least 8 cycles of each clock after the later
release. Hold each reset for at least 16 ``core_clk`` cycles.

Resets
------

================  =====  ============  ====================================================================
Port              Edge   Active        Notes
================  =====  ============  ====================================================================
``core_rst_n``    S      low           asynchronous, synchronized inside on assertion and release
``out_rst_n``     E      low           asynchronous, synchronized inside on assertion and release
================  =====  ============  ====================================================================

Either reset alone resets the whole block in both clock domains. The block catches even a short pulse, so both
reset inputs must be free of glitches. No timing is required of either edge, because the block synchronizes the
assertion and the release into both domains.

``cu_ready`` and ``bin_ready`` fall after the second or third ``core_clk`` edge that follows the assertion, and
``bs_tvalid`` after the second or third ``out_clk`` edge. Each changes only just after an edge of its own clock,
so your flops see it with their normal setup time. A transfer at an earlier edge completes, and its word is lost,
like every word taken and every byte not yet sent before the reset. The links accept a word no later than 20
``core_clk`` cycles after the later release.

The block keeps no position across a reset, and a sender that only sees ready fall would take the reset for
back-pressure. Either block reset must therefore also reset both senders and your bitstream receiver, for example
through the AND of ``core_rst_n`` and ``out_rst_n``. After a reset your senders start again as after power-up,
from row 0, with slice settings and context init packets for every lane, and the receiver discards each lane's
unterminated substream, because ``core_rst_n`` alone drops ``bs_tvalid`` without regard to ``bs_tready`` and ends
every open substream without ``bs_tlast`` (interface specification, section Resets).

Port timing
-----------

=====================  ======================================  =====  =========  ===========  ============
Interface              Ports                                   Edge   Clock      Input delay  Output delay
=====================  ======================================  =====  =========  ===========  ============
CU decision link       ``cu_valid``, ``cu_ready``,             W      core_clk   525 ps       525 ps
                       ``cu_data[127:0]``
Non-motion bin link    ``bin_valid``, ``bin_ready``,           W      core_clk   760 ps       760 ps
                       ``bin_data[63:0]``
Bitstream              ``bs_tvalid``, ``bs_tready``,           E      out_clk    667 ps       833 ps
                       ``bs_tdata[63:0]``, ``bs_tkeep[7:0]``,
                       ``bs_tlast``, ``bs_tid[1:0]``
Scan data              ``scan_in[7:0]``, ``scan_out[7:0]``     S                 50% of the   50% of the
                                                                                 period       period
Test controls          ``scan_en``, ``test_mode``              S      none       Static, not
                                                                                 timed
Resets                 ``core_rst_n``, ``out_rst_n``           S, E   none       async
=====================  ======================================  =====  =========  ===========  ============

``scan_en`` and ``test_mode`` are held constant in each mode by case analysis, so they are never timed and have
no arcs in the timing models (section Hand-off views). The delays are the time that your side of each link may
take, outside the block. The minimum delays are 0 on
every clocked port. The block is timed for hold with inputs that change at the clock edge and with receiving flops
that need no hold time, so any hold margin that your receiving flops need is for you to add.

The reset ports are asynchronous in functional mode, with no input delay and no hold check. They end at the
reset synchronizers, and every path from them is bounded to one core period (specification, section Port
budgets). In shift mode your tester must hold both resets high.

``cu_ready``, ``bin_ready`` and ``bs_tvalid`` are each the AND of two flops, and the other bitstream outputs come
straight from flops at the east edge. The bin link runs unbroken from the residual binarizer across the transform partition,
so its 760 ps outside must cover your launching flop, any logic after it and that wire. Inside, about 320 ps remain
between the pins and the first flops (specification, section Port budgets).

The block is timed with each input driven by BUFx4_ASAP7_75t_R and each output loaded with 10 fF. A weaker
driver or a heavier load must be timed again with the block's Liberty model.

Senders and receiver
--------------------

The block codes four CTU rows at once, and row *r* goes to lane *r* mod 4, with rows numbered continuously across
pictures from the last reset. The senders on both links must keep the order rules of the interface specification,
section Order rules for senders. Rules 1 to 3 keep the block free of deadlock at its queue depths, so they must
hold at all times. Rule 3 also orders the configuration and MVD packets, and it limits the packets used at the
markers of one bin word to four CU-queue entries. Rule 4 keeps all lanes fed, and the stated throughput holds only
with it. In addition:

* Rule 2 orders CTU (*r*, *c*) after CTU *c* of every earlier row that has one. Where a narrower picture lies
  between two wider ones, the CTUs of the wider picture below must therefore follow those of the same column in
  the wider picture above, even though the narrower rows between have no CTU there.
* Each lane must receive a slice settings packet after reset and before its first CU packet or context init
  packet (interface specification, section Slice settings).
* A substream may start with ``sync`` = 1 only when the previous row exists since the last reset, and one with
  ``sync`` = 0 takes the context init packets that stand before it in the lane's CU queue (section Non-motion bin
  link).
* Every CU packet has one CU marker in its lane's bin stream, in the same order.
* Valid must stay high and the data stable until the transfer. The block's ready does not depend on valid.

On the bitstream port you may hold ``bs_tready`` low for as long as you need. ``bs_tid`` names the lane (0 to 3).
The words of one lane leave in order, the lanes interleave in any order, and ``bs_tlast`` ends each substream. The
last word of a substream carries one to eight bytes in its low bytes, as ``bs_tkeep`` marks (section Bitstream).

Scan
----

=========  ===========  ==============  ===============
Chain      Clock        Input           Output
=========  ===========  ==============  ===============
0 to 6     core_clk     ``scan_in[i]``  ``scan_out[i]``
7          out_clk      ``scan_in[7]``  ``scan_out[7]``
=========  ===========  ==============  ===============

In shift mode, set ``scan_en`` and ``test_mode`` to 1, hold both resets high and run both clocks at 10 ns. ``test_mode`` bypasses the
reset synchronizers, so in test the reset pins act directly on the block's resets. In functional mode both pins
must be held at 0.

Only the functional and shift modes are timed. Capture cycles with ``test_mode`` at 1 are not a timed mode, so run
capture at the 10 ns shift period.

ASAP7's scan flops have only an inverted output, so a chain may invert between its input and its output. The
chain list that the scan step writes gives each chain's flops, length and inversion. Chains 0 to 6 are balanced
within 10% of each other, with 1,604 or 1,605 flops each at four lanes. Chain 7 holds every ``out_clk``
flop, 776 at four lanes, and is shorter, so the shift time is set by chains 0 to 6. Until scan is stitched, ``scan_out`` is low.

Power
-----

The block's ``VDD`` and ``VSS`` pins lie on its M8 and M9 mesh, and your grid connects to them there. Inside, the
grid runs as follows.

==========  ====================================================================================
Layer       Use
==========  ====================================================================================
M1, M2      rails along every cell row
M5          vertical straps, crossing the macros to reach their M4 supply pins
M6          horizontal straps
M7          vertical straps joining M6 to M8, at 5.4 um over each M5 pair
M8, M9      mesh with the block's supply pins
==========  ====================================================================================

Signals use M1 to M7 across the whole block and M8 and M9 carry its mesh, so route no chip signals over it.

The block holds its static drop within 3% of the supply on each net, measured from its supply pins at the
slow corner. The drop in your grid down to those pins adds to it, so leave the block's 3% out of your budget.
The drop is computed with 2 mW charged to each of the 22 macros, 44 mW in all, and the logic is expected to take
40 to 80 mW (an estimate). The measured power is recorded with each sign-off run in ``runs/``.

Hand-off views
--------------

Seven routed databases are handed over, one for each speed grade, kit, function, outline and power revision.

========================  ===========  ==============  ===============================  ===========================
Level                     Core clock   Kit             Database                         Views
========================  ===========  ==============  ===============================  ===========================
``cabac``                 857 MHz      installed kit   ``build/cabac``                  ``build/views/``
``cabac_eco``             857 MHz      updated kit     ``build/cabac_eco``              ``build/views_eco/``
``cabac_1ghz``            1 GHz        updated kit     ``build/cabac_1ghz``             ``build/views_1ghz/``
``cabac_1ghz_metal_eco``  1 GHz        updated kit     ``build/cabac_1ghz_metal_eco``   ``build/views_metal_eco/``
``cabac_tall``            857 MHz      updated kit     ``build/cabac_tall``             ``build/views_tall/``
``cabac_lp``              857 MHz      updated kit     ``build/cabac_lp``               ``build/views_lp/``
``cabac_lp_smvd``         857 MHz      updated kit     ``build/cabac_lp_smvd``          ``build/views_lp_smvd/``
========================  ===========  ==============  ===============================  ===========================

The frozen design (level ``cabac``) is the layout that signed off on the installed kit. The ECO (level
``cabac_eco``) is the same layout after the kit update, and it goes with the updated kit only: its cells avoid the
banned masters, and its parasitics and timing models come from the updated extraction rules. The speed grade
(level ``cabac_1ghz``) is built afresh from synthesis on the updated kit for a chip that runs the encoder at 8K70,
in the same outline and with every pin where ``cabac`` has it, so it drops into the same chip floorplan. Use the
speed grade's views for a 1 GHz chip, the ECO's for an 857 MHz chip on the updated kit, and the frozen design's for
one on the installed kit. The speed grade keeps the port budgets in picoseconds (section Port timing), so your
side of each link is the same as at 857 MHz.

The outline decides which slot of your chip floorplan a level fits. The level ``cabac_tall`` is the 857 MHz design
on the updated kit in the same die turned, for a slot that is tall (section Tall outline).

================================================  ==================  ===========  ======================================
Level                                             Die (um)            Slot         Upstream links and bitstream
================================================  ==================  ===========  ======================================
``cabac``, ``cabac_eco``, ``cabac_1ghz``,         240.84 x 120.42     2:1, wide    west and east short edges
``cabac_1ghz_metal_eco``, ``cabac_lp``,
``cabac_lp_smvd``
``cabac_tall``                                    120.42 x 240.84     1:2, tall    west and east long edges
================================================  ==================  ===========  ======================================

The six wide levels share every pin position, so they drop into the same slot. ``cabac_tall`` has the same ports
and port budgets, but not the same pin positions or order.

The speed grade carries 990 spare cells in 99 groups for later changes in metal alone (specification, section Spare
cells). The level ``cabac_1ghz_metal_eco`` is the first such change, taken on the speed grade's routed database: it
codes ``mvd_l1_zero_flag``, bit 94 of the slice settings packet, which every other level ignores (interface
specification, section Slice settings). Its base layers, clock tree, pins and outline, and every wire on M7 to M9,
are those of ``cabac_1ghz``, so the two share one set of masks below the first metal that the change routes, and
its abstract, pins and port budgets are the same. Use its views for a chip that sends the flag. On the layouts of
the interlock repair the change rewired 76 nets on M2 to M6 and their vias (V1 to V5), because every copy of the
take strobe that it taps in lanes 0 and 3 runs on M6, and used 36 spares, nine in each lane. It leaves 954 spares
for later changes: 186 inverters, 91 NAND2, 95 NOR2, 95 AOI21, 95 OAI21, 99 XOR2, 198 buffers and 95 scan flops
(``make spare-report`` on the two final DEFs).

Not all of these serve a change that keeps M6 to M9. In 14 of the speed grade's 99 spare groups the tie net is
routed on M6 or M7, and in 3 more the spare flop's scan output is, so the 170 spares of these 17 groups serve only a
change that may rewire M6 or M7, and a change that keeps M6 to M9 can use the other 820. After the metal-only
change, whose own tie nets and hops may run on M6, 24 groups have wiring on M6 or above (17 by the tie net, 7 by
the scan output alone), and 736 of the 954 spares left stand in groups wired on M5 and below. The flop's scan input
is not counted, because it is the previous flop's output, which a change that uses the spare does not rewire. These
figures are ``make spare-report`` on the final DEFs of the speed grade and of the metal-only change of the interlock
repair (built at 0f915ce), which lists each such group with its nets and their highest layer. For a new level whose
spares must all stay below M6, set ``SPARE_REPORT_EXPECT_NO_UPPER=1``, and the report fails on any such group.

``make views`` writes the views of all seven, which are not part of the repository. It runs ``make flow-final``,
``make eco``, ``make FLOW_LEVEL=cabac_1ghz flow-final``, ``make metal-eco-layout``, ``make FLOW_LEVEL=cabac_tall
flow-final``, ``make FLOW_LEVEL=cabac_lp flow-final`` and ``make smvd-synth smvd-layout`` first, so a clean checkout
builds the seven layouts (about 12 minutes with ``FLOW_THREADS=4`` for the first three, about two more for the
metal-only change on the speed grade's database, about five for each of the next two, and about 25 for the
symmetric-MVD change, whose stages include a sign-off extraction), and then writes each database's views from that database and
checks them, in about two minutes a database. Their logs stay in ``build/views_work/`` and
``build/views_eco_work/``. ``build/views_eco/kit_update/`` also holds the kit-update scripts and what they derived
from the installed kit: the banned masters, the dont-use patterns, the layer RC and the extraction rules.

==========  ===================================  ==================================================================
View        File                                 Contents
==========  ===================================  ==================================================================
GDS         ``cabac.gds``                        The final layout merged with the standard cells. The platform's
                                                 SRAM macros have no layout, so they appear as empty cells.
LEF         ``cabac.lef``                        The abstract: the 240.84 x 120.42 um outline, 295 signal pins on
                                                 M4 (west and east edges) and M5 (south edge), the ``VDD`` and
                                                 ``VSS`` pins on the M8 and M9 mesh, and obstructions over the
                                                 whole outline on M1 to M9 and the threshold-voltage layers. The
                                                 ECO keeps the outline and every pin, so both abstracts agree.
Liberty     ``cabac_ss.lib``, ``cabac_ff.lib``   Timing models at the slow corner (SS, 0.63 V, 100 C) and the fast
                                                 corner (FF, 0.77 V, 0 C) in the functional mode.
Netlist     ``cabac.v``                          The final Verilog netlist, with scan and without physical-only
                                                 cells.
SPEF        ``cabac_ss.spef``,                   Parasitics of the final layout, one file for each corner.
            ``cabac_ff.spef``
SDC         ``cabac_func.sdc``,                  The functional and shift modes, as signed off. The two 857 MHz
            ``cabac_shift.sdc``                  levels share them, and the speed grade's functional file is
                                                 ``constraints/cabac_1ghz_func.sdc``.
==========  ===================================  ==================================================================

Each model is written in a session of its own that loads only that corner's libraries, because with both
corners loaded the fast model takes the slow corner's delays. The session extracts the routed wires with the
database's extraction rules (the platform's for the frozen design, the updated ones for the ECO) and writes the
SPEF that the model is timed with. Those rules hold a single process corner, so the SS and FF SPEF files of one
database carry the same values. The models are written from the functional constraints without a driving cell
on the clock ports, because ``write_timing_model`` can count a clock port's driver into every arc of that clock,
which your tree would then add again.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

Time the block with propagated clocks once your tree is built. The model's setup and hold checks refer to the
clock edge at the block's clock pin, and they already include the block's clock insertion delay and its 5% OCV.
The clock-to-output arcs include the insertion delay but no derate, so derate cell delays at the top by the
specification's 5%, as the checks below do. The clock pins also carry the insertion delay as clock-tree-path
arcs, which are listed below at zero input slew.

==========  ===============  ===============  ===============  ===============
Clock       SS, frozen       FF, frozen       SS, ECO          FF, ECO
==========  ===============  ===============  ===============  ===============
core_clk    274 to 338 ps    151 to 184 ps    276 to 341 ps    152 to 186 ps
out_clk     171 to 218 ps    91 to 112 ps     172 to 219 ps    92 to 112 ps
==========  ===============  ===============  ===============  ===============

The speed grade's models carry 225 to 274 ps on ``core_clk`` and 182 to 223 ps on ``out_clk`` at SS, and 128 to
160 ps and 95 to 118 ps at FF. The metal-only change's carry 229 to 281 ps and 184 to 226 ps at SS, and 133 to
169 ps and 96 to 120 ps at FF. The tall outline's carry 301 to 350 ps and 174 to 226 ps at SS, and the
power-recovery revision's and the symmetric-MVD change's 224 to 278 ps and 139 to 184 ps. All come from ``make
views`` on the layouts of the interlock repair (built at 0f915ce), as do the figures above.

With ideal clocks, as before your tree is built, the model takes its insertion delay out of its arcs, so its
registers are timed as if they were ideally clocked like yours. The models cover the functional mode only.
``scan_en`` and ``test_mode`` are held at 0 and have no arcs, and the shift mode has no model, so time shift at
the top with the netlist, the SPEF and ``cabac_shift.sdc``. The area in the Liberty cell (16,317 um2, 16,326 um2 for the ECO) is the area
of the cells, so take the block's area from the LEF outline (29,002 um2).

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views`` ends with these checks and fails if any view is missing or fails one of them.

* The abstract is read on the kit's technology LEF. Its outline must equal the die, its signal pins must match
  the netlist's port bits by name and direction, each on M1 to M7 and reaching the outline, ``VDD`` and ``VSS``
  must lie on M8 and M9 only, and M1 to M7 must be obstructed.
* Each model is read alone in a fresh session and instanced in a wrapper with the netlist's ports. A few port
  figures are timed through it and, flat, through the routed layout with the same corner's libraries and SPEF.
  Each model figure must be within 2 ps of the flat one, and the FF model's clock-to-output must be shorter than
  the SS model's.

Both sides are timed from the clock edge at the block's pin, with ``BUFx4_ASAP7_75t_R`` driving the inputs,
10 fF on the outputs, 5% OCV and no clock uncertainty. The bin_data figures are those of its worst bit. The
flat side uses the functional constraints with the port delays set to 0.

=====================================  =========  =========  =========  =========  =========  =========  =========  =========
Figure (ps)                            SS model   SS flat    FF model   FF flat    SS model   SS flat    FF model   FF flat
                                       frozen     frozen     frozen     frozen     ECO        ECO        ECO        ECO
=====================================  =========  =========  =========  =========  =========  =========  =========  =========
``bs_tvalid`` clock to output, late    425.41     425.35     209.34     209.31     431.12     431.06     212.01     211.97
``bs_tvalid`` clock to output, early   342.40     342.85     174.56     174.70     344.63     345.08     175.59     175.73
``bin_data`` setup                     -48.53     -48.79     -48.79     -48.95     -50.06     -50.34     -49.40     -49.57
``bin_data`` hold                      175.92     176.65     112.16     112.70     177.70     177.86     112.58     113.18
=====================================  =========  =========  =========  =========  =========  =========  =========  =========

The figures come from ``make views`` on the layouts of the interlock repair (built at 0f915ce). The models agree
with the flat timing within 0.73 ps at both levels. Without the top's derate the late clock-to-output of the frozen
design would read 405.16 ps at SS, 20.2 ps short of the flat figure. A negative setup figure means that
``bin_data`` may arrive up to 48 ps after the edge at the block's pin. The hold figure means that ``bin_data`` must
stay for 176 ps after that edge at SS, which your flops meet when they are clocked at the block's mean
arrival as described in section Clocks. ``make views-check-test`` shows both checks failing on an abstract
with a shortened outline and a missing pin, and on an FF model that carries the SS delays.

The views of the speed grade and of the metal-only change pass the same checks. Their figures are these.

=====================================  =========  =========  =========  =========  =========  =========  =========  =========
Figure (ps)                            SS model   SS flat    FF model   FF flat    SS model   SS flat    FF model   FF flat
                                       1 GHz      1 GHz      1 GHz      1 GHz      change     change     change     change
=====================================  =========  =========  =========  =========  =========  =========  =========  =========
``bs_tvalid`` clock to output, late    454.56     454.58     221.99     221.83     457.14     457.16     224.64     224.47
``bs_tvalid`` clock to output, early   364.17     364.40     182.99     183.03     365.96     366.17     184.76     184.80
``bin_data`` setup                     -77.06     -77.36     -41.50     -41.59     -80.97     -81.29     -45.37     -45.48
``bin_data`` hold                      173.79     173.84     102.62     102.68     178.62     178.68     107.98     108.06
=====================================  =========  =========  =========  =========  =========  =========  =========  =========

They come from ``make FLOW_LEVEL=cabac_1ghz views-files views-check`` and ``make metal-eco-views``, the two levels'
parts of ``make views``, on the layouts of the interlock repair (built at 0f915ce), and each model agrees with its
layout's flat timing within 0.32 ps. The change's figures differ from the speed grade's by 1.8 to 5.4 ps, although
its route touched neither the bitstream port nor the bin link. Its database is read from its spliced DEF, and on the
release 1.2 layouts the speed grade's own layout read back from its DEF gave the change's figures within 0.02 ps
(``runs/metal_eco_checks.rst``), so the difference comes from reading the DEF and not from the change. Which of the
two agrees better with sign-off was not measured. Sign-off's port timing passes at both levels.

The macros have only a typical timing view, which sign-off derates by 10%. Arcs in the timing model that pass
through a macro are therefore estimates. No port arc passes through one, but the model's minimum period does.
The abstract has not been tried in a top-level route.

Tall outline
~~~~~~~~~~~~

The level ``cabac_tall`` has a die of 120.42 x 240.84 um (29,002 um2, as for the other levels), with its core
2.16 um inside it on every side. The CU and bin links stand together at the middle of the west edge, the bitstream
with ``out_clk`` and ``out_rst_n`` at the middle of the east edge, and ``core_clk``, ``core_rst_n`` and the test
pins at the middle of the south edge, which is a short edge here. Every bus is one run of pins in bit order with its
handshake pins beside it. The runs, their first and last pins and their pitch are in the interface specification,
section Pin order of the tall outline. The edges, layers, budgets and scan chains are those of the other levels.

The ``core_clk`` tree root stands at the centre of the core, so the trunk from the south pin is about 118 um long
instead of about 58 um, and the block's insertion delay is larger (specification, section Derivative in a tall
outline). On the level's signed-off layout of the interlock repair (built at 0f915ce) the mean ``core_clk`` arrival
at the port registers is 339.6 ps at SS, against 326.6 ps in ``cabac``, and that of ``out_clk`` is 205.4 ps.
Balance your tree to these arrivals, as described in section Clocks. The link ports' slack, read from the level's
sign-off extraction by ``make flow-port-window`` with propagated clocks, is as follows.

=======================  ====================  ====================
Port                     Setup at SS           Hold at FF
=======================  ====================  ====================
Bin inputs               +116.6 ps             +36.2 ps
CU inputs                +343.5 ps             +28.8 ps
``cu_ready``             +265.4 ps
=======================  ====================  ====================

These are at least the worst setup (+85.4 ps) and hold (+9.6 ps) of ``cabac_eco``, the same layout on the updated
kit, so your side of each link is the same as for the other 857 MHz levels. Sign-off's worst output setup is
``bin_ready`` at +137.1 ps.

``make FLOW_LEVEL=cabac_tall views-files views-check`` writes the level's views into ``build/views_tall`` and checks
them as above. Its abstract has the 120.42 x 240.84 um outline and the same 295 signal pins on M4 and M5. On the
layout of the interlock repair the checks passed, with each model within 0.34 ps of the layout: the late
clock-to-output of ``bs_tvalid`` reads 385.76 ps at SS and 194.90 ps at FF, ``bin_data`` setup -89.19 and -47.49 ps,
and its hold 209.47 and 116.77 ps.

The level carries 1,040 spare cells in 104 groups. Every group's tie net lies on M1 to M3 and every spare flop's
scan output on M1 to M5, and no group has wiring on M6 or above, so every spare serves a change that keeps M6 to M9
(``make spare-report`` with ``SPARE_REPORT_EXPECT_NO_UPPER=1`` on the final DEF).

A change of one lane's motion syntax is wired from the spares nearest the cells that it patches. The metal-only
change of the speed grade was budgeted for hops of 20 um between spare stages (specification, section Gate-level
patch). In lanes 0, 2 and 3 it took every spare within 16 um of the binarizer register that it rewired, and lane 1
took two from 29 and 57 um away, because its nearer groups had tie wires on M6 (measured on that change's final DEF
from the release 1.3 run). A spare group is therefore counted here as within reach of a lane when it stands within
20 um, in x plus y, of one of the lane's 548 motion binarizer and configuration cells. ``make spare-reach
FLOW_LEVEL=cabac_tall`` counts the groups on the level's final DEF, and on that of the interlock repair (built at
0f915ce) it gives the figures below. Each group holds two inverters, a NAND2, a NOR2, an AOI21, an OAI21, an XOR2,
two buffers and a scan flop.

====  ==========  ======  =========================================  =========  ================  ==============
Lane  Own dense   Groups  Of them                                    INV, BUF   NAND2, NOR2,      Groups near one
      groups      within                                             each       AOI21, OAI21,     cell, median
                  20 um                                                         XOR2, flop each   (least)
====  ==========  ======  =========================================  =========  ================  ==============
0     12          39      12 own, 12 of lane 1, 15 in 20 um tiles    78         39                5 (1)
1     12          26      12 own, 2 of lane 0, 12 in 20 um tiles     52         26                7 (2)
2     14          20      11 own, 9 in 20 um tiles                   40         20                4 (2)
3     6           21      6 own, 8 of lane 2, 7 in 20 um tiles       42         21                8 (3)
====  ==========  ======  =========================================  =========  ================  ==============

The dense tiles cover the middle 80% of a lane's motion cells in x and in y (``flow/spare_cells.tcl``), cut after the
first global placement, so a lane whose motion cells are packed closely gets few dense groups of its own. Lane 3's
box is 20.3 by 23.5 um and holds 6, but its cells find 21 groups within 20 um, 8 of them lane 2's dense groups, and
8 within 20 um of a typical one of its cells (the median). Lane 2 has the fewest groups within reach, 20, with 4 near
a typical cell. Every group within reach serves a change that keeps M6 to M9, since no group of this level is wired
above M5.

Power-recovery revision
~~~~~~~~~~~~~~~~~~~~~~~

The level ``cabac_lp`` takes the slot of ``cabac_eco``. It has the same function, ports, pins, pin order, outline
and port budgets, and it goes with the updated kit. Each macro clock pin stands behind a clock gate on its port's
own access enable (specification, section Power-recovery revision), so on the sustained workload at SS the block
takes 73.55 mW against ``cabac_eco``'s 141.99 mW, both with 2 mW charged to each macro. Budget your grid and your
package for the lower figure only where the chip takes ``cabac_lp``. The static drop inside the block is 1.20% on
``VDD`` and 1.09% on ``VSS`` at that power. Both power figures rest on the macros' Liberty models, so a compiled
SRAM that gates its own clock would narrow the difference. In scan shift the gates are open, so the macros are
clocked on every shift edge as in ``cabac_eco``.

On the two levels' signed-off layouts of the interlock repair (built at 0f915ce) the clocks and the link ports
read as follows, from each level's sign-off extraction by ``make flow-port-window`` with propagated clocks.

=========================================  ====================  ====================
Figure                                     ``cabac_lp``          ``cabac_eco``
=========================================  ====================  ====================
Mean ``core_clk`` arrival at SS            283.5 ps              329.1 ps
Mean ``out_clk`` arrival at SS             178.5 ps              200.0 ps
Bin inputs, setup at SS / hold at FF       +94.2 / +20.2 ps      +101.9 / +29.3 ps
CU inputs, setup at SS / hold at FF        +273.8 / +6.6 ps      +242.2 / +26.2 ps
``bin_ready``, setup at SS                 +99.6 ps              +110.6 ps
``cu_ready``, setup at SS                  +246.7 ps             +219.0 ps
=========================================  ====================  ====================

The ``core_clk`` arrival is 45.6 ps earlier than in ``cabac_eco``, beyond the 10 ps that the revision allows for a
chip that keeps its links as they are, so a chip built for ``cabac_eco`` must balance its side of the links again
for ``cabac_lp``: to 283.5 ps on ``core_clk`` and 178.5 ps on ``out_clk`` at SS. The level's sign-off counts the
link and bitstream budgets from its own arrivals. The CU inputs' hold at FF reads +6.6 ps here and +8.5 ps in
sign-off (``cu_data[37]``).

Symmetric-MVD change
~~~~~~~~~~~~~~~~~~~~

The level ``cabac_lp_smvd`` takes the slot of ``cabac_lp``, with the same pins, pin order, outline, port budgets
and clock tree, and it goes with the updated kit. It codes symmetric MVD, so a chip that takes it must change its
sender in three ways (interface specification, section Symmetric MVD):

* Set bit 93 of each slice settings packet (``smvd_enabled``) for a slice in which sps_smvd_enabled_flag is 1 and
  RefIdxSymL0 and RefIdxSymL1 were both found, and keep bit 94 clear.
* Carry sym_mvd_flag in bit 63 of the CU packet of a non-merged, non-affine PRED_BI CU in such a slice, zero
  elsewhere, and send one MVD packet with list 0's difference alone for a CU that sets it.
* Initialize context 31 for sym_mvd_flag in the context init packets. The motion syntax now uses contexts 0 to 31.

With bit 93 clear in every slice the level codes as ``cabac_lp`` does, so the sender may enable SMVD later. Use
the level's own timing models, LEF, netlist and SPEF from ``build/views_lp_smvd/``. Its power on the sustained
workload is 73.51 mW, against ``cabac_lp``'s 73.55 mW, and the static drop inside the block is 1.20% on ``VDD``
(the level's sign-off run on the layout of the interlock repair).

The change keeps the link input stage and every clock tree cell, so the port windows stay those of ``cabac_lp``
within 2.9 ps, from the two levels' sign-off extractions by ``make flow-port-window`` with propagated clocks.

=========================================  ====================  ====================
Figure                                     ``cabac_lp_smvd``     ``cabac_lp``
=========================================  ====================  ====================
Mean ``core_clk`` arrival at SS            283.5 ps              283.5 ps
Mean ``out_clk`` arrival at SS             178.5 ps              178.5 ps
Bin inputs, setup at SS / hold at FF       +94.0 / +20.2 ps      +94.2 / +20.2 ps
CU inputs, setup at SS / hold at FF        +275.3 / +5.9 ps      +273.8 / +6.6 ps
``bin_ready``, setup at SS                 +101.4 ps             +99.6 ps
``cu_ready``, setup at SS                  +249.6 ps             +246.7 ps
=========================================  ====================  ====================

The CU inputs' worst hold end, ``cu_data[37]``, lost 0.7 ps (0.8 ps in sign-off). Its path and clock leaf are
unchanged, and the router rerouted 109 nets beside the changed ones, so the difference comes from its wires' new
neighbours. Your side of
the CU link keeps the hold margin that it has for ``cabac_lp``.

Kit update
----------

The kit update lands for yield reasons after the block signs off, and it is taken by ECO on the frozen design's
routed database. The update does the following:

* It bans every SLVT cell below unit drive (the xp drive strengths, such as INVxp33 and NAND2xp5).
* It bans every four-input AND-OR-invert cell (AOI22, AOI211 and AOI31, in all threshold voltages).
* It raises wire capacitance on M1 to M5 by 12%, in both the layer RC and the extraction rules.

``make kit-update`` writes the updated kit from the installed kit into ``build/kit_update``: the list of banned
masters with their rule, dont-use patterns, the layer RC and the extraction rules. Nothing of the kit is kept in the
repository.

``make eco`` then runs the ECO in ``build/cabac_eco`` on a copy of ``6_final.odb`` of ``make flow-final``. The frozen
design's RTL, constraints and scripts are not changed. Each step saves its result, and make starts again at the
first step whose script, settings or inputs changed, or from the start when the frozen database changed.

=====================  ==================================================================================
Step                   What it does
=====================  ==================================================================================
``1_frozen.spef``      Times the frozen layout unchanged under the updated extraction rules, at SS and FF
                       in both modes
``2_banned_before``    Counts the banned instances by rule, master and part of the layout
``3_replace.odb``      Replaces every banned instance by allowed cells of the same function
``4_repair.odb``       Legalizes the changed cells with all others locked, repairs slew, load, setup and
                       hold under the updated layer RC with the banned cells barred, and routes the changed
                       nets globally
``5_route.odb``        Routes the changed nets in detail, the other wires kept
``6_final.odb``        Fills, extracts with the updated rules, times both modes at SS and FF, counts the
                       banned instances again, and writes the DEF, the netlist with and without physical
                       cells (``6_final.v``, ``6_final_physical.v``), a SPEF for each corner and the GDS
=====================  ==================================================================================

``eco/replace.tcl`` holds the replacement of each banned master with its reason. An SLVT cell below unit drive
takes the SLVT cell of the same function at unit drive where the kit has one, and otherwise the LVT cell of the
same size, which keeps its place and wires. A four-input AND-OR-invert cell is split into an AOI21x1 and a
two-input AND or OR gate, with the inputs of least slack on the AOI21. The ECO stops if a banned cell is left after
its repairs.

``make eco-checks`` checks the result for banned instances and moved macros, shifts every scan chain of its netlist
and runs the floorplan check. ``make eco-views`` writes and checks the ECO's hand-off views in ``build/views_eco``,
as ``make views`` does for the frozen design. The macros, pins and outline stay where they are, so the LEF outline
and pin positions do not change. The ECO's sign-off configuration, ``signoff/cabac_eco.toml``, has the same limits,
extracts at every corner with the updated rules, and holds a ``[frozen]`` table for the placement, pins, pin order
and outline. The frozen cells that the ECO moves are listed in ``signoff/cabac_eco_moved.toml``, which
``make eco-frozen-except`` writes from the ECO's run. You must write it again and commit it whenever the frozen
layout is rebuilt differently.

Both routed databases are handed over, each with its GDS, netlist, parasitics, timing model and LEF abstract,
together with the kit-update scripts. The run table in ``runs/`` records which of them has signed off.
