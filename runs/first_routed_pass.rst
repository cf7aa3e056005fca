First routed pass at four lanes
===============================

The four-lane netlist (RTL at commit 9ebe979, 45,059 synthesized cells) was taken past placement for the first
time, through the clock trees, global and detailed routing, fill, extraction and the GDS merge, in the frozen
outline. Every run below used the same netlist and 8 threads. You can repeat a run with
``make flow-final FLOW_THREADS=8``, which goes from synthesis to ``6_final.gds`` in 4 to 8 minutes. The layout was
timed and repaired under the functional constraints (``constraints/cabac_func.sdc``) at SS and FF, and the shift
constraints (``constraints/cabac_shift.sdc``) were timed and hold-repaired beside them from the clock tree on.

Two trials (r1 and r2) found the faults below, and runs 09 to 14 took in their fixes. Run 13 is the flow of commit
5418dc5, and a fresh clone of that commit gave the same slack in 4 min 48 s. Run 14 differs from it only in the
shift constraints of commit 741a52d.

The ``core_clk`` tree is rooted at the core centre, with the macros' 38 clock pins taken off while it is built and
a skew target of 30 ps. It has 1,067 buffers in 7 levels, latency 320.4 to 334.8 ps and 14.4 ps of skew, and the
``out_clk`` tree has 89 buffers and 3.1 ps of skew. Each of the 22 macros then goes back on a buffer of its own,
chosen among the nets at and one level above its flops' leaves so that the macro's clock pin arrives nearest its
flops' mean. The gaps are -15.5 to +23.5 ps, against +14 to +41 ps on a plain sibling of the leaf buffer. Setting
the clock wires' RC to M5 changed nothing, and the databases of runs 09 and 10 are identical, because the tree
builder prices trunks by their own layers. Signals route on M2 to M7, clocks on M4 to M7, and nothing is routed
above M7.

Router violations at the west-facing register files
----------------------------------------------------

In r1 detailed routing stopped after 5 rounds with 2,114 violations, and the router reported that the count no
longer fell. The violations lay at x = 58.32, 96.768 and 135.216 um, which are the pin edges of the bin buffers of
lanes 1 and 3 and of context bank B in every lane. Most were M4 spacing (1,051), M4 shorts (465) and end-of-line
keep-outs on M4 to M6 (445), with 22 cut shorts on V5. The router gave too many nets for the tracks, and pins
hemmed in by obstructions or supply wires, as the reasons. Its own lines are kept in ``tools/logs/layout.txt``.

These are the fakeregfile_128x64 macros that stand in R0 and face west. Their pins are 0.024 um wide and 0.144 um
apart in one column, and the floorplan generator snapped every macro to the 0.432 um grid, which put that column
exactly on an M5 track. The mirrored (MY) register files had their column 0.032 um off the track and routed clean.

Commit e35e1ea makes ``flow/floorplan.py`` move every macro so that its pin column lies 0.032 um past an M5 track.
The R0 register files move 0.032 um east, and no other macro moves more than 0.04 um. In r2 the router left no
violations, and the global route overflow went from 11 gcell edges to none. The M4 pins stay on their tracks in y,
and the floorplan check still finds them there.

Slew on the scan-enable nets
----------------------------

The electrical check of the sign-off command found 107 pins over the slew limit on the routed design of r2::

   slew/func/SS: 107 pins over; worst rebuffer791/A 0.4004 ns (at most 0.32)

All of them are on the ``scan_en`` tree, where an INVx1 (``rebuffer781``) drove ten INVx4 over 28 um. The
functional constraints hold ``scan_en`` and ``test_mode`` constant by case analysis, so the layout tool's repair
and its reports skip those nets, and its repair of case-held ports reaches only the port net itself.

``flow/constant_nets.tcl`` now lifts the case analysis, repairs slew with a 20% margin and sets the case analysis
back. It runs after the clock tree (4 nets repaired) and again on the global routes (25 nets). The electrical
check then passed.

Shift-mode removal at the reset synchronizers
---------------------------------------------

In r2 and run 10 the slack check failed on removal in shift mode at 5 of 8 ends::

   removal/shift/SS: -0.0673 ns, out_rst_n to u_reset_control.u_core_from_out.stages[0]/SETN

The shift constraints of that time gave each reset input a delay on both clocks. The delay referred to ``out_clk``
starts at that tree's mean latency of 194 ps, while the ``core_clk`` synchronizer flops are clocked at 301 ps. The
flow timed only the functional mode, where the resets have no hold check, so nothing repaired it.

Before the fix below, run 11 put five BUFx2 ahead of the ``out_clk`` tree to match the ``core_clk`` arrival. The
``core_clk`` synchronizers then passed, but the ``out_clk`` ones failed by 84 ps instead, so the buffers were
taken out again.

Commit 5418dc5 adds ``flow/shift_mode.tcl``, which reads the shift constraints as a second mode with a slow and a
fast scene beside the functional one. Hold in shift mode is repaired to a 5 ps margin after the tree (6 ends, 144
buffers) and on the global routes (2 ends, 1,059 buffers, most of them on scan links with 0 to 5 ps of slack).
Removal then passed, with shift hold at +10.2 ps at FF. Since commit 741a52d holds both resets at 1 in shift mode,
no removal check from the reset pins is timed there any more, and the shift hold repair remains for the scan
links.

Shift-mode setup from the resets to ``cu_ready``
------------------------------------------------

Run 13 still missed setup in shift mode at 3 ends, by 455 ps at SS in the flow's final timing and by 401.2 ps in
the slack check. The worst path runs from ``core_rst_n`` through the reset gate to ``cu_ready``. The shift
constraints gave the reset inputs 5,000 ps of input delay and the ready outputs 5,000 ps of output delay on the
10 ns shift clock, which leaves no time for the gate, so no layout could meet it. Paths of this kind had already
failed at placement (``four_lane_placement.rst``).

The tester keeps both resets high while the chains shift, so commit 741a52d fixes them at 1 by case analysis in
the shift constraints instead of timing them against half the shift period. The specification (section Port
budgets), the interface specification (section Test pins) and the integration notes now state that both resets
must be held high in shift mode. In run 14 shift setup was positive at every end, ``core_clk`` setup at SS rose to
+134.6 ps, hold at FF stood at +9.8 ps, and the design had 55,769 cells.

Commit f353d91 followed run 14. It drops the shift mode's bounds on the clock-domain crossings, which matched no
path while ``scan_en`` holds every flop on its scan input, and it gives the scan-enable buffers names apart from
their nets, because a Verilog reader refuses a netlist in which a cell and a wire share one name. No run in this
record includes it.

Results
-------

The flow's own timing of run 13 by stage, in ps, with TNS 0 wherever the WNS is positive:

==========================  =========  ===================  ===========  ============  ==================
Figure                      Placed     Tree, before repair  Tree, after  Global route  Final (extracted)
==========================  =========  ===================  ===========  ============  ==================
``core_clk`` setup SS       +98.8      +72.8                +49.7        +108.7        +113.7
``core_clk`` setup FF                  +216.9               +215.9       +248.0        +250.3
``out_clk`` setup SS                   +479.2               +426.2       +414.3        +434.9
``core_clk`` hold FF                   -27.3 (632 ends)     +9.7         +10.7         +10.1
``core_clk`` hold SS                   -33.9 (83 ends)      +17.5        +14.6         +17.0
``out_clk`` hold FF                    -19.9 (5 ends)       +10.0        +12.6         +11.7
Shift hold FF                                               +9.7         +10.7         +10.1
Shift setup SS                                              -506         -490          -455 (3 ends)
Utilization                 58%        58%                               60%           60%
==========================  =========  ===================  ===========  ============  ==================

The "placed" column is the worst slack over both clocks and corners after placement repair, which now runs at SS
and FF. Hold repair added 3,343 and 144 buffers after the tree and 1,519 and 1,059 on the global routes. The
global route used 18.70% of the routing resource with no overflow, and its tightest gcell, at (71.8, 73.0), stood
at 93%. Detailed routing finished with no violations after 5 rounds and a last pass, with 366,832 um of wire and
541,233 vias. The antenna repair found no violation, because the kit has no antenna rules. Fill added 61,478
cells.

The final design of run 13 has 55,875 instances without fill, taps and macros, 8,536 um2 of standard cells, 1,183
clock buffers, 133 clock gates and 12,009 registers. SLVT cells are 3.5% (1,946).

The figures of the four faults, before and after their fixes:

=================================  ==============  ===============  ==============  ==============
Figure                             r1              r2               Run 13          Run 14
=================================  ==============  ===============  ==============  ==============
Router violations                  2,114           0                0               not recorded
Global route overflow (edges)      11              0                0               not recorded
Pins over slew (electrical)        not run         107              none            none
Worst shift hold or removal (ps)   not run         -67.3            +10.2           +9.2
Shift setup SS (ps)                not run         -422.3           -401.2          +625.3
Functional setup SS (ps)           not recorded    +120.5           +112.7          +134.9
Functional hold FF (ps)            not recorded    +7.6             +10.2           +9.2
=================================  ==============  ===============  ==============  ==============

The last five rows are those of the slack and electrical checks. The flow's own figures for run 14 agree with
them within 0.6 ps (+134.6 ps setup at SS and +9.8 ps hold at FF).

Failed or unchecked
-------------------

* The floorplan check on the detailed placement fails once::

     lane 1 logic in the north half (2638 of 2980 named cells, 88.5%, at least 90%)

  The routed design gives 88.6%. Lane 1's CU queue (x 120 to 170 um) and its context selector straddle the middle
  line, while lanes 0, 2 and 3 stand at 100%, 93.3% and 93.8%. The same netlist gave 92.3% in r1, before the pin
  columns moved, so this is the placer's scatter on a thin margin. Lane regions as placement guides were refused,
  because a region that holds cells is closed to every other cell, so it would also keep clock and repair buffers
  out of its half. It is not fixed and stands in ``signoff/pending`` as ``floorplan-lane-halves``.
* The flow's own static IR estimate, at its default activity (112 mW), is 18.5 mV on VDD and 19.3 mV on VSS at
  0.63 V. That is 2.9% and 3.1% against the specification's 3% per rail, so VSS is over the limit by this
  estimate. The sign-off IR check, with the workload's power and 2 mW per macro, has not been run on it.
* The register files and RAMs have no GDS of their own, and ``GDS_ALLOW_EMPTY`` leaves their cells empty in the
  merged GDS. DRC therefore sees none of their metal, and spacing to it is checked only by the router against the
  LEF obstructions. LVS treats them as black boxes, with their pins only.
* The macros' Liberty views are typical only, used at both corners and derated 10% by the SDC, so every figure of
  a path through a macro is an estimate.
* The clock pins on the read side of the ``out_clk`` byte FIFOs arrive 16 to 24 ps after their flops' mean.

Sign-off
--------

At run 14 the sign-off command's slack, electrical and clocks checks passed every item.

The first whole run followed, made by ``make signoff`` from a clean checkout at 99dbdd0, which rebuilt the layout
from synthesis (the scan-enable buffers now named apart from their nets, f353d91) and ran every check. It ended::

   OPEN  ir           0 of 2 items passed, 1784 s
           fail drop/VDD: 3.8081 % (at most 3), 24 mV at gen_lanes[3].u_lane.u_byte_fifo.u_buffer.u_macro (234.468, 16.08)
           fail drop/VSS: 4.0419 % (at most 3), 25.5 mV at gen_lanes[1].u_lane.u_byte_fifo.u_buffer.u_macro (234.468, 104.16)
   OPEN  rtl          5 of 6 items passed, 3517 s
           fail registers: 276 of 12009 registers' next states differ from the RTL: gen_lanes[0].u_lane.u_binarizer.next_sign[0], ...
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cabac (not signed off)

Every other check passed all of its items. It failed only on its own pending rows, which still named the earlier
faults, and those rows have since gone. Its main figures:

=============================  ======================================
Figure                         Value
=============================  ======================================
Setup, functional, SS          +130.7 ps
Hold, functional, FF           +9.1 ps
Setup and hold, shift          +4.48 ns, +9.1 ps
Clock skew, slew at TT         35.0 ps, 27.3 ps
Cells synthesized, placed      45,208, 56,027
Utilization, routed            60.1%
Wire, vias, router markers     366,937 um, 541,170, 0
Workload power                 141.9 mW, 131.8 mW of it in the macros
IR drop, VDD and VSS           3.81%, 4.04%
Coverage, lines and branches   99.5%, 98.6%
Mutants, all and control       93.3%, 95.0%
=============================  ======================================

The drop builds up at the byte FIFO macros against the east core edge, which lie beyond the last straps of the
M8 and M9 mesh, and the macros' Liberty power comes on top of the 2 mW that the limits charge to each. The RTL
check compares each register's next state from arbitrary start states, and synthesis had simplified 276 registers
with facts that hold from reset on, such as the range's top bit, which every renormalization sets. The project's
equivalence job proves the placed netlist equal to the RTL from reset, so those registers now stand under
``[[retimed]]`` in the sign-off configuration. With that entry, ``signoff run --only rtl`` on the same layout
passed::

   note: not a full proof: 136 of 38830 compare points rest on 20000 random cycles

That diagnosis was wrong. A later run found that synthesis keeps those registers as written, and that the check
pairs the x and y signs of each MVD crosswise (``rtl_check_sign_registers.rst``).

The run was made without ``--record``, so ``runs/signoff.csv`` has no row yet.
