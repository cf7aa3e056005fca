Design review
=============

The plan of the block was reviewed before design work, against the requirements alone, from three sides:
ordinary operation, limits and mode changes, and budgets. Each finding below stands on a case that fails under the
first plan. Each fix is part of the specification, and each finding is covered by a testbench run, a sign-off
check or a flow step, whose result is entered here once it has run. A later change to the architecture is reviewed
in the same way and added to this table.

The plan was reviewed at three lanes, and it allowed four after the first synthesis. The lane count became 4
(specification, section Lane count), and the findings whose figures depend on it are given here at four lanes.
Findings 1 and 8 change. The others hold at any lane count. The two-lanes-a-row floorplan that four lanes need
(finding 8) has not yet been reviewed against the requirements in the same way.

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
     - slices run (one-row slices of different QP, a B-to-P picture change with full CU queues, a slice that
       starts within a row)
     - pass at four lanes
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
     - not yet run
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
     - not yet run
   * - 10
     - A register file's two clock pins add 50 fF to a flop leaf net, which takes its slew at the typical corner
       to about 89 ps on BUFx8, against the 60 ps allowed.
     - Minor
     - Each macro is connected to the tree after it is built, on a leaf buffer of its own at the level of the flops
       that talk to it.
     - sign-off clocks check
     - not yet run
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
     - not yet run
