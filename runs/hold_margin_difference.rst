Hold margin and estimate difference
===================================

Release 1.0 closed hold at +7.5 ps at sign-off under the flow's 10 ps ``HOLD_SLACK_MARGIN``. The flow's last hold
repair runs on global-route estimates, which were held to read hold about 4 ps better than the extracted layout.
``make hold-difference`` measures that difference on the release build (commit cb1a2f2), with the scripts of
commit 0e112f1::

   make hold-difference HOLD_BUILD=.../cabac HOLD_SIGNOFF_FACTS=.../signoff_release/timing/func/FF/sta.tsv

It loads a saved stage of ``cabac`` in the flow's own session (both corners, with the shift mode beside the
functional one) and writes every end's hold slack at the fast corner. ``5_1_grt.odb`` is timed on its global
routes and ``6_final.odb`` on the flow's own extraction, read into every scene. Sign-off's FF hold of each of its
26,279 ends comes from the release run. The global-route session gives again the flow's own figures at that stage::

   slack: hold       setup slow       core_clk WNS      99.0 ps  TNS         0.0 ps  failing 0
   slack: hold       hold  fast       all      WNS      11.5 ps  TNS         0.0 ps  failing 0

The final session reads +6.8 ps, where the flow's final report logged +7.0 ps.

Difference by end
-----------------

The table takes the 200 ends with the least hold slack at sign-off and gives the estimate less sign-off's slack,
so a positive figure reads hold better than sign-off.

===================================  ======  ======  ======  ======  ======  ======  ===========
Estimate                             Mean    Median  10%     90%     Least   Most    Worst end
===================================  ======  ======  ======  ======  ======  ======  ===========
Global route (last repair)           +1.6    +1.2    +0.2    +3.0    -0.6    +18.7   +11.5
Final report, own extraction         +0.5    +0.5    -0.3    +1.1    -3.5    +2.0    +6.8
Single corner, sign-off extraction   0.0     0.0     0.0     +0.1    -4.4    +0.2    +7.2
Sign-off                                                                             +7.5
===================================  ======  ======  ======  ======  ======  ======  ===========

=========================================================  ========  ============  =======
End                                                        Sign-off  Global route  Final
=========================================================  ========  ============  =======
``u_link_input.u_cu_channel.pin_word[125]/D``              +7.5      +13.5         +6.8
``u_binarizer.active_general_merge/SI`` (lane 2)           +8.9      +13.2         +9.6
``u_binarizer.active_ref_count[0][2]/SI`` (lane 2)         +9.6      +14.7         +10.7
``u_binarizer.run_remaining[0][3]/SI`` (lane 2)            +9.7      +13.9         +10.2
``u_cu_queue.gen_entry[2].stored[118]/SI`` (lane 2)        +9.9      +13.2         +9.8
``u_bin_queue.u_buffer.u_macro/wdata_in[44]`` (lane 0)     +11.6     +30.3         +8.1
=========================================================  ========  ============  =======

The difference at the worst end is 6.0 ps, and worst slack to worst slack it is 4.0 ps (+11.5 against +7.5). Six
of the 200 ends read 4 to 6 ps better at global route. Two write-data ends of the lane-0 bin queue macro read 16 to
19 ps better, but their global-route slack was 30 ps, so no repair reached them. The flow's final report stays
within 3.5 ps of sign-off, and a single-corner session on sign-off's extraction agrees with it within 0.2 ps on all
but those two macro ends (-4.4 and -3.9 ps), so the layout tool and sign-off time hold alike and the difference is
the estimate's.

Recommended margin
------------------

The speed grade should keep a sign-off hold floor of 6 ps. A block's hold reads 4 to 6 ps worse when the chip top
times it flat than it does alone, so a block that signs off at 6 ps still meets at the top. The margin adds the
difference measured at the worst end:

=====================================================  ======
Item                                                   ps
=====================================================  ======
Sign-off hold floor, flat timing at the top            6
Global route reading better than sign-off, worst end   6
``HOLD_SLACK_MARGIN`` for ``cabac_1ghz``               12
=====================================================  ======

The 12 ps covers 198 of the 200 worst ends. The two macro ends above are not covered, so the flow's final report,
which reads them 3.5 ps worse than sign-off, must also be checked against the 6 ps floor. Every extra picosecond of
margin costs setup on the bin inputs, where an FF hold buffer of about 16 ps takes about 30 ps at SS.

Hold repair on the link ports
-----------------------------

On the released layout the 62 bin data inputs that fail at 1 GHz carry 240 hold buffers, three to five each, for
138 ps at SS on average. The worst, ``bin_data[56]``, has five for 157 ps at SS, and its FF hold at sign-off is
+39.3 ps. Each buffer was traced to its repair by its number, and its end was timed after each stage:

===================================  ==============  =====================  =======================
Stage                                Buffers added   Delay at SS (1 GHz)    FF hold of the end
===================================  ==============  =====================  =======================
Clock tree repair, margin 10 ps      3               98 ps                  +15.6 ps, placement
Global route repair, margin 10 ps    1               31 ps
Shift-mode repair at global route,   1               29 ps                  +35.7 ps, global route
margin 5 ps
Final report                                                                +40.5 ps
Sign-off                                                                    +39.3 ps
===================================  ==============  =====================  =======================

Some delay is needed, because the minimum input delay is 0 ps and the port registers are clocked about 26 ps after
the reference at FF (183.2 ps against 157.0 ps on the final layout). The clock tree repair alone left the end
5.6 ps over its margin. The two buffers added at global route took it 29 ps over the margin at sign-off, which is
about two FF buffers, or about 60 ps at SS.

The second of them is the layout tool's padding. Its hold repair also pads ends that already meet the margin
narrowly, and the shift-mode repair at global route found no failing end but added 1,133 buffers to 2,195 ends.
The ECO turns that padding off with one of the tool's own options, and the flow does not. The first buffer came
from the global-route repair at 10 ps, whose worst end before repair was the CU port register ``pin_word[39]`` at
-2.3 ps, so the link port paths read worse on the global routes than on the placement. The state just before that
repair was not rebuilt, so it is not known how far ``bin_data[56]`` stood below the margin then.

The mean-arrival reference was checked in the flow's two-corner session. Its latency at each scene matched that
of a single-corner session (157.0 against 157.7 ps at FF and 290.0 against 288.5 ps at SS on the final layout, and
162.6 and 300.2 ps at the clock tree stage), so no mixing of the corners' latencies in the port reference was
found at these stages.

What was not checked
--------------------

The state of the layout between the repairs inside one stage was not rebuilt. The 136 ends that missed hold at
the slow corner before the clock tree repair (worst -40.9 ps) were not examined. Shift-mode hold was not compared
end by end, and neither was ``cabac_eco``, whose sign-off timing is absent from the release build. The comparison
script fails on a missing or unparsed report and on any of the 200 ends that an estimate lacks, and it was seen to
fail on a sign-off report cut off before its hold rows.
