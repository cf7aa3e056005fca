Speed grade trials
==================

The speed grade ``cabac_1ghz`` is built from synthesis at 1,000 ps on the updated kit, in the outline, floorplan,
grid and pins of ``cabac``, with ``make FLOW_LEVEL=cabac_1ghz flow-final``. Trials were judged at placement and
global route from the link ports' window (``make flow-port-window``, setup at SS and hold at FF, each corner in a
session of its own) and the flow's slack tables, and routed layouts with ``signoff run signoff/cabac_1ghz.toml
--only timing``. No RTL was changed: every target was met by implementation alone.

Synthesis
---------

Synthesis at 1,000 ps with the kit's barred masters gave 44,919 cells (6,769 um2, 12,015 registers), against
45,144 cells at 857 MHz, with 3.7% SLVT. Its own estimate missed the clock by 51 ps on one path only, from the
``link_ready`` register of the bin channel to ``bin_ready``, an output port whose budget it counts without the
tree (the synthesis log lines are in ``tools/logs/synthesis.txt``).

The register-to-register paths met the estimate with less than 3 ps to spare, on the range update with
renormalization and the binarizer's group FIFO writes.

First placed trial
------------------

At placement (4dcbadd, ideal clocks, the updated layer RC) setup met by +30.3 ps at SS, on the CU queue read
pointer into the binarizer. The link ports gave this window:

=============  =====  ===================  =================
Ports          Count  Setup at SS (ps)     Hold at FF (ps)
=============  =====  ===================  =================
bin inputs     65     +104.9 (bin_valid)   +3.3 (bin_data[51])
``bin_ready``  1      +72.7                +48.2
CU inputs      129    +171.2               +36.3
``cu_ready``   1      +154.7               +63.6
=============  =====  ===================  =================

The input buffers of this trial were ``HB1xp67`` delay cells, RVT and SLVT, which the project's list bars. That
led to the barred-cell record (``barred_cells_by_step.rst``).

Global route and the port window
--------------------------------

At global route of the same trial the tree and repair had closed setup (+0.0 ps at SS) but left hold at FF at
-5.1 ps on 11 ends, and the bin inputs read +4.4 ps setup and -4.9 ps hold with propagated clocks. Each bin input
carried its input buffer and three RVT hold buffers, 107 ps at SS, and its register was clocked 51 ps before the
reference register at SS and 32 ps after it at FF, derates included. The hold pad that FF needs thus costs about
twice as much setup at SS, and the general repair could not meet both.

The speed grade therefore takes the general repair's hold buffers off the link input paths after each repair,
after the tree and at global route, and pads them again with SLVT buffers alone (``flow/port_hold.tcl``). SLVT
buffers are slowed by 1.65 times from FF to SS, against 1.9 for RVT, so each picosecond of hold costs less setup.

========================================  ==============  ==============  ==============  ==============
Global route                              Setup, SS       Hold, FF        bin inputs,     bin inputs,
                                          all ends (ps)   all ends (ps)   setup (ps)      hold (ps)
========================================  ==============  ==============  ==============  ==============
General repair only (4dcbadd)             +0.0            -5.1            +4.4            -4.9
SLVT port pads, hold margin 10 (20f1d15)  +1.6            +10.6           +6.7            +9.9
========================================  ==============  ==============  ==============  ==============

Routed trials
-------------

=================================================  ========  =========  =========  ==========  ==========
Trial                                              Router    Setup, SS  Hold, FF   bin setup   worst hold
                                                   markers   (ps)       (ps)       (ps)        at a port
=================================================  ========  =========  =========  ==========  ==========
SLVT port pads, hold margin 10 (20f1d15)           19        not timed  not timed  not timed   not timed
Hold margin 12 (bdf6c49)                           0         +7.0       +10.5      +7.0        +13.6
Barred masters at every step (95c1399)             0         +12.2      +8.4       +12.2       +8.4
Port hold margin 8 (92a48db)                       0         +11.7      +9.9       +11.7       +10.5
=================================================  ========  =========  =========  ==========  ==========

Setup and hold are sign-off's, from ``--only timing``, which passed every item of the timing group on the last
three trials. The first routed trial ended with 19 router markers on M4 at the pins of two bin queue and one
context store macro, which the router reported as hemmed in by obstructions or supply wires, one of them a short to VDD, and
extraction refused the layout. With the hold margin at 12 ps, as ``hold_margin_difference.rst`` derives it, the
same macros routed clean. The run with the barred masters fixed changed the placement from the floorplan on and
routed clean as well.

The port hold margin of 8 ps comes from the second routed trial, whose link inputs read 1.6 ps more hold at
sign-off than the global-route estimate had given them. It left the window where it was (setup +11.7 ps, port hold
+10.5 ps against +12.2 and +8.4), because the pads are whole buffers, and it is kept because it leaves the bin
inputs the less hold delay to carry. The worst register-to-register setup of that trial is +45.5 ps, from
``context_state`` into the context store's write data, and the state read's bank select comes next.

The last trial was built at 6 threads and again at 4 threads, the default. The two final DEFs and netlists are
equal byte for byte.

Pins of ``cabac`` and the route repair
--------------------------------------

A whole sign-off run of the last trial passed every check but two. The record check had no rows yet for the
level, and the frozen check found the pins and the pin order changed against the routed DEF of ``cabac``
(outline unchanged)::

   FAIL  frozen       1 of 3 items passed, 240 s
   SIGNOFF FAIL cabac_1ghz (not signed off): 28 passed; failed: frozen, record

The pin placer orders the pins of each edge by the netlist's connections, so a new synthesis moves them. The
speed grade now fixes every signal pin where the routed layout of ``cabac`` has it, from ``flow/cabac_pins.tcl``,
which ``make flow-pin-copy`` writes from that DEF, and the pin placer finds none left to place. A test on the
placement of the last trial gave back the copied pins exactly.

The new placement routed with 18 markers at three bin queue and three context store macro pins on M4, the same
kind as in the first routed trial. Each such pin is 24 nm square and one track from a supply stripe of the macro,
on the edge strip that the macro's M4 obstruction leaves free, and the router had let other nets take the way in
first. Taking up the six nets and routing them again ahead of all others, with the router's priority option, cleared
every marker in one round, so ``flow/route_repair.tcl`` now does that after detailed routing, for up to three
rounds (log lines in ``tools/logs/layout.txt``). It logged one round with six nets, and a rebuild whose route
repair takes the option from the tools' settings gave the same final DEF byte for byte.

The whole run at 88225b5 with ``--record`` then passed::

   PASS  frozen       3 of 3 items passed, 195 s
   PASS  slack        39 of 39 items passed, 245 s
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS cabac_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=======================================  ==========================  ==========================
Figure                                   Port margin 8 ps (92a48db)  Pins and repair (88225b5)
=======================================  ==========================  ==========================
Setup, SS (ps)                           +11.7                       +8.4 (``bin_valid``)
Hold, FF (ps)                            +9.9                        +6.7 (``cu_data[63]``)
Register to register setup, SS (ps)      +45.5                       +32.8
Placed cells                             not counted                 57,451
Cell area (um2)                          not measured                8,776
Wire (um)                                357,932 (flow)              362,076
Static drop, VDD / VSS                   not run                     2.11% / 1.90%
Power on the workload at 1,000 ps        not run                     164.6 mW, 152.4 of it in the macros
=======================================  ==========================  ==========================

The worst hold end of the last run, ``cu_data[63]``, carries no hold buffer: global route estimated it above the
8 ps port margin, and sign-off reads it at +6.7 ps, above the 6 ps kept for the top's flat timing.

Not checked
-----------

The ``--only timing`` runs do not judge DRC, LVS, drop or power, which the whole runs judge
(``release_1_1.rst``). The window report at a routed stage estimates wires from placement, and read the bin inputs
13 ps worse than sign-off, so it serves to compare trials at placement and global route only.
