diff --git a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -63,6 +63,15 @@ any init, a decision that the syntax conditions exclude, a CU outside its CTU or
 neighbour, ``sync`` = 1 without a snapshot of the previous row, a marker or bin outside a substream, a
 ``ctu_end`` that does not follow the CTU's last CU, or words left over at the end.
 
+``smvd_enabled``, bit 93 of the slice settings packet, and ``sym_mvd_flag``, bit 63 of the CU packet, belong to the
+level ``cabac_lp_smvd``. The lane codes sym_mvd_flag, with context 31, for a non-merged PRED_BI CU without
+inter_affine_flag in a B slice whose settings set bit 93, and ignores bit 63 everywhere else
+(``CuPacket.sym_mvd_coded``). A CU that codes the flag as 1 codes no ref_idx and no list 1 differences, so
+``CuPacket.mvd_count`` takes the slice settings. The generator draws the flag from a random generator of its own, and
+draws the reference indices and both lists' differences of a symmetric CU as for any other, so that the other draws
+of a case do not depend on the flag. It writes that CU's reference indices as zero and leaves out list 1's
+differences, and ``python3 -m model.generate --smvd-clear`` writes every case with both bits clear.
+
 The model ignores the CU packet fields that a decision does not use, and it reads ``general_merge_flag`` only for
 a CU that is inter without skip. The generator writes those fields as zero, and sets ``general_merge_flag`` to 1
 for a skip CU.
diff --git a/model/formats.py b/model/formats.py
--- a/model/formats.py
+++ b/model/formats.py
@@ -114,6 +114,7 @@ class CuPacket(Packet):
         ("ref_idx_l1", 69, 66),
         ("mvp_l0_flag", 65, 65),
         ("mvp_l1_flag", 64, 64),
+        ("sym_mvd_flag", 63, 63),
     )
 
     @property
@@ -127,12 +128,22 @@ class CuPacket(Packet):
     def is_merged(self):
         return self.pred == PRED_SKIP or (self.pred == PRED_INTER and self.general_merge_flag == 1)
 
-    def mvd_count(self):
-        """Number of motion vector differences that follow the packet."""
+    def sym_mvd_coded(self, settings):
+        """Whether the lane codes sym_mvd_flag for the CU under the slice settings."""
+        return bool(settings is not None and settings.smvd_enabled and settings.slice_type == SLICE_B
+                    and self.pred == PRED_INTER and not self.general_merge_flag
+                    and self.inter_pred_idc == PRED_BI and not self.inter_affine_flag)
+
+    def symmetric(self, settings):
+        """The CU's sym_mvd_flag where the lane codes it. Bit 63 counts for nothing anywhere else."""
+        return bool(self.sym_mvd_coded(settings) and self.sym_mvd_flag)
+
+    def mvd_count(self, settings=None):
+        """Number of motion vector differences that follow the packet, under the slice settings that it takes."""
         if self.pred != PRED_INTER or self.general_merge_flag:
             return 0
         points = 2 + self.cu_affine_type_flag if self.inter_affine_flag else 1
-        lists = 2 if self.inter_pred_idc == PRED_BI else 1
+        lists = 2 if self.inter_pred_idc == PRED_BI and not self.symmetric(settings) else 1
         return points * lists
 
 
@@ -179,6 +190,7 @@ class SliceSettings(Packet):
         ("six_param_affine_enabled", 97, 97),
         ("mmvd_enabled", 96, 96),
         ("gpm_enabled", 95, 95),
+        ("smvd_enabled", 93, 93),
     )
 
     def check(self):
diff --git a/model/generate.py b/model/generate.py
--- a/model/generate.py
+++ b/model/generate.py
@@ -68,11 +68,22 @@ class LaneState:
 class CaseBuilder:
     """Builds each lane's two streams CTU by CTU, then interleaves the lanes on each link."""
 
+    # Write every slice settings packet with smvd_enabled clear and every CU packet with sym_mvd_flag clear, which
+    # gives the cases of cabac_lp
+    clear_smvd = False
+
     def __init__(self, name, lanes=LANES, seed=1, entry_limit=WORD_ENTRY_LIMIT):
         self.name = name
         self.lanes = lanes
         self.entry_limit = entry_limit
         self.rng = random.Random(seed)
+
+        # Draw sym_mvd_flag from a generator of its own, so that the other draws of a case do not depend on it.
+        # sym_share is the share of CUs that code the flag with it set, and stray_share the share of all other CUs
+        # whose packets carry bit 63 anyway, as a faulty sender's would.
+        self.sym_rng = random.Random(f"sym_mvd_flag {seed}")
+        self.sym_share = 0.5
+        self.stray_share = 0.0
         self.state = [LaneState() for _ in range(lanes)]
         self.ctus = []
 
@@ -82,6 +93,8 @@ class CaseBuilder:
     # configuration packets
 
     def slice_settings(self, lane, **values):
+        if self.clear_smvd:
+            values["smvd_enabled"] = 0
         settings = SliceSettings(lane=lane, **values)
         settings.check()
         self.state[lane].settings = settings
@@ -98,6 +111,13 @@ class CaseBuilder:
         words[-1] = last.to_word()
         self.state[lane].pending_configs.extend(words)
 
+    def sym_mvd_choice(self, settings, packet):
+        """Bit 63 of a CU packet: sym_mvd_flag where the lane codes it, else a stray bit."""
+        if self.clear_smvd:
+            return 0
+        share = self.sym_share if packet.sym_mvd_coded(settings) else self.stray_share
+        return int(self.sym_rng.random() < share)
+
     def init_table(self):
         return [(self.rng.randrange(64) << 4) | self.rng.randrange(16) for _ in range(512)]
 
@@ -153,8 +173,12 @@ class CaseBuilder:
                           ctu_above_avail=state.avail[1], **fields)
         if packet.pred == PRED_SKIP:
             packet.general_merge_flag = 1
-        vectors = list(vectors)
-        assert len(vectors) == packet.mvd_count(), (packet, vectors)
+        if "sym_mvd_flag" not in fields:
+            packet.sym_mvd_flag = self.sym_mvd_choice(state.settings, packet)
+        elif self.clear_smvd:
+            packet.sym_mvd_flag = 0
+        vectors = sent_decision(state.settings, packet, vectors)
+        assert len(vectors) == packet.mvd_count(state.settings), (packet, vectors)
         motion = MotionBinarizer(state.settings).cu_bins(packet, vectors, None, None)
         ordinal = state.cu_ordinal
         state.cu_ordinal += 1
@@ -514,6 +538,22 @@ def random_decision(rng, settings, width, height, weights=(1, 3, 3, 3)):
     return fields, vectors
 
 
+def sent_decision(settings, packet, vectors):
+    """The differences that a CU's MVD packets carry, with the packet's reference indices cleared where unused.
+
+    The cases draw both lists' differences and reference indices of a bi-predicted CU whether or not it is symmetric,
+    so that the random stream, and with it every case, is the same with the SMVD bits set or clear. A symmetric CU
+    sends list 0's differences alone.
+    """
+    vectors = list(vectors)
+    if packet.symmetric(settings):
+        packet.ref_idx_l0 = 0
+        packet.ref_idx_l1 = 0
+        if len(vectors) == packet.mvd_count():
+            vectors = vectors[:packet.mvd_count(settings)]
+    return vectors
+
+
 def geometry(x, y, width, height):
     return {"x0": (x % CTU_SIZE) // 4, "y0": (y % CTU_SIZE) // 4, "log2_width": log2(width),
             "log2_height": log2(height)}
@@ -572,7 +612,9 @@ def random_ctu(builder, lane, rng, ctu_bins=None, terminate_bins=1, split_chance
         fields, vectors = random_decision(rng, state.settings, width, height, weights)
         before, after = non_motion_bins(rng, fields["pred"], bypass)
         packet = CuPacket(**geometry(x, y, width, height), **fields)
-        explicit += len(MotionBinarizer(state.settings).cu_bins(packet, vectors, None, None))
+        fields["sym_mvd_flag"] = packet.sym_mvd_flag = builder.sym_mvd_choice(state.settings, packet)
+        coded = sent_decision(state.settings, packet, vectors)
+        explicit += len(MotionBinarizer(state.settings).cu_bins(packet, coded, None, None))
         explicit += sum(field_bins(field) for field in before + after)
         plans.append((x, y, width, height, fields, vectors, before, after))
     shares = [0 if plan[4]["pred"] == PRED_SKIP else plan[2] * plan[3] for plan in plans]
@@ -1563,11 +1605,15 @@ CASES = {
 def main(argv=None):
     parser = argparse.ArgumentParser(description="Write the test cases.")
     parser.add_argument("--out", default="tests/cases")
+    parser.add_argument("--smvd-clear", action="store_true",
+                        help="write every slice settings packet with smvd_enabled clear and every CU packet with "
+                             "sym_mvd_flag clear")
     parser.add_argument("names", nargs="*")
     arguments = parser.parse_args(argv)
     names = arguments.names or list(CASES)
+    CaseBuilder.clear_smvd = arguments.smvd_clear
     for name in names:
-        print(f"case {name}: building", flush=True)
+        print(f"case {name}: building{' with the SMVD bits clear' if arguments.smvd_clear else ''}", flush=True)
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
+        count = packet.mvd_count(self.settings)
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
@@ -24,7 +24,8 @@ CTX_REF_IDX = 26
 CTX_MVP = 28
 CTX_MVD_GREATER0 = 29
 CTX_MVD_GREATER1 = 30
-MOTION_CONTEXTS = 31
+CTX_SYM_MVD = 31
+MOTION_CONTEXTS = 32
 
 # A coded bin: kind "c" (context, with its index), "b" (bypass) or "t" (terminate)
 Bin = namedtuple("Bin", "kind context value")
@@ -216,19 +217,26 @@ class MotionBinarizer:
         if not (cu.inter_affine_flag and settings.six_param_affine_enabled):
             self.require(cu.cu_affine_type_flag == 0, "cu_affine_type_flag where it is not coded")
 
+        # sym_mvd_flag
+        if cu.sym_mvd_coded(settings):
+            bins.append(context_bin(CTX_SYM_MVD, cu.sym_mvd_flag))
+        symmetric = cu.symmetric(settings)
+
         # each list
         points = 2 + cu.cu_affine_type_flag if cu.inter_affine_flag else 1
-        self.require(len(vectors) == cu.mvd_count(), "wrong number of motion vector differences")
+        self.require(len(vectors) == cu.mvd_count(settings), "wrong number of motion vector differences")
         next_vector = 0
-        lists = ((PRED_L1, cu.ref_idx_l0, settings.num_ref_idx_active_l0, cu.mvp_l0_flag),
-                 (PRED_L0, cu.ref_idx_l1, settings.num_ref_idx_active_l1, cu.mvp_l1_flag))
-        for excluded, ref_idx, active, mvp_flag in lists:
+        lists = ((PRED_L1, cu.ref_idx_l0, settings.num_ref_idx_active_l0, cu.mvp_l0_flag, True),
+                 (PRED_L0, cu.ref_idx_l1, settings.num_ref_idx_active_l1, cu.mvp_l1_flag, not symmetric))
+        for excluded, ref_idx, active, mvp_flag, differences in lists:
             if direction == excluded:
                 continue
-            self.truncated_index(ref_idx, active - 1, CTX_REF_IDX, bins, context_bins=2)
-            for _ in range(points):
-                self.mvd_coding(vectors[next_vector], bins)
-                next_vector += 1
+            if not symmetric:
+                self.truncated_index(ref_idx, active - 1, CTX_REF_IDX, bins, context_bins=2)
+            if differences:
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
 
@@ -38,7 +38,7 @@ class CuLinkLabels:
         row = list(range(lanes))
         column = [0] * lanes
         pending = [[] for _ in range(lanes)]
-        settings_seen = [False] * lanes
+        settings = [None] * lanes
         mvds_due = [0] * lanes
         in_ctu = [False] * lanes
         grid = [None] * lanes
@@ -63,10 +63,10 @@ class CuLinkLabels:
             if mvds_due[lane]:
                 fail(position, lane, "CU packet is missing MVD packets")
             if kind == KIND_SLICE:
-                settings_seen[lane] = True
+                settings[lane] = SliceSettings.from_word(word)
                 pending[lane].append(position)
                 continue
-            if not settings_seen[lane]:
+            if settings[lane] is None:
                 fail(position, lane, "no slice settings before the lane's first packet")
             if kind == KIND_INIT:
                 pending[lane].append(position)
@@ -91,7 +91,7 @@ class CuLinkLabels:
             self.place(grid[lane], cu, lambda message: fail(position, lane, message))
             self.cu_last_word[lane].append(position)
             self.cus_per_ctu[label] += 1
-            mvds_due[lane] = (cu.mvd_count() + 2) // 3
+            mvds_due[lane] = (cu.mvd_count(settings[lane]) + 2) // 3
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
+        self.settings = None
 
 
 class StreamEstimate:
@@ -101,6 +102,8 @@ class StreamEstimate:
         else:
             while lane.cu_queue and cu_word_kind(lane.cu_queue[0]) in (KIND_SLICE, KIND_INIT):
                 word = lane.cu_queue.popleft()
+                if cu_word_kind(word) == KIND_SLICE:
+                    lane.settings = SliceSettings.from_word(word)
                 if cu_word_kind(word) == KIND_INIT and ContextInit.from_word(word).last:
                     lane.init_open = True
                     break
@@ -132,10 +135,10 @@ class StreamEstimate:
                 return False
         queue = lane.cu_queue
         while queue and cu_word_kind(queue[0]) == KIND_SLICE:
-            queue.popleft()
+            lane.settings = SliceSettings.from_word(queue.popleft())
         if not queue or cu_word_kind(queue[0]) != KIND_CU:
             return False
-        needed = (CuPacket.from_word(queue[0]).mvd_count() + 2) // 3
+        needed = (CuPacket.from_word(queue[0]).mvd_count(lane.settings) + 2) // 3
         if len(queue) < 1 + needed:
             return False
         for _ in range(1 + needed):
diff --git a/model/tests/syntax_decoder.py b/model/tests/syntax_decoder.py
--- a/model/tests/syntax_decoder.py
+++ b/model/tests/syntax_decoder.py
@@ -120,14 +120,18 @@ class SyntaxDecoder:
             out["inter_affine_flag"] = self.read_context(22 + affine_context)
             if out["inter_affine_flag"] and s.six_param_affine_enabled:
                 out["cu_affine_type_flag"] = self.read_context(25)
+        symmetric = 0
+        if s.smvd_enabled and s.slice_type == B_SLICE and direction == BI and not out["inter_affine_flag"]:
+            symmetric = out["sym_mvd_flag"] = self.read_context(31)
         points = 2 + out["cu_affine_type_flag"] if out["inter_affine_flag"] else 1
         for lst, active in ((0, s.num_ref_idx_active_l0), (1, s.num_ref_idx_active_l1)):
             if direction == (L1 if lst == 0 else L0):
                 continue
-            if active > 1:
+            if active > 1 and not symmetric:
                 out[f"ref_idx_l{lst}"] = self.unary(active - 1, 26, context_bins=2)
-            for _ in range(points):
-                vectors.append(self.mvd())
+            if not (lst == 1 and symmetric):
+                for _ in range(points):
+                    vectors.append(self.mvd())
             out[f"mvp_l{lst}_flag"] = self.read_context(28)
         return out, vectors
 
@@ -144,8 +148,12 @@ class SyntaxDecoder:
         return tuple(result)
 
 
-def decisions_of(cu):
-    return {name: getattr(cu, name) for name in DECISION_FIELDS}
+def decisions_of(cu, decoded=()):
+    """The packet's decision fields, with sym_mvd_flag where the decoder read one."""
+    fields = {name: getattr(cu, name) for name in DECISION_FIELDS}
+    if "sym_mvd_flag" in decoded:
+        fields["sym_mvd_flag"] = cu.sym_mvd_flag
+    return fields
 
 
 class NeighbourMap:
@@ -251,12 +259,6 @@ class StreamDecoder:
                         cu = CuPacket.from_word(queue[cu_position[lane]])
                         assert cu_word_kind(queue[cu_position[lane]]) == KIND_CU
                         cu_position[lane] += 1
-                        expected_vectors = []
-                        for _ in range((cu.mvd_count() + 2) // 3):
-                            assert cu_word_kind(queue[cu_position[lane]]) == KIND_MVD
-                            expected_vectors.extend(MvdPacket.from_word(queue[cu_position[lane]]).vectors())
-                            cu_position[lane] += 1
-                        expected_vectors = expected_vectors[:cu.mvd_count()]
                         in_ctu = True
                         left, above = self.neighbour_map.neighbours(row, column, cu)
                         state = contexts[lane]
@@ -271,7 +273,17 @@ class StreamDecoder:
 
                         decoded, vectors = SyntaxDecoder(settings[lane], read_context, read_bypass).parse(
                             cu, left, above)
-                        if decoded != decisions_of(cu) or vectors != expected_vectors:
+
+                        # Take as many MVD packets as the decoded differences fill, and require no more
+                        expected_vectors = []
+                        for _ in range((len(vectors) + 2) // 3):
+                            assert cu_word_kind(queue[cu_position[lane]]) == KIND_MVD
+                            expected_vectors.extend(MvdPacket.from_word(queue[cu_position[lane]]).vectors())
+                            cu_position[lane] += 1
+                        if cu_position[lane] < len(queue):
+                            assert cu_word_kind(queue[cu_position[lane]]) != KIND_MVD, f"lane {lane} row {row}"
+                        expected_vectors = expected_vectors[:len(vectors)]
+                        if decoded != decisions_of(cu, decoded) or vectors != expected_vectors:
                             raise AssertionError(f"lane {lane} row {row} CU {cu}: decoded {decoded} {vectors}")
                         affine = (decoded["general_merge_flag"] and decoded["merge_type"] == SUBBLOCK
                                   or decoded["inter_affine_flag"])
diff --git a/model/tests/test_smvd.py b/model/tests/test_smvd.py
new file mode 100644
--- /dev/null
+++ b/model/tests/test_smvd.py
@@ -0,0 +1,490 @@
+"""Symmetric MVD tests"""
+
+import random
+import unittest
+
+from model.case import Case
+from model.engine import Context, Encoder
+from model.formats import (
+    KIND_CU, KIND_MVD, KIND_SLICE, MERGE_GPM, MERGE_MMVD, MERGE_REGULAR, MERGE_SUBBLOCK, PRED_BI, PRED_INTER,
+    PRED_INTRA, PRED_L0, PRED_L1, PRED_SKIP, SLICE_B, SLICE_I, SLICE_P, ContextInit, CuPacket, MvdPacket,
+    SliceSettings, StreamError, bin_word, cu_word_kind, marker_field, start_field, terminate_field)
+from model.generate import CaseBuilder, geometry, random_decision, sent_decision, standard_settings
+from model.lane import expand_bin_entries, run_model
+from model.motion import Bin, MotionBinarizer
+from model.rules import check_case
+from model.tests.syntax_decoder import StreamDecoder, SyntaxDecoder, decisions_of
+
+DIRECTIONS = {PRED_L0: "PRED_L0", PRED_L1: "PRED_L1", PRED_BI: "PRED_BI"}
+MODELS = {(0, 0): "translation", (1, 0): "four-parameter affine", (1, 1): "six-parameter affine"}
+QP = 30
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
+def settings(enabled, **changes):
+    return SliceSettings(**standard_settings(smvd_enabled=enabled, **changes))
+
+
+def amvp(direction, affine=0, six=0, size=32, flag=0):
+    return CuPacket(log2_width=size.bit_length() - 1, log2_height=size.bit_length() - 1, pred=PRED_INTER,
+                    inter_pred_idc=direction, inter_affine_flag=affine, cu_affine_type_flag=six,
+                    ref_idx_l0=1 if direction != PRED_L1 else 0, ref_idx_l1=2 if direction != PRED_L0 else 0,
+                    mvp_l0_flag=int(direction != PRED_L1), mvp_l1_flag=int(direction != PRED_L0), sym_mvd_flag=flag)
+
+
+def merged(pred, merge_type, flag=0):
+    return CuPacket(log2_width=4, log2_height=4, pred=pred, general_merge_flag=1, merge_type=merge_type,
+                    merge_idx=1, mmvd_distance_idx=3, merge_gpm_idx1=2, inter_pred_idc=PRED_BI, sym_mvd_flag=flag)
+
+
+def vectors_for(count):
+    return [(3 * index - 4, 70 - 9 * index) for index in range(count)]
+
+
+def with_slice_bit(words, value):
+    """The words with bit 93 of every slice settings packet set to value."""
+    return [(word & ~(1 << 93)) | (value << 93) if cu_word_kind(word) == KIND_SLICE else word for word in words]
+
+
+def uncoded_cus():
+    """CU packets with bit 63 set on which no slice settings let the lane code sym_mvd_flag, by name."""
+    cus = {f"{DIRECTIONS[direction]} {model}": amvp(direction, affine, six, flag=1)
+           for direction in DIRECTIONS for (affine, six), model in MODELS.items()
+           if direction != PRED_BI or affine}
+    for merge_type, name in ((MERGE_REGULAR, "regular"), (MERGE_MMVD, "MMVD"), (MERGE_SUBBLOCK, "subblock"),
+                             (MERGE_GPM, "geometric")):
+        cus[f"skip {name}"] = merged(PRED_SKIP, merge_type, flag=1)
+        cus[f"merge {name}"] = merged(PRED_INTER, merge_type, flag=1)
+    cus["intra"] = CuPacket(log2_width=4, log2_height=4, pred=PRED_INTRA, inter_pred_idc=PRED_BI, sym_mvd_flag=1)
+    return cus
+
+
+class FieldTest(unittest.TestCase):
+
+    def test_bit_93_of_the_settings(self):
+        clear = SliceSettings(**standard_settings())
+        enabled = SliceSettings(**standard_settings(smvd_enabled=1))
+        self.assertEqual(enabled.to_word(), clear.to_word() | (1 << 93))
+        self.assertEqual(SliceSettings.from_word(enabled.to_word()).smvd_enabled, 1)
+        self.assertEqual(SliceSettings.from_word(clear.to_word()).smvd_enabled, 0)
+        others = [(msb, lsb) for name, msb, lsb in SliceSettings.FIELDS if name != "smvd_enabled"]
+        self.assertFalse(any(lsb <= 93 <= msb for msb, lsb in others))
+
+    def test_bit_63_of_the_cu_packet(self):
+        cu = amvp(PRED_BI)
+        flagged = amvp(PRED_BI, flag=1)
+        self.assertEqual(flagged.to_word(), cu.to_word() | (1 << 63))
+        self.assertEqual(CuPacket.from_word(flagged.to_word()).sym_mvd_flag, 1)
+        others = [(msb, lsb) for name, msb, lsb in CuPacket.FIELDS if name != "sym_mvd_flag"]
+        self.assertFalse(any(lsb <= 63 <= msb for msb, lsb in others))
+
+    def test_merge_idx_bit_0_is_bit_93(self):
+        cu = merged(PRED_INTER, MERGE_REGULAR)
+        self.assertEqual(cu.to_word() >> 93 & 7, 1)
+
+
+class QualificationTest(unittest.TestCase):
+
+    def test_coded_only_for_a_symmetric_candidate(self):
+        self.assertTrue(amvp(PRED_BI).sym_mvd_coded(settings(1)))
+        self.assertFalse(amvp(PRED_BI).sym_mvd_coded(settings(0)))
+        self.assertFalse(amvp(PRED_BI).sym_mvd_coded(settings(1, slice_type=SLICE_P)))
+        self.assertFalse(amvp(PRED_BI).sym_mvd_coded(settings(1, slice_type=SLICE_I)))
+        self.assertFalse(amvp(PRED_BI).sym_mvd_coded(None))
+        for name, cu in uncoded_cus().items():
+            with self.subTest(cu=name):
+                self.assertFalse(cu.sym_mvd_coded(settings(1)))
+                self.assertFalse(cu.symmetric(settings(1)))
+
+    def test_mvd_counts(self):
+        for direction, name in DIRECTIONS.items():
+            for (affine, six), model in MODELS.items():
+                points = 2 + six if affine else 1
+                lists = 2 if direction == PRED_BI else 1
+                for enabled in (0, 1):
+                    for flag in (0, 1):
+                        cu = amvp(direction, affine, six, flag=flag)
+                        symmetric = enabled and flag and direction == PRED_BI and not affine
+                        with self.subTest(direction=name, model=model, enabled=enabled, flag=flag):
+                            self.assertEqual(cu.mvd_count(settings(enabled)), points * (1 if symmetric else lists))
+                            self.assertEqual(cu.mvd_count(), points * lists)
+
+    def test_merged_and_intra_carry_none(self):
+        for name, cu in uncoded_cus().items():
+            if cu.pred == PRED_INTER and not cu.general_merge_flag:
+                continue
+            with self.subTest(cu=name):
+                self.assertEqual((cu.mvd_count(settings(0)), cu.mvd_count(settings(1))), (0, 0))
+
+
+class BinsTest(unittest.TestCase):
+
+    # The bins of test_motion's PRED_BI CU, of 16x16 samples, in cabac_lp
+    CU = dict(log2_width=4, log2_height=4, pred=PRED_INTER, inter_pred_idc=PRED_BI, ref_idx_l0=2, ref_idx_l1=0,
+              mvp_l0_flag=1, mvp_l1_flag=0)
+    HEAD = [context(0, 0), context(3, 0), context(5, 0), context(19, 1), context(22, 0)]
+    LIST_0 = [context(29, 1), context(29, 0), context(30, 1), *bypass(0, 1), *bypass(0)]
+    LIST_1 = [context(29, 1), context(29, 1), context(30, 0), context(30, 0), *bypass(1), *bypass(0)]
+    RELEASED = HEAD + [context(26, 1), context(27, 1), *bypass(0)] + LIST_0 + [context(28, 1), context(26, 0)] \
+        + LIST_1 + [context(28, 0)]
+
+    def test_slice_bit_clear_codes_as_cabac_lp(self):
+        for flag in (0, 1):
+            cu = CuPacket(sym_mvd_flag=flag, **self.CU)
+            self.assertEqual(MotionBinarizer(settings(0)).cu_bins(cu, [(3, 0), (-1, 1)], None, None), self.RELEASED)
+
+    def test_flag_clear(self):
+        bins = MotionBinarizer(settings(1)).cu_bins(CuPacket(**self.CU), [(3, 0), (-1, 1)], None, None)
+        self.assertEqual(bins, self.HEAD + [context(31, 0)] + self.RELEASED[len(self.HEAD):])
+
+    def test_flag_set(self):
+        cu = CuPacket(sym_mvd_flag=1, **self.CU)
+        bins = MotionBinarizer(settings(1)).cu_bins(cu, [(3, 0)], None, None)
+        self.assertEqual(bins, self.HEAD + [context(31, 1)] + self.LIST_0 + [context(28, 1), context(28, 0)])
+
+    def test_flag_follows_inter_pred_idc_without_affine_flag(self):
+        cu = CuPacket(log2_width=3, log2_height=3, pred=PRED_INTER, inter_pred_idc=PRED_BI, mvp_l1_flag=1,
+                      sym_mvd_flag=1)
+        bins = MotionBinarizer(settings(1)).cu_bins(cu, [(0, 0)], None, None)
+        self.assertEqual(bins, [context(0, 0), context(3, 0), context(5, 0), context(20, 1), context(31, 1),
+                                context(29, 0), context(29, 0), context(28, 0), context(28, 1)])
+
+    def test_reference_indices_ignored(self):
+        # Symmetric CUs code no ref_idx, so the fields may hold anything, even past the active count
+        reference = MotionBinarizer(settings(1)).cu_bins(CuPacket(**dict(self.CU, sym_mvd_flag=1)), [(3, 0)],
+                                                          None, None)
+        for ref_l0, ref_l1 in ((0, 0), (3, 3), (15, 15)):
+            cu = CuPacket(**dict(self.CU, ref_idx_l0=ref_l0, ref_idx_l1=ref_l1, sym_mvd_flag=1))
+            with self.subTest(ref_idx=(ref_l0, ref_l1)):
+                self.assertEqual(MotionBinarizer(settings(1)).cu_bins(cu, [(3, 0)], None, None), reference)
+
+    def test_one_reference_each(self):
+        # With one active reference a list codes no ref_idx anyway, and the flag still leaves out list 1
+        one = settings(1, num_ref_idx_active_l0=1, num_ref_idx_active_l1=1)
+        cu = CuPacket(**dict(self.CU, ref_idx_l0=0, sym_mvd_flag=1))
+        bins = MotionBinarizer(one).cu_bins(cu, [(3, 0)], None, None)
+        self.assertEqual(bins, self.HEAD + [context(31, 1)] + self.LIST_0 + [context(28, 1), context(28, 0)])
+
+    def test_bit_63_ignored_where_not_coded(self):
+        for name, cu in uncoded_cus().items():
+            vectors = vectors_for(cu.mvd_count())
+            cleared = CuPacket.from_word(cu.to_word() & ~(1 << 63))
+            for slice_type in (SLICE_B, SLICE_P):
+                amvp_in_p = cu.pred == PRED_INTER and not cu.general_merge_flag and cu.inter_pred_idc != PRED_L0
+                if slice_type == SLICE_P and (amvp_in_p or cu.is_merged() and cu.merge_type == MERGE_GPM):
+                    continue
+                with self.subTest(cu=name, slice_type=slice_type):
+                    released = MotionBinarizer(settings(0, slice_type=slice_type)).cu_bins(cleared, vectors, None,
+                                                                                          None)
+                    for enabled in (0, 1):
+                        slice_settings = settings(enabled, slice_type=slice_type)
+                        self.assertEqual(MotionBinarizer(slice_settings).cu_bins(cu, vectors, None, None), released)
+
+    def test_wrong_count_rejected(self):
+        cu = amvp(PRED_BI, flag=1)
+        with self.assertRaises(StreamError):
+            MotionBinarizer(settings(1)).cu_bins(cu, vectors_for(2), None, None)
+        with self.assertRaises(StreamError):
+            MotionBinarizer(settings(0)).cu_bins(cu, vectors_for(1), None, None)
+
+
+class RoundTripTest(unittest.TestCase):
+
+    def test_round_trip_with_smvd(self):
+        rng = random.Random(93)
+        kinds = set()
+        for trial in range(3000):
+            slice_settings = settings(1, slice_qp=rng.randrange(64), num_ref_idx_active_l0=rng.randint(1, 15),
+                                      num_ref_idx_active_l1=rng.randint(1, 15),
+                                      affine_enabled=rng.randrange(2), six_param_affine_enabled=rng.randrange(2))
+            log2_width = rng.randint(2, 7)
+            log2_height = rng.randint(2, 7)
+            fields, vectors = random_decision(rng, slice_settings, 1 << log2_width, 1 << log2_height,
+                                              weights=(1, 1, 1, 6))
+            cu = CuPacket(log2_width=log2_width, log2_height=log2_height, sym_mvd_flag=rng.randrange(2), **fields)
+            if cu.pred == PRED_SKIP:
+                cu.general_merge_flag = 1
+            vectors = sent_decision(slice_settings, cu, vectors)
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
+            self.assertEqual(decoded, decisions_of(cu, decoded), f"trial {trial}")
+            self.assertEqual(decoded_vectors, vectors, f"trial {trial}")
+            self.assertEqual("sym_mvd_flag" in decoded, cu.sym_mvd_coded(slice_settings), f"trial {trial}")
+            if cu.pred == PRED_INTER and not cu.general_merge_flag:
+                kinds.add((cu.inter_pred_idc, cu.inter_affine_flag, cu.cu_affine_type_flag,
+                           decoded.get("sym_mvd_flag"), cu.sym_mvd_flag))
+        print(f"\n  3000 CUs round-tripped in slices that allow SMVD, {len(kinds)} kinds of AMVP decision", end=" ")
+        expected = {(PRED_BI, 0, 0, flag, flag) for flag in (0, 1)}
+        expected |= {(direction, affine, six, None, flag) for direction in DIRECTIONS for affine, six in MODELS
+                     for flag in (0, 1) if direction != PRED_BI or affine}
+        self.assertEqual(kinds, expected)
+
+
+# Decisions of one 128x128 CTU, as 32x32 CUs in coding order: (name, fields, bit 63 where it is not coded)
+SEQUENCE = (
+    ("symmetric", dict(pred=PRED_INTER, inter_pred_idc=PRED_BI, sym_mvd_flag=1), None),
+    ("regular merge, merge_idx 1", dict(pred=PRED_INTER, general_merge_flag=1, merge_type=MERGE_REGULAR,
+                                        merge_idx=1), 1),
+    ("flag clear", dict(pred=PRED_INTER, inter_pred_idc=PRED_BI, sym_mvd_flag=0), None),
+    ("four-parameter affine", dict(pred=PRED_INTER, inter_pred_idc=PRED_BI, inter_affine_flag=1), 1),
+    ("PRED_L0", dict(pred=PRED_INTER, inter_pred_idc=PRED_L0), 1),
+    ("PRED_L1", dict(pred=PRED_INTER, inter_pred_idc=PRED_L1), 1),
+    ("skip", dict(pred=PRED_SKIP, merge_type=MERGE_REGULAR, merge_idx=2), 1),
+    ("six-parameter affine", dict(pred=PRED_INTER, inter_pred_idc=PRED_BI, inter_affine_flag=1,
+                                  cu_affine_type_flag=1), 1),
+    ("intra", dict(pred=PRED_INTRA), 1),
+    ("symmetric after intra", dict(pred=PRED_INTER, inter_pred_idc=PRED_BI, sym_mvd_flag=1), None),
+    ("MMVD", dict(pred=PRED_INTER, general_merge_flag=1, merge_type=MERGE_MMVD, mmvd_distance_idx=5), 1),
+    ("flag clear after MMVD", dict(pred=PRED_INTER, inter_pred_idc=PRED_BI, sym_mvd_flag=0), None),
+    ("geometric", dict(pred=PRED_INTER, general_merge_flag=1, merge_type=MERGE_GPM, merge_idx=1,
+                       merge_gpm_partition_idx=9), 1),
+    ("symmetric after geometric", dict(pred=PRED_INTER, inter_pred_idc=PRED_BI, sym_mvd_flag=1), None),
+    ("subblock", dict(pred=PRED_INTER, general_merge_flag=1, merge_type=MERGE_SUBBLOCK, merge_idx=1), 1),
+    ("last symmetric", dict(pred=PRED_INTER, inter_pred_idc=PRED_BI, sym_mvd_flag=1), None),
+)
+POSITIONS = [(32 * (2 * (index // 4 % 2) + index % 2), 32 * (2 * (index // 8) + index // 2 % 2))
+             for index in range(16)]
+
+
+def one_lane_case(rows, stray=True, table=None, init_count=512, name="smvd"):
+    """One lane, one B slice and one CTU a row, rows giving each slice's smvd_enabled. Where the lane does not
+    code sym_mvd_flag, a CU's bit 63 is that of SEQUENCE with stray set, and clear without."""
+    builder = CaseBuilder(name, lanes=1, seed=93)
+    rng = builder.rng
+    for row, enabled in enumerate(rows):
+        builder.slice_settings(0, **standard_settings(SLICE_B, QP + row, num_ref_idx_active_l0=3,
+                                                      num_ref_idx_active_l1=2, smvd_enabled=enabled))
+        builder.context_init(0, table or builder.init_table(), count=init_count)
+        builder.begin_ctu(row, 0, 0, 0, 0)
+        for (_, fields, bit), (x, y) in zip(SEQUENCE, POSITIONS):
+            fields = dict(fields, mode_type=0)
+            if bit is not None:
+                fields["sym_mvd_flag"] = bit if stray else 0
+            elif not enabled and not stray:
+                fields["sym_mvd_flag"] = 0
+            if fields["pred"] == PRED_INTER and not fields.get("general_merge_flag"):
+                direction = fields["inter_pred_idc"]
+                fields.update(ref_idx_l0=int(direction != PRED_L1) * 2, ref_idx_l1=int(direction != PRED_L0),
+                              mvp_l0_flag=int(direction != PRED_L1), mvp_l1_flag=int(direction == PRED_BI))
+            points = 2 + fields.get("cu_affine_type_flag", 0) if fields.get("inter_affine_flag") else 1
+            count = CuPacket(**fields).mvd_count() if fields["pred"] == PRED_INTER else 0
+            vectors = [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(count)]
+            assert count in (0, points, 2 * points)
+            builder.cu(0, vectors=vectors, **geometry(x, y, 32, 32), **fields)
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
+def context_31_bins(case):
+    return [[item.value for item in substream.bins if item.kind == "c" and item.context == 31]
+            for substream in case.block.substreams]
+
+
+class LaneTest(unittest.TestCase):
+
+    def decode(self, case):
+        substreams = [[substream.data for substream in case.block.substreams_of(0)]]
+        StreamDecoder(1, case.cu_words, expand_bin_entries(case.bin_entries), substreams).run()
+
+    def test_packets_bins_and_bytes(self):
+        case = one_lane_case([1, 0, 1])
+        self.decode(case)
+
+        # A symmetric CU carries one difference instead of two, still in one MVD packet
+        self.assertEqual(mvd_packets_by_row(case), [12, 12, 12])
+        self.assertEqual(context_31_bins(case), [[1, 0, 1, 0, 1, 1], [], [1, 0, 1, 0, 1, 1]])
+        counts = [[len(record.vectors) for record in case.block.cus if record.row == row] for row in range(3)]
+        self.assertEqual(counts[0], [1, 0, 2, 4, 1, 1, 0, 6, 0, 1, 0, 2, 0, 1, 0, 1])
+        self.assertEqual(counts[1], [2, 0, 2, 4, 1, 1, 0, 6, 0, 2, 0, 2, 0, 2, 0, 2])
+        self.assertEqual(counts[2], counts[0])
+        for record in case.block.cus:
+            self.assertEqual(len(record.vectors), record.cu.mvd_count(record.settings))
+        print(f"\n  rows of {[len(substream.data) for substream in case.block.substreams]} bytes", end=" ")
+
+    def test_stray_bits_change_nothing(self):
+        for rows in ([1, 1], [0, 0], [1, 0]):
+            case = one_lane_case(rows)
+            clean = one_lane_case(rows, stray=False)
+            strays = sum(bin(first ^ second).count("1") for first, second in zip(case.cu_words, clean.cu_words))
+            with self.subTest(rows=rows):
+                self.assertEqual(strays, 10 * len(rows) + 4 * rows.count(0))
+                self.assertEqual(case.bin_entries, clean.bin_entries)
+                self.assertEqual(case.expect, clean.expect)
+
+    def test_merge_idx_is_not_taken_as_the_setting(self):
+        # The merge CU ahead of the CU "flag clear" has bit 93 set, and the row that forbids SMVD codes no flag
+        case = one_lane_case([0])
+        words = [CuPacket.from_word(word) for word in case.cu_words if cu_word_kind(word) == KIND_CU]
+        self.assertEqual(words[1].to_word() >> 93 & 1, 1)
+        self.assertEqual((words[2].inter_pred_idc, words[2].inter_affine_flag), (PRED_BI, 0))
+        self.assertEqual(context_31_bins(case), [[]])
+        self.assertEqual([len(record.vectors) for record in case.block.cus[:3]], [2, 0, 2])
+
+    def test_settings_change_between_slices(self):
+        case = one_lane_case([1, 0, 1, 1, 0])
+        self.decode(case)
+        enabled = [record.settings.smvd_enabled for record in case.block.cus]
+        self.assertEqual(enabled, [value for value in (1, 0, 1, 1, 0) for _ in SEQUENCE])
+
+        # Only the row whose setting differs codes other bytes
+        changed = one_lane_case([1, 1, 1, 1, 0])
+        rows = [substream.data for substream in case.block.substreams]
+        changed_rows = [substream.data for substream in changed.block.substreams]
+        self.assertEqual([row == other for row, other in zip(rows, changed_rows)], [True, False, True, True, True])
+
+    def test_context_31_is_its_own(self):
+        table = [(index * 37 % 64) << 4 | index % 16 for index in range(512)]
+        other = list(table)
+        other[31] = ((table[31] >> 4) ^ 0x2A) << 4 | (table[31] & 15) ^ 5
+        for enabled in (0, 1):
+            first = one_lane_case([enabled], table=table)
+            second = one_lane_case([enabled], table=other)
+            with self.subTest(enabled=enabled):
+                self.assertEqual(first.expect == second.expect, not enabled)
+
+        # Contexts 0 to 30 alone are not enough for a slice that allows SMVD
+        one_lane_case([0], table=table, init_count=31)
+        with self.assertRaises(StreamError) as caught:
+            one_lane_case([1], table=table, init_count=31)
+        self.assertIn("context 31", str(caught.exception))
+
+    def test_words_with_the_wrong_setting(self):
+        # Read without the slice bit, a symmetric CU's packet still holds its one MVD packet, but the bytes differ
+        case = one_lane_case([1, 1])
+        wrong = Case("wrong", 1, with_slice_bit(case.cu_words, 0), case.bin_entries)
+        wrong.run()
+        self.assertNotEqual(wrong.expect, case.expect)
+        check_case(1, wrong.cu_words, wrong.bin_entries)
+
+        # Read with it, the stray bits of the CUs that carry two differences leave list 1's unused and not zero
+        case = one_lane_case([0, 0])
+        wrong = with_slice_bit(case.cu_words, 1)
+        with self.assertRaises(StreamError) as caught:
+            Case("wrong", 1, wrong, case.bin_entries).run()
+        print(f"\n  clear, read set: {caught.exception}", end=" ")
+        self.assertIn("unused motion vector difference", str(caught.exception))
+
+    def test_flag_clear_everywhere_codes_as_cabac_lp(self):
+        # With bit 63 clear on every CU, the slice bit adds one bin of value 0 to each candidate and nothing else
+        clean = one_lane_case([0, 0], stray=False)
+        self.assertFalse(any(word >> 63 & 1 for word in clean.cu_words if cu_word_kind(word) == KIND_CU))
+        enabled = Case("enabled", 1, with_slice_bit(clean.cu_words, 1), clean.bin_entries)
+        enabled.run()
+        self.assertEqual(context_31_bins(enabled), [[0] * 6] * 2)
+        self.assertNotEqual(enabled.expect, clean.expect)
+
+    def test_clear_option_codes_as_cabac_lp(self):
+        case = one_lane_case([0, 0, 0], stray=False)
+        CaseBuilder.clear_smvd = True
+        try:
+            forced = one_lane_case([1, 1, 1])
+        finally:
+            CaseBuilder.clear_smvd = False
+        self.assertEqual(forced.cu_words, case.cu_words)
+        self.assertEqual(forced.bin_entries, case.bin_entries)
+        self.assertEqual(forced.expect, case.expect)
+
+
+class HandCodedTest(unittest.TestCase):
+    """A lane coding one symmetric CU, against the encoder driven with the bins of the syntax table."""
+
+    def test_symmetric_cu(self):
+        table = [(index * 11 % 64) << 4 | (index * 5) % 16 for index in range(32)]
+        slice_settings = SliceSettings(lane=0, **standard_settings(SLICE_B, QP, smvd_enabled=1))
+        cu = CuPacket(lane=0, first_cu=1, last_cu=1, last_ctu=1, log2_width=7, log2_height=7, pred=PRED_INTER,
+                      inter_pred_idc=PRED_BI, ref_idx_l0=3, ref_idx_l1=1, mvp_l0_flag=0, mvp_l1_flag=1,
+                      sym_mvd_flag=1)
+        cu_words = [slice_settings.to_word()]
+        for first in range(0, 32, 11):
+            cu_words.append(ContextInit(lane=0, first=first, last=int(first + 11 >= 32),
+                                        entries=table[first:first + 11]).to_word())
+        cu_words += [cu.to_word(), MvdPacket.from_vectors(0, [(-6, 0)]).to_word()]
+        bin_words = [bin_word(0, [start_field(0), marker_field(), terminate_field(1, ctu_end=1, row_end=1)])]
+        block = run_model(1, cu_words, [(len(cu_words), word) for word in bin_words])
+
+        # cu_skip_flag, pred_mode_flag, general_merge_flag, inter_pred_idc, inter_affine_flag, sym_mvd_flag, list 0's
+        # difference, mvp_l0_flag and mvp_l1_flag
+        contexts = [Context.from_entry(entry, QP) for entry in table]
+        encoder = Encoder()
+        for index, value in ((0, 0), (3, 0), (5, 0), (16, 1), (22, 0), (31, 1), (29, 1), (29, 0), (30, 1)):
+            encoder.encode_decision(contexts[index], value)
+        for value in (1, 0, 1, 0, 1):
+            encoder.encode_bypass(value)
+        encoder.encode_decision(contexts[28], 0)
+        encoder.encode_decision(contexts[28], 1)
+        encoder.encode_terminate(1)
+        self.assertEqual(block.substreams[0].data, encoder.data())
+
+        # The same words without the slice bit code the reference indices and list 1's zero difference
+        cu_words[0] = SliceSettings(lane=0, **standard_settings(SLICE_B, QP)).to_word()
+        released = run_model(1, cu_words, [(len(cu_words), word) for word in bin_words])
+        # ref_idx_l0 takes three bins, list 1's difference two and ref_idx_l1 two, and the flag is gone
+        self.assertEqual(len(released.substreams[0].bins), len(block.substreams[0].bins) + 3 + 2 + 2 - 1)
+
+
+class SettingsAtMarkerTest(unittest.TestCase):
+    """A slice settings packet that a marker takes just ahead of a symmetric CU's packet."""
+
+    def build(self, first, second):
+        builder = CaseBuilder("marker", lanes=1, seed=95)
+        rng = builder.rng
+        builder.slice_settings(0, **standard_settings(SLICE_B, 30, smvd_enabled=first))
+        builder.context_init(0, builder.init_table())
+        for row in range(2):
+            if row:
+                builder.slice_settings(0, **standard_settings(SLICE_B, 30, smvd_enabled=second))
+            builder.begin_ctu(row, 0, 0, row, row)
+            vectors = [(rng.randint(-99, 99), rng.randint(-99, 99)) for _ in range(2)]
+            builder.cu(0, vectors=vectors, pred=PRED_INTER, inter_pred_idc=PRED_BI, ref_idx_l0=1, ref_idx_l1=1,
+                       sym_mvd_flag=1, **geometry(0, 0, 128, 128))
+            builder.end_ctu(0, end_of_slice=row == 1, last_in_row=True)
+        return builder.build("rows")
+
+    def test_settings_then_cu(self):
+        for first, second in ((0, 1), (1, 0), (1, 1)):
+            with self.subTest(first=first, second=second):
+                case = self.build(first, second)
+                kinds = [cu_word_kind(word) for word in case.cu_words]
+                settings_position = max(index for index, kind in enumerate(kinds) if kind == KIND_SLICE)
+                self.assertEqual(kinds[settings_position + 1:], [KIND_CU, KIND_MVD])
+                self.assertEqual([len(record.vectors) for record in case.block.cus],
+                                 [1 if first else 2, 1 if second else 2])
+                substreams = [[substream.data for substream in case.block.substreams_of(0)]]
+                StreamDecoder(1, case.cu_words, expand_bin_entries(case.bin_entries), substreams).run()
+
+
+if __name__ == "__main__":
+    unittest.main()
