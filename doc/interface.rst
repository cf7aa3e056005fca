Interface specification
=======================

The block takes CU decisions and pre-binarized non-motion bins on two links at its west edge and sends the coded
bytes of every substream east as one AXI4-Stream. This document gives everything that can be seen at the ports:
the packet and word formats, the syntax that the block codes, the order rules that the senders keep, the reset
behaviour, and the outcome wherever two requests meet on one resource. The reference model in ``model/`` follows
this document bit for bit, and the testbench checks the RTL against it.

``LANES`` is 4. Lane numbers run from 0 to ``LANES`` - 1. CTU rows are numbered continuously across pictures from
the last reset, starting at 0, and row *r* is coded by lane *r* mod ``LANES``. The block keeps row numbers modulo
4,096 and compares them as signed differences, which is exact while two lanes stay fewer than 2,048 rows apart.

Ports
-----

===================  =====  =========  ====  ==============================================================
Port                 Dir    Clock      Edge  Function
===================  =====  =========  ====  ==============================================================
``core_clk``         in                S     Core clock, 1,167 ps
``core_rst_n``       in     async      S     Core reset, active low
``out_clk``          in                E     Output clock, 1,666 ps, asynchronous to ``core_clk``
``out_rst_n``        in     async      E     Output reset, active low
``cu_valid``         in     core_clk   W     CU decision link: a word is offered
``cu_ready``         out    core_clk   W     CU decision link: the block takes the word at this edge
``cu_data[127:0]``   in     core_clk   W     CU packet, MVD packet or configuration packet
``bin_valid``        in     core_clk   W     Non-motion bin link: a word is offered
``bin_ready``        out    core_clk   W     Non-motion bin link: the block takes the word at this edge
``bin_data[63:0]``   in     core_clk   W     Bin word
``bs_tvalid``        out    out_clk    E     Bitstream word offered
``bs_tready``        in     out_clk    E     Bitstream word taken
``bs_tdata[63:0]``   out    out_clk    E     Eight coded bytes, the first in bits 7:0
``bs_tkeep[7:0]``    out    out_clk    E     Valid bytes, always the low ones
``bs_tlast``         out    out_clk    E     The word ends a substream
``bs_tid[1:0]``      out    out_clk    E     Lane that coded the word
``scan_en``          in                S     Scan shift enable, 0 in functional mode
``test_mode``        in                S     Test mode, 0 in functional mode
``scan_in[7:0]``     in                S     Scan chain inputs
``scan_out[7:0]``    out               S     Scan chain outputs
===================  =====  =========  ====  ==============================================================

All three interfaces use the valid/ready rule of AXI: a transfer happens at a rising clock edge where both valid
and ready are high, and a sender must not drop valid or change the data before the transfer. ``cu_ready`` and
``bin_ready`` do not depend on ``cu_valid`` or ``bin_valid``.

Pin order of the tall outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level ``cabac_tall`` has the same ports in a die of 120.42 by 240.84 um, and its pins are written by
``flow/pin_plan.py`` from the table above. Every bus is one run of pins in bit order, bit 0 at the south end of the
west and east edges and at the west end of the south edge. The other ports of an interface stand directly beside its
bus, in this order along the edge:

* bin link: ``bin_data``, ``bin_valid``, ``bin_ready``
* CU link: ``cu_ready``, ``cu_valid``, ``cu_data``
* bitstream: ``bs_tdata``, ``bs_tkeep``, ``bs_tid``, ``bs_tlast``, ``bs_tvalid``, ``bs_tready``, ``out_clk``,
  ``out_rst_n``
* south edge: ``scan_in``, ``scan_en``, then ``test_mode``, ``core_rst_n``, ``core_clk``, then ``scan_out``

West and east pins are on M4 and south pins on M5, each on a routing track, four tracks (0.192 um) apart within a
run and 1.92 um apart between runs. A pin that would fall on an M5 strap pair of the core grid, or closer to it than
the M5 spacing of 0.024 um, moves on to the next free track. The buses of each edge are centred on the middle of the
edge as closely as the tracks allow, which puts the CU and bin links together about y = 120.42 on the west edge and
``core_clk`` within 0.4 um of the middle of the south edge. ``make pin-plan`` writes the pins for the level, and the
script's ``--table`` option prints this table from the same arguments.

=====  ===========  ==============================  ==============================  ==========
Edge   Run          First pin (um)                  Last pin (um)                   Pitch (um)
=====  ===========  ==============================  ==============================  ==========
west   bin link     ``bin_data[0]`` at y = 100.812  ``bin_ready`` at y = 113.292    0.192
west   CU link      ``cu_ready`` at y = 115.212     ``cu_data[127]`` at y = 139.98  0.192
east   bitstream    ``bs_tdata[0]`` at y = 114.348  ``out_rst_n`` at y = 129.324    0.192
south  scan input   ``scan_in[0]`` at x = 56.748    ``scan_en`` at x = 58.284       0.192
south  core clock   ``test_mode`` at x = 60.204     ``core_clk`` at x = 60.588      0.192
south  scan output  ``scan_out[0]`` at x = 62.508   ``scan_out[7]`` at x = 63.852   0.192
=====  ===========  ==============================  ==============================  ==========

``make check-pin-order`` checks a placed or routed DEF (``PIN_ORDER_DEF``) against these runs. Every port must stand
on its edge, layer and track, no other pin may stand between the bits of a bus, the bits must follow each other in
bit order, every other port of a run must reach its bus through pins of the same run with no gap over 1 um, the
centre of each edge's buses must lie within 5 um of the middle of the edge, and no pin may overlap or come closer
than the layer's spacing to a strap of its layer that starts within 5 um of its edge. The released levels keep the
edges of the table above but not this order.

CU decision link
----------------

Every word on the link carries its lane in bits 127:126 and its kind in bits 125:124. The words of one lane pass
through that lane's CU queue in the order in which they arrive, so a setting takes effect at the CU where its
packet stands.

====  ===============  ==========================================================================
Kind  Packet           Use
====  ===============  ==========================================================================
0     CU packet        One coding unit of the CTU being coded
1     MVD packet       Up to three motion vector differences of the CU packet that precedes it
2     Slice settings   Slice type, QP and the candidate counts, for the CUs that follow
3     Context init     Initial values of up to 11 contexts for the substream that starts next
====  ===============  ==========================================================================

CU packet
~~~~~~~~~

Every CU of every slice has a CU packet, intra CUs and I slices included. Bits not listed are zero.

=========  ==============================  ===================================================================
Bits       Field                           Meaning
=========  ==============================  ===================================================================
127:126    ``lane``
125:124    ``kind``                        0
123        ``first_cu``                    First CU of its CTU
122        ``last_cu``                     Last CU of its CTU
121        ``last_ctu``                    The CTU is the last of its row (valid with ``last_cu``)
120        ``ctu_left_avail``              The CTU to the left exists and is in the same slice
119        ``ctu_above_avail``             The CTU above exists and is in the same slice
118:117    ``mode_type``                   0 MODE_TYPE_ALL, 1 MODE_TYPE_INTER, 2 MODE_TYPE_INTRA
116:112    ``x0``                          Left edge within the CTU, in 4-sample units
111:107    ``y0``                          Top edge within the CTU, in 4-sample units
106:104    ``log2_width``                  2 to 7
103:101    ``log2_height``                 2 to 7
100:99     ``pred``                        0 intra, 1 skip, 2 inter without skip
98         ``general_merge_flag``          Inter without skip only; a skip CU is always merged
97:96      ``merge_type``                  0 regular, 1 MMVD, 2 subblock, 3 geometric partition
95:93      ``merge_idx``                   merge_idx, merge_subblock_idx or merge_gpm_idx0, by ``merge_type``
92:90      ``merge_gpm_idx1``
89:84      ``merge_gpm_partition_idx``
83         ``mmvd_cand_flag``
82:80      ``mmvd_distance_idx``
79:78      ``mmvd_direction_idx``
77:76      ``inter_pred_idc``              0 PRED_L0, 1 PRED_L1, 2 PRED_BI
75         ``inter_affine_flag``
74         ``cu_affine_type_flag``         0 four-parameter, 1 six-parameter model
73:70      ``ref_idx_l0``
69:66      ``ref_idx_l1``
65         ``mvp_l0_flag``
64         ``mvp_l1_flag``
63         ``sym_mvd_flag``                ``cabac_lp_smvd`` only (see Symmetric MVD below)
=========  ==============================  ===================================================================

A non-merged inter CU has *n* = *c* x *l* motion vector differences, where *c* is 1, or 2 + ``cu_affine_type_flag``
for an affine CU, and *l* is 2 for PRED_BI and 1 otherwise. They follow the CU packet in ceil(*n* / 3) MVD packets,
in coding order: list 0 control points 0, 1, 2, then list 1 control points 0, 1, 2. While ``mvd_l1_zero_flag`` is
set, *l* is 1 for PRED_BI as well, so a non-merged PRED_BI CU has *n* = *c* differences, all of list 0, in one MVD
packet. In ``cabac_lp_smvd`` a CU that codes sym_mvd_flag as 1 has *n* = 1, its list 0 difference, in one MVD
packet.

MVD packet
~~~~~~~~~~

=========  ============  ==================================================================
Bits       Field         Meaning
=========  ============  ==================================================================
127:126    ``lane``
125:124    ``kind``      1
107:90     ``mvd0_x``    First difference, horizontal, two's complement, -2^17 to 2^17 - 1
89:72      ``mvd0_y``    First difference, vertical
71:54      ``mvd1_x``    Second difference
53:36      ``mvd1_y``
35:18      ``mvd2_x``    Third difference
17:0       ``mvd2_y``
=========  ============  ==================================================================

Unused differences in the last packet are zero.

Slice settings
~~~~~~~~~~~~~~

=========  ===============================  ====================================================
Bits       Field                            Meaning
=========  ===============================  ====================================================
127:126    ``lane``
125:124    ``kind``                         2
123:122    ``slice_type``                   0 B, 1 P, 2 I
121:116    ``slice_qp``                     SliceQpY, 0 to 63
115:112    ``num_ref_idx_active_l0``        1 to 15
111:108    ``num_ref_idx_active_l1``        1 to 15
107:105    ``max_num_merge_cand``           1 to 6
104:102    ``max_num_subblock_merge_cand``  0 to 5
101:99     ``max_num_gpm_merge_cand``       0, or 2 to 6
98         ``affine_enabled``               sps_affine_enabled_flag
97         ``six_param_affine_enabled``     sps_6param_affine_enabled_flag
96         ``mmvd_enabled``                 sps_mmvd_enabled_flag
95         ``gpm_enabled``                  sps_gpm_enabled_flag
94         ``mvd_l1_zero_flag``             ph_mvd_l1_zero_flag, ``cabac_1ghz_metal_eco`` only
93         ``smvd_enabled``                 SMVD allowed in the slice, ``cabac_lp_smvd`` only
=========  ===============================  ====================================================

Bits not listed are zero. Every lane must receive a slice settings packet after reset and before its first CU
packet or context init packet. CIIP, AMVR, BCW, IBC and palette are off, so their syntax is never coded. SMVD is
off in every level but ``cabac_lp_smvd``.

``mvd_l1_zero_flag`` is taken by the level ``cabac_1ghz_metal_eco`` alone. Like every setting it is held for each
lane and takes effect at the CU where its packet stands, and after a reset it is what the lane's next slice
settings packet gives. It changes only non-merged PRED_BI CUs, which then code no list 1 motion vector differences
(below). The released levels ``cabac``, ``cabac_eco`` and ``cabac_1ghz`` ignore bit 94 and still expect both lists'
differences, so you must leave it clear for them. With the bit clear, ``cabac_1ghz_metal_eco`` codes exactly as
release 1.1 does for a sender that keeps every unlisted bit zero.

Symmetric MVD
~~~~~~~~~~~~~

The level ``cabac_lp_smvd`` codes symmetric MVD. The block does not know the reference picture lists, so you
derive for each slice whether SMVD may be used and set ``smvd_enabled`` (bit 93 of the slice settings) when
sps_smvd_enabled_flag is 1 and both RefIdxSymL0 and RefIdxSymL1 were found. Like every setting it is held for each
lane, takes effect at the CU where its packet stands, and after a reset is what the lane's next slice settings
packet gives.

The lane codes sym_mvd_flag, from bit 63 of the CU packet, for a non-merged PRED_BI CU with inter_affine_flag 0 in
a B slice whose ``smvd_enabled`` is set (the AMVP data below). Everywhere else bit 63 must be zero, and the lane
ignores it: the CU codes exactly as in ``cabac_lp``. ``mvd_l1_zero_flag`` is not taken by this level, so you must
leave bit 94 clear. With ``smvd_enabled`` clear in every slice, ``cabac_lp_smvd`` codes exactly as ``cabac_lp``.

Context init
~~~~~~~~~~~~

=========  ==============  ==========================================================
Bits       Field           Meaning
=========  ==============  ==========================================================
127:126    ``lane``
125:124    ``kind``        3
123        ``last``        Last init packet before the substream that starts next
122:114    ``first``       Context index of entry 0
113:110    ``count``       Entries used, 1 to 11
109:0      entries         Entry *i* in bits 109 - 10 *i* down to 100 - 10 *i*
=========  ==============  ==========================================================

An entry holds initValue in its upper 6 bits and shiftIdx in its lower 4. Entry *i* sets context ``first`` + *i*,
and ``first`` + ``count`` must not exceed 512. The lane turns each entry into a state with the ``slice_qp`` of its
current slice settings:

::

   slopeIdx    = initValue >> 3
   offsetIdx   = initValue & 7
   m           = slopeIdx - 4
   n           = offsetIdx * 18 + 1
   preCtxState = Clip3(1, 127, ((m * (Clip3(0, 63, slice_qp) - 16)) >> 1) + n)
   pStateIdx0  = preCtxState << 3
   pStateIdx1  = preCtxState << 7

Here ``>>`` is an arithmetic right shift. Contexts that no init packet sets keep their earlier states.

Non-motion bin link
-------------------

A bin word holds the lane in bits 63:62, zero in bits 61:60, and five 12-bit fields, field 0 in bits 11:0 and
field 4 in bits 59:48. The lane codes the fields in order, field 0 first. Bits 11:10 of a field give its kind.

=====  =================  ===========================================================================
Kind   Field              Payload (bits 9:0)
=====  =================  ===========================================================================
0      Context bin        9:1 context index, 0 bin value
1      Bypass group       9:8 bin count - 1, 3:0 bins, first bin in bit 3, unused low bits zero
2      Terminate bin      0 bin value, 1 ``ctu_end``, 2 ``row_end``, other bits zero
3      Control            9:8 sub-kind: 0 empty, 1 CU marker, 2 substream start (bit 0 ``sync``)
=====  =================  ===========================================================================

Empty fields carry nothing and may stand anywhere. A bin word whose fields are all empty is allowed.

A substream starts with a substream start field and ends with a terminate bin of value 1, which the block codes and
follows with the flush. Between the end of one substream and the start of the next, a lane's fields can only be
empty. ``ctu_end`` marks the terminate bin that ends a CTU (end_of_slice_segment_flag), and ``row_end`` marks the
terminate bin of value 1 that ends the last substream of a CTU row. The last CTU of a row therefore ends with
either one terminate bin of value 1 that has both flags, or a terminate bin of value 0 with ``ctu_end`` followed
by one of value 1 with ``row_end`` (end_of_subset_one_bit).

A substream that starts a row takes its contexts in one of two ways:

* ``sync`` = 1: from the snapshot that the lane of the previous row took after that row's first CTU. A lane may
  use this only when the previous row exists since the last reset.
* ``sync`` = 0: from the context init packets that stand in the lane's CU queue between the previous CU packet and
  the next one, the last of them with ``last`` set. A substream that starts within a row (a new slice) always has
  ``sync`` = 0.

The lane takes a substream start only after it has coded the previous substream's last terminate bin and its
flush. It then loads the snapshot, or takes every init packet up to the one with ``last`` set and writes their
states, and only then codes the substream's first bin. Init packets that reach the lane early wait at the head of
its CU queue, and a start that reaches the lane before its init packets waits for them. Either way the relative
timing of the two links changes nothing in the bitstream. A slice settings packet takes effect for the CU packets
that follow it, and its ``slice_qp`` for the init packets that follow it.

Every CU packet of a lane has exactly one CU marker in that lane's bin stream, in the same order. The lane codes
the CU's motion syntax where its marker stands: after the partition bins of the CU, before cu_coded_flag for an
inter CU or the intra bins for an intra CU.

Motion syntax
-------------

At each marker the lane codes the syntax below, in this order, with the binarization and contexts given. Names
are those of the VVC specification (Rec. ITU-T H.266), clauses 7.3.11.5 to 7.3.11.8 and 9.3.3. In an I slice
nothing is coded. *W* and *H* are the CU's width and height in samples.

======================================  ====================================================  ==========
Element                                 Condition                                             Bins
======================================  ====================================================  ==========
cu_skip_flag                            P or B slice, not 4x4, ``mode_type`` not INTRA        FL 1, ctx
pred_mode_flag                          skip = 0, P or B slice, not 4x4, ``mode_type`` ALL    FL 1, ctx
general_merge_flag                      inter without skip                                    FL 1, ctx
*merge data* (below)                    skip, or ``general_merge_flag`` = 1
*AMVP data* (below)                     inter, ``general_merge_flag`` = 0
======================================  ====================================================  ==========

pred_mode_flag is 1 for an intra CU. A 4x4 CU in a P or B slice codes nothing and must be intra, as must a CU
whose ``mode_type`` is INTRA. A CU whose ``mode_type`` is INTER must be inter.

Merge data:

======================================  ====================================================  ==========
Element                                 Condition                                             Bins
======================================  ====================================================  ==========
merge_subblock_flag                     ``max_num_subblock_merge_cand`` > 0, *W* >= 8,        FL 1, ctx
                                        *H* >= 8
merge_subblock_idx                      subblock, ``max_num_subblock_merge_cand`` > 1         TR, 1 ctx
regular_merge_flag                      not subblock, *W* < 128, *H* < 128,                   FL 1, ctx
                                        ``gpm_enabled``, B slice, *W* >= 8, *H* >= 8,
                                        *W* < 8 *H*, *H* < 8 *W*,
                                        ``max_num_gpm_merge_cand`` >= 2
mmvd_merge_flag                         regular or MMVD, ``mmvd_enabled``                     FL 1, ctx
mmvd_cand_flag                          MMVD, ``max_num_merge_cand`` > 1                      FL 1, ctx
mmvd_distance_idx                       MMVD                                                  TR 7, 1 ctx
mmvd_direction_idx                      MMVD                                                  FL 2, bypass
merge_idx                               regular, ``max_num_merge_cand`` > 1                   TR, 1 ctx
merge_gpm_partition_idx                 geometric                                             FL 6, bypass
merge_gpm_idx0                          geometric                                             TR, 1 ctx
merge_gpm_idx1                          geometric, ``max_num_gpm_merge_cand`` > 2             TR, 1 ctx
======================================  ====================================================  ==========

merge_subblock_flag is 1 when ``merge_type`` is subblock. regular_merge_flag is 1 for regular and MMVD, and 0 for
geometric. mmvd_merge_flag is 1 for MMVD. When an element is not coded, the decision must already equal its
inferred value: a sender never asks for a merge type that the conditions exclude.

AMVP data:

======================================  ====================================================  ==========
Element                                 Condition                                             Bins
======================================  ====================================================  ==========
inter_pred_idc                          B slice                                               see below
inter_affine_flag                       ``affine_enabled``, *W* >= 16, *H* >= 16              FL 1, ctx
cu_affine_type_flag                     affine, ``six_param_affine_enabled``                  FL 1, ctx
sym_mvd_flag                            ``cabac_lp_smvd``, ``smvd_enabled``, PRED_BI,         FL 1, ctx
                                        not affine
ref_idx_l0                              not PRED_L1, ``num_ref_idx_active_l0`` > 1,           TR, 2 ctx
                                        sym_mvd_flag = 0
mvd_coding, list 0, each control point  not PRED_L1
mvp_l0_flag                             not PRED_L1                                           FL 1, ctx
ref_idx_l1                              not PRED_L0, ``num_ref_idx_active_l1`` > 1,           TR, 2 ctx
                                        sym_mvd_flag = 0
mvd_coding, list 1, each control point  not PRED_L0, not PRED_BI with
                                        ``mvd_l1_zero_flag``, sym_mvd_flag = 0
mvp_l1_flag                             not PRED_L0                                           FL 1, ctx
======================================  ====================================================  ==========

A PRED_BI CU with ``mvd_l1_zero_flag`` set still codes ref_idx_l1 and mvp_l1_flag in their usual places. This is
the coding unit syntax of VVC, in which MvdL1 is then zero and mvd_coding is not called for list 1. A CU with
sym_mvd_flag 1 codes both mvp flags in their places but neither ref_idx, since RefIdxSymL0 and RefIdxSymL1 stand
for them, and no list 1 difference, which is the negated list 0 difference. sym_mvd_flag is 0 wherever it is not
coded.

In a P slice inter_pred_idc is PRED_L0. inter_pred_idc is coded as ``1`` for PRED_BI, ``00`` for PRED_L0 and
``01`` for PRED_L1 when *W* + *H* > 12, and as one bin (0 for PRED_L0, 1 for PRED_L1) when *W* + *H* = 12, where
PRED_BI is not allowed. mvd_coding codes abs_mvd_greater0_flag for x then y, abs_mvd_greater1_flag for each
component whose greater0 flag is 1, then for x and then y, when non-zero, abs_mvd_minus2 (when greater than 1) and
mvd_sign_flag. abs_mvd_minus2 is Exp-Golomb of order 1 in bypass bins, and mvd_sign_flag one bypass bin (1 for
negative).

TR means truncated unary with cMax equal to the candidate count minus 1 (``max_num_merge_cand`` - 1,
``max_num_subblock_merge_cand`` - 1, ``max_num_gpm_merge_cand`` - 1, ``max_num_gpm_merge_cand`` - 2,
``num_ref_idx_active_lX`` - 1), or the number given. "1 ctx" means the first bin is context-coded and the rest are
bypass; "2 ctx" means the first two bins are context-coded. Consecutive bypass bins of one CU are coded in groups
of up to four.

Context indices
~~~~~~~~~~~~~~~

Each lane holds 512 contexts. The motion syntax uses contexts 0 to 30, and 0 to 31 in ``cabac_lp_smvd``, which
reserves context 31 for sym_mvd_flag. The non-motion stream may use any index, and shares the state of any context
that it has in common with the motion syntax.

=======  ============================================  =====================================================
Index    Element                                       ctxInc
=======  ============================================  =====================================================
0-2      cu_skip_flag                                  condL + condA, cond = neighbour is skip
3-4      pred_mode_flag                                condL or condA, cond = neighbour is intra
5        general_merge_flag
6-8      merge_subblock_flag                           condL + condA, cond = neighbour is affine
9        merge_subblock_idx
10-11    regular_merge_flag                            0 for a skip CU, 1 otherwise
12       mmvd_merge_flag
13       mmvd_cand_flag
14       mmvd_distance_idx
15       merge_idx, merge_gpm_idx0, merge_gpm_idx1
16-21    inter_pred_idc                                first bin: 7 - ((1 + log2 *W* + log2 *H*) >> 1)
                                                       when *W* + *H* > 12, else 5; second bin: 5
22-24    inter_affine_flag                             condL + condA, cond = neighbour is affine
25       cu_affine_type_flag
26-27    ref_idx_l0, ref_idx_l1                        bin index
28       mvp_l0_flag, mvp_l1_flag
29       abs_mvd_greater0_flag
30       abs_mvd_greater1_flag
31       sym_mvd_flag (``cabac_lp_smvd``)
=======  ============================================  =====================================================

The neighbours are the CUs that cover (x0 - 1, y0) on the left and (x0, y0 - 1) above, in sample positions. A
neighbour counts only where it is available: inside the current CTU it always is, and across the CTU's left or top
edge only when ``ctu_left_avail`` or ``ctu_above_avail`` is set. A CU is affine when merge_subblock_flag or
inter_affine_flag is 1 for it, skip when cu_skip_flag is 1, and intra when its ``pred`` is intra. Every CU, in
every slice type, records these three flags for its area. The above flags of the CTU's top edge come from the CU
packets of the row above, through the above-flag store, which covers 8,192 samples.

Arithmetic coding
-----------------

Each context holds pStateIdx0 (10 bits), pStateIdx1 (14 bits) and shiftIdx (4 bits). A context bin is coded with
the range and state update of VVC clause 9.3.4.3.2, and the encoder follows VVC clause 9.3.5 (informative) exactly:
ivlLow of 10 bits, ivlCurrRange of 9 bits, RenormE, PutBit with bitsOutstanding, EncodeBypass, and EncodeTerminate
with ivlCurrRange reduced by 2. A substream starts with ivlLow = 0, ivlCurrRange = 510, no outstanding bits and the
first bit suppressed. After a terminate bin of value 1 the lane runs EncodeFlush (ivlCurrRange = 2, RenormE,
PutBit((ivlLow >> 9) & 1), then the two bits ((ivlLow >> 7) & 3) | 1) and pads with zero bits to a byte boundary.
The last bit written by the flush is the stop or alignment bit of the slice data or substream.

Bitstream
---------

Each substream leaves as a sequence of words on ``bs_tdata`` with ``bs_tid`` set to its lane. Every word but the
last holds eight bytes. The last holds one to eight, in the low bytes, with ``bs_tkeep`` marking them, and has
``bs_tlast`` set. Bytes are in bitstream order, the first in bits 7:0. Words of one lane leave in order. Words of
different lanes may interleave in any order.

Order rules for senders
-----------------------

The senders upstream keep these rules. The first three keep the block free of deadlock at the queue depths below,
and the fourth keeps every lane fed.

1. Each link carries each lane's items in that lane's syntax order.
2. Each link carries every item of CTU (*r*, *c*) after every item of CTU (*r'*, *c*) of every earlier row *r'*
   that has a CTU *c*. Between pictures of one width this is row *r* - 1. Where a narrower picture lies between,
   it is also the last earlier row that reaches column *c*.
3. A bin word that holds a CU's marker, or follows it in that lane's stream, is sent only after that CU's packet,
   and its MVD packets, have been accepted. Every CU-link packet, of every kind, stands in the order in which the
   lanes reach the point where it is used on the bin link: a CU packet and its MVD packets at the CU's marker,
   configuration packets at the substream start or marker that follows them in that lane. The packets used at the
   markers of one bin word take at most four CU-queue entries, and a sender splits the word with empty fields
   where they would take more. A substream start with ``sync`` = 0 stands alone in its bin word.
4. For throughput, both links interleave the lanes in the order in which the lanes will need the items.

A lane's CU queue holds four packets and the shared skid buffer two more, and a full CU queue stops the CU link
for every lane. Rules 2 and 3 close five deadlocks that follow from these depths:

* The CTU interlock holds CTU (*r*, *c*) until every earlier row has passed column *c*. Where row *r* - 1 is
  narrower than column *c*, a sender that put all of CTU (*r*, *c*) ahead of CTU (*r* - 2, *c*) would fill the CU
  queue of row *r*'s lane and stop the CU link for every lane, so CTU (*r* - 2, *c*) would never arrive. Rule 2
  therefore names every earlier row that has a CTU *c*, not row *r* - 1 alone.

* Without a common order, one lane's CU packets can fill the CU link while its bin words wait behind another
  lane's bin word, which in turn waits for a CU packet behind them.
* A start with ``sync`` = 0 in the same word as a marker would wait for a CU packet that stands behind the context
  init packets, which the lane takes only once it has reached the start.
* Without an order for configuration and MVD packets, a lane that starts a new slice can send its slice settings
  packet and 47 context init packets ahead of another lane's CU packet whose marker comes first on the bin link.
  The first six fill the lane's CU queue and the skid buffer, the CU packet is never accepted, and the bin word
  that holds its marker is never sent.
* One bin word may hold several markers. Three affine, bi-predicted CUs of one ternary split each take a CU packet
  and two MVD packets, nine entries in all. That is more than the block can hold for one lane, so a word that holds
  their three markers could never be sent.

The items of a CTU are its CU and MVD packets on the CU link and, on the bin link, its bin words from the first one
after the previous CTU's ``ctu_end`` terminate bin up to and including its own. Configuration packets belong to the
CTU whose CU packets follow them.

Queue depths
~~~~~~~~~~~~

=======================================  ======  ====================================
Queue                                    Depth   Place
=======================================  ======  ====================================
Link input skid buffer, each link        2       Shared, at the west edge
CU queue, each lane                      4       Packets of 128 bits, flops
Bin queue, each lane                     128     Bin words, register-file macro
Byte FIFO, each lane                     64      Words of 8 bytes, two-clock macro
=======================================  ======  ====================================

A word for a lane whose queue is full waits in the skid buffer and stops its link for every lane, so a stalled
lane holds at least its queue depth plus two words of its link. The byte FIFO's two output registers hold two more words
beyond the macro's 64. With fewer than four lanes, a word whose lane field is ``LANES`` or more is accepted and dropped.

Shared resources
----------------

CTU interlock
   A lane does not read the above flags of CTU (*r*, *c*) until the lane of every earlier row *r'* has written
   those of CTU (*r'*, *c*), and so has finished its CU packets, or has ended row *r'* where that row has no CTU
   *c* (a narrower picture). Between pictures of one width only row *r* - 1 can still be short of column *c*.
   After a narrower picture, older and wider rows that are still being coded hold the wait too. The first row of a
   picture reads no above flags but waits in the same way, because it overwrites them. The first row after a reset
   waits for nothing. Every later row waits, including one whose number returns to 0 when the count wraps.

Above-flag store
   The store holds one set of flags for each CTU column. Through the interlock, the rows read and write each column
   in row order: row *r* reads it after every earlier row has written it, and writes it before any later row
   reads it. Two lanes therefore never use the same column at once, and when several lanes request the store in
   one cycle, the order of service changes nothing that can be seen.

Wavefront snapshot
   After the first CTU of row *r* the lane copies its 512 contexts into its own snapshot, tagged with *r*. The lane
   of row *r* + 1 loads it at the start of that row, only once the tag reads *r* and the copy is complete. The lane
   of row *r* + ``LANES`` does not overwrite it before the lane of row *r* + 1 has started its row, with or without
   loading. A row that starts a slice (``sync`` = 0) has started once its last init state is written, and so
   releases the snapshot of the row above without loading it. Coding of the lane that copies or loads stops for the
   copy or load.

Context word
   Two contexts share a 64-bit word of a context macro. When a bin reads a word that an earlier bin is writing in
   the same cycle, the macro returns the stored word, and the lane forwards the newer state. Every bin therefore
   sees the states that all earlier bins of its lane left.

Output arbiter
   When several lanes hold words, the order of service between lanes is free. No lane waits for another lane's
   substream to end.

Resets
------

``core_rst_n`` and ``out_rst_n`` are active low and asynchronous. Either one alone resets the whole block, in both
clock domains: every queue, FIFO, setting and row count. A reset must stay asserted for at least 16 ``core_clk``
cycles, and both clocks must run while it is asserted and for 8 cycles of each after it is released.

The block synchronizes the assertion as well as the release into each domain, so every port changes only just
after a rising edge of its own clock:

* ``cu_ready`` and ``bin_ready`` fall after the second or third rising edge of ``core_clk`` that follows the
  assertion of either reset at its pin, and ``bs_tvalid`` after the second or third rising edge of ``out_clk``.
* A transfer at an earlier edge completes normally, and its word is lost with the reset, like every word taken and
  every byte not yet sent before it.
* The logic behind each port is held in reset from the second edge of its clock after the port has closed, so no
  port takes or offers a transfer while that logic is in reset.
* The three outputs stay low until both domains have seen both resets released. The links accept a word offered
  in the first cycle after release no later than 20 ``core_clk`` cycles after the later release.

``core_rst_n`` alone drops ``bs_tvalid`` whether or not ``bs_tready`` is high, and it ends every open substream
without ``bs_tlast``. The block keeps no position across a reset, so whatever is connected to it must start again
with it. Either reset must therefore also reset both senders and the bitstream receiver, for example through the
AND of ``core_rst_n`` and ``out_rst_n``:

* After a reset the senders start again as after power-up, from row 0, with slice settings and context init
  packets for every lane. A sender that only saw the ready fall would take the reset for back-pressure and go on in
  mid-row, and the lanes would then pair markers with the wrong CUs.
* The receiver discards every substream that it holds without ``bs_tlast``. Otherwise a lane that codes its row
  again after the reset appends its words to the old, unterminated ones.

Test pins
---------

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both are 1, both resets are held high, each
clock port carries a 100 MHz shift clock, and the eight scan chains shift from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 hold the ``core_clk`` flops and chain 7 the ``out_clk`` flops. ``test_mode`` bypasses the reset
synchronizers. Before scan insertion, ``scan_out`` is low.
