Power-recovery trials
=====================

The level ``cabac_lp`` gates every macro clock pin on its port's own access enable (specification, section
Power-recovery revision). These runs took it from the released power figures to the recorded layout. Power is
sign-off's, on the sustained workload at SS with 2 mW charged to each macro, and is read by ``make power-table``.
Every macro figure rests on the macros' Liberty models.

Baseline
--------

The release 1.3 sign-off run of ``cabac_eco`` (e483243) gives 141.98 mW, 131.80 mW of it in the macros. Of the
macros' 87.80 mW of Liberty power, 84.90 mW is internal power on the clock pins: 1.345 pJ on both edges of each of
the 38 pins, on every cycle. The workload run of the gating check (``make check-gating``, 210,418 ``core_clk``
cycles) gives each port's access rate, from 0.31% on the above-flag bank 0 to 67.9% on lane 0's context bank A.
Gated on those rates the pins would take 1,531,942 rising edges, 19.8% of the ungated count, and 16.78 mW of
internal power, which puts the block at about 74 mW.

Tree with the gates
-------------------

The first layout (46cf8a8's flow with the parent search of the released levels, 8 threads) hung each gate behind a
leaf buffer of its own, and the gates placed the macros late: three groups came out 34.7 to 47.6 ps after their
registers' mean at the tree, against at most 25.7 ps in the released ``cabac``. The gate adds about 25 ps, and the
parents one level up could not make it up. Letting a gated macro take its parent two levels up brought all 26
groups within 10.2 ps.

==============================================  ====================  ====================
Figure (flow, global route)                     Parent one level up   Two levels up
==============================================  ====================  ====================
Macro groups from their registers' mean (tree)  -8.7 to +47.6 ps      -8.1 to +10.2 ps
Setup at SS                                     +95.7 ps              +84.7 ps
Hold at FF                                      +15.1 ps              +15.3 ps
Largest slew at a macro clock pin (SS, tree)    45.9 ps               45.9 ps
==============================================  ====================  ====================

The setup figures at global route differ by 11 ps on the same coder path (``context_state`` to
``context_slice``), which the gates do not touch. The second layout was routed with no router violation left and
signed off (``power_recovery_signoff.rst``).

Sign-off against the baseline
-----------------------------

==================  ==============  =============  ==========
Group               cabac_eco (mW)  cabac_lp (mW)  Saving
==================  ==============  =============  ==========
Macros, Liberty     87.80           19.75          68.05
Macros, charge      44.00           44.00          0.00
Clock tree          3.16            2.93           0.23
Sequential          4.50            4.50           -0.01
Combinational       2.53            2.56           -0.04
Total               141.98          73.74          68.24
==================  ==============  =============  ==========

==================  ===========================  ==========================  ==========
Macro               cabac_eco, Liberty (mW)      cabac_lp, Liberty (mW)      Saving
==================  ===========================  ==========================  ==========
fakeregfile_128x64  57.00                        18.22                       38.78
fakeregfile_64x64   16.20                        0.69                        15.50
fakeram_256x64      9.74                         0.57                        9.17
fakeram7_256x32     4.87                         0.27                        4.60
==================  ===========================  ==========================  ==========

The macros' internal power is 16.85 mW against the estimated 16.78 mW, and the block 73.74 mW against the plan's
75 to 78 mW. Their leakage, 2.84 mW, is the same in both.

Register banks clocked while they hold
--------------------------------------

After the macro gates the largest group is still the macros. The 44 mW charge stays, and the gating check shows
that each remaining macro clock edge is a read or a write that the design makes, so no change of this revision
removes it. The next group, the sequential cells at 4.50 mW, held two register banks that are clocked on every
cycle and written rarely: the 64 side words of each byte FIFO (1,024 of the 1,172 flops that take 0.91 mW in
``cabac_eco``'s byte FIFOs), written on a push in about 1% of cycles, and the 16 entries of each lane's motion
group FIFO (832 of the 940 flops that take 0.73 mW in the group FIFOs), written when a group cannot pass straight
to the head. The trial gated each bank on its write with a
``cabac_clock_gate`` whose test enable is ``scan_en`` (``power_recovery_bank_gates.patch``, on top of the level's
RTL). The bench passed 13 of 13 runs and the late synchronizer runs on it. It was built from synthesis in a clone
of its own on 4 threads and timed and measured by ``signoff run signoff/cabac_lp.toml --only power,slack,clocks``.

=====================================  ============  ===================
Figure                                 Macro gates   With the bank gates
=====================================  ============  ===================
Power                                  73.74 mW      71.69 mW
Sequential                             4.50 mW       3.05 mW
Clock tree                             2.93 mW       2.29 mW
Setup at SS (sign-off)                 +101.6 ps     +67.8 ps
Hold at FF (sign-off)                  +10.3 ps      +12.1 ps
Synthesized cells                      45,312        45,135
=====================================  ============  ===================

The change saves 2.05 mW, and the build loses 34 ps of setup on the same coder path. Synthesis built the two
netlists differently, and its own estimate lists the coder's ``context_state`` to ``context_slice`` path among its
twelve worst only for the second, so the loss comes with a new synthesis of the whole block. Whether the two clock
gates cause it was not separated. The level keeps the macro gates alone: 2.05 mW is 2.8% of its power,
its power is 16 mW inside the goal, and the setup margin is a target of the revision.

Not checked
-----------

The bank gates were not taken through the whole sign-off, and their layout is not kept. The shift power of 10.2 mW
with the macro gates open is computed from the Liberty energy, not measured, since the sign-off's workload runs in
functional mode.
