Released layout at 1 GHz
========================

The speed grade starts from what the released layout does at 1,000 ps. The routed database of ``cabac_eco`` from
the release 1.0 build (commit cb1a2f2) was timed under the speed grade's functional constraints, with the scripts
of commit 0e112f1::

   make speed-grade-timing SPEED_LAYOUT=.../cabac_eco/results/asap7/cabac/eco/6_final.odb \
     SPEED_SPEF=.../signoff_release_eco/parasitics/SS.spef

Each corner runs in a session of its own in the layout tool, SS for setup and FF for hold, with the NLDM libraries
of the R, L and SL flavours and the four macros' typical views. The parasitics are the sign-off run's extraction of
``cabac_eco``, made with the updated rules, and read at both corners. The same target without ``SPEED_SPEF``
extracts with the updated rules itself, which is the default on the project's own build.

Calibration
-----------

The same target under the 1,167 ps constraints gives these figures, against the release run's sign-off.

=====================================  ===========  ==============  ============================
Figure                                 This target  Sign-off        Layout
=====================================  ===========  ==============  ============================
Setup, SS, worst                       +103.5 ps    +102.4 ps       ``cabac_eco``
Hold, FF, worst                        +8.0 ps      +8.7 ps         ``cabac_eco``
Setup, SS, worst                       +106.0 ps    +103.6 ps       ``cabac``
Hold, FF, worst                        +7.2 ps      +7.5 ps         ``cabac``
Setup, SS, ``bin_ready``               +118.5 ps    +161.7 ps       ``cabac``
Setup, SS, ``cu_ready``                +240.1 ps    +270.0 ps       ``cabac``
=====================================  ===========  ==============  ============================

Register and input paths agree within 2.5 ps, and hold at FF agrees end by end within 0.2 ps on the 200 worst
ends of ``cabac``. The two output ports read 30 to 43 ps worse here than at sign-off, so the ``bin_ready`` figure
below is pessimistic by about that much. The cause was not found. The release build holds no sign-off timing
report for ``cabac_eco`` (its timing folders are empty), so ``cabac_eco`` was compared by its recorded figures only.

Setup at SS
-----------

At 1,000 ps the layout misses by 63.5 ps, with 265 failing ends and a TNS of -5,301.9 ps. Hold at FF still meets.

=========================  =====  ==========  =========  ==========================================
Class                      Ends   Worst (ps)  TNS (ps)   Paths
=========================  =====  ==========  =========  ==========================================
Bin link ports             64     -63.5       -3,024.1   62 ``bin_data`` inputs, ``bin_valid`` -47.1,
                                                         ``bin_ready`` -50.1
CU link ports              0      +169.0      0          ``cu_data`` to its port registers
Context state update       61     -45.8       -835.2     state to macro ``wdata`` (31), bank select
                                                         ``read_bank`` to ``context_slice`` (13, -31.0),
                                                         state to ``context_slice`` and
                                                         ``written_slice`` (17)
Range update               87     -40.9       -1,098.0   ``decision_shift``, ``decision_addend``,
                                                         carry and tail of the low stage into the
                                                         packer (86), ``range_stage_bypass_count``
                                                         to ``decision_addend`` (1, -16.1)
Other                      53     -43.3       -344.6     binarizer into its group FIFO (47), bin
                                                         queue pointers (2), CU queue, mask gate,
                                                         configuration (4)
All                        265    -63.5       -5,301.9
=========================  =====  ==========  =========  ==========================================

The five worst paths are all bin data inputs, each with the same shape::

   -63.5 ps  bin_data[56] -> u_link_input.u_bin_channel.pin_word[56]$_DFF_P_  [bin link ports]
             external 760.0, port drive 4.8, input buffer 33.4, hold buffers 157.2, wire 1.2, hold buffers 5
             launch clock 342.3, capture clock 287.8, difference 54.5, uncertainty -35.0, CRPR 0.0, library -17.4

==================  ===========  ============  ============  =========  ============  ================
Path                Input        Hold buffers  Logic, wire   Clock      Setup         Slack
                    buffer                                   against
==================  ===========  ============  ============  =========  ============  ================
``bin_data[56]``    33.4         157.2 (5)     0, 1.2        54.5       17.4          -63.5
``bin_data[26]``    32.7         159.0 (5)     0, 0.8        54.5       17.8          -62.6
``bin_data[43]``    41.3         152.3 (4)     0, 0.6        53.9       17.0          -62.3
``bin_data[11]``    41.6         150.6 (4)     0, 0.5        53.7       18.4          -62.3
``bin_data[33]``    32.7         156.0 (5)     0, 1.0        55.1       18.0          -61.1
==================  ===========  ============  ============  =========  ============  ================

There is no logic on these paths. Hold buffers are 80% of the delay inside the block, and the clock term is the
reference register's late arrival (342.3 ps) against the port register's early arrival (287.8 ps), with no
reconvergence credit between them. The worst path of each other class is a register path of the bin loop:
``context_state`` to the bank A write data (-45.8 ps), ``run_remaining`` to the group FIFO head (-43.3 ps) and
``decision_shift`` to the packer (-40.9 ps).

On the same layout at 1,167 ps this target reads the bin input at +103.5 ps, so the loss is exactly the 167 ps
of the shorter period. ``bin_ready`` goes from +116.9 ps to -50.1 ps, and sign-off read it 43 ps better than this
target on ``cabac`` at 1,167 ps, so it may miss by only a few picoseconds there. ``cu_ready`` keeps +64.6 ps.

Hold at FF
----------

No end fails. The worst hold at 1,000 ps is +8.0 ps, from a skid register of the bin link into the bin queue
macro's write data, and the CU link's port register ``cu_data[125]`` follows at +8.2 ps. The release's worst FF
hold was +7.5 ps on ``cu_data[125]`` of ``cabac``. A shorter period moves hold only through the port references,
so these ends are where a 1 GHz layout starts as well.

Own extraction
--------------

With ``SPEED_SPEF`` left empty, the target extracts with the updated rules and no other change, and reads
the layout worse than sign-off's extraction. Sign-off also sets the via resistances before it extracts, which the
target does not.

==========================  ====================  ====================
Figure                      Sign-off extraction   Own extraction
==========================  ====================  ====================
Setup WNS, SS               -63.5 ps              -66.6 ps
Setup TNS, SS               -5,301.9 ps           -8,017.2 ps
Failing ends                265                   377
Context state update        61, -45.8 ps          74, -59.2 ps
Range update                87, -40.9 ps          137, -50.4 ps
Hold WNS, FF                +8.0 ps               +6.8 ps
==========================  ====================  ====================

What was not checked
--------------------

Shift mode and ``out_clk`` were not timed at 1,000 ps; ``out_clk`` keeps its period and meets with +452.9 ps in
this run. Both extractions leave 132 to 134 drivers unannotated, which were not examined. The classifier fails on
an unparsed line, a path without a slack or a count that disagrees with the end report, and it was seen to fail on
a failing-path report cut off in mid-path. Paths through the macros rest on their typical-only views, so those
figures are estimates.
