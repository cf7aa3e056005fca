diff --git a/model/generate.py b/model/generate.py
--- a/model/generate.py
+++ b/model/generate.py
@@ -660,14 +660,14 @@ def small_split(width, height):
     return 0.6 if width * height > 1024 else 0.2
 
 
-def case_short(name, seed, qp):
+def case_short(name, seed, qp, flags):
     builder = CaseBuilder(name, seed=seed)
     rng = builder.rng
     rows = LANES
     columns = 2
     for row in range(rows):
         lane = builder.lane_of(row)
-        builder.slice_settings(lane, **standard_settings(SLICE_B, qp))
+        builder.slice_settings(lane, **standard_settings(SLICE_B, qp, mvd_l1_zero_flag=flags[row]))
         if row == 0:
             builder.context_init(lane, builder.init_table())
         for column in range(columns):
@@ -679,12 +679,14 @@ def case_short(name, seed, qp):
     return builder.build("need")
 
 
+# The reset runs stop short_a with mvd_l1_zero_flag set in every lane that has taken its settings, and short_b
+# sets it again in lanes 2 and 3 only
 def case_short_a():
-    return case_short("short_a", 201, 27)
+    return case_short("short_a", 201, 27, flags=(1, 1, 1, 1))
 
 
 def case_short_b():
-    return case_short("short_b", 202, 35)
+    return case_short("short_b", 202, 35, flags=(0, 0, 1, 1))
 
 
 def edge_partition(rng, ctu_x):
@@ -918,9 +920,11 @@ def build_slices(align_bins):
                 standard_settings(SLICE_B, 45, max_num_merge_cand=1, max_num_gpm_merge_cand=2,
                                   max_num_subblock_merge_cand=1),
                 standard_settings(SLICE_B, 27, max_num_merge_cand=4, num_ref_idx_active_l1=3)]
+    # Set mvd_l1_zero_flag in the B rows of lanes 0 and 2 and in the P rows of lanes 1 and 3, so that the flag of
+    # every lane changes at the picture change while the B row's last bi-predicted CU is still queued
     for row, settings in enumerate(b_slices):
         lane = builder.lane_of(row)
-        builder.slice_settings(lane, **settings)
+        builder.slice_settings(lane, **settings, mvd_l1_zero_flag=int(lane % 2 == 0))
         builder.context_init(lane, builder.init_table())
         for column in range(columns):
             builder.begin_ctu(row, column, int(column > 0), 0, 0 if column == 0 else None)
@@ -958,14 +962,14 @@ def build_slices(align_bins):
             settings = p_settings[number % len(p_settings)]
             start = None
             if column == 0:
-                builder.slice_settings(lane, **settings)
+                builder.slice_settings(lane, **settings, mvd_l1_zero_flag=lane % 2)
                 start = int(above_same)
                 if not above_same:
                     builder.context_init(lane, builder.init_table())
             elif (row, column) in splits:
                 # Initialize one packet of contexts only, so that the lane starts coding at once and the
                 # others keep the states of the slice before
-                builder.slice_settings(lane, **settings)
+                builder.slice_settings(lane, **settings, mvd_l1_zero_flag=lane % 2)
                 builder.context_init(lane, builder.init_table(), count=ContextInit.MAX_ENTRIES)
                 start = 0
             builder.begin_ctu(row, column, int(left_same), int(above_same), start)
@@ -1363,16 +1367,21 @@ def case_mvd_syntax():
     builder = CaseBuilder("mvd_syntax", seed=311)
     rng = builder.rng
     columns = 3
+
+    # mvd_l1_zero_flag is set in the first two B slices, the P slice and the last B slice. It is clear in the third
+    # B slice and in the slice of bursts, whose bi-predicted CUs must keep their bypass bins to fill the byte FIFOs.
     slices = [
-        standard_settings(SLICE_B, 32, num_ref_idx_active_l0=15, num_ref_idx_active_l1=15),
+        standard_settings(SLICE_B, 32, num_ref_idx_active_l0=15, num_ref_idx_active_l1=15, mvd_l1_zero_flag=1),
         standard_settings(SLICE_B, 24, max_num_merge_cand=1, max_num_subblock_merge_cand=1, max_num_gpm_merge_cand=2,
-                          num_ref_idx_active_l0=1, num_ref_idx_active_l1=1, six_param_affine_enabled=0),
+                          num_ref_idx_active_l0=1, num_ref_idx_active_l1=1, six_param_affine_enabled=0,
+                          mvd_l1_zero_flag=1),
         standard_settings(SLICE_B, 40, max_num_merge_cand=2, max_num_subblock_merge_cand=0,
                           max_num_gpm_merge_cand=3, num_ref_idx_active_l0=2, num_ref_idx_active_l1=3,
                           affine_enabled=0, six_param_affine_enabled=0, mmvd_enabled=0),
         standard_settings(SLICE_P, 35, max_num_merge_cand=5, max_num_subblock_merge_cand=3,
-                          max_num_gpm_merge_cand=0, gpm_enabled=0, num_ref_idx_active_l0=15),
-        standard_settings(SLICE_B, 29, gpm_enabled=0, max_num_gpm_merge_cand=0, max_num_merge_cand=4),
+                          max_num_gpm_merge_cand=0, gpm_enabled=0, num_ref_idx_active_l0=15, mvd_l1_zero_flag=1),
+        standard_settings(SLICE_B, 29, gpm_enabled=0, max_num_gpm_merge_cand=0, max_num_merge_cand=4,
+                          mvd_l1_zero_flag=1),
         standard_settings(SLICE_I, 27),
     ]
     splits = [lambda w, h: 0.85 if w * h > 256 else 0.3, lambda w, h: 0.75 if w * h > 1024 else 0.25,
diff --git a/model/tests/test_case_content.py b/model/tests/test_case_content.py
--- a/model/tests/test_case_content.py
+++ b/model/tests/test_case_content.py
@@ -9,7 +9,7 @@ from model.engine import Context, Encoder
 from model.formats import (
     CONTROL_START, FIELD_BYPASS, FIELD_CONTROL, FIELD_TERMINATE, KIND_CU, KIND_INIT, KIND_MVD, KIND_SLICE, MERGE_GPM,
     MERGE_MMVD, MERGE_SUBBLOCK, MVD_LIMIT, PRED_BI, PRED_INTRA, PRED_L0, PRED_L1, PRED_SKIP, SLICE_B, SLICE_I,
-    SLICE_P, ContextInit, SliceSettings, bin_word_fields, cu_word_kind, cu_word_lane, is_filler)
+    SLICE_P, ContextInit, CuPacket, SliceSettings, bin_word_fields, cu_word_kind, cu_word_lane, is_filler)
 from model.generate import (
     BYTE_FIFO_WORDS, LANES, ROW_WRAP, WRAP_PICTURE_ROWS, bins_to_one_byte_word, build_slices, check_waiting_word,
     same_row_substreams)
@@ -142,20 +142,36 @@ class SlicesTest(unittest.TestCase):
 
 class SlicesStreamTest(unittest.TestCase):
 
-    def test_p_settings_meet_full_queues(self):
+    def test_p_settings_meet_queued_cus(self):
         case = load("slices")
         held = {}
 
         def observe(lane, queue):
             word = queue[-1]
             if cu_word_kind(word) == KIND_SLICE and SliceSettings.from_word(word).slice_type == SLICE_P:
-                held.setdefault(lane, [cu_word_kind(item) for item in queue])
+                held.setdefault(lane, list(queue))
 
         stream(case, observer=observe)
-        print(f"\n  CU queues as the P settings arrive: {held}", end=" ")
+        print(f"\n  CU queues as the P settings arrive: "
+              f"{ {lane: [cu_word_kind(word) for word in words] for lane, words in held.items()} }", end=" ")
         self.assertEqual(set(held), set(range(LANES)))
-        for lane, kinds in held.items():
-            self.assertEqual(kinds, [KIND_CU, KIND_MVD, KIND_MVD, KIND_SLICE], lane)
+        for lane, words in held.items():
+            # Lanes 0 and 2 code their B rows with mvd_l1_zero_flag set and their P rows with it clear, lanes 1 and 3
+            # the other way round. The B row's last CU carries one MVD packet in lanes 0 and 2, and two in lanes 1
+            # and 3, where the P settings fill the queue.
+            b_flag = int(lane % 2 == 0)
+            packets = 2 - b_flag
+            kinds = [cu_word_kind(word) for word in words]
+            self.assertEqual(kinds[-2 - packets:], [KIND_CU] + [KIND_MVD] * packets + [KIND_SLICE], lane)
+            if not b_flag:
+                self.assertEqual(len(kinds), 4)
+            cu = CuPacket.from_word(words[-2 - packets])
+            self.assertEqual((cu.inter_pred_idc, cu.inter_affine_flag, cu.cu_affine_type_flag), (PRED_BI, 1, 1))
+            self.assertEqual(SliceSettings.from_word(words[-1]).mvd_l1_zero_flag, 1 - b_flag)
+            coded = [record for record in case.block.cus if record.lane == lane and record.cu == cu]
+            self.assertEqual(len(coded), 1)
+            self.assertEqual(coded[0].settings.mvd_l1_zero_flag, b_flag)
+            self.assertEqual(len(coded[0].vectors), 6 - 3 * b_flag)
 
 
 class WaitingWordTest(unittest.TestCase):
diff --git a/model/tests/test_mvd_l1_zero_cases.py b/model/tests/test_mvd_l1_zero_cases.py
new file mode 100644
--- /dev/null
+++ b/model/tests/test_mvd_l1_zero_cases.py
@@ -0,0 +1,95 @@
+"""mvd_l1_zero_flag case tests"""
+
+import unittest
+
+from model.formats import (
+    KIND_CU, KIND_SLICE, PRED_BI, PRED_INTER, PRED_INTRA, PRED_L0, PRED_L1, PRED_SKIP, SLICE_B, SLICE_P, CuPacket,
+    SliceSettings, cu_word_kind, cu_word_lane)
+from model.tests.case_store import load
+
+MODELS = ((0, 0), (1, 0), (1, 1))
+
+
+def amvp_kinds(case, flag, slice_type=SLICE_B):
+    kinds = set()
+    for record in case.block.cus:
+        cu = record.cu
+        if record.settings.mvd_l1_zero_flag != flag or record.settings.slice_type != slice_type:
+            continue
+        if cu.pred == PRED_INTER and not cu.general_merge_flag:
+            kinds.add((cu.inter_pred_idc, cu.inter_affine_flag, cu.cu_affine_type_flag))
+    return kinds
+
+
+def merged_kinds(case, flag):
+    return {(record.cu.pred, record.cu.merge_type) for record in case.block.cus
+            if record.settings.mvd_l1_zero_flag == flag and record.cu.pred != PRED_INTRA and record.cu.is_merged()}
+
+
+def settings_ahead_of_bi(case):
+    """(lane, flag before, flag after) for each bi-predicted AMVP CU packet right behind a slice settings packet in
+    its lane's order. A lane's flag is 0 before its first settings packet, as after a reset."""
+    flags = {}
+    previous = {}
+    found = []
+    for word in case.cu_words:
+        lane = cu_word_lane(word)
+        kind = cu_word_kind(word)
+        if kind == KIND_SLICE:
+            previous.setdefault(lane, flags.get(lane, 0))
+            flags[lane] = SliceSettings.from_word(word).mvd_l1_zero_flag
+        elif kind == KIND_CU:
+            cu = CuPacket.from_word(word)
+            if lane in previous and cu.pred == PRED_INTER and not cu.general_merge_flag \
+                    and cu.inter_pred_idc == PRED_BI:
+                found.append((lane, previous[lane], flags[lane]))
+            previous.pop(lane, None)
+        else:
+            previous.pop(lane, None)
+    return found
+
+
+class MvdSyntaxFlagTest(unittest.TestCase):
+
+    def test_every_amvp_kind_with_the_flag_set(self):
+        case = load("mvd_syntax")
+        wanted = {(direction, affine, six) for direction in (PRED_L0, PRED_L1, PRED_BI) for affine, six in MODELS}
+        self.assertEqual(amvp_kinds(case, 1), wanted)
+        self.assertTrue(amvp_kinds(case, 1, SLICE_P))
+        self.assertEqual(merged_kinds(case, 1), {(pred, merge_type) for pred in (PRED_SKIP, PRED_INTER)
+                                                 for merge_type in range(4)})
+        self.assertTrue({(PRED_BI, 0, 0), (PRED_BI, 1, 1)} <= amvp_kinds(case, 0))
+        for record in case.block.cus:
+            self.assertEqual(len(record.vectors), record.cu.mvd_count(record.settings.mvd_l1_zero_flag))
+
+    def test_settings_right_ahead_of_a_bi_predicted_cu(self):
+        found = settings_ahead_of_bi(load("mvd_syntax"))
+        print(f"\n  (lane, flag before, flag after): {found}", end=" ")
+        changes = {(before, after) for _, before, after in found}
+        self.assertIn((0, 1), changes)
+        self.assertIn((1, 0), changes)
+
+
+class ResetCasesFlagTest(unittest.TestCase):
+
+    def test_short_a_sets_the_flag_in_every_lane(self):
+        case = load("short_a")
+        flags = [SliceSettings.from_word(word).mvd_l1_zero_flag for word in case.cu_words
+                 if cu_word_kind(word) == KIND_SLICE]
+        self.assertEqual(flags, [1] * 4)
+        self.assertEqual({kind for kind in amvp_kinds(case, 1) if kind[0] == PRED_BI},
+                         {(PRED_BI, affine, six) for affine, six in MODELS})
+
+    def test_short_b_clears_it_in_lanes_0_and_1(self):
+        case = load("short_b")
+        flags = {cu_word_lane(word): SliceSettings.from_word(word).mvd_l1_zero_flag for word in case.cu_words
+                 if cu_word_kind(word) == KIND_SLICE}
+        self.assertEqual(flags, {0: 0, 1: 0, 2: 1, 3: 1})
+        coded = {(record.lane, record.cu.cu_affine_type_flag, len(record.vectors)) for record in case.block.cus
+                 if record.cu.pred == PRED_INTER and not record.cu.general_merge_flag
+                 and record.cu.inter_pred_idc == PRED_BI}
+        self.assertEqual(coded, {(1, 0, 2), (3, 1, 3)})
+
+
+if __name__ == "__main__":
+    unittest.main()
