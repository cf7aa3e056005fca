diff --git a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -63,6 +63,12 @@ any init, a decision that the syntax conditions exclude, a CU outside its CTU or
 neighbour, ``sync`` = 1 without a snapshot of the previous row, a marker or bin outside a substream, a
 ``ctu_end`` that does not follow the CTU's last CU, or words left over at the end.
 
+``mvd_l1_zero_flag``, bit 94 of the slice settings packet, belongs to the level ``cabac_1ghz_metal_eco``. While it
+is set, a non-merged PRED_BI CU carries and codes list 0's motion vector differences alone, so
+``CuPacket.mvd_count`` takes the flag. The generator still draws both lists' differences of such a CU and leaves out
+list 1's when it writes the MVD packets, and ``python3 -m model.generate --mvd-l1-zero-clear`` writes every case with
+the flag clear.
+
 The model ignores the CU packet fields that a decision does not use, and it reads ``general_merge_flag`` only for
 a CU that is inter without skip. The generator writes those fields as zero, and sets ``general_merge_flag`` to 1
 for a skip CU.
diff --git a/model/formats.py b/model/formats.py
--- a/model/formats.py
+++ b/model/formats.py
@@ -127,12 +127,12 @@ class CuPacket(Packet):
     def is_merged(self):
         return self.pred == PRED_SKIP or (self.pred == PRED_INTER and self.general_merge_flag == 1)
 
-    def mvd_count(self):
-        """Number of motion vector differences that follow the packet."""
+    def mvd_count(self, mvd_l1_zero=0):
+        """Number of motion vector differences that follow the packet, under the slice's mvd_l1_zero_flag."""
         if self.pred != PRED_INTER or self.general_merge_flag:
             return 0
         points = 2 + self.cu_affine_type_flag if self.inter_affine_flag else 1
-        lists = 2 if self.inter_pred_idc == PRED_BI else 1
+        lists = 2 if self.inter_pred_idc == PRED_BI and not mvd_l1_zero else 1
         return points * lists
 
 
@@ -179,6 +179,7 @@ class SliceSettings(Packet):
         ("six_param_affine_enabled", 97, 97),
         ("mmvd_enabled", 96, 96),
         ("gpm_enabled", 95, 95),
+        ("mvd_l1_zero_flag", 94, 94),
     )
 
     def check(self):
diff --git a/model/generate.py b/model/generate.py
--- a/model/generate.py
+++ b/model/generate.py
@@ -68,6 +68,9 @@ class LaneState:
 class CaseBuilder:
     """Builds each lane's two streams CTU by CTU, then interleaves the lanes on each link."""
 
+    # Write every slice settings packet with mvd_l1_zero_flag clear, which gives the cases of release 1.1
+    clear_mvd_l1_zero = False
+
     def __init__(self, name, lanes=LANES, seed=1, entry_limit=WORD_ENTRY_LIMIT):
         self.name = name
         self.lanes = lanes
@@ -82,6 +85,8 @@ class CaseBuilder:
     # configuration packets
 
     def slice_settings(self, lane, **values):
+        if self.clear_mvd_l1_zero:
+            values["mvd_l1_zero_flag"] = 0
         settings = SliceSettings(lane=lane, **values)
         settings.check()
         self.state[lane].settings = settings
@@ -153,8 +158,8 @@ class CaseBuilder:
                           ctu_above_avail=state.avail[1], **fields)
         if packet.pred == PRED_SKIP:
             packet.general_merge_flag = 1
-        vectors = list(vectors)
-        assert len(vectors) == packet.mvd_count(), (packet, vectors)
+        vectors = sent_vectors(state.settings, packet, vectors)
+        assert len(vectors) == packet.mvd_count(state.settings.mvd_l1_zero_flag), (packet, vectors)
         motion = MotionBinarizer(state.settings).cu_bins(packet, vectors, None, None)
         ordinal = state.cu_ordinal
         state.cu_ordinal += 1
@@ -514,6 +519,19 @@ def random_decision(rng, settings, width, height, weights=(1, 3, 3, 3)):
     return fields, vectors
 
 
+def sent_vectors(settings, packet, vectors):
+    """The differences that a CU's MVD packets carry.
+
+    The cases draw both lists' differences of a bi-predicted CU whatever the slice's mvd_l1_zero_flag, so that the
+    random stream, and with it every case, is the same with the flag set or clear. List 1's are dropped here.
+    """
+    vectors = list(vectors)
+    count = packet.mvd_count(settings.mvd_l1_zero_flag)
+    if count < len(vectors) == packet.mvd_count():
+        return vectors[:count]
+    return vectors
+
+
 def geometry(x, y, width, height):
     return {"x0": (x % CTU_SIZE) // 4, "y0": (y % CTU_SIZE) // 4, "log2_width": log2(width),
             "log2_height": log2(height)}
@@ -572,7 +590,8 @@ def random_ctu(builder, lane, rng, ctu_bins=None, terminate_bins=1, split_chance
         fields, vectors = random_decision(rng, state.settings, width, height, weights)
         before, after = non_motion_bins(rng, fields["pred"], bypass)
         packet = CuPacket(**geometry(x, y, width, height), **fields)
-        explicit += len(MotionBinarizer(state.settings).cu_bins(packet, vectors, None, None))
+        coded = sent_vectors(state.settings, packet, vectors)
+        explicit += len(MotionBinarizer(state.settings).cu_bins(packet, coded, None, None))
         explicit += sum(field_bins(field) for field in before + after)
         plans.append((x, y, width, height, fields, vectors, before, after))
     shares = [0 if plan[4]["pred"] == PRED_SKIP else plan[2] * plan[3] for plan in plans]
@@ -1563,11 +1582,15 @@ CASES = {
 def main(argv=None):
     parser = argparse.ArgumentParser(description="Write the test cases.")
     parser.add_argument("--out", default="tests/cases")
+    parser.add_argument("--mvd-l1-zero-clear", action="store_true",
+                        help="write every slice settings packet with mvd_l1_zero_flag clear")
     parser.add_argument("names", nargs="*")
     arguments = parser.parse_args(argv)
     names = arguments.names or list(CASES)
+    CaseBuilder.clear_mvd_l1_zero = arguments.mvd_l1_zero_clear
     for name in names:
-        print(f"case {name}: building", flush=True)
+        print(f"case {name}: building{' with mvd_l1_zero_flag clear' if arguments.mvd_l1_zero_clear else ''}",
+              flush=True)
         case = CASES[name]()
         case.write(os.path.join(arguments.out, name))
         meta = case.meta()
diff --git a/model/lane.py b/model/lane.py
--- a/model/lane.py
+++ b/model/lane.py
@@ -227,16 +227,17 @@ class Lane:
             self.fail(f"CU marker finds {type(packet).__name__} at the head of the CU queue")
         if self.settings is None:
             self.fail("CU packet before slice settings")
+        count = packet.mvd_count(self.settings.mvd_l1_zero_flag)
         vectors = []
-        for _ in range((packet.mvd_count() + 2) // 3):
+        for _ in range((count + 2) // 3):
             mvd = self.pop_packet()
             if not isinstance(mvd, MvdPacket):
                 self.fail("CU packet is not followed by its MVD packets")
             vectors.extend(mvd.vectors())
-        for unused in vectors[packet.mvd_count():]:
+        for unused in vectors[count:]:
             if unused != (0, 0):
                 self.fail("unused motion vector difference is not zero")
-        vectors = vectors[:packet.mvd_count()]
+        vectors = vectors[:count]
 
         left_source, left, above_source, above = self.neighbours(packet)
         self.block.cus.append(CuRecord(self.index, self.row, self.cu_column, packet, self.settings, vectors,
diff --git a/model/motion.py b/model/motion.py
--- a/model/motion.py
+++ b/model/motion.py
@@ -218,17 +218,20 @@ class MotionBinarizer:
 
         # each list
         points = 2 + cu.cu_affine_type_flag if cu.inter_affine_flag else 1
-        self.require(len(vectors) == cu.mvd_count(), "wrong number of motion vector differences")
+        self.require(len(vectors) == cu.mvd_count(settings.mvd_l1_zero_flag),
+                     "wrong number of motion vector differences")
         next_vector = 0
-        lists = ((PRED_L1, cu.ref_idx_l0, settings.num_ref_idx_active_l0, cu.mvp_l0_flag),
-                 (PRED_L0, cu.ref_idx_l1, settings.num_ref_idx_active_l1, cu.mvp_l1_flag))
-        for excluded, ref_idx, active, mvp_flag in lists:
+        l1_zero = settings.mvd_l1_zero_flag and direction == PRED_BI
+        lists = ((PRED_L1, cu.ref_idx_l0, settings.num_ref_idx_active_l0, cu.mvp_l0_flag, False),
+                 (PRED_L0, cu.ref_idx_l1, settings.num_ref_idx_active_l1, cu.mvp_l1_flag, l1_zero))
+        for excluded, ref_idx, active, mvp_flag, zero in lists:
             if direction == excluded:
                 continue
             self.truncated_index(ref_idx, active - 1, CTX_REF_IDX, bins, context_bins=2)
-            for _ in range(points):
-                self.mvd_coding(vectors[next_vector], bins)
-                next_vector += 1
+            if not zero:
+                for _ in range(points):
+                    self.mvd_coding(vectors[next_vector], bins)
+                    next_vector += 1
             bins.append(context_bin(CTX_MVP, mvp_flag))
 
     def mvd_coding(self, vector, bins):
diff --git a/model/rules.py b/model/rules.py
--- a/model/rules.py
+++ b/model/rules.py
@@ -4,8 +4,8 @@ from collections import defaultdict
 
 from .formats import (
     CONTROL_EMPTY, CONTROL_MARKER, CONTROL_START, FIELD_BYPASS, FIELD_CONTEXT, FIELD_CONTROL, FIELD_TERMINATE,
-    KIND_CU, KIND_INIT, KIND_MVD, KIND_SLICE, ContextInit, CuPacket, StreamError, bin_word_fields, bin_word_lane,
-    cu_word_kind, cu_word_lane, is_empty_field, is_filler)
+    KIND_CU, KIND_INIT, KIND_MVD, KIND_SLICE, ContextInit, CuPacket, SliceSettings, StreamError, bin_word_fields,
+    bin_word_lane, cu_word_kind, cu_word_lane, is_empty_field, is_filler)
 
 CTU_UNITS = 32
 
@@ -39,6 +39,7 @@ class CuLinkLabels:
         column = [0] * lanes
         pending = [[] for _ in range(lanes)]
         settings_seen = [False] * lanes
+        mvd_l1_zero = [0] * lanes
         mvds_due = [0] * lanes
         in_ctu = [False] * lanes
         grid = [None] * lanes
@@ -64,6 +65,7 @@ class CuLinkLabels:
                 fail(position, lane, "CU packet is missing MVD packets")
             if kind == KIND_SLICE:
                 settings_seen[lane] = True
+                mvd_l1_zero[lane] = SliceSettings.from_word(word).mvd_l1_zero_flag
                 pending[lane].append(position)
                 continue
             if not settings_seen[lane]:
@@ -91,7 +93,7 @@ class CuLinkLabels:
             self.place(grid[lane], cu, lambda message: fail(position, lane, message))
             self.cu_last_word[lane].append(position)
             self.cus_per_ctu[label] += 1
-            mvds_due[lane] = (cu.mvd_count() + 2) // 3
+            mvds_due[lane] = (cu.mvd_count(mvd_l1_zero[lane]) + 2) // 3
             if cu.last_cu:
                 in_ctu[lane] = False
                 self.ctus_per_row[(lane, row[lane])] += 1
diff --git a/model/streaming.py b/model/streaming.py
--- a/model/streaming.py
+++ b/model/streaming.py
@@ -4,8 +4,8 @@ from collections import deque, namedtuple
 
 from .formats import (
     CONTROL_MARKER, CONTROL_START, FIELD_CONTROL, FIELD_TERMINATE, KIND_CU, KIND_INIT, KIND_SLICE,
-    ContextInit, CuPacket, StreamError, bin_word_fields, bin_word_lane, cu_word_kind, cu_word_lane, expand_filler,
-    is_filler)
+    ContextInit, CuPacket, SliceSettings, StreamError, bin_word_fields, bin_word_lane, cu_word_kind, cu_word_lane,
+    expand_filler, is_filler)
 
 SKID_DEPTH = 2
 CU_QUEUE_DEPTH = 4
@@ -42,6 +42,7 @@ class LaneState:
         self.copy_pending = None
         self.snapshot_row = None
         self.snapshot_ready = 0
+        self.mvd_l1_zero = 0
 
 
 class StreamEstimate:
@@ -101,6 +102,8 @@ class StreamEstimate:
         else:
             while lane.cu_queue and cu_word_kind(lane.cu_queue[0]) in (KIND_SLICE, KIND_INIT):
                 word = lane.cu_queue.popleft()
+                if cu_word_kind(word) == KIND_SLICE:
+                    lane.mvd_l1_zero = SliceSettings.from_word(word).mvd_l1_zero_flag
                 if cu_word_kind(word) == KIND_INIT and ContextInit.from_word(word).last:
                     lane.init_open = True
                     break
@@ -132,10 +135,10 @@ class StreamEstimate:
                 return False
         queue = lane.cu_queue
         while queue and cu_word_kind(queue[0]) == KIND_SLICE:
-            queue.popleft()
+            lane.mvd_l1_zero = SliceSettings.from_word(queue.popleft()).mvd_l1_zero_flag
         if not queue or cu_word_kind(queue[0]) != KIND_CU:
             return False
-        needed = (CuPacket.from_word(queue[0]).mvd_count() + 2) // 3
+        needed = (CuPacket.from_word(queue[0]).mvd_count(lane.mvd_l1_zero) + 2) // 3
         if len(queue) < 1 + needed:
             return False
         for _ in range(1 + needed):
diff --git a/model/tests/syntax_decoder.py b/model/tests/syntax_decoder.py
--- a/model/tests/syntax_decoder.py
+++ b/model/tests/syntax_decoder.py
@@ -126,8 +126,9 @@ class SyntaxDecoder:
                 continue
             if active > 1:
                 out[f"ref_idx_l{lst}"] = self.unary(active - 1, 26, context_bins=2)
-            for _ in range(points):
-                vectors.append(self.mvd())
+            if not (lst == 1 and direction == BI and s.mvd_l1_zero_flag):
+                for _ in range(points):
+                    vectors.append(self.mvd())
             out[f"mvp_l{lst}_flag"] = self.read_context(28)
         return out, vectors
 
@@ -251,12 +252,13 @@ class StreamDecoder:
                         cu = CuPacket.from_word(queue[cu_position[lane]])
                         assert cu_word_kind(queue[cu_position[lane]]) == KIND_CU
                         cu_position[lane] += 1
+                        count = cu.mvd_count(settings[lane].mvd_l1_zero_flag)
                         expected_vectors = []
-                        for _ in range((cu.mvd_count() + 2) // 3):
+                        for _ in range((count + 2) // 3):
                             assert cu_word_kind(queue[cu_position[lane]]) == KIND_MVD
                             expected_vectors.extend(MvdPacket.from_word(queue[cu_position[lane]]).vectors())
                             cu_position[lane] += 1
-                        expected_vectors = expected_vectors[:cu.mvd_count()]
+                        expected_vectors = expected_vectors[:count]
                         in_ctu = True
                         left, above = self.neighbour_map.neighbours(row, column, cu)
                         state = contexts[lane]
diff --git a/model/tests/test_mvd_l1_zero.py b/model/tests/test_mvd_l1_zero.py
new file mode 100644
--- /dev/null
+++ b/model/tests/test_mvd_l1_zero.py
@@ -0,0 +1,326 @@
+"""mvd_l1_zero_flag tests"""
+
+import random
+import unittest
+
+from model.case import Case
+from model.formats import (
+    KIND_CU, KIND_MVD, KIND_SLICE, MERGE_GPM, MERGE_MMVD, MERGE_REGULAR, MERGE_SUBBLOCK, PRED_BI, PRED_INTER,
+    PRED_INTRA, PRED_L0, PRED_L1, PRED_SKIP, SLICE_B, SLICE_P, CuPacket, SliceSettings, StreamError, cu_word_kind)
+from model.generate import CaseBuilder, geometry, random_decision, sent_vectors, standard_settings
+from model.lane import expand_bin_entries
+from model.motion import Bin, MotionBinarizer
+from model.rules import RuleError, check_case
+from model.tests.syntax_decoder import StreamDecoder, SyntaxDecoder, decisions_of
+
+DIRECTIONS = {PRED_L0: "PRED_L0", PRED_L1: "PRED_L1", PRED_BI: "PRED_BI"}
+MODELS = {(0, 0): "translation", (1, 0): "four-parameter affine", (1, 1): "six-parameter affine"}
+
+
+def context(index, value):
+    return Bin("c", index, value)
+
+
+def bypass(*values):
+    return [Bin("b", None, value) for value in values]
+
+
+def settings(flag, **changes):
+    return SliceSettings(**standard_settings(mvd_l1_zero_flag=flag, **changes))
+
+
+def amvp(direction, affine, six, size=32):
+    return CuPacket(log2_width=size.bit_length() - 1, log2_height=size.bit_length() - 1, pred=PRED_INTER,
+                    inter_pred_idc=direction, inter_affine_flag=affine, cu_affine_type_flag=six,
+                    ref_idx_l0=1 if direction != PRED_L1 else 0, ref_idx_l1=2 if direction != PRED_L0 else 0,
+                    mvp_l0_flag=int(direction != PRED_L1), mvp_l1_flag=int(direction != PRED_L0))
+
+
+def vectors_for(count):
+    return [(3 * index - 4, 70 - 9 * index) for index in range(count)]
+
+
+def with_flag(words, flag):
+    """The words with bit 94 of every slice settings packet set to flag."""
+    return [(word & ~(1 << 94)) | (flag << 94) if cu_word_kind(word) == KIND_SLICE else word for word in words]
+
+
+class SettingsFieldTest(unittest.TestCase):
+
+    def test_bit_94(self):
+        clear = SliceSettings(**standard_settings())
+        flagged = SliceSettings(**standard_settings(mvd_l1_zero_flag=1))
+        self.assertEqual(flagged.to_word(), clear.to_word() | (1 << 94))
+        self.assertEqual(SliceSettings.from_word(flagged.to_word()).mvd_l1_zero_flag, 1)
+        self.assertEqual(SliceSettings.from_word(clear.to_word()).mvd_l1_zero_flag, 0)
+
+    def test_bit_94_was_unused(self):
+        others = [(msb, lsb) for name, msb, lsb in SliceSettings.FIELDS if name != "mvd_l1_zero_flag"]
+        self.assertFalse(any(lsb <= 94 <= msb for msb, lsb in others))
+
+
+class MvdCountTest(unittest.TestCase):
+
+    def test_amvp_counts(self):
+        for direction, name in DIRECTIONS.items():
+            for (affine, six), model in MODELS.items():
+                cu = amvp(direction, affine, six)
+                points = 2 + six if affine else 1
+                with self.subTest(direction=name, model=model):
+                    self.assertEqual(cu.mvd_count(0), points * (2 if direction == PRED_BI else 1))
+                    self.assertEqual(cu.mvd_count(1), points)
+                    self.assertEqual((cu.mvd_count(1) + 2) // 3, 1)
+
+    def test_merged_and_intra_carry_none(self):
+        cus = [CuPacket(log2_width=4, log2_height=4, pred=PRED_INTER, general_merge_flag=1, merge_type=merge_type,
+                        inter_pred_idc=PRED_BI, inter_affine_flag=1, cu_affine_type_flag=1)
+               for merge_type in (MERGE_REGULAR, MERGE_MMVD, MERGE_SUBBLOCK, MERGE_GPM)]
+        cus.append(CuPacket(log2_width=4, log2_height=4, pred=PRED_SKIP, general_merge_flag=1, inter_pred_idc=PRED_BI))
+        cus.append(CuPacket(log2_width=4, log2_height=4, pred=PRED_INTRA, inter_pred_idc=PRED_BI))
+        for cu in cus:
+            self.assertEqual((cu.mvd_count(0), cu.mvd_count(1)), (0, 0), cu)
+
+
+class BinsTest(unittest.TestCase):
+
+    def test_bi_translation(self):
+        cu = CuPacket(log2_width=4, log2_height=4, pred=PRED_INTER, inter_pred_idc=PRED_BI, ref_idx_l0=2,
+                      ref_idx_l1=0, mvp_l0_flag=1, mvp_l1_flag=0)
+        bins = MotionBinarizer(settings(1)).cu_bins(cu, [(3, 0)], None, None)
+        expected = [context(0, 0), context(3, 0), context(5, 0), context(19, 1), context(22, 0),
+                    context(26, 1), context(27, 1), *bypass(0),
+                    context(29, 1), context(29, 0), context(30, 1), *bypass(0, 1), *bypass(0),
+                    context(28, 1),
+                    context(26, 0),
+                    context(28, 0)]
+        self.assertEqual(bins, expected)
+
+    def test_list_1_differences_left_out(self):
+        scratch = MotionBinarizer(settings(0))
+        for direction, name in DIRECTIONS.items():
+            for (affine, six), model in MODELS.items():
+                cu = amvp(direction, affine, six)
+                vectors = vectors_for(cu.mvd_count(0))
+                clear = MotionBinarizer(settings(0)).cu_bins(cu, vectors, None, None)
+                with self.subTest(direction=name, model=model):
+                    if direction != PRED_BI:
+                        self.assertEqual(MotionBinarizer(settings(1)).cu_bins(cu, vectors, None, None), clear)
+                        continue
+                    points = cu.mvd_count(1)
+                    flagged = MotionBinarizer(settings(1)).cu_bins(cu, vectors[:points], None, None)
+                    list_1 = []
+                    for vector in vectors[points:]:
+                        scratch.mvd_coding(vector, list_1)
+
+                    # mvp_l1_flag ends the CU in both, and list 1's differences stand just ahead of it
+                    self.assertEqual(clear[:-1], flagged[:-1] + list_1)
+                    self.assertEqual(clear[-1], flagged[-1])
+                    self.assertEqual(flagged[-1], context(28, cu.mvp_l1_flag))
+                    print(f"\n  {name}, {model}: {len(clear)} bins clear, {len(flagged)} set", end="")
+
+    def test_ref_idx_l1_and_mvp_l1_flag_still_coded(self):
+        cu = amvp(PRED_BI, 0, 0)
+        cu.ref_idx_l1 = 3
+        bins = MotionBinarizer(settings(1)).cu_bins(cu, [(0, 0)], None, None)
+        self.assertEqual(bins[-4:], [context(26, 1), context(27, 1), *bypass(1), context(28, 1)])
+
+    def test_merged_bi_unaffected(self):
+        for merge_type in (MERGE_REGULAR, MERGE_MMVD, MERGE_SUBBLOCK, MERGE_GPM):
+            for pred in (PRED_SKIP, PRED_INTER):
+                cu = CuPacket(log2_width=4, log2_height=4, pred=pred, general_merge_flag=1, merge_type=merge_type,
+                              merge_idx=1, mmvd_distance_idx=3, merge_gpm_idx1=2, inter_pred_idc=PRED_BI)
+                with self.subTest(merge_type=merge_type, pred=pred):
+                    self.assertEqual(MotionBinarizer(settings(1)).cu_bins(cu, [], None, None),
+                                     MotionBinarizer(settings(0)).cu_bins(cu, [], None, None))
+
+    def test_p_slice_unaffected(self):
+        for (affine, six), model in MODELS.items():
+            cu = amvp(PRED_L0, affine, six)
+            vectors = vectors_for(cu.mvd_count(0))
+            with self.subTest(model=model):
+                self.assertEqual(MotionBinarizer(settings(1, slice_type=SLICE_P)).cu_bins(cu, vectors, None, None),
+                                 MotionBinarizer(settings(0, slice_type=SLICE_P)).cu_bins(cu, vectors, None, None))
+
+    def test_wrong_count_rejected(self):
+        for (affine, six), model in MODELS.items():
+            cu = amvp(PRED_BI, affine, six)
+            points = cu.mvd_count(1)
+            with self.subTest(model=model):
+                with self.assertRaises(StreamError):
+                    MotionBinarizer(settings(1)).cu_bins(cu, vectors_for(2 * points), None, None)
+                with self.assertRaises(StreamError):
+                    MotionBinarizer(settings(0)).cu_bins(cu, vectors_for(points), None, None)
+
+
+class RoundTripTest(unittest.TestCase):
+
+    def test_round_trip_with_flag(self):
+        rng = random.Random(94)
+        kinds = set()
+        for trial in range(2000):
+            slice_settings = settings(1, slice_qp=rng.randrange(64), num_ref_idx_active_l0=rng.randint(1, 15),
+                                      num_ref_idx_active_l1=rng.randint(1, 15),
+                                      six_param_affine_enabled=rng.randrange(2))
+            log2_width = rng.randint(2, 7)
+            log2_height = rng.randint(2, 7)
+            fields, vectors = random_decision(rng, slice_settings, 1 << log2_width, 1 << log2_height,
+                                              weights=(1, 1, 1, 6))
+            cu = CuPacket(log2_width=log2_width, log2_height=log2_height, **fields)
+            if cu.pred == PRED_SKIP:
+                cu.general_merge_flag = 1
+            vectors = sent_vectors(slice_settings, cu, vectors)
+            bins = MotionBinarizer(slice_settings).cu_bins(cu, vectors, None, None)
+            position = [0]
+
+            def read_context(index):
+                item = bins[position[0]]
+                position[0] += 1
+                self.assertEqual((item.kind, item.context), ("c", index), f"trial {trial}")
+                return item.value
+
+            def read_bypass():
+                item = bins[position[0]]
+                position[0] += 1
+                self.assertEqual(item.kind, "b", f"trial {trial}")
+                return item.value
+
+            decoded, decoded_vectors = SyntaxDecoder(slice_settings, read_context, read_bypass).parse(cu, None, None)
+            self.assertEqual(position[0], len(bins), f"trial {trial}")
+            self.assertEqual(decoded, decisions_of(cu), f"trial {trial}")
+            self.assertEqual(decoded_vectors, vectors, f"trial {trial}")
+            if cu.pred == PRED_INTER and not cu.general_merge_flag:
+                kinds.add((cu.inter_pred_idc, cu.inter_affine_flag, cu.cu_affine_type_flag))
+        print(f"\n  2000 CUs round-tripped with the flag set, {len(kinds)} kinds of AMVP decision", end=" ")
+        self.assertEqual(kinds, {(direction, affine, six) for direction in DIRECTIONS for affine, six in MODELS})
+
+
+def one_lane_case(flags, name="flag"):
+    """One lane, one slice a row, each row one CTU of four 64x64 AMVP CUs: PRED_BI without affine and with four- and
+    six-parameter affine, and PRED_L1 with six."""
+    builder = CaseBuilder(name, lanes=1, seed=94)
+    rng = builder.rng
+    for row, flag in enumerate(flags):
+        builder.slice_settings(0, **standard_settings(SLICE_B, 30 + row, mvd_l1_zero_flag=flag))
+        builder.context_init(0, builder.init_table())
+        builder.begin_ctu(row, 0, 0, 0, 0)
+        for index, (direction, affine, six) in enumerate(((PRED_BI, 0, 0), (PRED_BI, 1, 0), (PRED_L1, 1, 1),
+                                                          (PRED_BI, 1, 1))):
+            if index == 3:
+                builder.filler(0, 40)
+            cu = amvp(direction, affine, six, size=64)
+            fields = {name: getattr(cu, name) for name in ("pred", "inter_pred_idc", "inter_affine_flag",
+                                                          "cu_affine_type_flag", "ref_idx_l0", "ref_idx_l1",
+                                                          "mvp_l0_flag", "mvp_l1_flag")}
+            vectors = [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(cu.mvd_count(0))]
+            builder.cu(0, vectors=vectors, **geometry(64 * (index % 2), 64 * (index // 2), 64, 64), **fields)
+        builder.end_ctu(0, end_of_slice=True, last_in_row=True)
+    return builder.build("rows")
+
+
+def mvd_packets_by_row(case):
+    counts = []
+    for word in case.cu_words:
+        kind = cu_word_kind(word)
+        if kind == KIND_SLICE:
+            counts.append(0)
+        elif kind == KIND_MVD:
+            counts[-1] += 1
+    return counts
+
+
+class LaneTest(unittest.TestCase):
+
+    def decode(self, case):
+        substreams = [[substream.data for substream in case.block.substreams_of(0)]]
+        StreamDecoder(1, case.cu_words, expand_bin_entries(case.bin_entries), substreams).run()
+
+    def test_packets_and_bytes(self):
+        case = one_lane_case([0, 1, 0, 1])
+        self.decode(case)
+
+        # Count 1 + 2 + 1 + 2 MVD packets in a row with the flag clear, and one a CU with it set
+        self.assertEqual(mvd_packets_by_row(case), [6, 4, 6, 4])
+        for record in case.block.cus:
+            expected = record.cu.mvd_count(record.settings.mvd_l1_zero_flag)
+            self.assertEqual(len(record.vectors), expected)
+        print(f"\n  rows of {[len(substream.data) for substream in case.block.substreams]} bytes", end=" ")
+
+    def test_settings_change_between_slices(self):
+        case = one_lane_case([1, 0, 1, 1, 0])
+        self.decode(case)
+        flags = [record.settings.mvd_l1_zero_flag for record in case.block.cus]
+        self.assertEqual(flags, [flag for flag in (1, 0, 1, 1, 0) for _ in range(4)])
+
+        # Only the row whose flag differs codes other bytes
+        changed = one_lane_case([1, 1, 1, 1, 0])
+        rows = [substream.data for substream in case.block.substreams]
+        changed_rows = [substream.data for substream in changed.block.substreams]
+        self.assertEqual([row == other for row, other in zip(rows, changed_rows)], [True, False, True, True, True])
+
+    def test_words_without_the_flag_are_rejected(self):
+        case = one_lane_case([1, 1])
+        wrong = with_flag(case.cu_words, 0)
+        with self.assertRaises(StreamError) as caught:
+            Case("wrong", 1, wrong, case.bin_entries).run()
+        print(f"\n  set, read clear: {caught.exception}", end="")
+        with self.assertRaises(RuleError) as caught:
+            check_case(1, wrong, case.bin_entries)
+        self.assertEqual(caught.exception.rule, 1)
+
+        case = one_lane_case([0, 0])
+        wrong = with_flag(case.cu_words, 1)
+        with self.assertRaises(StreamError) as caught:
+            Case("wrong", 1, wrong, case.bin_entries).run()
+        print(f"\n  clear, read set: {caught.exception}", end=" ")
+        with self.assertRaises(RuleError):
+            check_case(1, wrong, case.bin_entries)
+
+    def test_clear_flag_codes_as_before(self):
+        case = one_lane_case([0, 0, 0])
+        CaseBuilder.clear_mvd_l1_zero = True
+        try:
+            forced = one_lane_case([1, 1, 1])
+        finally:
+            CaseBuilder.clear_mvd_l1_zero = False
+        self.assertEqual(forced.cu_words, case.cu_words)
+        self.assertEqual(forced.bin_entries, case.bin_entries)
+        self.assertEqual(forced.expect, case.expect)
+
+
+class SettingsAtMarkerTest(unittest.TestCase):
+    """A slice settings packet that a marker takes just ahead of a bi-predicted CU's packet."""
+
+    def build(self, first, second):
+        builder = CaseBuilder("marker", lanes=1, seed=95)
+        rng = builder.rng
+        builder.slice_settings(0, **standard_settings(SLICE_B, 30, mvd_l1_zero_flag=first))
+        builder.context_init(0, builder.init_table())
+        for row in range(2):
+            if row:
+                builder.slice_settings(0, **standard_settings(SLICE_B, 30, mvd_l1_zero_flag=second))
+            builder.begin_ctu(row, 0, 0, row, row)
+            cu = amvp(PRED_BI, 1, 1, size=128)
+            fields = {name: getattr(cu, name) for name in ("pred", "inter_pred_idc", "inter_affine_flag",
+                                                          "cu_affine_type_flag", "ref_idx_l0", "ref_idx_l1",
+                                                          "mvp_l0_flag", "mvp_l1_flag")}
+            vectors = [(rng.randint(-99, 99), rng.randint(-99, 99)) for _ in range(6)]
+            builder.cu(0, vectors=vectors, **geometry(0, 0, 128, 128), **fields)
+            builder.end_ctu(0, end_of_slice=row == 1, last_in_row=True)
+        return builder.build("rows")
+
+    def test_settings_then_cu(self):
+        for first, second in ((0, 1), (1, 0), (1, 1)):
+            with self.subTest(first=first, second=second):
+                case = self.build(first, second)
+                kinds = [cu_word_kind(word) for word in case.cu_words]
+                settings_position = max(index for index, kind in enumerate(kinds) if kind == KIND_SLICE)
+                self.assertEqual(kinds[settings_position + 1], KIND_CU)
+                self.assertEqual(kinds[settings_position + 2:], [KIND_MVD] * (1 if second else 2))
+                records = case.block.cus
+                self.assertEqual([len(record.vectors) for record in records], [3 if first else 6, 3 if second else 6])
+                substreams = [[substream.data for substream in case.block.substreams_of(0)]]
+                StreamDecoder(1, case.cu_words, expand_bin_entries(case.bin_entries), substreams).run()
+
+
+if __name__ == "__main__":
+    unittest.main()
