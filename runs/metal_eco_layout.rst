Metal-only change on the speed grade
====================================

The level ``cabac_1ghz_metal_eco`` takes ``mvd_l1_zero_flag`` on the routed database of ``cabac_1ghz`` with spares
(``runs/spare_cells_speed_grade.rst``), by ``make metal-eco-layout``. The final layout comes from 47ee99c, and a
second build of it gave the same DEF. Its sign-off run with ``--record`` ended in SIGNOFF PASS, 29 checks passed,
under the speed grade's locked limits.

Slack before the patch
----------------------

``make metal-eco-candidates`` read the setup slack at SS of every end and tapped net that the patch reaches, in the
base's sign-off extraction. The least is 124.8 ps, at lane 2's list 1 MVD slot, against the 100 ps or so that two
spare stages with 20 um hops need (design review, finding M2), so the patch could go where the RTL puts the
change::

   # lane kind point slack_ps arrival_ps pin
   0 end    mvds_owed[2]      185.3   1030.3 gen_lanes[0].u_lane.u_binarizer.mvds_owed[2]$_DFFE_PP_/D
   0 end    active_mask[36]    316.4    970.3 gen_lanes[0].u_lane.u_binarizer.active_mask[36]$_DFF_P_/D
   1 end    active_mask[36]    232.3   1033.9 gen_lanes[1].u_lane.u_binarizer.active_mask[36]$_DFF_P_/D
   2 end    mvds_owed[0]      163.9   1060.2 gen_lanes[2].u_lane.u_binarizer.mvds_owed[0]$_DFFE_PP_/D
   2 end    active_mask[36]    124.8   1115.5 gen_lanes[2].u_lane.u_binarizer.active_mask[36]$_DFF_P_/D
   2 net    lookup_take       124.8    844.3 rebuffer2779/Y
   3 net    take_settings     387.3    708.6 _049971_/Y

Patch
-----

``eco/metal/patch_points.py`` found every point by function in the base's routed netlist and checked its cut of the
MVD count on 2,048 random states in each lane (6 or 7 gate inputs a lane). ``eco/metal/patch.tcl`` then wired nine
spares a lane in place of their ties::

   metal patch: 20 of 97 spare groups have tie wires above the change's layers and are passed over
   metal patch: lane 2 flag on spare_lane2_086_ff, QN net spare_lane2_086_ff_scan_qn
   metal patch: eco_lane2_keep_n on spare_lane2_085_nand2
   metal patch: 36 spares used, 70 nets changed

The spare report compares the change's DEF with the base's::

   spare report: used by lane 0: AOI21x1_ASAP7_75t_R 1, INVx1_ASAP7_75t_R 3, NAND2x1_ASAP7_75t_R 2,
   NOR2x1_ASAP7_75t_R 1, OAI21x1_ASAP7_75t_R 1, SDFHx1_ASAP7_75t_R 1
   spare report: 36 spares used, 934 left: AOI21x1_ASAP7_75t_R 93, BUFx2_ASAP7_75t_R 194, INVx1_ASAP7_75t_R 182,
   NAND2x1_ASAP7_75t_R 89, NOR2x1_ASAP7_75t_R 93, OAI21x1_ASAP7_75t_R 93, SDFHx1_ASAP7_75t_R 93, XOR2x1_ASAP7_75t_R 97
   spare report: 70 nets with other wiring
   spare report: layers changed: M2 M3 M4 M5 via VIA12 via VIA23 via VIA34 via VIA45

Every lane used the same nine spares: a flop, two NAND2, a NOR2, an AOI21, an OAI21 and three inverters. Lanes 0,
2 and 3 took them from two groups, and lane 1 from four, because two of its nearest groups have tie wires on M6.

Keeping M6 to M9
----------------

The changed nets are routed in a scratch session from the patched DEF, below M6, with every other net made special
and its wires copied shape for shape into special wiring (1,067,520 shapes of 57,475 nets, 8 s with the route).
Their wiring is then spliced into the patched DEF. Three ways were tried to leave M6 to M9 as the base has them.

========================================================  ======================================================
Attempt                                                   Result
========================================================  ======================================================
Route every changed net again below M6                    4 changed nets had base wires on M6 and M7: three nets
                                                          that the patch taps and lane 3's inverted PRED_BI
                                                          decode (spare report on a first build)
Tap the copy of each signal whose wires stay below M6,    1 net left, lane 3's inverted decode, which loses its
and pass over spare groups whose tie net reaches above    MVD count loads. Sign-off: ``frozen`` failed on
M5                                                        ``layer/M6``, ``layer/M7`` and ``layer/V6`` for that
                                                          net, and ``equiv`` failed on lane 2's
                                                          ``active_mask[36]`` (below)
Keep, for a net that only loses pins and reaches above    ``frozen`` passes 12 of 12 items with M6 to M9 and V6
M5, the base's wires that still join its other pins       to V8 kept, and ``equiv`` and ``rtl`` pass
(``eco/metal/prune_def.py``), and tap PRED_BI itself for
the slot mask
========================================================  ======================================================

The second attempt's mask patch read the inverted decode from an inverter in lane 2 whose input was one of the MVD
count's loads, so that after the patch it carried the changed decode and the slot was never cleared. Equivalence
found it at ``gen_lanes[2].u_lane.u_binarizer.active_mask[36]``, and a simulation of the netlist showed the inverted
tap differing from the decode on 74 of 2,048 patterns. The patch points now leave out every copy that stands behind
a load of the cut, and the mask patch no longer needs the inverted decode.

After the release run, ``make metal-eco-prune-test`` took the M6 wires off the pruned net in a copy of the
patched DEF. The pruning then dropped all 36 of its statements and passed, because its check that the pins left
stay joined ran only on the wires that it kept. The check now fails a net with two or more pins left that its kept
wires do not join, and on the copy it prints ``prune: FAIL net _039438_: the wires left do not join its pins``. The
layout of the change came out the same, byte for byte, with the corrected check.

The first pruning joined wires and vias that merely lay near each other, so it kept the vias of pins that had left
the net, and the router stopped on four spare pins without access (DRT-0073). The pruning now works on the wires'
nodes, cuts a wire at its last junction, and drops a via only when it leads nowhere. On lane 3's decode it kept 27
of 38 routing statements, the driver's branch up to M7 and down to the remaining load.

Result
------

==========================================  =====================  =====================
Figure (sign-off)                           Base with spares       Metal-only change
==========================================  =====================  =====================
Setup at SS                                 +12.1 ps               +14.2 ps
Hold at FF                                  +3.4 ps                +3.9 ps
Clock skew, port skew, slew (ps)            37.7, 28.6, 27.4       37.8, 28.6, 27.4
Wire length                                 369,753 um             370,153 um
Cells added, removed, resized, moved                               0, 0, 0, 0
Nets rerouted                                                      70
Registers                                   12,015                 12,019
Router violations, DRC                      0, pass                0, pass
Power, static IR drop                       164.9 mW, 2.11%        164.9 mW, 2.11%
Coverage, mutants                           99.5/98.6, 96.7/100    99.5/98.6, 96.7/100
Bench, cycles a CTU                         5,250                  5,250
==========================================  =====================  =====================

Sign-off proves the routed netlist equal to the synthesis of the patched RTL (``files.synth``), and its RTL check
runs on the patched copy. The clock tree keep compares cells, places and sinks only, so skew and hold were read
after the route, and the clock skew moved by 0.07 ps. The patched ends, timed with the sign-off extraction in
sessions of one corner each, keep at least 64.8 ps of setup at SS (lane 2's slot register, 60 ps less than before)
and 37.3 ps of hold at FF. Lane 1's slot register lost the most, 147 ps, since its three mask gates stand in three
groups.

The own checks on the change's layout pass: the scan shift simulation through all eight chains with the four used
spare flops, the four-state check on the patched design file, no banned cell, and the floorplan check (SLVT 4,243 of
58,713 cells, 7.2%, starting utilization 0.536 with the spares).

A first sign-off run of this layout was killed by the operating system for want of memory, while the speed
grade's run went beside it. The runs were then made one at a time.
