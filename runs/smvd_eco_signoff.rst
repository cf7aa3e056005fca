Symmetric-MVD ECO: sign-off
===========================

The layout of the final netlist patch (trial 4 of ``smvd_eco_trials.rst``) was signed off with ``signoff run
signoff/cabac_lp_smvd.toml --record``, which wrote the level's rows of ``runs/signoff.csv`` at 33b5b43. The run
took 31 minutes. A second build of the stages from the same inputs in the level's own build folder gave the same
final DEF and netlist byte for byte.

::

   PASS  equiv        6 of 6 items passed, 549 s
   PASS  frozen       6 of 6 items passed, 647 s
           note: placement: frozen.except allows 602 changes
           note: clock_tree: frozen.except allows 8 changes
   PASS  rtl          6 of 6 items passed, 1269 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cabac_lp_smvd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Timing against ``cabac_lp``
---------------------------

``eco/smvd/slack_moves.py`` compared the sign-off timing tables of this run with those of a run of ``cabac_lp``'s
slack check on its routed layout (setup +101.6 ps at SS, hold +10.3 ps at FF, as its record gives). A changed cone
is the next state of a point that the patch changed, or of a new register.

=============================================  ==========================  ==================================
Figure                                         ``cabac_lp``                ``cabac_lp_smvd``
=============================================  ==========================  ==================================
Worst setup at SS                              +101.6 ps, ``pin_valid``    +102.6 ps, ``pin_valid``
Worst hold at FF                               +10.3 ps, bin buffer        +13.0 ps, ``pin_word[9]``
Worst setup at SS of a changed cone                                        +114.0 ps, lane 1 ``mvds_owed[2]``
Worst hold at FF of a changed cone                                         +18.8 ps
``context_state[24]`` to ``context_slice[1]``  +105.0 ps                   +105.0 ps
``context_state[24]`` to ``context_slice[2]``  +108.4 ps                   +108.4 ps
Setup ends moved by 2 ps or more                                           1,977, 295 in changed cones
Hold ends moved by 2 ps or more                                            408, 232 in changed cones
=============================================  ==========================  ==================================

``pin_valid`` is the bin link's input register (``u_link_input.u_bin_channel.pin_valid``), which the change does
not touch. ``cabac_lp``'s worst hold end was lane 0's bin buffer input ``u_bin_queue.u_buffer.u_macro/wdata_in[50]``,
which the repair stage padded with its two hold buffers because the layout tool reads it at +8.0 ps. The new worst
hold end, the CU link's ``pin_word[9]``, is outside the changed cones and lost 1.3 ps to the router's new neighbours
of its wires (integration notes, section Symmetric-MVD change). The coder's paths from ``context_state`` to
``context_slice``, which moved 11 ps and 34 ps in builds from synthesis, kept their slack to 0.1 ps. The setup ends
that moved most outside the changed cones are lane 1's MVD run registers, which read the changed cones' base nets
and kept over 420 ps.

Change and own checks
---------------------

=============================================  =============================================================
Figure                                         Value
=============================================  =============================================================
Changed points                                 264 of 14,964 (66 a lane in the binarizer), 8 new registers
Cells added, removed, resized, moved           829, 602, 0, 0 (sign-off's frozen figures)
Nets rerouted                                  2,779 (sign-off), 1,340 by routing statements (change report)
New flops and chains                           8, on chains 2, 4 and 5 (1,604 to 1,609 flops a chain)
Wirelength                                     372,990 um to 375,228 um (+0.6%)
Placed cells, SLVT                             53,396, SLVT 2,526 (4.7%)
Power on the workload                          73.71 mW (``cabac_lp`` 73.74 mW)
Static drop                                    1.20% on ``VDD``, 1.10% on ``VSS``
Clocks                                         slew 26.5 ps at TT, port skew 14.0 ps, ``core_clk`` arrival
                                               313.2 ps at SS
Shift mode                                     setup +4.425 ns at SS, hold +13.0 ps at FF
Bench                                          12 of 12 runs, 5,264 cycles a CTU on the workload
Coverage and mutants                           99.5% of lines and 98.6% of branches; mutants 100% and 95%
=============================================  =============================================================

The level's own checks ran on the same layout: scan shift through 8 chains and 12,015 flops, the four-state reset
check, the floorplan check, the banned-cell check, no barred master in the five saved stages, the gating check on
the level's workload (every one of the 38 macro clock pins with as many edges as accesses, 1,531,854 edges), the
macro gate check, the change report, and the tests of the netlist patch and the change report. All passed.

One mutant survived, in control logic: ``cabac_byte_packer.sv`` line 93, ``!fifo_valid`` inverted in lane 2's
``output_free``. ``cabac_lp``'s sign-off killed every mutant of its own draw. The check passed at 95% of control
mutants. Four more rows of the level's slices case (e60bf4a) kill it, and the mutants check then passes at 100% and
100% (``smvd_packer_mutant.rst``).
