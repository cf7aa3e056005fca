Design review
=============

The plan of the block was reviewed before design work, against the requirements alone, from three sides: ordinary
operation, limits and mode changes, and budgets. Each finding below stands on a case that fails under the plan that
was reviewed. Each fix is part of the specification, and each finding is covered by a testbench run, a sign-off
check or a flow step, whose result is entered here once it has run. A later change to the architecture is reviewed
in the same way and added here.

Three-lane plan
---------------

The plan was reviewed at three lanes, and it allowed four after the first synthesis. The lane count became 4
(specification, section Lane count), and the findings whose figures depend on it are given here at four lanes.
Findings 1 and 8 change. The others hold at any lane count.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - With rows numbered afresh in every picture, lanes 0 and 1 code 9 of the 34 rows each (540 CTUs). At 28,000
       cycles a CTU they need 15.12 million cycles a picture against 14.28 million, which is 56.7 pictures a
       second. At three lanes, lane 0 codes 12 rows at 21,000 cycles a CTU, with the same result.
     - Serious
     - Rows are numbered continuously across pictures, and the CTU interlock holds across the picture boundary.
       The throughput figure is whole-run cycles divided by CTUs, over two pictures whose row count is not a
       multiple of ``LANES``.
     - workload run (``FIGURE cycles_per_ctu``, at most 7,000), and the derivation in the specification, section
       Throughput and clock
     - pass, 5,250 at four lanes (6,381 at three lanes on the earlier workload)
   * - 2
     - With one shared set of slice settings, a packet for the next slice or picture lands while other lanes
       still code CUs of the old one. Their bins are then coded with the wrong settings, for example ref_idx with
       the wrong cMax, or inter_pred_idc left out.
     - Serious
     - Configuration packets carry a lane number and pass through that lane's CU queue, and each lane keeps its
       own settings. Context init values are turned into states as they arrive.
     - slices run (one-row slices of different QP, a B-to-P picture change with full CU queues, slices that
       start within a row)
     - pass at four lanes, where the model's streaming estimate finds every lane's CU queue full as the P
       settings arrive
   * - 3
     - Only inter CUs had packets and markers, so cu_skip_flag and pred_mode_flag were never coded for an intra
       CU, and the neighbour flags left intra CUs out. A skip CU above an intra CU then gave the wrong context, and
       the decoder lost sync.
     - Serious
     - Every CU of every slice has a CU packet and a marker. The motion side codes cu_skip_flag and
       pred_mode_flag, and the neighbour flags include intra.
     - cu_layout run
     - pass at four lanes
   * - 4
     - A cheap last CTU let the next lane start early and load a snapshot that still held an older row.
     - Serious
     - The snapshot carries its row number. A load waits for row *r* - 1 and a complete copy, and a snapshot is
       not overwritten before the next lane has started its row.
     - snapshot run (a cheap last CTU and an expensive first CTU two rows down)
     - pass at four lanes
   * - 5
     - A word for a lane whose queue is full stops its link for every lane. With only a per-link order rule, lane
       0 waits for a CU packet behind lane 1's full CU queue while lane 1 waits for bins behind lane 0's full bin
       buffer. A sender that sends CTU by CTU also cuts throughput to about a third.
     - Serious
     - The four sender rules of the interface specification, section Order rules for senders, a bin word of five
       fields, and the queue depths stated there.
     - random_order run (rules 1 to 3 only, with a progress watchdog), and workload run (rule 4)
     - both pass at four lanes
   * - 6
     - A ready from a synchronously reset flop stays high until the first edge after the reset asserts, so a word
       is taken at that edge and lost. If the output clock stops during a core reset, the two ends of a byte FIFO
       disagree.
     - Serious
     - ``cu_ready``, ``bin_ready`` and ``bs_tvalid`` are gated by the asynchronously asserted reset. Both clocks
       must run during a reset, and after release a port accepts transfers only once both domains are out of
       reset.
     - core_reset and out_reset runs (each reset alone at random offsets in mid-traffic, no handshake after
       assertion, an access in the first cycle after release)
     - both pass at four lanes
   * - 7
     - The end flag and byte count crossed the clocks in a separate FIFO, through its own pointer, so the last
       word of a row could leave with the wrong keep and no last.
     - Serious
     - The side bits stand in a flop array indexed by the byte FIFO's pointers, so one pointer pair crosses per
       lane.
     - sign-off crossings check (one pointer pair per lane), and backpressure run (substreams that end at random
       phases of ``out_clk``)
     - pass: crossings check (6 of 6) and backpressure run in the whole run at f1d24b0
   * - 8
     - Five macros are 42 um tall, and two columns in a 108 um core hold only four of them. Three stacked 33.6 um
       macros need 106.8 um, which fails if the cells come in smaller, and four lanes need 143 um. The first full
       pass then showed that the three-lane pairing of macros, carried to four lanes, leaves 7 logic gaps a row,
       each at least 12.16 um for taps, and needs a north row of 242.6 um in a 237.1 um core.
     - Serious
     - The macros stand in one row along the north edge and one along the south edge, with no column holding more
       than two. At four lanes, lanes 0 and 1 take the north row and lanes 2 and 3 the south row. Pin sides
       alternate along each row, so every gap is faced by two macros, and a row of 11 macros and 6 gaps needs
       230.4 um of 236.5 um.
     - macro placement at the first floorplan, ``signoff run --early``, and the floorplan check
     - floorplan check passes at four lanes on the detailed placement, and the early run's placement check
       passes. The CI floorplan step fails on the global placement (``runs/``).
   * - 9
     - The kit's RAM models OR new data into the word, and fakeram7_256x32 ships an empty model, so the above
       flags and the snapshots go wrong from the third row on.
     - Minor
     - The project keeps a model of each macro type, with writes that replace the word (in a register file, the
       masked bits) and a stated result for a read during a write.
     - macro model unit test (one word written twice, masks, read during write), and every run of three rows or
       more
     - pass: macro model unit test, and every run of three rows or more, at f1d24b0
   * - 10
     - A register file's two clock pins add 50 fF to a flop leaf net, which takes its slew at the typical corner
       to about 89 ps on BUFx8, against the 60 ps allowed.
     - Minor
     - Each macro is connected to the tree after it is built, on a leaf buffer of its own at the level of the flops
       that talk to it.
     - sign-off clocks check
     - pass: clock slew 34.5 ps at TT in the whole run at f1d24b0
   * - 11
     - Two contexts share a word. If a read during a write to that word returned unknown data for the whole word,
       forwarding by context index would miss the other half.
     - Minor
     - The macro models return the stored word, every bit, during a write to it, and the lane forwards the newer
       state (interface specification, section Shared resources, Context word).
     - shared_word run (the two contexts of one word alternating, and distance-1 and distance-2 reuse)
     - pass at four lanes
   * - 12
     - M6 and M8 both run horizontally, and the grid had no layer to join them.
     - Minor
     - M7 straps join M6 to M8.
     - sign-off grid and ir checks
     - pass: grid and ir checks in the release run at cb1a2f2 (1.89% on VDD), with M7 straps at 5.4 um (finding 24)

Four-lane plan
--------------

The plan at four lanes, with two lanes in each macro row, was reviewed in the same way, against the requirements
and the specification, interface specification and integration notes alone. It found one serious fault and five
minor ones.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 13
     - Lane 2 starts row 6 as a new slice (``sync`` = 0), and its slice settings and 47 context init packets are sent
       ahead of CU b of lane 1, whose marker is in lane 1's next bin word. Six of them fill lane 2's CU queue and the
       skid buffer, so CU b is never accepted and lane 1's word is never sent. Lane 2 takes its init packets only at
       its start field, behind that word, and both links stop for every lane, although rules 1 to 3 hold. One lane
       alone deadlocks as well: three affine, bi-predicted CUs of a ternary split have their markers in one bin word,
       which waits for nine packets, more than the block can hold for one lane.
     - Serious
     - Rule 3 puts every CU-link packet in the order in which the lanes reach the point where it is used on the bin
       link, and limits the packets used at the markers of one bin word to four CU-queue entries. A sender splits a
       word with empty fields where they would take more. The integration notes no longer claim freedom from
       deadlock at any queue depth.
     - the reference model's order-rule checker and its tests of both counterexamples, and every test case, each of
       which keeps the rule
     - pass: both counterexamples are rejected and stall in the streaming estimate, every case keeps the rule
       (model tests at 0d292c7)
   * - 14
     - In shift mode every port, the resets included, had half the 10 ns period outside. That left -35 ps for the
       path from a south-edge reset pin through the reset gate to ``bin_ready`` on the west edge, which crosses about
       180 um, so shift-mode timing failed by about 0.2 ns. In functional mode an ``out_rst_n`` asserted 500 ps
       before a ``core_clk`` edge cannot lower ``bin_ready`` in time for a sender with 760 ps outside, so a word is
       taken at that edge, against the promise that no transfer completes at the next edge.
     - Minor
     - The reset ports are asynchronous inputs in both modes, with no hold check, bounded by a maximum delay of one
       core period (1,167 ps) in functional mode and one shift period in shift mode. They have their own line in the
       port timing. A transfer at an edge that follows assertion by less than that bound plus the link's outside
       budget may complete, and its word is lost. Finding 21 later synchronized the assertion, so the ports now
       close on an edge of their own clock.
     - the reset=core and reset=out runs (no handshake after assertion at the bench's edges), and sign-off's
       constrained and slack checks with the constraints
     - pass: reset runs, and sign-off timing in the whole run at f1d24b0
   * - 15
     - Lane 2 has sent 10 of the 40 words of row 2 when ``core_rst_n`` alone is asserted. ``bs_tvalid`` falls while
       ``bs_tready`` is low, and the substream ends without ``bs_tlast``. After the reset lane 2 sends row 2 again on
       ``bs_tid`` = 2, and a receiver that was not reset appends those words to the ten old ones.
     - Minor
     - The bitstream receiver must be in reset whenever either block reset is asserted (for example, reset by the
       AND of ``core_rst_n`` and ``out_rst_n``), or discard each lane's unterminated substream.
     - the reset=core runs, in which the bench treats the output before the reset as a prefix
     - both pass at four lanes
   * - 16
     - Chain 7 holds only the ``out_clk`` flops, 773 at four lanes, against 1,604 in each of chains 0 to 6, so eight
       chains balanced within 10% cannot be built.
     - Minor
     - The 10% balance applies to chains 0 to 6. Chain 7 holds every ``out_clk`` flop and is shorter, and the shift
       time is set by chains 0 to 6.
     - the floorplan check, and the scan shift simulation through every chain
     - pass, 7 chains of 1,604 flops and one of 773
   * - 17
     - The floorplan gave logic gaps of 82.4 um and a smallest row of 230.4 um, but did not show how a row adds up
       to the 236.52 um core. Counted the same way as that smallest row, the row needs 239.84 um, 3.32 um more than
       the core. The top of the band between the macro rows, 76.22 um, was not 118.26 - 42.0 = 76.26 um.
     - Minor
     - The specification, section Floorplan, lists each macro's x origin, orientation and channel as the floorplan
       generator places them, with the halos, and sums the row to 236.52 um. The band's top is 76.26 um rounded
       down to the 0.048 um M4 grid, 76.224 um.
     - the floorplan check, which holds each macro to the generator's origin
     - pass: floorplan check on the routed design at f1d24b0
   * - 18
     - Rows are numbered continuously from the last reset, with no width or wrap rule. At 8K60 the block codes 2,040
       rows a second, so a 12-bit row number returns to 0 after about 2 s. A lane that read "row 0 waits for
       nothing" literally would then let that row read above flags before the row above has written them.
     - Minor
     - Row numbers are kept modulo 4,096 and compared as signed differences, which is exact while lanes stay fewer
       than 2,048 rows apart. Only the first row after a reset waits for nothing.
     - the row_wrap run of ``make bench``, whose rows 4,092 to 4,099 load the snapshot above and read its above
       flags across the wrap
     - pass at 43438a2

Second review of the plan
-------------------------

A second review read the plan and the requirements alone and worked five more cases through it. Each held for the
plan as it was written. Where the specification had already moved on, the table says so, and each case has a test
that shows it on the design as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 19
     - With one-deep CU queues, the CU link sends all of row 0 and then row 1, while the bin link sends CTU (0, 0),
       then (1, 0), then (0, 1). Lane 0's queue fills with CUs of (0, 1), the first CU packet of (1, 0) stands behind
       them, and the bin word that holds its marker waits for it. Both links keep rules 1 to 3 as the plan stated
       them, and only rule 4, stated for throughput, excluded the case.
     - Serious
     - Already closed by the fix of finding 13. Rule 3 puts every CU-link packet in the order in which the lanes use
       it on the bin link, so both links follow one common order.
     - the reference model's order-rule checker on this schedule at the specification's depths, and the streaming
       estimate on it and on the same bin order with the CU link in the order of use
     - pass: rejected under rule 3, stalls from cycle 568, and streams in 880 cycles in the order of use
       (model tests at d506804)
   * - 20
     - The plan wrote context init values into the states as they arrived. A row that starts a picture on a lane
       whose previous row still has residual bins to code would have those bins coded with the new states. With
       the CU link late instead, the row's first bins could arrive before its init packets and be coded with old
       states.
     - Serious
     - The lane applies init packets only at the substream start with ``sync`` = 0 that follows them, after the
       previous substream's flush, and a start waits until the packet with ``last`` is written (interface
       specification, section Non-motion bin link). The design already worked this way, and the specification
       now says so.
     - model tests of both orders, including a lane that writes the states on arrival and must fail, and bench
       runs that count both orders at the ports and fail when a run meant to show one never sees it
     - pass: model tests at d506804 (the arrival variant changes 68 of 68 bytes of a row), and the bench at
       d41d695, where the workload run sees an early order and the cu_layout and slices runs, with the CU link
       held back, see late ones
   * - 21
     - ``cu_ready``, ``bin_ready`` and ``bs_tvalid`` were gated by the reset pins. An ``out_rst_n`` asserted in the
       last 760 ps of a ``core_clk`` cycle lowered ``bin_ready`` too late for the sender's setup time, so some of its
       flops saw ready high and others low. Zero-delay simulation did not show it, and timing analysis does not
       time a reset assertion against these clocks.
     - Serious
     - Reset assertion is synchronized too. A port gate in each domain closes after the second or third edge of
       the port's clock, and the domain's reset follows two edges later. A reset must last 16 ``core_clk`` cycles.
     - the bench's and the shared-path unit test's checks that each handshake output changes only at an edge of
       its own clock, that the port closes on time, and that it is closed before its domain's reset
     - pass: unit test at d1b1007 and the four reset runs at d41d695 (ports close after the second edge). Both
       fail on the earlier reset control, on a ready that changes between edges. The late synchronizer runs at
       640021e also close ports after the third edge and pass (specification, section Late synchronizers)
   * - 22
     - After one reset alone the block has lost every queue and row position, but the senders see only a ready
       that is low for a while, take it for back-pressure and go on in mid-row. The lanes then pair markers with
       the wrong CUs. After ``core_rst_n`` alone a receiver that was not reset appends a lane's new substream to its
       unterminated one.
     - Serious
     - Either reset must also reset both senders and the bitstream receiver. The senders start again from row 0
       and the receiver discards unterminated substreams (interface specification, section Resets). The block has
       no port to tell a sender of the reset, so this stays a rule for the system.
     - the four reset runs, whose senders start again from row 0 and whose receiver checks the output before the
       reset as a prefix
     - pass at d41d695, with 2 CU and 1 or 2 bin words taken between assertion and closing, and lost
   * - 23
     - With three lanes and 34 rows a picture, row 34 starts the next picture's slice and never loads row 33's
       snapshot. Under the plan, lane 0 could not overwrite its snapshot until the next lane had loaded it, so it
       stopped after the first CTU of row 36, and the whole encoder hung.
     - Serious
     - A row releases the snapshot of the row above when it starts, with or without loading it (interface
       specification, section Shared resources). The design already worked this way.
     - the slices run (rows that start with ``sync`` = 0 below a row of another slice) and the workload run (a
       picture change at a row that is not a multiple of ``LANES``), and model tests in which the streaming
       estimate completes, and stalls when it releases only on a load
     - pass: model tests at d506804, slices and workload runs at d41d695

Review of the signed-off block
------------------------------

The block as signed off at fe68c48 was read once more before the kit update, for what its sign-off left thin. Each
case below is a margin or a check that could pass while a fault stood, not a fault of the design's function.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 24
     - The static drop passed at 2.94% on VSS against 3%, at the byte FIFO macros against the east edge. The kit
       update raises the wire capacitance of M1 to M5 and its ECO adds cells, so the ECO's drop check was likely
       to fail on the same grid. The macros' supply current ran through two-cut V5 arrays and up to 4 um along
       M6 to the nearest M7 strap.
     - Serious
     - M7 straps at 5.4 um, over every M5 strap pair (``runs/ir_grid_trials.rst``). The growth under the kit
       update was estimated from the power check's split and bounded by a drop analysis with all standard-cell
       power raised by 25%, which moved the peak by less than 0.01 point.
     - the whole sign-off run, drop check
     - pass at 5f0609b: 1.89% on VDD, 1.70% on VSS, setup +103.6 ps, hold +7.5 ps (2.1 ps less than at fe68c48)
   * - 25
     - The RTL check set apart every register of the binarizer, coder, configuration and snapshot units of every
       lane (3,396 registers), so that none of them was compared register by register. The reason given, that
       synthesis simplifies 276 of them from reset-on facts, was never shown register by register.
     - Minor
     - A run with no entry found 273 registers that differ, all MVD sign bits: ``next_sign`` and bits 3:0 of the
       group FIFO words and head, which carry ``current_sign``. The netlist computes them as the RTL does. The
       check reads the unpacked ``next_sign [2]`` with element 0 on the top bit, so it pairs the x and y signs
       crosswise. Only ``next_sign`` and ``current_sign`` (16 registers) stay set apart, each with that reason
       (``runs/rtl_check_sign_registers.rst``).
     - the sign-off's rtl and equiv checks
     - pass: all 12,019 registers proved, none left to random runs
   * - 26
     - At four lanes the ``slices`` case no longer filled the CU queues at its picture change, so the settings
       packet of the new picture never waited behind CUs of the old one, and the model's test of it was an
       expected failure.
     - Minor
     - Each B row ends with a slow intra CU and a bi-predicted affine CU, whose packets wait in the CU queue while
       the lane codes the filler. The expected failure is removed.
     - model test of the slices case (every lane's queue full as the P settings arrive), slices run
     - pass at 43438a2, on 16 generator seeds of 16
   * - 27
     - No run crossed the 4,096-row wrap of the row number, so the signed comparison of row numbers (finding 18)
       was never exercised.
     - Minor
     - A ``row_wrap`` case codes rows 0 to 4,111 in pictures one or two CTUs wide, in wavefront order, with a
       snapshot load and above flags across the wrap.
     - ``make bench`` (not sign-off's bench, which takes twelve runs)
     - pass at 43438a2 in 4 to 6 s. A probe whose snapshot tag compared 13 bits hung at the wrap and passed the
       twelve sign-off runs
   * - 28
     - A byte packer that loads a word over one that waits for a full byte FIFO was caught in lane 2 only, on 58
       of 60 seeds.
     - Minor
     - The slices case ends a substream of every lane in a one-byte word that waits in a full byte FIFO.
     - ``make packer-probe``, which injects the fault in one lane at a time, and ``make packer-probe-miss``, which
       must miss on a run without such a word
     - pass at 43438a2: every lane caught by the slices run at its CI seed, and on 40 seeds of 40
   * - 29
     - Zero-delay simulation never makes a synchronizer late, so a port that closes after the third edge and a
       Gray pointer that arrives a cycle late never occurred in any check.
     - Minor
     - A bench model bound into every synchronizer holds its first stage one more edge at random under
       ``+late_sync``. The RTL is unchanged. A run whose late counts stay at zero fails.
     - ``make bench-late-sync`` in CI, and ``make bench-late-sync-fault``, in which every run must fail its count
     - pass at 640021e: 6 of 6 runs, 1 to 4 late closes and 64 to 11,868 late pointer bits a run
   * - 30
     - The README's layout picture showed mostly wires, so the macros, the rows, the lanes and the ``out_clk``
       strip could not be told apart.
     - Minor
     - ``make flow-doc-plan-image`` draws the macros outlined and named, each lane's cells in a colour and no
       routing.
     - the picture at the head of the README
     - drawn from the final DEF

Speed grade review
------------------

The plan of the 1 GHz speed grade was reviewed once against its budgets, from the requirements, the plan's speed
grade section, the speed grade's limits and the released design's records.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 31
     - The plan left the bin link 240 ps inside the block, taking only the 760 ps delay off the period. With 35 ps
       uncertainty, about 25 ps of setup, about 11 ps of clock arrival and 5% OCV, 161 ps are left for an input
       and 185 ps for an output. The released worst setup path, a bin input into its port register at +103.6 ps,
       would miss by about 64 ps at 1,000 ps, and its five hold buffers are most of it.
     - Serious
     - The specification states the link budgets (section Speed grade budgets). The bin and CU inputs are padded
       for hold with SLVT buffers after the general repair, so that the window between setup at SS and hold at
       FF is shared between both (``runs/speed_grade_trials.rst``). The 760 ps stay, since they are the
       requirements' figure.
     - ``make flow-port-window`` on the first placed trial and at global route, and sign-off's timing
     - placed trial at 4dcbadd: bin inputs +104.9 ps setup at SS, +3.3 ps hold at FF, ideal clocks. Release 1.1
       run: bin inputs +8.4 ps setup and +10.6 ps hold, CU inputs +6.7 ps hold
   * - 32
     - The ``cells`` setting could be read as the cell count itself, which would bar a synthesis over 100,000.
     - Minor
     - None. It is the planned size, twice the 50,000-cell estimate as for ``cabac``, and synthesized cells are
       barred at 1.5 times it (150,000). The comment in the speed grade's limits calls it the planned size.
     - sign-off's design and size checks
     - 44,919 cells synthesized at 4dcbadd
   * - 33
     - The locked pending row ``*`` matches rows of every level, so ``cabac`` or ``cabac_eco`` could list a miss
       and still pass the lock.
     - Minor
     - None. Both released levels must keep SIGNOFF PASS in ``make signoff``, and release 1.1 runs
       ``--release`` at every level, which allows no open row.
     - the release 1.1 run, every level with ``--release``
     - SIGNOFF PASS at all three levels with ``--release`` (``runs/release_1_1.rst``)
   * - 34
     - The floorplan check holds the starting utilization to 0.53 plus or minus 0.01, which leaves about 4% of
       cell area above 1.0's synthesis in the fixed outline. A synthesis at a 14% shorter period, without the
       four-input AOI cells, could pass that bound.
     - Minor (serious if synthesis grows)
     - The speed grade's starting utilization follows from the outline, and its bound is the placement density
       (0.65) less 0.09 for taps, tree and repair, which release 1.0 took from its synthesis to its routed layout.
     - the floorplan check with ``--level cabac_1ghz`` (``make check-floorplan-level``, CI's speed step), shown
       failing on a plan at 0.590 by ``make check-floorplan-level-test``
     - 0.531 against 0.56 in the release 1.1 run

Metal-only change review
------------------------

The plan's section on spare cells and metal-only changes was reviewed once, from the requirements, the interface, the
lane configuration and motion binarizer RTL, the speed grade's configuration and flow settings, and the sign-off
command's help on frozen layouts. The findings carry the letter M.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - M1
     - Rerouting the touched nets changes the kept layers. A touched net that used M6 or M7 in the base lands on
       other tracks, and the router also moves neighbouring wires and clock trunks whatever their wire type, so
       the frozen check fails on those layers, while a moved trunk passes the clock-tree keep and shifts skew on a
       base with +6.7 ps of hold.
     - Serious
     - The changed nets are routed in a session of their own from the DEF, below M6, with every other net held as
       special wiring, and their wiring is spliced into the patched DEF. Taps and spare groups whose base wires
       reach above M5 are passed over, and a net that only loses pins keeps the base's wires that still join its
       other pins. Setup, hold and skew are read after the route.
     - the level's frozen check with M6 to M9 and their vias in ``layers``, and its timing at SS and FF
       (``runs/metal_eco_layout.rst``)
     - sign-off run of the change at 47ee99c: frozen 12 of 12 with M6 to M9 and V6 to V8 kept, clock skew
       37.8 ps (37.7 in the base), setup +14.2 ps, hold +3.9 ps. Two earlier attempts changed M6 and M7
   * - M2
     - At 1 GHz a spare stage with a 20 um hop takes about 45 ps at SS, so a two-stage patch needs about 100 ps at
       the ends that it reaches, from at least three groups in a lane.
     - Minor
     - The specification states the figure (section Gate-level patch), the base reserves nothing for the change, and
       the slack of every candidate end and tapped net is read from the base's sign-off timing before the patch is
       written (``make metal-eco-candidates``).
     - the slack table of the candidate ends in the base, and the level's sign-off timing
     - least slack 124.8 ps in the base, at lane 2's list 1 MVD slot; 64.8 ps there after the patch
   * - M3
     - Spare flops created after global placement with their clock on a leaf miss the stitch, which runs after
       global placement and stops on a flop whose clock does not trace to a port, and a dont_touch flop stops the
       tree builder.
     - Minor
     - The spare flops are created before the stitch with their clock on ``core_clk``, left free, and placed by
       name. Their scan enable is connected where they are created, which the first layout with spares lacked.
     - the floorplan check's chain items and the scan shift simulation on the base with spares and on the change
     - chains pass the floorplan check, and the scan shift simulation passes 12,104 flops in 8 chains on the
       base and on the change. The first layout with spares failed sign-off's structure check (97 open scan
       enables)
   * - M4
     - The interface said that unlisted bits are zero only for the CU packet. A sender that leaves bit 94 of a
       settings packet high sends four differences for a four-parameter affine PRED_BI CU while the block owes two.
       The second MVD packet then stands at the queue head with nothing owed, and the shared CU link stops for
       every lane.
     - Minor
     - The interface states that every unlisted bit of a settings packet is zero, and limits the claim of unchanged
       coding to senders that keep it.
     - the patched RTL on the released cases (``make metal-eco-bench-clear``), and the patched bench with the bit
       set against the patched model
     - 12 of 12 runs of the patched RTL on the released cases, and the 12 runs with the flag's cases in the
       change's sign-off
   * - M5
     - The speed grade's design file already has the twelve bench runs that the design check accepts, so the flag's
       cases cannot each get a run.
     - Minor
     - The cases go into patched copies of four existing case folders, and the runs read them with ``+cases``.
     - the patched bench's runs with the flag set and clear, a flag change between slices with CUs queued, a
       settings packet just before a PRED_BI CU, and a reset with the flag set
     - the change's sign-off bench passes its 12 runs. In the reset runs the flag is set in lanes 0 and 1 when
       the reset comes, but no PRED_BI CU has been coded with it yet (``runs/metal_eco_cases.rst``)

Tall-outline review
-------------------

The plan's section on the derivative in a tall outline was reviewed once, from the requirements, that section, the
released floorplan derivation and generator, the pin, spare and scan-enable scripts and the release figures. The
floorplan arithmetic, the port budgets, the clock tree, the grid and the spare scheme were worked through the plan.
The findings carry the letter T. The results come from the level's sign-off run with ``--record`` on the routed
layout at 0c37df8's settings (the recorded run, SIGNOFF PASS with 28 checks passed) and its own checks, unless
the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - T1
     - With the byte FIFO facing an ``out_clk`` strip at the east edge, a lane's row needs four logic gaps: 50.16 um
       of macros, 5 x 4.0 um of channels, 4 x 12.16 um of gaps and 5 x 0.432 um of grid allowance make 120.96 um
       against a core 116.10 um wide. Pairing the bands changes their heights, not this width.
     - Serious
     - The byte FIFO faces west onto the snapshot's gap with its back on the east core edge, so the row has three
       gaps and needs 108.80 um. The specification derives the sum (section Derivative in a tall outline).
     - ``flow/floorplan.py``, which stops before placement when the row does not fit, and the floorplan check's
       row-sum and gap items, shown failing by ``make check-floorplan-bands-test``
     - generator: 108.80 of 116.10 um. Final layout: row sum 108.80 um, gaps 15.90, 14.78 and 14.58 um, floorplan
       check PASS
   * - T2
     - Both above-flag macros at the west end of the middle bands, beside the link input stage, make a row of six
       macros, which needs at least 121.6 um with three gaps. Two macros one above the other need 28.0 + 33.6 =
       61.6 um in a 59.13 um band.
     - Serious
     - Each above-flag macro stands in a column across the boundary of the two middle bands, bank 0 between the
       bin buffers of lanes 1 and 2 and bank 1 between their context banks A: 115.68 um of 118.26 um. The west gap
       of the middle bands holds the link stage, the above-flag port and two bin queues.
     - the floorplan check's column items, and the link ports' slack at global route (``runs/``, the record of the
       tall outline floorplan)
     - generator: 115.68 of 118.26 um, halo gaps 4.51 and 4.51 um. Global route at 94fef30: bin inputs +104.7 /
       +27.8 ps, CU inputs +321.0 / +17.6 ps, overflow 0. Final layout: floorplan check PASS
   * - T3
     - Sizing the die from 53% at an aspect of 0.5 gives 120.555 x 241.11 um, 29,067 um2, over the 29,002 um2
       goal and off the 0.054 um site grid.
     - Minor
     - The die is fixed at 120.42 x 240.84 um, the 2:1 die turned, and the starting utilization is its outcome.
     - sign-off's goal ``die_area_um2`` = 29,002, and the floorplan check's utilization item
     - goal passes at 29,002 um2. Starting utilization 0.531, 0.537 with spares, against 0.560
   * - T4
     - The plan held the link ports to ``cabac``'s +103.6 ps setup and +7.5 ps hold, which come from the old kit.
     - Minor
     - The reference is the same layout on the updated kit, ``cabac_eco``: +102.4 ps setup and +8.7 ps hold.
     - the link ports' slack from the sign-off run's extraction (``make flow-port-window``) against that row
     - bin inputs +121.0 / +24.9 ps, CU inputs +320.2 / +16.3 ps. Sign-off's worst +119.1 ps setup and +13.5 ps
       hold
   * - T5
     - The trunk from the south pin to the centre root grows from about 58 um to about 118 um, and port budgets
       get no credit for the common trunk, so the port windows lose part of the added insertion delay.
     - Minor
     - The specification states the insertion delay, skew and port windows against ``cabac``'s (section Derivative
       in a tall outline), and the link inputs are padded for hold to 15 ps.
     - sign-off's clock figures, and the link ports' slack at SS and FF
     - ``core_clk`` insertion delay 373.7 ps at SS (``cabac`` 315.7), port skew 13.2 ps of 58.35 and 20.5 ps of
       83.3 on ``out_clk``
   * - T6
     - Holding only the tie wiring low leaves a used spare flop's scan hop free to run on M6, which a metal-only
       change that keeps M6 to M9 cannot reroute.
     - Minor
     - The spare flops' scan hops are held below M6, besides the tie nets below M4, before the global and detailed
       route.
     - the spare report with ``--expect-no-upper`` in ``make signoff`` (``SPARE_REPORT_EXPECT_NO_UPPER=1``)
     - spare report PASS: 0 of 137 groups with wiring on M6 or above
   * - T7
     - Each byte FIFO has all its pins on one edge, so its gap holds the ``core_clk`` write side and the
       ``out_clk`` read side together.
     - Minor
     - The specification says so, and the floorplan check expects flops of both clocks in each band's east gap.
     - the floorplan check's east-gap items, and sign-off's crossing check
     - floorplan check PASS, crossings pass
   * - T8
     - The locked ``signoff/cabac.limits.toml`` labels its die-area goal as the 2:1 outline.
     - Minor
     - The level has its own locked ``signoff/cabac_tall.limits.toml`` with the same limits and the 1:2 die.
     - the lock check of ``signoff run``
     - lock passes

Power-recovery review
---------------------

The plan's section on the power-recovery revision was reviewed once, from the requirements, that section, the
macro wrappers, the context store, bin queue, byte FIFO, snapshot, above-flag store and coder, the clock-tree
scripts, the flow's dont-use list and the macros' Liberty. The power arithmetic and the enable timing were worked
through the plan. The findings carry the letter P. The results come from the level's sign-off run with
``--record`` on the routed layout of 46cf8a8 (SIGNOFF PASS with 29 checks passed) and its own checks, unless the row
says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - P1
     - The clock-gate wrapper instantiates ``ICGx1``, which the flow bars from resizing, and it gives about 220 ps of
       rise slew at TT into a 25 fF macro clock pin against the 60 ps limit. The tree scripts take every macro
       clock pin off its net before the tree, so with a gate in front they would detach the gate's output, and
       hanging the pin on the tree would bypass the gate.
     - Serious
     - The macro gate is ``cabac_macro_clock_gate``, an ``ICGx8DC`` named in its wrapper. The tree scripts take
       the gate's clock input off the net instead of the pin, hang the gate behind a leaf buffer with the gate
       2 um from its pin, and look up to two levels up the tree for a parent to make up for the gate's delay.
     - ``make flow-macro-clocks`` (slew at TT on every macro clock pin), ``make check-macro-gates`` (each pin on
       a strong gate of its own, nothing else on the gated net), the gating check, and the tree stage's log
     - slew 25.3 to 28.3 ps at TT; MACRO GATES PASS on 38 pins, and the check fails the ECO layout on 38 of 38;
       log: 38 pins taken off by their gates' clock inputs, every group within 10.2 ps of its registers
   * - P2
     - The macro wrappers and the context store have no ``scan_en`` port, so wrapper files alone could only tie
       the test enable low, and the macro clocks in shift would follow enables computed from shifting scan data.
     - Serious
     - The patch ``rtl/power_recovery/rtl.patch`` threads ``scan_en`` from the lane to each macro's gate, so the
       gates open in shift as every other clock gate does. The specification states the shift power (section
       Power-recovery revision, Test mode). The released sources are not touched.
     - sign-off's shift-mode timing, the scan shift simulation on the level's layout, the macro gate check's test
       enable item, and the rebuild of ``cabac`` from the changed tree scripts
     - shift setup +4.425 ns, SCAN SHIFT PASS through 8 chains and 12,007 flops, every gate's test enable reaches
       ``scan_en``; ``cabac``'s routed DEF rebuilt byte for byte
   * - P3
     - The plan assumed that a context read waits for the coder's accept. The exact read enable comes from two
       registers, so no superset is needed.
     - Minor
     - Each gate takes exactly its port's enable, and the macro gate check reports that each gate's enable shares
       the net of its port's enable pin.
     - the gating check (edges against accesses), sign-off's gating setup at SS
     - GATING PASS on 38 pins; worst gate enable setup +220.2 ps at SS
   * - P4
     - The gates' enable checks must hold at FF as well as meet setup at SS, in every mode.
     - Minor
     - Sign-off times them in both modes at every corner, and ``make flow-macro-clocks`` lists each gate's worst
       enable slack.
     - sign-off timing
     - slack check passes in both modes; worst gate enable hold +95.6 ps at FF
   * - P5
     - A rebuilt tree will not reproduce ``cabac_eco``'s mean arrival at the port registers, and ``cu_data`` holds
       only +8.7 ps at FF there.
     - Minor
     - The level keeps the arrival within 10 ps, and the link inputs are padded for hold to 15 ps.
     - the level's clock figures against ``cabac_eco``'s
     - 313.1 ps at SS, against 318.3 ps in ``cabac_eco``'s release 1.3 run and 315.7 ps in ``cabac``; CU inputs'
       hold +15.4 ps
   * - P6
     - At five bins a word the bin buffer's ports are active in about 15% of cycles, not 12%.
     - Minor
     - The plan's estimate is stated as 75 to 78 mW, and the specification gives the measured access rates.
     - the power table by macro type and the gating check's access rates
     - bin buffer ports 14.8% of cycles; the context banks 56.6% (bank A) and 18.4% (bank B), not 38% each; power
       73.74 mW, macros' internal power 16.85 mW against 16.78 mW estimated
   * - P7
     - The check of edges against accesses needs a simulation of the workload of its own.
     - Minor
     - ``make check-gating`` binds a monitor into the macro wrappers and runs the bench's workload run on the
       level's RTL.
     - ``make check-gating-test``, in CI
     - the check fails the released RTL on 38 of 38 pins and the RTL with the snapshot gate held open on exactly
       the 4 snapshot pins

Symmetric-MVD review
--------------------

The plan's section on the functional ECO of symmetric MVD was reviewed once, from the requirements, that section,
the interface's packets and context table, the lane configuration, CU queue, context selector and motion binarizer
RTL, the power-recovery patch, the metal-only change's scripts and configuration, and the sign-off command's notes
on ECOs and on the frozen and equivalence checks. The findings carry the letter E. The results come from the
level's sign-off run with ``--record`` on the layout of the final netlist patch (runs/smvd_eco_signoff.rst) and its
own checks, unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - The slice's new bit belongs behind each lane's settings clock gate, whose new synthesis gives its flop the
       packet's bit as D with the enable in the gate. Hung on an ungated ``core_clk`` leaf, the flop reloads every
       cycle and follows bit 93 of whatever packet stands at the queue head (``merge_idx[0]`` of a CU packet), so a
       regular-merge CU with merge_idx 1 followed by a non-merged PRED_BI CU in a slice that forbids SMVD codes a
       sym_mvd_flag.
     - Serious
     - Each new register is hung on a leaf below the same clock gate that clocks it in the new synthesis, found by
       following that gate's output through the tree, never an ungated or a macro leaf, and is stitched just ahead
       of the nearest flop of that leaf, with that flop's scan enable.
     - the ``mvd_syntax`` case, in which such pairs stand with bit 63 clear and set; sign-off's equivalence check
       on the new flops; the layout stage's log of each flop's leaf and neighbour
     - the level's bench passes 12 of 12 runs; equivalence passes with every register proved; the 8 new flops
       hang on leaves of ``u_settings_gate`` and ``u_active_gate``, each 0.3 to 1.7 um from its neighbour
   * - E2
     - Cut at a name-matched net (the binarizer's ``head_mvds``, the slot mask, the emitted payload), a copied cone
       keeps the old function, and every later difference of the lane shifts. The plan's compare points also left
       out clock-gate enables and macro inputs, and renumbering the mask would change the binarizer's gate enables.
     - Serious
     - The netlist patch cuts only at registers, ports and base nets proved equal, compares every register's next
       state, every clock-gate enable, macro input and output, and proves its own result before it writes it.
       sym_mvd_flag shares slot 23 with cu_affine_type_flag, so the mask and every gate enable stay.
     - the patch's list of changed points; ``make smvd-patch-test`` and ``make smvd-patch-unit-test``, which cut
       at matching net names and must fail the self-check; sign-off's equivalence check
     - 264 changed points, all in the binarizers, no gate enable or macro input among them; both tests fail the
       cuts at matching names, on ``active_mask[23]`` and the small case's flop; equivalence passes
   * - E3
     - If the MVD count follows the packet's bit while the mask follows the coded condition, an affine PRED_BI CU
       with the bit set owes one difference in two packets, the lane stops, and the shared CU link stops once its
       queue fills.
     - Minor
     - One qualified flag, from the slice's bit, a B slice, a non-merged PRED_BI CU that is not affine and bit 63,
       drives the bin, the mask and the count. The interface says that bit 63 is zero where the flag is not coded.
     - the ``mvd_syntax`` and ``short_b`` cases, which set bit 63 on CUs that do not code the flag (370 and 11 of
       them), among them affine PRED_BI CUs and CUs in slices that forbid SMVD
     - the level's bench passes; ``make smvd-cases`` shows every case written with the SMVD bits cleared equal to
       the released bytes
   * - E4
     - A non-merged PRED_BI CU with the flag clear in a slice that allows SMVD codes one more context-coded bin.
     - Minor
     - The bound of 7,000 cycles a CTU stands because the 16,000-bin cap counts that bin.
     - the level's workload run, with SMVD allowed in every slice
     - 5,264 cycles a CTU, against 5,250 in ``cabac_lp``
   * - E5
     - The router moves neighbouring wires and clock trunks when it routes the changed nets, so a path outside the
       changed cones can lose its hold margin and be left unrepaired.
     - Minor
     - After the route the whole block is timed at SS and FF in both modes from sign-off's extraction, every end
       below 50 ps of setup or 10.3 ps of hold is repaired, and the cells that the repair touches are listed.
     - sign-off timing of the level against ``cabac_lp``'s, and ``eco/smvd/slack_moves.py`` on the two runs'
       timing tables
     - on the layouts of the interlock repair: setup +90.1 ps at SS (``cabac_lp`` +89.8 ps, the same ``pin_valid``
       end), hold +7.7 ps at FF (``cabac_lp`` +8.5 ps, the same ``cu_data[37]`` end, which the change does not
       touch; the repair stage read +14.0 ps of hold at FF and mended nothing); changed cones' worst ends +115.7 ps
       setup and +15.0 ps hold
