diff --git a/model/generate.py b/model/generate.py
--- a/model/generate.py
+++ b/model/generate.py
@@ -657,6 +657,11 @@ def top_up(builder, lane, rng, ctu_bins, terminate_bins, bypass=False):
 def case_workload():
     builder = CaseBuilder("workload", seed=101)
     rng = builder.rng
+
+    # Every slice allows SMVD, and 40 % of the CUs that code sym_mvd_flag set it. At that share lane 1 takes the
+    # second picture's init packets before its previous substream ends, as the throughput run requires, where 0.5
+    # brought them 675 cycles after the end.
+    builder.sym_share = 0.4
     rows_per_picture = 5
     columns = 4
     ctu_bins = 16000
@@ -665,7 +670,7 @@ def case_workload():
         for row_in_picture in range(rows_per_picture):
             row = picture * rows_per_picture + row_in_picture
             lane = builder.lane_of(row)
-            builder.slice_settings(lane, **standard_settings(SLICE_B, qp))
+            builder.slice_settings(lane, **standard_settings(SLICE_B, qp, smvd_enabled=1))
             if row_in_picture == 0:
                 builder.context_init(lane, builder.init_table())
             last_row = row_in_picture == rows_per_picture - 1
@@ -683,14 +688,16 @@ def small_split(width, height):
     return 0.6 if width * height > 1024 else 0.2
 
 
-def case_short(name, seed, qp):
+def case_short(name, seed, qp, enabled, sym_share, stray_share):
     builder = CaseBuilder(name, seed=seed)
+    builder.sym_share = sym_share
+    builder.stray_share = stray_share
     rng = builder.rng
     rows = LANES
     columns = 2
     for row in range(rows):
         lane = builder.lane_of(row)
-        builder.slice_settings(lane, **standard_settings(SLICE_B, qp))
+        builder.slice_settings(lane, **standard_settings(SLICE_B, qp, smvd_enabled=enabled[row]))
         if row == 0:
             builder.context_init(lane, builder.init_table())
         for column in range(columns):
@@ -702,12 +709,14 @@ def case_short(name, seed, qp):
     return builder.build("need")
 
 
+# The reset runs stop short_a with SMVD allowed in every lane that has taken its settings. short_b allows it in
+# lanes 1 and 3 only, where lane 1's one candidate sets the flag, and half of all other CUs carry bit 63 anyway.
 def case_short_a():
-    return case_short("short_a", 201, 27)
+    return case_short("short_a", 201, 27, enabled=(1, 1, 1, 1), sym_share=0.5, stray_share=0.0)
 
 
 def case_short_b():
-    return case_short("short_b", 202, 35)
+    return case_short("short_b", 202, 35, enabled=(0, 1, 0, 1), sym_share=1.0, stray_share=0.5)
 
 
 def edge_partition(rng, ctu_x):
@@ -941,9 +950,11 @@ def build_slices(align_bins):
                 standard_settings(SLICE_B, 45, max_num_merge_cand=1, max_num_gpm_merge_cand=2,
                                   max_num_subblock_merge_cand=1),
                 standard_settings(SLICE_B, 27, max_num_merge_cand=4, num_ref_idx_active_l1=3)]
+    # Allow SMVD in the B rows of lanes 0 and 2, whose last CU is symmetric and still queued when the P settings
+    # clear the bit. In lanes 1 and 3 that CU stays affine and carries bit 63 anyway.
     for row, settings in enumerate(b_slices):
         lane = builder.lane_of(row)
-        builder.slice_settings(lane, **settings)
+        builder.slice_settings(lane, **settings, smvd_enabled=int(lane % 2 == 0))
         builder.context_init(lane, builder.init_table())
         for column in range(columns):
             builder.begin_ctu(row, column, int(column > 0), 0, 0 if column == 0 else None)
@@ -964,6 +975,13 @@ def build_slices(align_bins):
     first_p = len(b_slices)
     last_p = first_p + LANES + 1
 
+    # Add four P rows to the symmetric-MVD case, in which lanes 2, 3 and 0 end a second substream in a waiting word
+    # and lane 1 a third. The symmetric CUs shorten the B rows of lanes 0 and 2, and at the slices run's seed the
+    # output then freed lane 2's slot before its row-6 word had a successor. With the SMVD bits clear the case
+    # keeps cabac_lp's six P rows.
+    if not builder.clear_smvd:
+        last_p += LANES
+
     # Start a slice in the last CTU of every P row but the first, after a CTU of large motion vector differences
     # whose substream fills the byte FIFO and ends in a one-byte word. Lane 1 ends the first of these words, when
     # no other lane holds output to share the sparse bs_tready with it, so its second row does the same.
@@ -1013,10 +1031,13 @@ def queue_tail_ctu(builder, lane, rng, head_words):
     before, after = non_motion_bins(rng, PRED_INTRA, True)
     builder.cu(lane, before=before, after=after, pred=PRED_INTRA, **geometry(x, 0, CTU_SIZE, 64))
     builder.filler(lane, head_words)
-    fields = amvp_fields(rng, state.settings, CTU_SIZE, 64, direction=PRED_BI, affine=1, six=1)
+    symmetric = state.settings.smvd_enabled
+    fields = amvp_fields(rng, state.settings, CTU_SIZE, 64, direction=PRED_BI, affine=1 - symmetric,
+                         six=1 - symmetric)
     before, after = non_motion_bins(rng, PRED_INTER, True)
-    builder.cu(lane, vectors=[(random_vector_component(rng), random_vector_component(rng)) for _ in range(6)],
-               before=before, after=after, **geometry(x, 64, CTU_SIZE, 64), **fields)
+    vectors = [(random_vector_component(rng), random_vector_component(rng)) for _ in range(6)]
+    builder.cu(lane, vectors=vectors[:2] if symmetric else vectors, before=before, after=after, sym_mvd_flag=1,
+               **geometry(x, 64, CTU_SIZE, 64), **fields)
 
 
 def alignment_bins(rng, count):
@@ -1384,18 +1405,25 @@ def case_mvd_syntax():
     """Every branch of the motion syntax, one slice of one or more rows for each set of slice settings, and then a
     slice of bursts."""
     builder = CaseBuilder("mvd_syntax", seed=311)
+    builder.stray_share = 0.3
     rng = builder.rng
     columns = 3
+
+    # SMVD is allowed in the B slices of QP 32, 24 and 29. It is forbidden in the B slice of QP 40, whose regular
+    # merge CUs with merge_idx 1 set bit 93 of the CU packet ahead of PRED_BI CUs, and in the slice of bursts. Of
+    # the CUs that do not code sym_mvd_flag, 30 % carry bit 63 anyway.
     slices = [
-        standard_settings(SLICE_B, 32, num_ref_idx_active_l0=15, num_ref_idx_active_l1=15),
+        standard_settings(SLICE_B, 32, num_ref_idx_active_l0=15, num_ref_idx_active_l1=15, smvd_enabled=1),
         standard_settings(SLICE_B, 24, max_num_merge_cand=1, max_num_subblock_merge_cand=1, max_num_gpm_merge_cand=2,
-                          num_ref_idx_active_l0=1, num_ref_idx_active_l1=1, six_param_affine_enabled=0),
+                          num_ref_idx_active_l0=1, num_ref_idx_active_l1=1, six_param_affine_enabled=0,
+                          smvd_enabled=1),
         standard_settings(SLICE_B, 40, max_num_merge_cand=2, max_num_subblock_merge_cand=0,
                           max_num_gpm_merge_cand=3, num_ref_idx_active_l0=2, num_ref_idx_active_l1=3,
                           affine_enabled=0, six_param_affine_enabled=0, mmvd_enabled=0),
         standard_settings(SLICE_P, 35, max_num_merge_cand=5, max_num_subblock_merge_cand=3,
                           max_num_gpm_merge_cand=0, gpm_enabled=0, num_ref_idx_active_l0=15),
-        standard_settings(SLICE_B, 29, gpm_enabled=0, max_num_gpm_merge_cand=0, max_num_merge_cand=4),
+        standard_settings(SLICE_B, 29, gpm_enabled=0, max_num_gpm_merge_cand=0, max_num_merge_cand=4,
+                          smvd_enabled=1),
         standard_settings(SLICE_I, 27),
     ]
     splits = [lambda w, h: 0.85 if w * h > 256 else 0.3, lambda w, h: 0.75 if w * h > 1024 else 0.25,
@@ -1407,9 +1435,15 @@ def case_mvd_syntax():
         row_in_slice = 0
         while specs or row_in_slice == 0:
             lane = builder.lane_of(row)
+            before_row = builder.state[lane].settings
             builder.slice_settings(lane, **settings)
             if row_in_slice == 0:
                 builder.context_init(lane, builder.init_table())
+
+            # Where a row without init packets changes smvd_enabled, its first CU packet follows the settings
+            # packet at once, so make that CU symmetric
+            symmetric_first = (row_in_slice > 0 and before_row is not None
+                               and before_row.smvd_enabled != builder.state[lane].settings.smvd_enabled)
             for column in range(columns):
                 builder.begin_ctu(row, column, int(column > 0), int(row_in_slice > 0),
                                   None if column else int(row_in_slice > 0))
@@ -1426,13 +1460,18 @@ def case_mvd_syntax():
                     # take the fitting decision that fits the fewest sizes
                     fitting = [(sum(fits(*size) for size in sizes), index)
                                for index, (fits, _, _) in enumerate(specs) if fits(width, height)]
-                    if fitting:
+                    if symmetric_first and width + height > 12:
+                        fields = amvp_fields(rng, state.settings, width, height, direction=PRED_BI, affine=0, six=0)
+                        fields["sym_mvd_flag"] = 1
+                        vectors = [(random_vector_component(rng), random_vector_component(rng)) for _ in range(2)]
+                    elif fitting:
                         _, fields, vectors = specs.pop(min(fitting)[1])
                     else:
                         fields, vectors = random_decision(rng, state.settings, width, height)
                     before, after = non_motion_bins(rng, fields["pred"], True)
                     builder.cu(lane, vectors=vectors, before=before, after=after, **geometry(x, y, width, height),
                                **fields)
+                    symmetric_first = False
                 last_in_row = column == columns - 1
                 builder.end_ctu(lane, end_of_slice=last_in_row and not specs, last_in_row=last_in_row)
             row += 1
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
+            # Lanes 0 and 2 allow SMVD in their B rows, whose last CU is symmetric with one MVD packet. In lanes 1
+            # and 3 that CU is a six-parameter affine one with two packets and a stray bit 63, and fills the queue.
+            enabled = int(lane % 2 == 0)
+            packets = 2 - enabled
+            kinds = [cu_word_kind(word) for word in words]
+            self.assertEqual(kinds[-2 - packets:], [KIND_CU] + [KIND_MVD] * packets + [KIND_SLICE], lane)
+            if not enabled:
+                self.assertEqual(len(kinds), 4)
+            cu = CuPacket.from_word(words[-2 - packets])
+            self.assertEqual((cu.inter_pred_idc, cu.inter_affine_flag, cu.cu_affine_type_flag, cu.sym_mvd_flag),
+                             (PRED_BI, 1 - enabled, 1 - enabled, 1))
+            self.assertEqual(SliceSettings.from_word(words[-1]).smvd_enabled, 0)
+            coded = [record for record in case.block.cus if record.lane == lane and record.cu == cu]
+            self.assertEqual(len(coded), 1)
+            self.assertEqual(coded[0].settings.smvd_enabled, enabled)
+            self.assertEqual(len(coded[0].vectors), 1 if enabled else 6)
 
 
 class WaitingWordTest(unittest.TestCase):
@@ -324,7 +340,7 @@ class MvdSyntaxTest(unittest.TestCase):
 
     def test_all_motion_contexts(self):
         used = {item.context for item in coded_bins(load("mvd_syntax")) if item.kind == "c"}
-        self.assertTrue(set(range(31)) <= used, sorted(set(range(31)) - used))
+        self.assertTrue(set(range(32)) <= used, sorted(set(range(32)) - used))
 
     def test_branches(self):
         case = load("mvd_syntax")
diff --git a/model/tests/test_smvd_cases.py b/model/tests/test_smvd_cases.py
new file mode 100644
--- /dev/null
+++ b/model/tests/test_smvd_cases.py
@@ -0,0 +1,233 @@
+"""Symmetric MVD case tests"""
+
+import unittest
+from collections import Counter
+
+from model.formats import (
+    FIELD_CONTEXT, KIND_CU, KIND_SLICE, MERGE_REGULAR, PRED_BI, PRED_INTER, PRED_INTRA, PRED_L0, PRED_L1, PRED_SKIP, SLICE_B, SLICE_I,
+    SLICE_P, CuPacket, SliceSettings, bin_word_fields, cu_word_kind, cu_word_lane)
+from model.generate import BYTE_FIFO_WORDS, LANES, start_init_packets
+from model.lane import expand_bin_entries
+from model.tests.case_store import case_names, load
+
+FLAG_CASES = ("workload", "mvd_syntax", "slices", "short_a", "short_b")
+MODELS = ((0, 0), (1, 0), (1, 1))
+
+
+def kind_of(cu):
+    if cu.pred == PRED_INTRA:
+        return "intra"
+    if cu.is_merged():
+        return "skip" if cu.pred == PRED_SKIP else "merge"
+    return (cu.inter_pred_idc, cu.inter_affine_flag, cu.cu_affine_type_flag)
+
+
+def coded_flags(case):
+    """sym_mvd_flag of every CU that codes it, by value."""
+    return Counter(record.cu.sym_mvd_flag for record in case.block.cus if record.cu.sym_mvd_coded(record.settings))
+
+
+def stray_kinds(case):
+    """(slice type, smvd_enabled, kind) of the CUs whose bit 63 is set where the lane does not code the flag."""
+    return Counter((record.settings.slice_type, record.settings.smvd_enabled, kind_of(record.cu))
+                   for record in case.block.cus
+                   if record.cu.sym_mvd_flag and not record.cu.sym_mvd_coded(record.settings))
+
+
+def context_31_bins(case):
+    """Bins of context 31 that the motion syntax codes. shared_word's non-motion bins use it as well."""
+    coded = sum(1 for substream in case.block.substreams for item in substream.bins
+                if item.kind == "c" and item.context == 31)
+    sent = sum(1 for word in expand_bin_entries(case.bin_entries) for field in bin_word_fields(word)
+               if field >> 10 == FIELD_CONTEXT and (field >> 1) & 511 == 31)
+    return coded - sent
+
+
+def candidate(cu):
+    return cu.pred == PRED_INTER and not cu.general_merge_flag and cu.inter_pred_idc == PRED_BI \
+        and not cu.inter_affine_flag
+
+
+def merge_then_candidate(case):
+    """(smvd_enabled, bit 63) of each non-affine AMVP PRED_BI CU in a B slice that follows a regular merge CU with
+    merge_idx 1 in its lane."""
+    found = []
+    last = {}
+    for record in case.block.cus:
+        previous = last.get(record.lane)
+        last[record.lane] = record.cu
+        if previous is None or not previous.is_merged() or previous.merge_type != MERGE_REGULAR:
+            continue
+        if previous.merge_idx == 1 and candidate(record.cu) and record.settings.slice_type == SLICE_B:
+            assert previous.to_word() >> 93 & 1
+            found.append((record.settings.smvd_enabled, record.cu.sym_mvd_flag))
+    return found
+
+
+def settings_ahead_of_candidates(case):
+    """(lane, smvd_enabled before, after, bit 63) for each candidate CU packet right behind a slice settings packet
+    in its lane's order, where the lane had taken settings before."""
+    settings = {}
+    previous = {}
+    found = []
+    for word in case.cu_words:
+        lane = cu_word_lane(word)
+        kind = cu_word_kind(word)
+        if kind == KIND_SLICE:
+            if lane in settings:
+                previous.setdefault(lane, settings[lane])
+            settings[lane] = SliceSettings.from_word(word).smvd_enabled
+        elif kind == KIND_CU and lane in previous:
+            cu = CuPacket.from_word(word)
+            if candidate(cu):
+                found.append((lane, previous[lane], settings[lane], cu.sym_mvd_flag))
+            previous.pop(lane)
+        else:
+            previous.pop(lane, None)
+    return found
+
+
+def waiting_rows(case, lane):
+    """Rows in which the lane ends a substream longer than its byte FIFO in a one-byte word, and then starts a
+    slice of one init packet and more than one word, as check_waiting_word requires."""
+    substreams = case.block.substreams_of(lane)
+    init_packets = start_init_packets(case, lane)
+    return [first.row for index, (first, second) in enumerate(zip(substreams, substreams[1:]), 1)
+            if first.row == second.row and len(first.data) > 8 * (BYTE_FIFO_WORDS + 2) and len(first.data) % 8 == 1
+            and init_packets[index] == 1 and len(second.data) > 8]
+
+
+class CountTest(unittest.TestCase):
+
+    def test_flag_counts(self):
+        total = Counter()
+        for name in case_names():
+            case = load(name)
+            flags = coded_flags(case)
+            total.update(flags)
+            with self.subTest(case=name):
+                self.assertEqual(context_31_bins(case), sum(flags.values()))
+                if name in FLAG_CASES:
+                    self.assertTrue(flags, name)
+                else:
+                    self.assertFalse(flags or stray_kinds(case), name)
+                    self.assertFalse(any(SliceSettings.from_word(word).smvd_enabled for word in case.cu_words
+                                         if cu_word_kind(word) == KIND_SLICE))
+                for record in case.block.cus:
+                    self.assertEqual(len(record.vectors), record.cu.mvd_count(record.settings))
+            print(f"\n  {name}: sym_mvd_flag coded set in {flags[1]} CUs and clear in {flags[0]}, bit 63 set "
+                  f"where it is not coded in {sum(stray_kinds(case).values())}", end="")
+        print(f"\n  all cases: set in {total[1]} CUs, clear in {total[0]}", end=" ")
+        self.assertTrue(total[0] and total[1])
+
+
+class MvdSyntaxTest(unittest.TestCase):
+
+    def test_flag_set_and_clear(self):
+        case = load("mvd_syntax")
+        flags = coded_flags(case)
+        self.assertGreaterEqual(min(flags[0], flags[1]), 5, flags)
+        slices = {(record.settings.slice_qp, record.cu.sym_mvd_flag) for record in case.block.cus
+                  if record.cu.sym_mvd_coded(record.settings)}
+        self.assertEqual({qp for qp, _ in slices}, {32, 24, 29})
+
+    def test_every_kind_where_smvd_is_allowed(self):
+        case = load("mvd_syntax")
+        kinds = {kind_of(record.cu) for record in case.block.cus
+                 if record.settings.smvd_enabled and record.settings.slice_type == SLICE_B}
+        wanted = {(direction, affine, six) for direction in (PRED_L0, PRED_L1, PRED_BI) for affine, six in MODELS}
+        self.assertEqual(kinds, wanted | {"intra", "skip", "merge"})
+
+    def test_merge_idx_1_ahead_of_a_candidate(self):
+        # E1: bit 93 of the merge CU's packet must not act as the slice setting, with bit 63 clear and set after it
+        found = merge_then_candidate(load("mvd_syntax"))
+        print(f"\n  (smvd_enabled, bit 63): {Counter(found)}", end=" ")
+        self.assertIn((0, 0), found)
+        self.assertIn((0, 1), found)
+
+    def test_stray_bits(self):
+        # E3: bit 63 where the slice forbids SMVD, on every kind of CU where it allows it, and in P and I slices
+        strays = stray_kinds(load("mvd_syntax"))
+        print(f"\n  {sorted(strays.items(), key=str)}", end=" ")
+        self.assertTrue(strays[(SLICE_B, 0, (PRED_BI, 0, 0))])
+        for kind in ((PRED_BI, 1, 0), (PRED_BI, 1, 1), (PRED_L0, 0, 0), (PRED_L1, 0, 0), "intra", "skip", "merge"):
+            self.assertTrue(strays[(SLICE_B, 1, kind)], kind)
+        self.assertTrue(strays[(SLICE_P, 0, (PRED_L0, 0, 0))])
+        self.assertTrue(strays[(SLICE_I, 0, "intra")])
+
+    def test_settings_right_ahead_of_a_candidate(self):
+        found = settings_ahead_of_candidates(load("mvd_syntax"))
+        print(f"\n  (lane, smvd_enabled before, after, bit 63): {found}", end=" ")
+        changes = {(before, after) for _, before, after, _ in found}
+        self.assertIn((0, 1), changes)
+        self.assertIn((1, 0), changes)
+
+
+class SlicesTest(unittest.TestCase):
+
+    def test_lanes_differ(self):
+        case = load("slices")
+        by_lane = {}
+        for word in case.cu_words:
+            if cu_word_kind(word) == KIND_SLICE:
+                settings = SliceSettings.from_word(word)
+                if settings.slice_type == SLICE_B:
+                    by_lane[cu_word_lane(word)] = settings.smvd_enabled
+                else:
+                    self.assertEqual(settings.smvd_enabled, 0)
+        self.assertEqual(by_lane, {0: 1, 1: 0, 2: 1, 3: 0})
+        flags = {(record.lane, record.cu.sym_mvd_flag) for record in case.block.cus
+                 if record.cu.sym_mvd_coded(record.settings)}
+        self.assertEqual({lane for lane, _ in flags}, {0, 2})
+
+    def test_two_waiting_words_in_every_lane(self):
+        # The shorter B rows of lanes 0 and 2 move every later word against the output's draws, so that one waiting
+        # word a lane can meet a slot freed too soon. Every lane therefore has two, and lane 1, whose row-5 word
+        # has the output to itself, has three.
+        case = load("slices")
+        rows = {lane: waiting_rows(case, lane) for lane in range(LANES)}
+        print(f"\n  rows that end in a waiting one-byte word, by lane: {rows}", end=" ")
+        self.assertEqual(rows, {0: [8, 12], 1: [5, 9, 13], 2: [6, 10], 3: [7, 11]})
+
+
+class ResetCasesTest(unittest.TestCase):
+
+    def test_short_a_allows_smvd_in_every_lane(self):
+        case = load("short_a")
+        enabled = [SliceSettings.from_word(word).smvd_enabled for word in case.cu_words
+                   if cu_word_kind(word) == KIND_SLICE]
+        self.assertEqual(enabled, [1] * 4)
+        self.assertEqual(set(coded_flags(case)), {0, 1})
+
+    def test_short_b_allows_it_in_lanes_1_and_3(self):
+        case = load("short_b")
+        enabled = {cu_word_lane(word): SliceSettings.from_word(word).smvd_enabled for word in case.cu_words
+                   if cu_word_kind(word) == KIND_SLICE}
+        self.assertEqual(enabled, {0: 0, 1: 1, 2: 0, 3: 1})
+        coded = [(record.lane, record.cu.sym_mvd_flag, len(record.vectors)) for record in case.block.cus
+                 if record.cu.sym_mvd_coded(record.settings)]
+        self.assertEqual(coded, [(1, 1, 1)])
+        strays = {(record.lane, kind_of(record.cu)) for record in case.block.cus
+                  if record.cu.sym_mvd_flag and not record.cu.sym_mvd_coded(record.settings)}
+        self.assertIn((3, (PRED_BI, 1, 1)), strays)
+        self.assertIn(0, {lane for lane, _ in strays})
+
+
+class WorkloadTest(unittest.TestCase):
+
+    def test_every_slice_allows_smvd(self):
+        case = load("workload")
+        self.assertTrue(all(SliceSettings.from_word(word).smvd_enabled for word in case.cu_words
+                            if cu_word_kind(word) == KIND_SLICE))
+        flags = coded_flags(case)
+        share = flags[1] / (flags[0] + flags[1])
+        candidates = sum(1 for record in case.block.cus if candidate(record.cu))
+        print(f"\n  {flags[1]} of {flags[0] + flags[1]} candidates set the flag, "
+              f"{context_31_bins(case)} bins of context 31 in {len(case.block.ctus)} CTUs", end=" ")
+        self.assertEqual(flags[0] + flags[1], candidates)
+        self.assertTrue(0.3 < share < 0.7, share)
+        self.assertFalse(stray_kinds(case))
+
+
+if __name__ == "__main__":
+    unittest.main()
