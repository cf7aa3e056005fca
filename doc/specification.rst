Specification
=============

Mossbunker-CABAC is the motion-syntax binarizer and CABAC encoder of an 8K60 VVC encoder chip. It follows mode
decision. CU decisions arrive on one link at the west edge, and the residual binarizer's partition, intra and
residual bins arrive already binarized on a second link beside it. The block binarizes the motion syntax of every
CU, inserts those bins into the non-motion bin stream, codes all bins with CABAC and sends the coded bytes of each
substream east on one AXI4-Stream, in a separate clock domain.

The block codes ``LANES`` CTU rows at once in wavefront order, one row in each lane. ``LANES`` is 4. Three lanes
were planned, and the count was raised after the first synthesis because four come nearer the estimated size
(section Lane count). The block is implemented on ASAP7 as one flat level whose top module is ``cabac``, with
about 50,000 placed cells and 22 SRAM macros.

The formats of packets, bin words and the bitstream, the syntax that is coded, the senders' order rules, the reset
behaviour and the outcome wherever two requests meet on one resource are given in the interface specification.
The chip-level view (clocks to supply, port budgets, scan, power pins and hand-off views) is in the integration
notes.

Data flow
---------

::

          cu_*                                                     bin_*           west edge
            |                                                        |
            +------------------- link input stage -------------------+             shared
            |                                                        |
        CU queue                                                 bin queue         in each lane
            |                                                        |
     motion binarizer <--> context selector <--> above-flag store    |
            |                                    (shared)            |
            +----------------------> merge stage <-------------------+
                                          |
                                  arithmetic coder <--> context store
                                          |        <--> snapshot <--> next lane
                                     byte packer
                                          |
                                      byte FIFO                                    core_clk to out_clk
                                          |
                                   output arbiter                                  shared, on out_clk
                                          |
                                        bs_*                                       east edge

Each CU packet, configuration packet and bin word carries its lane number, and the link input stage steers it
into that lane's CU queue or bin queue. In the lane, the motion binarizer pops the CU queue in order and codes
each CU's motion syntax with context increments from the context selector. The merge stage inserts those bins into
the non-motion stream at the CU's marker and hands the arithmetic coder one bin group a cycle. The coder's output
bits become bytes in the byte packer, and 8-byte words enter the lane's byte FIFO. On ``out_clk`` the output
arbiter takes words from the lanes' FIFOs and drives the bitstream port, with ``bs_tid`` naming the lane.

Throughput and clock
--------------------

An 8K picture is 7,680 by 4,320 samples, which is 60 columns and 34 rows of 128x128 CTUs (the last row lies partly
outside the picture). The core clock follows from a budget of 7,000 core cycles a CTU.

========================  ===================================  ==========================
Quantity                  Derivation                           Value
========================  ===================================  ==========================
CTUs a picture            60 x 34                              2,040
CTUs a second             2,040 x 60                           122,400
Core cycles a CTU         budget                               7,000
Core cycles a second      122,400 x 7,000                      856.8 million
Core clock period         1 / 856.8 MHz, rounded down          1,167 ps (856.9 MHz)
Core cycles a picture     2,040 x 7,000                        14.28 million
========================  ===================================  ==========================

Row numbering
~~~~~~~~~~~~~

CTU rows are numbered continuously across pictures from the last reset, and row *r* is coded by lane *r* mod
``LANES``. Because 34 is not a multiple of 4, rows numbered afresh in each picture would give lanes 0 and 1 nine
rows each (540 CTUs) and lanes 2 and 3 eight. At 28,000 cycles a CTU in a lane, lanes 0 and 1 would need 15.12
million cycles a picture against 14.28 million, which is 56.7 pictures a second and 5.9% short. Three lanes fail
in the same way, with 12 rows in lane 0 at 21,000 cycles a CTU. With continuous numbering the extra rows move from
lane to lane, each lane codes 8.5 rows a picture on average, and the wavefront does not drain at the end of a
picture, because the first row of a picture waits only until the earlier rows have passed its column, which is
the CTU above it in the last row of the previous picture when the two pictures have the same width (interface
specification, section Shared resources, CTU interlock).

Lane budget
~~~~~~~~~~~

A lane codes one CTU in every 7,000 x ``LANES`` core cycles on average, which is 28,000 at four lanes. Rate
control holds each CTU to at most 16,000 bins. A lane codes one context-coded bin, one terminate bin or a group of
up to four bypass bins a cycle, so a CTU at the cap needs at most 16,000 coding cycles and 12,000 cycles remain.
The three lanes that were planned left 5,000. The remaining cycles pay for the following.

==================================  ======================================  ==========================================
Cost                                Cycles                                  When
==================================  ======================================  ==========================================
Context initialization              up to 512, one state a cycle            each substream started with ``sync`` = 0
                                    (estimate)
Snapshot copy                       256                                     once a row, after its first CTU, in the
                                                                            lane that copies
Snapshot load                       256                                     each row started with ``sync`` = 1
Merge stage bubbles                 not yet measured                        where a word boundary or marker costs a
                                                                            cycle
Terminate bin and flush             a few                                   each substream end
Output back-pressure                none while ``bs_tready`` is high        while a byte FIFO is full
CTU interlock                       the wavefront start, and one cycle      after each reset, and where a narrower
                                    a CTU for the registered check          picture lets older rows hold newer ones
==================================  ======================================  ==========================================

The copy and the load each take 256 cycles because the snapshot macro moves one 64-bit word a cycle and 512
states of 32 bits fill 256 words.

Throughput figure
~~~~~~~~~~~~~~~~~

The sustained workload run of the testbench prints ``FIGURE cycles_per_ctu N``. *N* is the number of core cycles
from the first accepted input word to the last coded byte, divided by the number of CTUs coded, and the
specification's bound on it is 7,000. The run codes two pictures of 5 rows by 4 columns (40 CTUs), a row count
that is not a multiple of ``LANES``. Each CTU carries 16,000 bins, all context-coded except the bypass bins of the
motion syntax. Both links keep order rule 4, and ``bs_tready`` is always high.

Small pictures weigh the wavefront start, and the split of 10 rows over 4 lanes, far more than an 8K picture
does. In a schedule of the run, each CTU takes *T* cycles in its lane and starts once the lane has finished its
previous CTU and the CTU above has finished. A row that starts a picture first spends 512 cycles on context init,
and any other row waits for the row above to copy its snapshot and then loads it. Each copy and load takes 256
cycles. This schedule gives about 0.33 *T* cycles a CTU (an estimate), so the run meets 7,000 only while a lane
codes a 16,000-bin CTU in about 21,100 cycles or fewer. That leaves about 5,100 cycles a CTU for the other costs in
the table above.

The same schedule for two 8K pictures (68 rows, 17 in each lane) gives 7,023 cycles a CTU at *T* = 28,000, so at
full size the wavefront start and the snapshot stalls cost about 0.3%. A run of three 8K pictures gives 7,144,
because its 102 rows leave two lanes one row more than the others at the end of the run. Sustained coding has no
such end.

Link bandwidth
--------------

Each link moves at most one word a core cycle, and the lanes together take one CTU every 7,000 cycles on average.

Non-motion bin link
   At the cap, 16,000 bins a CTU must arrive in 7,000 words, which is 2.29 bins a word on average. The motion
   bins are made inside the lane, so this bound is conservative. A bin word holds five fields, and each field
   carries one context-coded bin or a group of up to four bypass bins, so a word can carry five context-coded bins
   beside its lane number. At five bins a word the cap takes 3,200 words a CTU, 46% of the link's cycles. CU
   markers, substream starts and terminate bins take fields as well.

CU decision link
   A CTU holds at most 1,024 CUs, of 4x4 samples. The most words a CTU come from 4x4 intra CUs (one CU packet
   each) or from 4x8 and 8x4 inter CUs (a CU packet and one MVD packet each), both 1,024 words. A full set of
   context init packets adds 47 words (512 contexts at 11 a packet) and a slice settings packet one more, so the
   link carries at most about 1,072 words a CTU, 15% of its cycles.

Bitstream
   At one bit a bin, a CTU at the cap gives about 2,000 bytes, which is 245 MB/s for the block (an estimate). The
   port carries 8 bytes an ``out_clk`` cycle, 4.8 GB/s, so the output side is loaded below 6%.

Lane count
----------

The lane count sets most of the block's area. Three lanes were planned, and three or four are allowed after trial
synthesis. The RTL was synthesized at both counts with the SS libraries of every threshold flavour and with every
register kept, and the three-lane netlist was placed. The first four-lane pass later synthesized and placed newer
RTL.

===================================  ===========  =============  ================
Figure                               Three lanes  Four lanes,    Four lanes,
                                                  trial          first pass
===================================  ===========  =============  ================
Cells after synthesis                34,963       45,959         45,059
Cell area after synthesis (um2)      5,189        6,828          6,762
Registers                            9,293        12,142         12,142
SLVT share of cells                  2.4%         2.5%           2.2%
Macros                               17           22             22
Macro footprint (um2)                6,039        7,818          7,818
Cells placed, without taps           36,593                      48,746
Core cycles a CTU in each lane       21,000       28,000         28,000
===================================  ===========  =============  ================

The first two columns come from the same RTL. Placement added 4.7% to the three-lane cell count, which put four
lanes at about 48,100 placed cells (an estimate). Four lanes therefore come nearest the estimate of 50,000, and
``LANES`` is 4. The first four-lane pass placed 48,746 cells. At four lanes the workload run gives 5,250 cycles a
CTU against the bound of 7,000, and the reference model's streaming estimate of the same case is 5,257. The runs
behind these figures are recorded in ``runs/``.

Units
-----

Each lane is one instance of ``cabac_lane``, at ``gen_lanes[L].u_lane``, and contains these units in data-flow
order.

======================  =====================================================================================
Unit                    Function
======================  =====================================================================================
CU queue                Four 128-bit entries in flops. CU, MVD, slice settings and context init packets pass
                        through it in arrival order, so a setting takes effect at the CU where its packet
                        stands.
Lane configuration      Holds the lane's slice settings, and turns each context init entry into a state with
                        the slice QP. The coder writes the states into the context store at the substream
                        start that follows them, after the previous substream's flush. No init table is
                        stored.
Motion binarizer        Codes cu_skip_flag and pred_mode_flag of each CU in a P or B slice, then the merge,
                        affine, MMVD, geometric-partition and MVD syntax of an inter CU, as truncated-Rice,
                        fixed-length and Exp-Golomb bins. Each bin is tagged context-coded, with its context
                        index, or bypass.
Context selector        Derives the context increments that depend on the left and above CUs' skip, intra and
                        affine flags. Left flags and the above flags inside the CTU stay in registers. The above
                        flags at the CTU's top edge come from the shared above-flag store. It also enforces the
                        CTU interlock.
Bin queue               128 bin words in a register-file macro. It delivers one word a cycle, back to back.
Merge stage             Inserts each CU's motion bins at its marker in the non-motion stream and hands the coder
                        one bin group a cycle: one context-coded bin, one terminate bin, or up to four bypass
                        bins. Empty fields cost no cycle.
Arithmetic coder        The bin loop (below), terminate bins, the flush with zero padding, substream starts from
                        the snapshot or from init packets, and the lane's row count.
Context store           Two register-file macros of 256 contexts each, two 32-bit states a word.
Wavefront snapshot      A RAM macro with the 512 states after the row's first CTU, its row tag and complete flag
                        in flops, and the copy engine and load port.
Byte packer             Turns the coder's output bits into bytes, resolves carries over any run of outstanding
                        bytes, and writes 8-byte words with their byte count and end flag.
Byte FIFO               64 words in a two-clock register-file macro. The end flag and byte count of each word
                        stand in a 64-entry flop array indexed by the FIFO's pointers, so one Gray pointer
                        pair crosses the clocks.
======================  =====================================================================================

The shared units sit outside the lanes.

======================  =====================================================================================
Unit                    Function
======================  =====================================================================================
Link input stage        For both links, registers at the pins, a two-entry skid buffer and the lane steering
                        in the next cycle. ``cu_ready`` and ``bin_ready`` come from flops.
Above-flag store        Two RAM macros with 8 flag bits for each 4-sample column across 8,192 samples, and a
                        round-robin arbiter between the lanes.
Output arbiter          On ``out_clk``, round robin by word over the lanes that hold data, with registered
                        AXI4-Stream outputs at the east edge.
Reset control           The reset synchronizers of both domains and the gating of the ready and valid outputs.
======================  =====================================================================================

The bin loop
------------

The range update with renormalization takes one cycle, and so, separately, does the update of each context's
state. Consecutive bins often use the same context, so the state of a context that has just been updated must
reach the next bin without a pass through the macro. The loop is built from these steps, each of which starts and
ends in registers.

======================================  ====================================  ====================================
Step                                    Starts from                           Ends in
======================================  ====================================  ====================================
Context read, two cycles before the     context index register                macro read data
bin is coded
State select                            macro read data, distance 1 and 2     state register
                                        states
Range update with renormalization       state and range registers             range register, decision register
State update                            state register                        updated state register, macro write
Low update, outstanding bits and carry  decision register                     low register, packer input
======================================  ====================================  ====================================

The state register takes, in this order of priority, the state that the previous bin has just updated (distance
1), the state that the bin before it is writing (distance 2), or the macro's read data. The distance-2 path is
needed because that write and the read share an edge, and the macro then returns the stored word. Bypass groups
update the low register only. Because the low register's add and shift start from the registered decision of the
range stage, they are not part of the range loop.

A context state has 32 bits: pStateIdx0 in bits 9:0, pStateIdx1 in bits 23:10, shiftIdx in bits 27:24, and zero
above. Context *c* lives in bank *c*\[8\] (``u_bank_a`` or ``u_bank_b``), word *c*\[7:1\], and half *c*\[0\] (bits
31:0 for an even context). A write updates one half through the write mask. When a bin reads a word that an
earlier bin is writing in the same cycle, the macro model returns the stored word, every bit, so the other half of
the word is always current and forwarding by context index is exact.

The register files return read data 218 ps after the clock edge. That figure comes from a typical-only view and is
derated by 10% at sign-off to 240 ps (an estimate), which still leaves the state select most of the cycle.

Wavefront snapshot
------------------

When a lane has finished the first CTU of row *r*, it copies its 512 context states into its snapshot macro
and tags the snapshot with *r*. The lane of row *r* + 1 loads its contexts from that snapshot before its first CTU,
once the tag reads *r* and the copy is complete. The lane of row *r* + ``LANES`` does not overwrite the snapshot
before the lane of row *r* + 1 has started its row, with or without loading it. A row that starts a slice takes its
states from context init packets instead (``sync`` = 0). Coding in the lane that copies or loads stops for the 256
cycles that the copy or load takes.

A lane does not read the above flags of CTU (*r*, *c*) until every earlier row has passed column *c*: its lane has
written the flags of its CTU *c*, or has ended the row where the row has no CTU *c*. The store holds one set of
flags a column, so this keeps the reads and writes of each column in row order. Between pictures of one width the
wait is on row *r* - 1 alone, since row *r* - 1 waits on the rows before it. After a narrower picture, older and
wider rows that are still being coded hold the wait as well, because their flags would otherwise overwrite those
of a newer row or be overwritten before their own row below had read them. The same wait holds across pictures,
because the first row of a picture overwrites the flags that the last row of the previous picture wrote.

Each lane publishes its position as a row number and a count of finished CTUs in that row. A lane compares its
own position with every other lane's. A lane whose row is earlier must have finished more than *c* CTUs of it,
and a lane that is still *LANES* or more rows behind holds the wait, because it has rows between to code first.
The comparison reaches all four lanes, so its result is registered and a CTU starts one cycle after its wait
ends.

Memories
--------

Every macro stands behind a wrapper module whose macro instance is named ``u_macro``. Sizes are from the macros'
LEF in the ASAP7 platform.

==================  ==================  ============  ========  ======  =========  =========  ====================
Memory              Macro               Size (um)     Per lane  Shared  Each um2   All um2    Clocks
==================  ==================  ============  ========  ======  =========  =========  ====================
Context states A    fakeregfile_128x64  8.36 x 33.6   1                 280.9      1,123.6    core, both ports
Context states B    fakeregfile_128x64  8.36 x 33.6   1                 280.9      1,123.6    core, both ports
Bin buffer          fakeregfile_128x64  8.36 x 33.6   1                 280.9      1,123.6    core, both ports
Wavefront snapshot  fakeram_256x64      16.72 x 42.0  1                 702.2      2,809.0    core
Byte FIFO           fakeregfile_64x64   8.36 x 28.0   1                 234.1      936.3      write core, read out
Above flags         fakeram7_256x32     8.36 x 42.0             2       351.1      702.2      core
Four lanes                                                                         7,818.3
==================  ==================  ============  ========  ======  =========  =========  ====================

Four lanes give 20 lane macros and 2 shared ones, 22 in all, with 7,818 um2 of macro footprint. Synthesis counts
the smaller area of the macros' Liberty views, 7,659 um2. The instance paths of the wrappers are these, with *L*
from 0 to 3.

=====================  ============================================================
Memory                 Wrapper instance (``u_macro`` below it)
=====================  ============================================================
Context states A       ``gen_lanes[L].u_lane.u_context_store.u_bank_a``
Context states B       ``gen_lanes[L].u_lane.u_context_store.u_bank_b``
Bin buffer             ``gen_lanes[L].u_lane.u_bin_queue.u_buffer``
Wavefront snapshot     ``gen_lanes[L].u_lane.u_snapshot.u_store``
Byte FIFO              ``gen_lanes[L].u_lane.u_byte_fifo.u_buffer``
Above flags            ``u_above_store.u_bank0``, ``u_above_store.u_bank1``
=====================  ============================================================

The above-flag store holds 2 x 256 words of 32 bits, which is 2,048 columns of 8 bits, one column for each 4
samples across 8,192 samples. An 8K row of 7,680 samples fits. The CTU column's bit 5 selects the bank.

The kit's simulation models cannot be used, because the register files' models have the wrong ports, the RAM models
OR new data into the word, and fakeram7_256x32 ships an empty one. The project keeps a model for each macro type in
``rtl/models/``. A write replaces the word, or in a register file the bits that its mask selects. A read of a word
that is written at the same edge returns the stored word. While the read enable (register file) or the chip enable
(RAM) is low, the read data holds, and a RAM write leaves it unchanged.

Clocks, resets and modes
------------------------

=============  ===========  =================================================================================
Clock          Period       Domain
=============  ===========  =================================================================================
``core_clk``   1,167 ps     everything except the output side
``out_clk``    1,666 ps     the read side of each byte FIFO, the output arbiter and the bitstream port
=============  ===========  =================================================================================

The two clocks are asynchronous to each other. The only crossings are the byte FIFOs' Gray-coded pointers and the
resets, each through a two-flop synchronizer (``cabac_sync`` or ``cabac_reset_sync``). The end flags and byte
counts are read under the pointers and need no synchronizer.

Each reset pin is caught by a ``cabac_reset_sync`` in each domain, which sets at once and releases on the second
edge, so even a short pulse is seen. The OR of the two in each domain passes through a ``cabac_sync`` to the port
gate of that domain, which therefore closes and opens only on a clock edge. The domain's reset register follows
the port gate one cycle later, and every register of the domain takes its synchronous reset from it at the next
edge. A port thus closes two edges before the logic behind it is reset:

==========================================  ============================================
Edge of the domain's clock after assertion  Event
==========================================  ============================================
1                                           the synchronizer's first stage sees the reset
2, or 3 after a metastable first stage      port gate closes, ready or valid falls
3 or 4                                      the domain's reset register sets
4 or 5                                      every register of the domain is reset
==========================================  ============================================

Without this, a ready that fell at the moment of assertion would reach the sender at any point of its clock
cycle, and some of the sender's flops would see it high and others low. After release the ports stay closed until
both domains have seen both resets released. A reset must stay asserted for 16 ``core_clk`` cycles, so that the
two domains are in reset together and each sees the other's release only after its own entry. The outcome seen at
the ports is stated in the interface specification, section Resets.

ASAP7's scan flop has no asynchronous reset. Only the reset synchronizers therefore use asynchronous-reset flops,
and every other register is reset synchronously or not at all.

======  ============  ==============  =============================================================================
Mode    ``scan_en``   ``test_mode``   Clocks
======  ============  ==============  =============================================================================
func    0             0               ``core_clk`` 1,167 ps, ``out_clk`` 1,666 ps
shift   1             1               10 ns on both clock ports
======  ============  ==============  =============================================================================

Scan is full scan with eight chains. Chains 0 to 6 hold the ``core_clk`` flops and chain 7 the ``out_clk`` flops, so
no chain crosses a clock. Chains 0 to 6 are balanced within 10% of each other, and at four lanes hold 1,604 or
1,605 flops each. Chain 7 holds every ``out_clk`` flop, 776 at four lanes, and is shorter, so the shift time is
set by chains 0 to 6. ``test_mode`` bypasses the reset synchronizers. Clock gates are ICG cells inside ``cabac_clock_gate``, with
their test enable on ``scan_en``. Wide registers loaded by one enable are clocked through such a gate.

Port budgets
------------

Port budgets count from the mean clock arrival at the block's registers. The tightest is the non-motion bin link,
whose 760 ps input delay leaves this much for the path from the pin to the first flop at the slow corner.

============================================================  =======  ============
Item                                                          ps       Basis
============================================================  =======  ============
Core clock period                                             1,167
Input delay of ``bin_*``                                      -760
Setup uncertainty                                             -35
Late derate, 5% of the path below                             -16
Setup of the first flop (SDFHx1, LVT, SS)                     -25      Liberty
Clock insertion difference at the first flop                  -11      estimate
Left from the pin to the first flop, before derating          320      estimate
============================================================  =======  ============

The input delay counts from the clock pin of the register nearest the mean arrival. The insertion difference
covers a port flop clocked earlier than that register, and the 5% early derate on the port flop's clock branch.
It is an estimate until the clock tree is built. The RVT scan flop needs 33 to 40 ps of
setup at the same slews, so the first flops of this link should be LVT, which costs nothing against the SLVT
limit.

The 320 ps pays for the port buffer, the wire from the pin and any hold buffers that the fast corner needs,
since the minimum input delay is 0. The link input stage therefore puts at most one gate in front of its first
flops, which are placed against the west edge, and loads its data flops through a clock gate rather than an enable
multiplexer. The skid buffer and the lane steering follow in the next cycle. ``bin_ready``
is the AND of two flops, its ready register and the port gate. The CU link is built the same way, and the bitstream outputs
come from flops at the east edge.

===========================  =========  ========  =========  =================  =================
Interface                    Clock      Input     Output     Left inside, in    Left inside, out
===========================  =========  ========  =========  =================  =================
CU decision link             core_clk   525 ps    525 ps     544 ps             568 ps
Non-motion bin link          core_clk   760 ps    760 ps     320 ps             344 ps
Bitstream                    out_clk    667 ps    833 ps     870 ps             735 ps
Resets, functional mode      none       async                1,167 ps maximum
Resets, shift mode           none       fixed 1
===========================  =========  ========  =========  =================  =================

The figures inside are estimates, worked out as in the table above. For an output, the flop's clock-to-output time
counts inside the figure. The setup uncertainty is 35 ps on ``core_clk`` and 50 ps on ``out_clk``, and the hold
uncertainty is 8 ps. The test pins have half the clock period outside, and so do all other ports in shift mode.

``core_rst_n`` and ``out_rst_n`` are asynchronous inputs in functional mode. Their paths get no input delay and no
hold check, because they end only at the reset synchronizers' asynchronous set pins. They are bounded instead by a
maximum delay of one core period, 1,167 ps, so that the first synchronizer stage sees an assertion by the next
edge and the ports close after the second or third edge (interface specification, section Resets). In shift mode the tester holds both resets released, so the
shift constraints fix them at 1 by case analysis and time no path from them.

Floorplan
---------

The outline is a 2:1 rectangle with the upstream links on the west short edge. It was sized at the first four-lane
pass from 7,818 um2 of macros, 6,762 um2 of cells from that pass's synthesis and a starting utilization of 53%,
which counts the macros, and it is frozen. The die, not the core, is 2:1, and the core stands 2.16 um inside it on
every side.

::

   core area    = (7,818 + 6,762) / 0.53               = 27,511 um2
   core height  = h, from (2 h + 4.32) h = 27,511       = 116.2 um
   die height   = 116.2 + 4.32, on the 0.27 um row grid = 120.42 um
   die width    = 2 x 120.42                           = 240.84 um
   die area     = 240.84 x 120.42                      = 29,002 um2 (die_area_um2)
   core         = 2.16 to 238.68 by 2.16 to 118.26 um  = 236.52 x 116.10 um
   planned util = (7,818 + 6,762) / 27,460             = 0.531

The frozen outline stands in the flow's settings as ``DIE_AREA`` and ``CORE_AREA``, and the floorplan check fails
when they differ from the layout's.

Data flows west to east. Each macro has its signal pins on one vertical edge on M4, so each macro is mirrored
where needed to face the logic that uses it, and M5 to M7 route over it. The macros stand in one row along the
north core edge and one along the south edge, with 4 um channels on their pin sides, and the logic fills the
middle. Lanes 0 and 1 have their macros in the north row, and lanes 2 and 3 in the south row. Each row runs west
to east as above-flag macro, bin buffers, context pairs, snapshots and byte FIFOs, with the two lanes' macros of
each type side by side. The pin sides alternate along the row, starting with a west-facing above-flag macro, so
every macro stands back to back with one neighbour and every logic gap is faced by two macros.

The floorplan generator places the north row as below. The south row has the same x origins and orientations,
with lanes 2 and 3 and above-flag bank 1. The LEF puts every macro's pins on its west edge, so R0 faces them west
and MY east. The generator starts each origin on a 0.432 um grid, pushes the last macro against the east core edge, and
then moves each macro so that its pin column lies 0.032 um past an M5 track, because pins on a track left the
router 2,114 violations at the west-facing register files. The channels hold no cell rows. Each macro also has a 1.08 um halo on every side, which lies inside its
channel on the pin side and overlaps its neighbour's halo, or the core edge, on its back, so the halos take no
width of their own.

==========================  =====  ======  ========  ==========  ===================  ================
Macro                       Pins   Orient  x (um)    Width (um)  Channel (um)         West of it (um)
==========================  =====  ======  ========  ==========  ===================  ================
Above-flag bank 0           west   R0      20.336    8.36        16.336 to 20.336     14.176, logic
Bin buffer, lane 0          east   MY      28.992    8.36        37.352 to 41.352     0.296
Bin buffer, lane 1          west   R0      58.352    8.36        54.352 to 58.352     13.000, logic
Context bank A, lane 0      east   MY      66.960    8.36        75.320 to 79.320     0.248
Context bank B, lane 0      west   R0      96.800    8.36        92.800 to 96.800     13.480, logic
Context bank A, lane 1      east   MY      105.456   8.36        113.816 to 117.816   0.296
Context bank B, lane 1      west   R0      135.248   8.36        131.248 to 135.248   13.432, logic
Snapshot, lane 0            east   MY      143.896   16.72       160.616 to 164.616   0.288
Snapshot, lane 1            west   R0      181.472   16.72       177.472 to 181.472   12.856, logic
Byte FIFO, lane 0           east   MY      198.336   8.36        206.696 to 210.696   0.144
Byte FIFO, lane 1           west   R0      230.288   8.36        226.288 to 230.288   15.592, logic
==========================  =====  ======  ========  ==========  ===================  ================

Lane 1's byte FIFO ends at 238.648 um, 0.032 um short of the east core edge, and the row adds up to the core
width::

   macros             9 x 8.36 + 2 x 16.72                             = 108.680 um
   channels           11 x 4.0                                         =  44.000 um
   logic gaps         14.176 + 13.000 + 13.480 + 13.432 + 12.856 + 15.592 =  82.536 um
   back to back       2 x 0.296 + 0.248 + 0.288 + 0.144                =   1.272 um
   east end                                                            =   0.032 um
   row                2.16 to 238.68                                   = 236.520 um

Each logic gap must be at least 12.16 um wide, because a shorter row beside a macro gets no taps. With 0.432 um of
grid allowance for each macro, the smallest row that the generator accepts is 108.68 + 44.0 + 11 x 0.432 + 6 x
12.16 = 230.39 um. The gaps hold this logic.

====================  ==========================================  ==========================================
Logic gap (um)        Faced by                                    Logic
====================  ==========================================  ==========================================
14.176, west edge     above-flag bank 0                           link input stage, above-flag store port
13.000                bin buffers of lanes 0 and 1                bin queues of lanes 0 and 1
13.480                context banks A and B of lane 0             bin loop of lane 0
13.432                context banks A and B of lane 1             bin loop of lane 1
12.856                snapshots of lanes 0 and 1                  snapshot copy and load of both lanes
15.592                byte FIFOs of lanes 0 and 1                 write and read sides of both FIFOs
====================  ==========================================  ==========================================

No column holds more than two macros, one in each row, so the core height is not set by macro stacks. The 42 um
macros of the north row stand at y = 76.224 um, which is 118.26 - 42.0 = 76.26 um rounded down to the 0.048 um M4
grid, and those of the south row reach y = 44.16 um. The band between the rows, 32.064 um high, takes the east
pins and the ``out_clk`` strip beside the byte FIFOs.

Each lane's logic is placed in its row's half of the core without a region constraint. The floorplan check
requires at least 90% of each lane's named cells, which are its registers, in that half, and every row in
data-flow order.

.. figure:: images/cabac_plan.png
   :alt: Floorplan of the routed layout with the macros named and the cells coloured by lane and clock domain

   Floorplan of the routed layout, drawn by ``make flow-doc-plan-image`` from the final DEF of ``make flow-final``
   at 2ae6253.

The picture colours each cell by its hierarchy name. Synthesis keeps the names of registers, clock gates and tie
cells only, so the lanes' other logic is grey, together with the link input, the above-flag store and the buffers
that the flow inserts. Fill, decap and tap cells and all wires are left out. The ``out_clk`` domain is the output
arbiter, the read side of each byte FIFO (read pointer, write pointer synchronizer and output slots), the
``out_clk`` half of the reset control and the clock buffers named after ``out_clk``. The layout with its wires is
drawn by ``make flow-doc-image FLOW_STAGE=6_final`` (`routed layout <images/cabac_routed.png>`_).

The three lanes that were planned put lane 0's macros in the north row and lane 2's in the south row, and split
lane 1's between them, 9 macros in the north row and 8 in the south, in a die of 212.22 x 106.11 um. That pairing
left one gap that faced a single macro (lane 1's bin buffer faced the back of its context bank A), so at four lanes
each row held 7 gaps and needed 242.6 um in a 237.1 um core. Narrower gaps would have left rows without taps, so
the pairing was changed instead.

=======  ====================================================  ============
Edge     Ports                                                 Signal pins
=======  ====================================================  ============
West     ``cu_*``, ``bin_*``                                   196
East     ``bs_*``, ``out_clk``, ``out_rst_n``                  79
South    ``core_clk``, ``core_rst_n``, ``scan_en``,            20
         ``test_mode``, ``scan_in``, ``scan_out``
=======  ====================================================  ============

The 196 west pins on the 120.42 um west edge stand about 0.61 um apart, more than ten M4 tracks each.

The ``out_clk`` domain stays in a strip at the east edge, between the byte FIFOs. ``core_clk`` enters on the south
edge, and its tree root sits at the centre of the core. The macros' clock pins (25 fF each) are left off the tree
while it is built and are then connected to it, each macro on a leaf buffer of its own at the level of the flops
that talk to it. A register file's two clock pins on a flop leaf net would take that net's slew at the typical
corner to about 89 ps, against the 60 ps that sign-off allows at ASAP7.

Power
-----

Signals route on M1 to M7, and M8 and M9 carry power only.

==========  ==========  ==========  ========================================================================
Layer       Direction   Pitch (um)  Use
==========  ==========  ==========  ========================================================================
M1, M2      rows        0.27        rails along every cell row
M5          vertical    5.4         straps, which also cross the macros to reach their M4 supply pins
M6          horizontal  5.4         straps
M7          vertical    5.4         straps over each M5 pair that join M6 to M8, since both run horizontally
M8, M9      mesh        10.8        the block's ``VDD`` and ``VSS`` pins, 22 a net on M9
==========  ==========  ==========  ========================================================================

The macros draw most of the current, and the byte FIFOs against the east core edge are the farthest from the pins.
At a mesh pitch of 21.6 um they lay beyond the last M9 strap and their drop reached 4.05%. At 10.8 um a pair of
straps crosses them. With M7 at 10.8 um their current still ran up to 4 um along M6 to an M7 strap, and the drop
was 2.94%. M7 straps over every M5 pair take it straight up, and the drop is 1.89% (runs/ir_grid_trials.rst).

The static drop on each supply net must stay within 3% of the supply at the slow corner, which is 19 mV at
0.63 V. The drop is computed from the sustained workload's activity with 2 mW charged to each SRAM macro, 44 mW for
the 22 macros. The logic is expected to take 40 to 80 mW, an estimate that scales the three-lane plan's 30 to
60 mW by the cell count. At most 28% of the cells may be SLVT.

The kit update that follows sign-off is closed by ECO on the same limits, as described in the integration notes,
section Kit update.

Verification and sign-off
-------------------------

The reference model in ``model/`` is a bit-exact Python model of the lanes. It takes the two links' word streams
and gives each lane's substreams as bytes and the expected output words. The test cases in ``tests/cases/`` are
written by the project's generator, which checks order rules 1 to 3 of the interface specification on each
case that it writes.

The self-checking testbench in ``tb/`` is written from the interface specification. It drives both links from a
case, receives the bitstream with several ``bs_tready`` patterns, and compares each lane's words with the model's.
Its twelve runs are these, named by their arguments.

========================================================  ====================================================================================================
Run                                                       What it shows
========================================================  ====================================================================================================
case=workload,figure,expect_early_init                    Sustained throughput, the ``cycles_per_ctu`` figure, the activity for power, and init packets taken before the previous substream ends
case=cu_layout,cu_gaps=60,expect_late_init                Skip, intra and affine CUs across CTU row and column boundaries, with neighbours available and not, and a start that arrives before its init packets
case=slices,...,cu_gaps=60,expect_late_init,seed=2        One-row slices of different QP, a B-to-P picture change that meets full CU queues, slices that start within a row, with the CU link held back, and in every lane a last word that waits in a full byte FIFO under sparse ``bs_tready``
case=snapshot                                             A cheap last CTU and an expensive first CTU two rows down
case=random_order,gaps=30,ready=random,seed=3             Lanes in long bursts, random gaps and a progress watchdog
case=shared_word                                          Alternating contexts of one context word, and distance-1 and distance-2 reuse
case=mvd_syntax,ready=stall,seed=4                        Every branch of the motion syntax in I, P and B slices, under output stalls
case=short_a,reset=core,then=short_b,seed=5               ``core_rst_n`` alone in mid-traffic, the ports closing on their own clock edges, an access in the first cycle after release
case=short_a,reset=out,then=short_b,seed=6                ``out_rst_n`` alone in mid-traffic, the ports closing on their own clock edges, an access in the first cycle after release
case=workload,ready=stall,...,seed=7                      Long ``bs_tready`` stalls that fill every byte FIFO (the first 1,200 words)
case=short_a,reset=core,...,seed=9                        ``core_rst_n`` alone with output stalled, so words wait in the byte FIFOs
case=short_a,reset=out,...,seed=8                         ``out_rst_n`` alone with random output readiness and input gaps
========================================================  ====================================================================================================

``make bench`` adds a thirteenth run, ``case=row_wrap``, which codes rows 0 to 4,111 in pictures one or two CTUs
wide and so crosses the 4,096-row wrap of the row number in every lane. Sign-off's bench takes at most twelve
runs, so sign-off does not run it.

Sign-off is the ``signoff`` command with ``signoff/cabac.toml``, which includes the locked
``signoff/cabac.limits.toml``. Besides the command's checks, the project's scripts cover a scan shift
simulation through every chain, a short four-state simulation in which no control output is unknown after reset,
and the floorplan and scan targets that the command does not measure. The block is one flat level, so no timing
across a hierarchy is needed. What is not met yet stands in ``signoff/pending`` with its figure.

``make ci`` runs on each change that lands and aims at 20 minutes. It runs, in this order:

#. the reference model's tests,
#. ``signoff run signoff/cabac.toml --only lock,design,bench,coverage,mutants``,
#. the flow through detailed placement, which fails on an unconstrained endpoint, a constraint that matches
   nothing, an illegal macro or an unconnected supply,
#. the equivalence check of that flow's last netlist against the RTL,
#. ``signoff run --early`` on the placed design,
#. the floorplan check, which holds the placed design and the flow's settings to the utilization, keep-outs, pin
   sides, macro orientation, scan chains and routing layers above,
#. the project's own checks on their broken inputs (``tests/cases``) and the late synchronizer runs,
#. the speed grade's description and bench, its flow through placement with its early run, floorplan check and
   barred-master count,
#. the metal-only change's patches, model tests and cases, its description and bench, and the patched RTL on the
   released cases (section Metal-only change),
#. the tall outline's lock and description, its flow through placement, its floorplan check and its pin order
   (section Derivative in a tall outline).

``make signoff`` rebuilds the block from a clean checkout to GDS and runs the command and the project's scripts
(the scan shift simulation of the routed netlist, the four-state reset check and the floorplan check). It then
runs the kit-update ECO on that layout, the command with ``signoff/cabac_eco.toml`` and the ECO's own checks
(integration notes, section Kit update), then the speed grade, the metal-only change on the speed grade's
routed database and the tall outline, each with its own configuration and checks. It runs outside CI. The block is signed off when one such run
ends with SIGNOFF PASS and those scripts pass, which was first the case at fe68c48. The runs made so far, with their
figures, are listed in ``runs/``.

Late synchronizers
~~~~~~~~~~~~~~~~~~

A zero-delay simulation never makes a synchronizer metastable, so the runs above never see a port that closes after
the third edge or a Gray pointer that arrives a cycle late. ``tb/cabac_late_sync.sv`` models both. It is bound into
every ``cabac_sync`` and ``cabac_reset_sync`` instance, and neither synthesis nor sign-off reads it. With
``+late_sync=P`` it forces each first stage to a copy that keeps a changed bit at its old value for one more edge of
the destination clock, with a probability of *P* percent. A reset synchronizer can be late only at its release. The
draws come from the run's ``+seed`` and the instance path, so a run repeats exactly.

Only the bits of the input's latest change can be late, because only those can still be settling at the edge. A
Gray pointer that moved twice between two edges therefore arrives one step behind, and never as a code that it did
not hold.

At the end of each run the model prints its counts after the verdict:

* late closes, where a port gate stays open for one more edge and closes after the third,
* late pointer bits, each a byte FIFO pointer bit held for one more edge,
* other late changes: a port gate that opens late, a running flag, or a reset synchronizer's release.

A run with no late close or no late pointer bit fails, because it then shows nothing that the zero-delay runs do
not. Apart from that, the runs are held to the same checks as every run, including the byte-for-byte comparison and
the bounds of the interface specification, section Resets: each port closed from the fourth edge after assertion,
and a word offered at release taken within 20 ``core_clk`` cycles of the later release.

``make bench`` runs the two workload runs and the four reset runs with the model at 75% after the twelve runs
above, and ``make bench-4state`` does the same in the four-state simulator. They are not in ``design.json``, since
sign-off's bench takes at most twelve runs, must not reach inside the design, and is also run on netlists, which have
no synchronizer instances to bind to. At 50% the ``out_rst_n`` run with seed 6 drew no late close, so 75% is used.
You can run them alone with ``make bench-late-sync``, and ``make bench-late-sync-fault`` builds the model in with the
option off and passes only if every run fails its count check.

The runs at 640021e gave these counts in Verilator. The closing edge of a port is the last edge of the mid-traffic
reset at which it was high, for ``cu_ready``, ``bin_ready`` and ``bs_tvalid`` in that order. A port that was already
low, because of back-pressure or an empty FIFO, shows an earlier edge or none. The first access is counted in core
cycles after the power-up release, then after the mid-traffic release.

==========================  ======  =============  ======  ==============  ============
Run                         Late    Late pointer   Other   Closing edges   First access
                            closes  bits           late
==========================  ======  =============  ======  ==============  ============
workload                    1       11,868         8                       15
workload, stalls, seed=7    2       2,094          4                       16
reset=core, seed=5          3       91             14      2, 2, 1         17, 15
reset=out, seed=6           2       96             13      3, 3, 2         17, 14
reset=core, stalls, seed=9  4       86             9       3, 3, 3         15, 13
reset=out, seed=8           3       64             11      2, 3, none      17, 15
==========================  ======  =============  ======  ==============  ============

The zero-delay runs take the first word 11 to 13 cycles after a release, and the workload run's ``cycles_per_ctu``
stays at 5,250. The four-state simulator gave the same late closes, 0 to 22 more late pointer bits and up to 3 fewer
other late changes. There, pointer bits also change from an unknown value at power-up, which adds draws (17 to 21
late bits in each run but the first) and moves the later ones.

With every change late (``make bench-late-sync BENCH_LATE_SYNC_PERCENT=100``) the six runs pass as well, at
640021e, with the first word taken at most 17 cycles after a release and ``cycles_per_ctu`` at 5,251.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 9ebe979, the last commit that changed ``rtl/``. Its synthesis gives 45,208 cells, it
passes every bench run, coverage and mutants, and the routed layout built from it passes the sign-off RTL check
(38,830 compare points, 136 of them on 20,000 random cycles) with four whole units of each lane set apart under
``[[retimed]]``. After the freeze, an RTL change needs a reason from a report, a review or a failing test, and that
reason goes into its commit message.

One change followed. Commit edda3cf synchronizes the reset assertion to close the ports on their own clock edge,
for finding 21 of the design review. Its synthesis gives 45,144 cells. The routed layout built from it passed the
whole sign-off at fe68c48, with the RTL check and the equivalence check among the rest.

The RTL check now sets apart only the 16 MVD sign registers (``next_sign`` and ``current_sign`` of each lane).
Synthesis keeps them as written, but the check reads these one-bit unpacked arrays with element 0 on the top bit,
while the netlist names element 0 ``[0]``, so it would pair the x and y signs crosswise. With that entry the check
proves all 12,019 registers of the rebuilt layout, and nothing rests on random cycles (``runs/``, the record of the
RTL check on the sign registers).

Speed grade budgets
-------------------

The speed grade ``cabac_1ghz`` runs ``core_clk`` at 1,000 ps on the updated kit. ``out_clk`` keeps its 1,666 ps
period and the bitstream keeps its budgets, so only the core clock's loops and the two upstream links are derived
again here. The figures measured come from the released ECO layout timed at 1,000 ps with the updated extraction,
SS for setup and FF for hold, by ``make speed-grade-timing`` at commit 0e112f1 (``runs/``, the record of the
released layout at 1 GHz).

The two single-cycle loops of the bin loop keep their structure. Each starts and ends in registers, so it gets the
whole period less the uncertainty and the flop's setup.

==============================================  ============  ===========  ===========================
Item                                            857 MHz (ps)  1 GHz (ps)   Basis
==============================================  ============  ===========  ===========================
Core clock period                               1,167         1,000
Setup uncertainty                               -35           -35
Setup of the capturing flop                     -25           -25          Liberty, about
Left for each loop, before derating             1,107         940
Register file clock-to-output, derated 10%      240           240          estimate, typical view
Left for the state select after the read        867           700
==============================================  ============  ===========  ===========================

On the released layout the context state update, with the state read's bank select, misses 1,000 ps by up to
45.8 ps, and the range update with renormalization, counting the low update into the byte packer, by up to
40.9 ps. Both loops therefore need about 50 ps from the implementation (threshold mix, placement and repair)
before an RTL change is considered.

The link budgets stay in picoseconds, because the neighbours' wires do not get faster with the clock. Inside the
block an input is left the period less the input delay, the uncertainty, the flop's setup and the clock
arrival difference at the port register, divided by 1.05 for the late derate. An output is left the same without
the setup.

======================  =========  =========  ==============  ==============  ==============
Interface               Input      Output     In, 857 MHz     In, 1 GHz       Out, 1 GHz
======================  =========  =========  ==============  ==============  ==============
Non-motion bin link     760 ps     760 ps     320 ps          161 ps          185 ps
CU decision link        525 ps     525 ps     544 ps          385 ps          409 ps
======================  =========  =========  ==============  ==============  ==============

These use 11 ps of clock arrival difference. As timed on the released layout, the reference register's late
arrival leads the bin port registers' early arrival by 54 ps at SS, and the register that drives ``bin_ready``
arrives 63 ps after the reference, because no reconvergence credit is given between a port's reference pin and its
register and the 5% derates act on the whole tree. The estimate is therefore short by more than 40 ps at both ends
of the link. The released bin input path takes 192 ps from the pin to its port register (about 34 ps of input
buffer and 157 ps of five hold buffers) against 161 ps, and misses by 63.5 ps. The CU link meets with 169 ps left.

The speed grade must therefore keep the hold delay on the bin inputs small. The minimum input delay is 0 ps, and at
FF the port registers are clocked after the reference, so each bin input needs some delay for hold.

Port register window
~~~~~~~~~~~~~~~~~~~~

Both ends of a link input's window are set by the same path, from the pin to its port register. With ``d`` the
path's delay, the register's clock arrival counted from the reference register's and both taken with their 5%
derates, the path must meet these two bounds.

=======================  ==========================================================  =========================
Check                    Bound on ``d``                                              Bin inputs, signed off
=======================  ==========================================================  =========================
Setup at SS              at most 1,000 - 760 - 35 - setup + arrival, in ps           137.8 ps left, 129.3 used
Hold at FF               at least arrival + 8 + hold, in ps                          met by 10.6 ps
=======================  ==========================================================  =========================

On the signed-off layout the bin port registers are clocked 48.8 ps before the reference at SS, with 18.4 ps of
setup, which leaves 137.8 ps. At FF they are clocked after it, as the CU port registers are (20.7 ps at
``cu_data[63]``). Every picosecond of hold delay added at FF costs about 1.65 ps at SS in SLVT buffers and 1.9 ps
in RVT buffers, so the layout flow pads the link inputs for hold with SLVT buffers alone, to 8 ps at global route
(``flow/port_hold.tcl``). The worst bin input then carries its input buffer, its gate and four SLVT hold buffers,
129.3 ps at SS, and meets setup by 8.4 ps. The CU inputs have 385 ps, so their window binds only at FF, where the
worst meets hold by 6.7 ps with no pad. These figures come from the sign-off run of the speed grade at 88225b5.

Floorplan and cells
~~~~~~~~~~~~~~~~~~~

The speed grade keeps the outline, floorplan, power grid and macro placement of ``cabac``, and its 295 signal pins
are fixed where the routed layout of ``cabac`` has them (``flow/cabac_pins.tcl``, written by
``make flow-pin-copy``). Synthesis at 1,000 ps gives 44,919 cells of 6,769 um2 with the macros' 7,659 um2, so the
fixed core of 27,460 um2 starts at 0.531 utilization. Placement may reach the density of 0.65, and release 1.0 grew
by 30% of its synthesized cell area from synthesis to its routed layout (scan, sizing, hold and repair buffers,
clock tree and taps), which takes 0.083 of the core from a start of 0.56. The floorplan check therefore holds the
speed grade's starting utilization to 0.56, the placement density less 0.09.

Every step that picks a cell master bars the kit update's banned masters and the project's own list, and the flow
counts barred instances in every saved stage (``make check-barred-stages``). Hold is repaired to 12 ps at global
route, 6 ps for the top's flat timing and 6 ps that global-route estimates read better than extraction on the
release layout (``runs/``, the record of the hold margin difference).

Spare cells
~~~~~~~~~~~

From release 1.2 the speed grade carries spare cells, so that a late functional change can be taken in metal
alone. The scheme is generic. It is derived from what a change of the motion syntax usually needs, and no end of
the layout is given slack for any particular change.

A typical change of the syntax adds a setting or a state bit and a few terms of decode. A register needs an enable
in logic, because a spare flop hangs on an ungated leaf of the clock tree, which takes a two-input gate, an AOI21
and an inverter. A decode term takes a NAND2 or NOR2 with an inverter, a mask takes an AOI21 or OAI21, and a count
or a parity takes an XOR2. Buffers mend a long hop. Each group therefore holds these cells, all RVT at unit drive,
which neither the kit update nor the project's list bars.

===========  ===================  =====  ==========================================
Role         Master               Count  Use
===========  ===================  =====  ==========================================
``inv``      INVx1_ASAP7_75t_R    2      inversions, the enable's output
``nand2``    NAND2x1_ASAP7_75t_R  1      decode
``nor2``     NOR2x1_ASAP7_75t_R   1      decode, the enable's hold term
``aoi21``    AOI21x1_ASAP7_75t_R  1      enable multiplexer, masks
``oai21``    OAI21x1_ASAP7_75t_R  1      masks
``xor2``     XOR2x1_ASAP7_75t_R   1      counts and parity
``buf``      BUFx2_ASAP7_75t_R    2      long hops
``ff``       SDFHx1_ASAP7_75t_R   1      a setting or state bit
``tie``      TIELOx1_ASAP7_75t_R  1      holds every input of the group low
===========  ===================  =====  ==========================================

A group stands in every tile of 20 um by about 20 um of the core, at the free point nearest the tile's center on a
grid of five by five, and a tile that lies under the macros and their halo gets none. Over each lane's motion
binarizer and configuration, the middle 80% of their registers in x and in y, the tiles are 10 um. Every point of
the core is then within about 14 um of a group, and every point of the motion logic within about 7 um. A
change of one lane needs about nine gates and a flop, so it finds them in the two or three groups nearest to it
(design review, finding M2).

===================================  ===========  =====================================================
Item                                 Value        Basis
===================================  ===========  =====================================================
Groups over the whole core           66           72 tiles of 20 um, six under the macros
Groups over the lanes' motion logic  6, 9, 8, 10  10 um tiles over lanes 0 to 3
Spare cells                          990          99 groups of nine gates and a flop
Tie cells                            99           one a group
Area                                 121.2 um2    0.44% of the core
Starting utilization                 0.536        0.532 without spares, against the bound of 0.56
===================================  ===========  =====================================================

The gates are created after global placement, at their tile, with their inputs tied low, their outputs open and
dont_touch set, and detailed placement legalizes them. The flops are created before the scan stitch, with their
clock on ``core_clk``, their scan enable on ``scan_en`` and their data input tied, and are left free. The stitch
then puts each in its region's chain, and the tree builder hangs each on an ungated leaf. Because the project's
list bars scan flops from synthesis only, the spare flops are placed by name, as the scan swap's flops are
(``flow/spare_cells.tcl``). The floorplan check counts the spares in the starting utilization.

Metal-only change
-----------------

The level ``cabac_1ghz_metal_eco`` takes one functional change in metal alone, on the routed layout of
``cabac_1ghz``. It adds ``mvd_l1_zero_flag``, bit 94 of the slice settings packet (interface specification, section
Slice settings), which low-delay B configurations set. The released levels keep their RTL, model, cases and
testbench as they are and ignore the bit.

Each lane's configuration holds the flag in one more settings register, which is loaded with the other settings
whenever the lane takes a slice settings packet, at a substream start or at a CU marker. Like the other settings
registers it has no reset, and every lane receives a slice settings packet after a reset before its first CU.
The motion binarizer reads it in two places. The MVD count of a CU tells the lane how many MVD packets follow the
CU packet, and the list 1 MVD slot of a PRED_BI CU holds the differences that it codes after ref_idx_l1. While the
flag is set, a non-merged PRED_BI CU counts *n* = *c* differences (*c* control points, 1 to 3), which arrive in one
MVD packet, and its list 1 slot is empty. ref_idx_l1 and mvp_l1_flag are still coded, and every other CU is coded
as before. A CU must be counted and coded with the flag of the settings that its own marker takes, including a
settings packet right ahead of its CU packet, and never with that of a settings packet queued behind it.

The change to the model and the cases is a pair of patches in ``eco/metal/``, which make applies to a copy under
``build/metal_eco/src``. The flag's cases go into copies of four existing case folders, so the twelve bench runs
stay as they are.

================================  ===================================================================================
Command                           Result
================================  ===================================================================================
``make metal-eco-model``          Copies ``model/`` and applies ``model.patch`` and ``cases.patch``, and stops on a
                                  reject, an offset or fuzz
``make metal-eco-cases``          Writes the flag's cases into copies of their folders beside copies of all the
                                  others, writes every case again with the flag clear, and requires the released
                                  bytes from that and from every folder without the flag's cases
``make metal-eco-cases-test``     Plants three faults in copies of those folders and requires the comparison to
                                  report each
``make metal-eco-model-test``     Runs the patched model's tests over the patched folders
``make metal-eco-bench-release``  Runs the released RTL on the patched folders, where every run of a folder with the
                                  flag's cases must fail and every other run must pass
================================  ===================================================================================

==============  =====================================================================================================
Folder          Flag's cases
==============  =====================================================================================================
``mvd_syntax``  Set in the first two B slices, the P slice and the last B slice, which code PRED_L0, PRED_L1 and
                PRED_BI with 1, 2 and 3 control points and every merge type with it. A settings packet right ahead
                of a PRED_BI CU sets it in lane 2 (row 2) and clears it in lanes 2 and 3 (rows 14 and 15). The third
                B slice and the slice of bursts keep it clear.
``slices``      Set in the B rows of lanes 0 and 2 and in the P rows of lanes 1 and 3, so that every lane's flag
                changes at the picture change while the B row's last PRED_BI CU is still queued.
``short_a``     Set in every lane, so that the reset runs reset the block with the flag set.
``short_b``     Clear in lanes 0 and 1 and set in lanes 2 and 3, so that the first PRED_BI CUs after the reset are
                coded with the flag cleared (lane 1) and set (lane 3).
==============  =====================================================================================================

Gate-level patch
~~~~~~~~~~~~~~~~

The RTL change (``eco/metal/rtl.patch``) adds the settings register ``mvd_l1_zero`` to each lane's configuration
and two terms to the binarizer. The MVD count doubles the control points of a PRED_BI CU only while the flag is
clear, and the list 1 MVD slot of such a CU is cleared as it loads while the flag is set. The layout takes the same
change on the spare cells of ``cabac_1ghz`` in each lane. No cell is added, moved or resized.

=============  ====================  ====================================================================
Net            Spare                 Function
=============  ====================  ====================================================================
flag           ``ff``                the register, on an ungated leaf, so that its output QN is the flag
                                     inverted
hold           ``nor2``              the flag while no settings packet is taken
next_n         ``aoi21``             the register's next state inverted: bit 94 when a packet is taken,
                                     else the flag
next           ``inv``               the register's data input
bi_kept_n      ``nand2``             PRED_BI and not the flag, inverted
bi_kept        ``inv``               PRED_BI and not the flag, for the MVD count
keep_n         ``nand2``             a PRED_BI CU loads, inverted
mask_n         ``oai21``             the list 1 MVD slot's next state inverted, cleared while the flag is set
mask           ``inv``               the slot register's data input
=============  ====================  ====================================================================

The patch points are found in the routed netlist by function, since synthesis keeps the names of registers alone
(``eco/metal/patch_points.py``). Random states of every register are simulated through the netlist, and a net is
taken as the settings bit, the PRED_BI decode or the load of a CU when its value matches that of the RTL on
2,048 patterns. The MVD count reads the decode through a few gate inputs. Those whose fan-out reaches the three
``mvds_owed`` registers alone are moved to the changed decode, and the script checks the cut by simulating the
count with the flag set and clear against the count with bit 77 of every queue entry cleared. The enable of the
flag and the slot come from nets that the layout already has (the settings clock gate's enable, the bit 94 of the
head word and the enable of the CU load's clock gate).

Each group's spares are wired where the nets they join are nearest, and a tap or a spare group whose wires reach
above the change's top layer in the base is passed over. The changed nets are routed in a session of their own on
M2 to M6, with every other net held as special wiring, and their wiring is spliced into the patched DEF (design
review, finding M1), so the change keeps M7 to M9. The top layer was M5 until the speed grade's layout of the
interlock repair routed every copy of the take strobe that lanes 0 and 3 tap on M6. A net that only loses pins and
reaches above the top layer keeps the base's wires that still join its other pins (``eco/metal/prune_def.py``);
on that layout no net needs it. The setup slack of every end and net that the patch reaches was read in the base's
sign-off timing before the patch was written. On the layouts of the interlock repair the least was 46.4 ps at SS,
at lane 2's take strobe, against about 100 ps for two spare stages with 20 um hops (design review, finding M2), and
the change still met timing with +9.5 ps at SS.

Checks of the change
~~~~~~~~~~~~~~~~~~~~

Besides its sign-off configuration, ``signoff/cabac_1ghz_metal_eco.toml``, the level has the project's own checks,
which ``make signoff-metal-eco-checks`` runs on its layout in ``build/cabac_1ghz_metal_eco``. They use the speed
grade's settings, because the change keeps the speed grade's floorplan, chains and cells.

==============================  ======================================================================================
Check                           What must hold
==============================  ======================================================================================
Scan shift                      Every chain of the change's netlist shifts, the used spare flops among its flops
Design file                     ``design_cabac_1ghz_metal_eco.json`` lists the patched copy of every RTL file, and the
                                copy holds the flag's settings register
Four-state reset                No control output is unknown after reset in the patched RTL
Banned cells                    No banned instance in the netlist or the DEF
Floorplan check                 The floorplan and scan targets, with the speed grade's starting-utilization bound,
                                which counts the spares
Spare report                    No spare is used with an input still tied or its output open, or wired to no lane's
                                change, and no cell is added, removed, moved or resized against the base
==============================  ======================================================================================

The spare report also lists the layers whose wiring changed and the spares used by type and lane, and the speed
grade's own checks run it on the base alone, which gives the placed cells as logic and spares apart. Before the
patch is written, ``make metal-eco-candidates`` reads the setup slack of every end and net that the change reaches
from the speed grade's sign-off extraction. Under ``make signoff`` it reads that run's extraction, and a missing
extraction fails it.

Plain random states seldom put a PRED_BI AMVP CU of a B slice at the head of a lane's queue, so the flag would
change the MVD count in hardly any of them, and the simulation of the cut (section Gate-level patch) would pass any
cut. Half of its 2,048 states therefore hold such a CU in every queue entry, and the check fails if the flag changes
the count in none of them.

Each check above that the project wrote for this level is shown failing on a bad input. The scan shift and
four-state checks have their own broken cases (``make scan-shift-fault``, ``make four-state-fault``).

======================================  ==============================================================================
Command                                 Bad input
======================================  ==============================================================================
``make spare-report-test``              ``tests/cases/spare_report_bad`` (Test cases, section Broken inputs of the
                                        project's checks)
``make check-floorplan-spares-test``    ``tests/cases/floorplan_spares_bad``, whose spares take a plan over the
                                        level's bound
``make metal-eco-design-check-test``    The speed grade's design file, which lists the released RTL, and a copy of
                                        the patched RTL without the flag's settings register
``make metal-eco-points-test``          The base's routed netlist, with one load left out of lane 0's cut. It needs
                                        the routed speed grade, so it runs in ``make signoff`` and not in CI.
``make metal-eco-prune-test``           A copy of the patched DEF whose pruned nets lost their M6 wires, so that the
                                        wires left do not join their pins. It runs in ``make signoff`` as well.
``make metal-eco-splice-test``          A copy of the route's DEF in which the first changed net has no wiring. It
                                        runs in ``make signoff`` as well.
======================================  ==============================================================================

``make metal-eco-views`` writes and checks the change's hand-off views in ``build/views_metal_eco`` from its own
database, with the updated extraction rules and the speed grade's functional constraints, and ``make views`` makes
them after those of the other three levels.

Derivative in a tall outline
----------------------------

The level ``cabac_tall`` is the 857 MHz design of ``cabac`` for a chip floorplan whose slot for the block is tall.
It has the same RTL (``design.json``), clocks, modes and port budgets in a 1:2 outline, half as wide as it is tall.
Both upstream links enter on the west long edge, and the bitstream, ``out_clk`` and ``out_rst_n`` leave on the east
long edge. The core clock, its reset and the test ports stay on the south edge, which is now a short one. The level
is synthesized on the updated kit, with its banned masters barred at every step and its extraction rules in every
corner, as the speed grade is, and it carries the spare scheme of the speed grade (section Spare cells) from the
start. Its settings are ``flow/cabac_tall.mk``, which takes the updated kit's settings from ``flow/updated_kit.mk``
as the speed grade does, and its floorplan is written by ``flow/floorplan.py --arrangement bands``. The released
levels stay as they are.

Outline
~~~~~~~

The die is the 2:1 die turned, and the core stands 2.16 um inside it on every side, as in ``cabac``. The starting
utilization is the outcome of that die and not a target. The cell area is that of the level's own synthesis
(45,140 cells) and the spares are those of the scheme below.

::

   die            = 120.42 x 240.84 um                          = 29,002 um2 (die_area_um2)
   core           = 2.16 to 118.26 by 2.16 to 238.68 um         = 116.10 x 236.52 um = 27,460 um2
   planned util   = (6,771.9 + 7,818.3) / 27,460                = 0.531
   with spares    = (6,771.9 + 7,818.3 + 167.8) / 27,460        = 0.537
   bound          = PLACE_DENSITY 0.65 - 0.09                   = 0.560

The die area is the goal on ``die_area_um2`` in the level's own locked limits, ``signoff/cabac_tall.limits.toml``,
whose other limits are those of ``cabac``. The bound takes the same 0.09 from the placement density as the speed
grade (section Floorplan and cells), because the level holds the same synthesized cell area in a core of the same
area.

Floorplan
~~~~~~~~~

The two-row floorplan of ``cabac`` does not carry over. A macro cannot be turned, because its signal pins stand on
one vertical edge on M4. A row of ``cabac`` stood along the long edge would need 42.0 + 6 x 33.6 + 2 x 42.0 + 2 x
28.0 = 383.6 um of macro height alone, against a core 236.52 um high, and across the short edge it needs at least
230.39 um against 116.10 um. The four lanes are therefore stacked as bands from north to south, each 236.52 / 4 =
59.13 um high, and each lane's five macros stand in one row across its band in data-flow order. The tallest macro
of a row is 42.0 um, so every band keeps at least 17.13 um of its height north or south of its row for cells,
less where an above-flag column crosses it.

============  ===================  =====================================================
Band          y (um)               Row of macros
============  ===================  =====================================================
Lane 0        179.55 to 238.68     on the north core edge
Lane 1        120.42 to 179.55     on the band's north edge
Lane 2        61.29 to 120.42      on the band's south edge
Lane 3        2.16 to 61.29        on the south core edge
============  ===================  =====================================================

Every lane has the same row. The LEF puts every macro's pins on its west edge, so R0 faces them west and MY east.

=======================  ==================  =======  ========  =====================================================
Macro                    Master              Faces    x (um)    Logic that it faces
=======================  ==================  =======  ========  =====================================================
Bin buffer               fakeregfile_128x64  west     22.064    west gap: the lane's bin queue
Context bank A           fakeregfile_128x64  east     30.672    bin loop gap, back to back with the bin buffer
Context bank B           fakeregfile_128x64  west     61.808    bin loop gap
Snapshot                 fakeram_256x64      east     70.456    snapshot gap, back to back with bank B
Byte FIFO                fakeregfile_64x64   west     109.760   snapshot gap, with its back on the east core edge
=======================  ==================  =======  ========  =====================================================

A logic gap must be at least 12.16 um wide (section Floorplan), and the generator allows 0.432 um of grid for each
macro. With the byte FIFO facing west, a row has three gaps, and it needs::

   macros             4 x 8.36 + 16.72                = 50.16 um
   channels           5 x 4.0                         = 20.00 um
   logic gaps         3 x 12.16                       = 36.48 um
   grid allowance     5 x 0.432                       =  2.16 um
   row                                                = 108.80 um of the core's 116.10 um

A byte FIFO facing an ``out_clk`` strip at the east edge would add a fourth gap, 120.96 um in all, which does not fit
(design review, finding T1). The 7.30 um left over go to the gaps in the weights 3, 2 and 1, west to east.

=================  ===========  =============  ===============
Logic gap          Weight       Planned (um)   In layout (um)
=================  ===========  =============  ===============
West gap           3            15.81          15.90
Bin loop gap       2            14.59          14.78
Snapshot gap       1            13.38          14.58
=================  ===========  =============  ===============

The layout's gaps are measured by the floorplan check on the final DEF. They are wider than planned, because each
origin starts on the 0.432 um grid and its pin column is then moved off the M5 tracks as in ``cabac``, and the byte
FIFO is pushed against the east core edge, which widens the snapshot gap most.

The west gap holds the link input stage against the west pins and the lane's bin queue. The snapshot gap holds the
snapshot copy and load and both sides of the byte FIFO. Each byte FIFO has all its pins on one edge, so this gap
holds the FIFO's ``core_clk`` write side and its ``out_clk`` read side together. The output arbiter stands at the
middle of the east edge, beside the FIFOs' backs, where the bitstream pins are.

Above-flag columns
~~~~~~~~~~~~~~~~~~

A sixth macro does not fit in a row, and two macros cannot stand one above the other inside a 59.13 um band. The two
above-flag macros (fakeram7_256x32, 8.36 x 42.0 um) therefore stand in columns across the boundary between the two
middle bands, both with their origin at y = 99.408 um.

===================  ========  =======  ===========================================
Macro                x (um)    Faces    Column
===================  ========  =======  ===========================================
Above-flag bank 0    22.064    west     between the bin buffers of lanes 1 and 2
Above-flag bank 1    30.672    east     between the context banks A of lanes 1 and 2
===================  ========  =======  ===========================================

Lanes 1 and 2 keep their rows at the outer edges of their bands, so each column holds::

   macros             33.6 + 42.0 + 33.6              = 109.20 um
   halo gaps          3 x 2.16                        =   6.48 um
   column                                             = 115.68 um of the middle bands' 118.26 um

In the layout the two gaps beside each above-flag macro are 4.51 um each. The west gap of the middle bands then
holds the link input stage, the above-flag store's port and the bin queues of lanes 1 and 2, as the west gap of
``cabac`` held them. No column holds more than three macros.

This arrangement, with the outer rows on the core edges, was compared at global route with a second one that stands
the outer lanes' rows beside the middle lanes' rows. The plan's arrangement came out better on wire length, setup,
the bin link and the distance from the link stage to the farthest lane, and equal on overflow and hold (``runs/``,
the record of the tall outline floorplan).

Pins and clocks
~~~~~~~~~~~~~~~

Every bus is one run of pins in bit order with its handshake pins beside it. The CU and bin links are centred on the
middle of the west edge (y = 120.42 um), the bitstream with ``out_clk`` and ``out_rst_n`` on the middle of the east
edge, and the core clock, its reset and the test ports on the middle of the south edge. The runs and their pitches
are in the interface specification, section Pin order of the tall outline, and ``flow/pin_plan.py`` writes the pins
from that table.

``core_clk`` enters at the middle of the south edge, and the tree root stands at the centre of the core (60.21,
120.42 um), so the trunk from the pin is about 118 um long, against about 58 um in ``cabac``. The core reaches
118.26 um north and south of the root. The figures below come from the level's sign-off run on the routed layout at
0c37df8's settings, the run that wrote the level's rows of ``runs/signoff.csv``, except the tree's arrivals, which
are the flow's own report of its final stage, and ``cabac``'s come from the release 1.2 run at 6de15e9. The insertion delay is the mean clock arrival at the port
registers, and the allowed port skew is 5% of the period.

=====================================  ====================  ====================
Figure                                 ``cabac``             ``cabac_tall``
=====================================  ====================  ====================
Trunk from the pin to the root         about 58 um           about 118 um
Insertion delay, ``core_clk``, SS      315.7 ps              373.7 ps
Insertion delay, ``core_clk``, TT      223.0 ps              269.5 ps
Insertion delay, ``out_clk``, SS       190.2 ps              177.0 ps
Port skew, ``core_clk``, SS            27.0 ps               13.2 ps of 58.35
Port skew, ``out_clk``, SS             39.2 ps               20.5 ps of 83.3
Tree arrivals, ``core_clk``            278.1 to 373.3 ps     325.2 to 429.5 ps
Tree skew, ``core_clk``                95.2 ps               104.3 ps
Tree arrivals, ``out_clk``             168.4 to 256.2 ps     151.2 to 213.2 ps
Tree skew, ``out_clk``                 87.8 ps               62.0 ps
Clock slew, TT                         27.2 ps               26.5 ps
=====================================  ====================  ====================

The longer trunk adds 58.0 ps to the insertion delay at SS. The port budgets count from a register near the mean
arrival, which the trunk delays as much as the port registers, so their skew stays near 7 ps. The budgets get no
credit for the common trunk, though, so the early and late derates act on the whole insertion delay of both, and at
FF their spread on the CU inputs grows from 17.2 ps in ``cabac_eco`` to 21.0 ps (runs/tall_outline_link_hold.rst).
The link inputs are padded for hold with SLVT buffers to 15 ps at global route (``PORT_HOLD_SLACK_MARGIN``, 1,094
buffers in the final layout), because the level must keep the hold of ``cabac_eco``, the same layout on the updated
kit, and sign-off's extraction read these inputs up to 6 ps below the global-route estimate. The windows were read
by ``make flow-port-window`` on the sign-off extraction of the same run (``WINDOW_SPEF_DIR``), setup at SS and hold
at FF.

=======================  ====================  ====================
Port                     Setup at SS           Hold at FF
=======================  ====================  ====================
Bin inputs               +121.0 ps             +24.9 ps
CU inputs                +320.2 ps             +16.3 ps
``cu_ready``             +239.3 ps
``cabac_eco``, worst     +102.4 ps             +8.7 ps
``cabac``, worst         +103.6 ps             +7.5 ps
=======================  ====================  ====================

The worst setup and hold of ``cabac_eco`` are at ``bin_data[56]`` and ``cu_data[125]``. Sign-off's own worst
setup path is a bin input too, ``bin_data[34]`` into its port register at +119.1 ps, and its worst output setup is
``bin_ready`` at +150.8 ps.

Spares and scan
~~~~~~~~~~~~~~~

The spare scheme is that of the speed grade: the same group of cells, in 20 um tiles over the core and 10 um tiles
over each lane's motion logic. In the speed grade 20 of 97 groups had
their tie wires on M6 and could not serve a change that keeps M6 to M9. The level therefore holds every spare
group's tie nets below M4 and every spare flop's scan hop (its output to the next scan input) below M6, before the
global route and again before the detailed route.

=======================================  ==============  ================================================
Item                                     Value           Basis
=======================================  ==============  ================================================
Groups in 20 um tiles                    60
Groups over the lanes' motion logic      12, 12, 14, 6   10 um tiles over lanes 0 to 3
Spare cells and ties                     1,040 + 104     104 groups of nine gates, a flop and a tie
Area                                     127.4 um2       counted in the starting utilization, 0.536
Tie nets                                 M2 and M3       held below M4, M1 to M3 in the final layout
Spare flops' scan hops                   M2 to M5        held below M6, M1 to M5 in the final layout
=======================================  ==============  ================================================

The scan chains are stitched before the tree, so many hops join flops on different clock leaves, and the hold
repair pads them. Once the tree is built, the level walks each chain leaf by leaf with its ends kept
(``SCAN_REORDER_BY_LEAF``, ``flow/scan_reorder.tcl``). In the final layout this cut the hops between leaves from
7,144 to 889, and the hold buffers on scan hops from 3,904 in ``cabac`` to 380 (``runs/``, the record of the added
cells by cause). The chain list is written again at the tree, so the scan shift simulation reads a database from
the tree on.

Floorplan check
~~~~~~~~~~~~~~~

The floorplan check holds the placed and routed layout of the level to these items, besides the pins, chains and
routing layers that it checks at every level.

============================================  =======================================================================
Item                                          What must hold
============================================  =======================================================================
Outline                                       aspect 0.500, the die and core of the settings
Starting utilization                          0.531, or 0.537 with the spares, at most 0.560
Bands                                         four bands tile the core north to south, and each lane's macros stand
                                              in its own band, flush with the band's outer edge
Rows                                          each band's row runs west to east in data-flow order
Row sum                                       recomputed from the placed macros, within the core width, and equal to
                                              the floorplan's 108.80 um
Logic gaps                                    every gap at least 12.16 um
Columns                                       at most three macros in a column, with an above-flag macro in every
                                              column of three, standing across the middle boundary at least two
                                              halos from the macros above and below it
Lane logic                                    at least 90% of each lane's named cells in its pair's half of the core,
                                              as in ``cabac``. The share in the lane's own band is printed as a note
East gap                                      each band's snapshot gap holds flops of both ``core_clk`` and
                                              ``out_clk``
Pin sides                                     the floorplan's pin sides are the specification's
============================================  =======================================================================

The lanes are not fenced into their bands. The placer draws the outer lanes' coders towards the link stage and the
above-flag columns in the middle, and the fences that held the bands doubled the wire length and overflowed at
global route. On the final layout the lanes keep 97.4, 97.3, 96.2 and 97.8% of their named cells in their pair's
half, and 59 to 65% in their own band. ``make check-floorplan-bands-test`` runs the check on a small clean layout of
the outline, where every band item must pass, and on a broken copy with nine planted faults, each of which must
fail. ``make check-pin-order`` checks the pins against the interface table.

Power-recovery revision
-----------------------

The level ``cabac_lp`` is ``cabac_eco`` with a clock gate in front of every macro clock pin, for the chips that
take it. Its function, clocks, modes, port budgets, outline, pins and pin order are those of ``cabac_eco``, so it
takes the same chip slot. It is built from synthesis on the updated kit, as the speed grade and the tall outline
are, with the released floorplan and the pins of ``flow/cabac_pins.tcl``, and it carries no spare cells. Its
settings are ``flow/cabac_lp.mk`` and its design file is ``design_cabac_lp.json``. The released levels keep their
sources, netlists and layouts.

Power of the released layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the sustained workload at SS ``cabac_eco`` takes 141.98 mW (the release 1.3 sign-off run, read by ``make
power-table``). The macros take 131.80 mW of it: the 44 mW that the limits charge, 2 mW for each of the 22 macros,
and 87.80 mW of their own Liberty power.

===============  ==========  ============
Group            Power (mW)  Leakage (mW)
===============  ==========  ============
Macros, Liberty  87.80       2.84
Macros, charge   44.00
Clock tree       3.16        0.01
Sequential       4.50        0.05
Combinational    2.53        0.15
Total            141.98      3.05
===============  ==========  ============

The macros' Liberty charges 1.345 pJ on both edges of a clock pin, whether or not the port reads or writes, so an
ungated pin takes 2.305 mW at 857 MHz and 1.615 mW at 600 MHz. The RTL clocked all 38 macro clock pins on every
cycle, which accounts for 84.90 mW of the macros' internal power.

==================  =====  ===========  ===============  ========================
Macro               Count  Clock pins   Liberty (mW)     Per macro
==================  =====  ===========  ===============  ========================
fakeregfile_128x64  12     24           57.00            4.750
fakeregfile_64x64   4      8            16.20            4.050, read on ``out_clk``
fakeram_256x64      4      4            9.74             2.434
fakeram7_256x32     2      2            4.87             2.434
==================  =====  ===========  ===============  ========================

Access rates
~~~~~~~~~~~~

The gating check (``make check-gating``) runs the bench's workload run on the level's RTL and counts each port's
accesses, the clock cycles in which its enable is asserted. The run takes 210,418 ``core_clk`` and 147,394
``out_clk`` cycles.

=====================  ==========  ======================================  ==========
Port                   Clock       Lanes 0 to 3 (%)                        Mean (%)
=====================  ==========  ======================================  ==========
Bin buffer write       core_clk    17.71, 17.65, 11.98, 11.89              14.81
Bin buffer read        core_clk    17.71, 17.65, 11.98, 11.89              14.81
Context bank A write   core_clk    67.87, 67.65, 45.47, 45.35              56.59
Context bank A read    core_clk    67.81, 67.59, 45.47, 45.35              56.56
Context bank B write   core_clk    21.99, 21.85, 14.96, 14.73              18.38
Context bank B read    core_clk    21.93, 21.79, 14.96, 14.73              18.35
Snapshot               core_clk    0.61, 0.61, 0.49, 0.49                  0.55
Byte FIFO write        core_clk    1.14, 1.16, 0.75, 0.75                  0.95
Byte FIFO read         out_clk     1.63, 1.65, 1.08, 1.06                  1.36
Above flags, bank 0    core_clk    0.31 (shared)
Above flags, bank 1    core_clk    0.00 (shared)
=====================  ==========  ======================================  ==========

Bank A holds contexts 0 to 255, which the workload's syntax elements use most, so it is read and written in about
57% of cycles and bank B in about 18%, not 38% each as a bank bit of even use would give. Gated on these rates the
38 pins take 1,531,942 rising edges, 19.8% of the ungated count, and their internal power falls to an estimated
16.78 mW. With the macros' leakage and the unchanged logic, the block is estimated at about 74 mW. Every macro
figure rests on the macros' Liberty models, and a compiled SRAM that gates itself on its enables would save part of
this by itself.

The workload is four CTUs wide, so it never reaches bank 1, which holds CTU columns 32 to 63, and that pin's gate
stays shut on the run. ``make check-gating-above`` runs the same check on the ``cu_layout`` run, whose second
picture is 34 CTUs wide, and also requires bank 1's clock pin to have edges. Bank 1 then takes 160 accesses, a load
and a store of eight words for each of the ten CTUs in columns 32 and 33, and its pin takes 160 edges. Its test
(``make check-gating-above-test``) puts that requirement on the workload run, which must then fail at that pin
alone.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro wrapper gates each of its clock pins on exactly the access enable that the port already receives, in
the domain of that pin, so no enable crosses a clock. Every enable comes from registers through a few gates. With
its clock stopped a macro keeps its read data and its words, as the models do on an edge with
the port's enable low, so the gates change no value that the RTL reads.

==========================  ============================  =================================================
Macro                       Gate                          Enable
==========================  ============================  =================================================
Bin buffer                  ``u_write_gate``              push into the queue
                            ``u_read_gate``               issue of a word to the output slots
Context banks A and B       ``u_write_gate``              state or bulk write with the bank bit
                            ``u_read_gate``               state or bulk read with the bank bit
Snapshot                    ``u_gate``                    copy write or snapshot read, the next lane's too
Byte FIFO                   ``u_write_gate``              push, on ``core_clk``
                            ``u_read_gate``               issue, on ``out_clk``
Above-flag banks 0 and 1    ``u_gate``                    granted access with the bank bit
==========================  ============================  =================================================

The gate is ``cabac_macro_clock_gate``, an ``ICGx8DC`` cell named in the RTL, because the flow never resizes a
clock gate. Into a 23 fF load its Liberty gives 28.5 ps of rise slew at TT and 45.7 ps at SS, where the ``ICGx1``
of ``cabac_clock_gate`` gives 203 ps at TT. Each macro clock pin has 25 fF.

The level's RTL is the released RTL with ``rtl/power_recovery/rtl.patch`` applied, which ``make
power-recovery-rtl`` writes to ``build/power_recovery/rtl``, and the new file
``rtl/power_recovery/cabac_macro_clock_gate.sv``. The patch gives the four macro wrappers and the context store a
``scan_en`` input and takes it from the lane to each gate's test enable, as every other clock gate of the design
has it. The patch must apply with no offset or fuzz, and ``make power-recovery-rtl-test`` shows it refusing a
shifted copy.

Test mode
~~~~~~~~~

In shift mode ``scan_en`` holds every macro gate open, so each macro is clocked on every shift edge with enables
that follow the shifting scan data. The macros hold no scan state, so their words after a shift are undefined, as
in the released levels, whose macros are clocked on every edge too. At the 10 ns shift period the 38 open pins
take an estimated 10.2 mW (2 x 1.345 pJ a pin at 100 MHz), the same as in the released levels. The gates follow
the rule of every other clock gate of the design. With the test enable tied low instead, the macro clocks in shift
would follow enables computed from the shifting flops. Sign-off times the gates' enable checks in both modes at
every corner.

Clock tree
~~~~~~~~~~

As in the released levels, the macro clock pins leave the tree before it is built and come back behind leaf
buffers of their own after it (``flow/cts_detach.tcl`` and ``flow/cts_macros.tcl``). Where a pin stands behind a
gate of its own, the gate's clock input leaves the net instead, so the tree never bypasses the gate. After the tree
each gate is placed 2 um from its pin, and its leaf buffer and that buffer's parent net are chosen to bring the
macro pin nearest the mean arrival of the registers that the macro talks to. Since the gate adds its own delay, a
gated macro may take its parent two levels up the tree rather than one. The released levels' layouts do not change,
and a rebuild of ``cabac`` gave its released routed DEF byte for byte.

==========================================  ===============================  =========================
Figure                                      Value                            Source
==========================================  ===============================  =========================
Slew at the macro clock pins, TT            25.3 to 28.3 ps (at most 60)     ``make flow-macro-clocks``
Macro pins against their clock's mean       -9.9 to +6.4 ps at TT            ``make flow-macro-clocks``
Gate enable setup at SS                     +220.2 ps worst                  ``make flow-macro-clocks``
Gate enable hold at FF                      +95.6 ps worst                   ``make flow-macro-clocks``
Mean ``core_clk`` arrival, port registers   313.1 ps at SS                   sign-off
==========================================  ===============================  =========================

The arrival at the port registers is 5.2 ps below the 318.3 ps of ``cabac_eco`` in the release 1.3 sign-off run,
and 2.6 ps below ``cabac``'s 315.7 ps, so a chip that balances its side of the links for ``cabac_eco`` keeps its
balance. The scan chains are walked leaf by leaf after the tree, as in the tall outline.

Symmetric-MVD change
--------------------

The level ``cabac_lp_smvd`` is ``cabac_lp`` with symmetric MVD (SMVD), taken as a functional ECO on the routed
database of ``cabac_lp``. Its clocks, modes, port budgets, outline, pins and pin order are those of ``cabac_lp``,
and every cell, wire and clock branch that the change does not need stays where it is. The interface gives the two
new bits and the coding condition (Interface specification, section Symmetric MVD). Its design file is
``design_cabac_lp_smvd.json`` and its sign-off configuration ``signoff/cabac_lp_smvd.toml``, which includes the
locked limits of ``cabac_lp`` unchanged. The other six levels keep their sources and layouts.

Function
~~~~~~~~

The RTL is the power-recovery RTL with ``eco/smvd/rtl.patch`` applied by ``make smvd-rtl`` (build/smvd/src/rtl).
The reference model and the bench's case folders take ``eco/smvd/model.patch`` and ``eco/smvd/cases.patch`` in
copies (``make smvd-cases``), as the metal-only change's do. The locked testbench runs its twelve runs on those
copies. The patch adds two registers to each lane and renames or widens none.

==================  ======================  ==============================  ==========================================
Register            Unit                    Clock                           Content
==================  ======================  ==============================  ==========================================
``smvd_enabled``    lane configuration      ``u_settings_gate``             bit 93 of the lane's slice settings
``active_sym_mvd``  motion binarizer        ``u_active_gate``               sym_mvd_flag of the CU being coded
==================  ======================  ==============================  ==========================================

The binarizer qualifies the packet's bit 63 once, at the queue head: the flag is coded when ``smvd_enabled`` is set,
the slice is B, the CU is non-merged and PRED_BI and ``inter_affine_flag`` is 0, and it is set when bit 63 is set
too. That one flag drives all three places that SMVD changes:

* The slot mask. sym_mvd_flag takes slot 23, which it shares with cu_affine_type_flag, because a CU that codes one
  never codes the other. The slot emits context 25 and the affine type for an affine CU, and context 31 and the
  flag otherwise. The mask keeps its 38 slots, so no slot moves and the enables of the binarizer's mask, current
  and run clock gates stay as they were.
* The reference index and list 1 difference slots, which a set flag clears.
* The count of differences owed to the MVD preparation, which is 1 for a set flag.

A sender that sets bit 63 where the flag is not coded therefore cannot leave the count and the packets apart: the
lane ignores the bit there and codes as ``cabac_lp`` does.

A non-merged PRED_BI CU in a slice that allows SMVD codes one more context-coded bin than in ``cabac_lp`` when its
flag is clear, and fewer when it is set, since it then drops the reference indices and list 1's difference, at
least two context-coded bins. The bound of 7,000 cycles a CTU still stands, because rate
control's cap of 16,000 bins a CTU counts every bin, this one included. The level's workload run, in which every
slice allows SMVD and 40% of the CUs that may code the flag set it, takes 5,264 cycles a CTU.

The ECO
~~~~~~~

No tool computes a functional patch, so the project's own script does, and each step after it is a scripted stage
on the routed database that saves its own database (``eco/smvd_layout.mk``). ``make smvd-layout`` runs them all
from ``cabac_lp``'s routed database as ``make FLOW_LEVEL=cabac_lp flow-final`` rebuilds it.

================  ====================================================================================================
Step              What it does
================  ====================================================================================================
Synthesis         ``make smvd-synth`` synthesizes the patched RTL with ``cabac_lp``'s settings. This netlist is the one
                  that sign-off's equivalence check proves the layout equal to.
Patch             ``make smvd-patch`` (``eco/smvd/patch_netlist.py``) compares ``cabac_lp``'s routed netlist with the new
                  synthesis at every register's next state, clock-gate enable, macro input and output. Registers,
                  gates and macros pair by name, and the rest by proof only: random simulation separates the points
                  that differ, and a SAT solver proves the others equal or finds them changed. The fan-in cone of
                  every changed point is copied from the new synthesis and cut only at registers, ports and base nets
                  proved equal (or opposite, through an added inverter), never at a net because its name matches.
                  Base cells that only the replaced cones used are removed. Before it writes the patch, the script
                  applies it in memory and proves every point of the patched base equal to the new synthesis.
1_patch           The layout takes the patch with the fill removed. Each new register is swapped to its scan twin,
                  clocked from the leaf net below the same clock gate that clocks it in the new synthesis, whose
                  registers lie nearest, and stitched into the chain just ahead of the nearest of them, with that
                  flop's scan enable.
2_place           The new cells are placed globally with every base cell locked, then legalized. Their cones are
                  sized and buffered to a 100 ps setup margin on the global routes with every base cell locked and
                  untouchable, and the changed nets are routed globally.
3_route           The changed nets are routed in detail, the other nets' wires loaded as they stand.
4_extract         Sign-off's own extraction of the routed database, at every corner.
5_repair          The whole block is timed from that extraction at SS and FF, in both modes, and every end that
                  misses 50 ps of setup, 10.3 ps of hold (``cabac_lp``'s worst end at FF) or the flow's 5 ps of
                  shift hold is repaired, without moving a cell. The cells that the repair adds or resizes are
                  listed, and their nets routed.
6_final           Fill, the final database, DEF, netlists and extraction, and the GDS.
================  ====================================================================================================

A patch cone of a register's next state starts at the register's D pin, so a changed register keeps its base
instance, place and clock, and only its D net moves onto the copied cone. The changed points are the same in every
lane.

============================  ================================================  =========
Unit                          Changed points, each lane                         New flops
============================  ================================================  =========
Motion binarizer              48 bits of the 16 group FIFO entries and 3 of     ``active_sym_mvd``
                              its head (the context and bin of slot 23), 12
                              slot mask bits, 3 bits of the MVD count
Lane configuration            none                                              ``smvd_enabled``
CU queue, context selector,   none
coder, macros, outputs
============================  ================================================  =========

The CU queue already stores bit 63 of every packet, since MVD packets carry data there, so the change adds no CU
queue flop. No clock-gate enable and no macro input changes.

Sign-off's frozen check holds the pins, pin order, outline, placement and clock tree of ``cabac_lp``'s routed DEF.
Its exceptions (``signoff/cabac_lp_smvd_except.toml``) are the base cells that the patch removed and the new
registers that the tree gains as sinks, together with any base cell that a repair moves or resizes; ``make
smvd-frozen-except`` writes them from the stages' lists and checks them against both DEFs. ``make
smvd-change-report`` gives the change's size by unit, its rerouted nets, its new flops with the chain each
joined, and the wirelength before and after.
