"""Case content tests"""

import random
import unittest
from collections import Counter

from model.case import lane_words
from model.engine import Context, Encoder
from model.formats import (
    CONTROL_START, FIELD_BYPASS, FIELD_CONTROL, FIELD_TERMINATE, KIND_CU, KIND_INIT, KIND_MVD, KIND_SLICE, MERGE_GPM,
    MERGE_MMVD, MERGE_SUBBLOCK, MVD_LIMIT, PRED_BI, PRED_INTRA, PRED_L0, PRED_L1, PRED_SKIP, SLICE_B, SLICE_I,
    SLICE_P, ContextInit, SliceSettings, bin_word_fields, cu_word_kind, cu_word_lane, is_filler)
from model.generate import (
    BYTE_FIFO_WORDS, LANES, ROW_WRAP, WRAP_PICTURE_ROWS, bins_to_one_byte_word, build_slices, check_waiting_word,
    same_row_substreams)
from model.lane import expand_bin_entries
from model.streaming import stream
from model.tests.case_store import load


def coded_bins(case):
    return [item for substream in case.block.substreams for item in substream.bins]


def decision_kinds(case):
    kinds = Counter()
    for record in case.block.cus:
        cu = record.cu
        if cu.pred == PRED_INTRA:
            kinds["intra"] += 1
        elif cu.is_merged():
            kinds[("skip" if cu.pred == PRED_SKIP else "merge", cu.merge_type)] += 1
        else:
            kinds[("amvp", cu.inter_pred_idc, cu.inter_affine_flag, cu.cu_affine_type_flag)] += 1
    return kinds


def slice_settings(case):
    return [(cu_word_lane(word), SliceSettings.from_word(word)) for word in case.cu_words
            if cu_word_kind(word) == KIND_SLICE]


class WorkloadTest(unittest.TestCase):

    def test_shape(self):
        case = load("workload")
        rows = {record.row for record in case.block.ctus}
        self.assertEqual(len(case.block.ctus), 40)
        self.assertEqual(len(rows), 10)
        self.assertNotEqual(len(rows) % case.lanes, 0)
        self.assertEqual({record.bins for record in case.block.ctus}, {16000})
        starts = [field & 1 for word in expand_bin_entries(case.bin_entries) for field in bin_word_fields(word)
                  if field >> 8 == (FIELD_CONTROL << 2) | CONTROL_START]
        self.assertEqual(starts, [0, 1, 1, 1, 1, 0, 1, 1, 1, 1])
        bytes_per_substream = [len(substream.data) for substream in case.block.substreams]
        print(f"\n  16000 bins in each of 40 CTUs, {sum(bytes_per_substream)} bytes in 10 substreams "
              f"{bytes_per_substream}", end=" ")

    def test_context_coded_apart_from_motion_bypass(self):
        case = load("workload")
        for word in expand_bin_entries(case.bin_entries):
            for field in bin_word_fields(word):
                self.assertNotEqual(field >> 10, FIELD_BYPASS)

    def test_fine_interleave(self):
        case = load("workload")
        sizes = [(word >> 32) & 0xFFFF for _, word in case.bin_entries if is_filler(word)]
        self.assertLessEqual(max(sizes), 32)

    def test_every_merge_type_and_amvp(self):
        kinds = decision_kinds(load("workload"))
        for merge_type in range(4):
            self.assertIn(("skip", merge_type), kinds)
            self.assertIn(("merge", merge_type), kinds)
        for direction in (PRED_L0, PRED_L1, PRED_BI):
            self.assertIn(("amvp", direction, 0, 0), kinds)
            self.assertIn(("amvp", direction, 1, 1), kinds)
        self.assertIn("intra", kinds)


class CuLayoutTest(unittest.TestCase):

    def test_edges_both_ways(self):
        case = load("cu_layout")
        seen = Counter()
        for record in case.block.cus:
            if record.above_source == "store":
                seen["above skip"] += record.above.skip
                seen["above intra"] += record.above.intra
                seen["above affine"] += record.above.affine
            if record.left_source == "left_ctu":
                seen["left skip"] += record.left.skip
                seen["left intra"] += record.left.intra
                seen["left affine"] += record.left.affine
            if record.cu.y0 == 0 and record.above_source is None and record.row > 0:
                seen["above unavailable"] += 1
            if record.cu.x0 == 0 and record.left_source is None and record.column > 0:
                seen["left unavailable"] += 1
        print(f"\n  {dict(seen)}", end=" ")
        for name in ("above skip", "above intra", "above affine", "left skip", "left intra", "left affine",
                     "above unavailable", "left unavailable"):
            self.assertGreater(seen[name], 2, name)

    def test_every_neighbour_context(self):
        used = {item.context for item in coded_bins(load("cu_layout")) if item.kind == "c"}
        for context in (0, 1, 2, 3, 4, 6, 7, 8, 22, 23, 24):
            self.assertIn(context, used)


class SlicesTest(unittest.TestCase):

    def test_slices(self):
        case = load("slices")
        settings = slice_settings(case)
        self.assertGreaterEqual(len({packet.slice_qp for _, packet in settings}), 4)
        types = [packet.slice_type for _, packet in settings]
        self.assertIn(SLICE_B, types)
        self.assertEqual(types[-1], SLICE_P)
        self.assertLess(types.index(SLICE_B), types.index(SLICE_P))

    def test_one_row_slices_and_a_slice_within_a_row(self):
        case = load("slices")
        fields_by_lane = {}
        for word in expand_bin_entries(case.bin_entries):
            fields_by_lane.setdefault(word >> 62, []).extend(bin_word_fields(word))
        within_row = 0
        row_slices = 0
        for fields in fields_by_lane.values():
            since_row = 0
            for field in fields:
                if field >> 10 == FIELD_TERMINATE and field & 2:
                    since_row += 1
                if field >> 10 == FIELD_TERMINATE and field & 7 == 7:
                    row_slices += 1
                if field >> 10 == FIELD_TERMINATE and field & 4:
                    since_row = 0
                if field >> 8 == (FIELD_CONTROL << 2) | CONTROL_START and since_row and not field & 1:
                    within_row += 1
        self.assertGreaterEqual(row_slices, 3)
        self.assertGreaterEqual(within_row, 1)


class SlicesStreamTest(unittest.TestCase):

    def test_p_settings_meet_full_queues(self):
        case = load("slices")
        held = {}

        def observe(lane, queue):
            word = queue[-1]
            if cu_word_kind(word) == KIND_SLICE and SliceSettings.from_word(word).slice_type == SLICE_P:
                held.setdefault(lane, [cu_word_kind(item) for item in queue])

        stream(case, observer=observe)
        print(f"\n  CU queues as the P settings arrive: {held}", end=" ")
        self.assertEqual(set(held), set(range(LANES)))
        for lane, kinds in held.items():
            self.assertEqual(kinds, [KIND_CU, KIND_MVD, KIND_MVD, KIND_SLICE], lane)


class WaitingWordTest(unittest.TestCase):

    def test_slices_ends_every_lane_in_a_one_byte_word(self):
        case = load("slices")
        for lane in range(LANES):
            with self.subTest(lane=lane):
                first, second = check_waiting_word(case, lane)
                print(f"\n  lane {lane}, row {first.row}: {len(first.data)} bytes, then a slice of "
                      f"{len(second.data)} bytes", end=" ")
                self.assertEqual(first.lane, lane)
                self.assertEqual(first.row, second.row)
                self.assertEqual(len(first.data) % 8, 1)
                self.assertGreater(len(first.data), 8 * (BYTE_FIFO_WORDS + 2))

                # Find the substream's words in expect.hex
                words = lane_words(case.expect_read, lane)
                ends = [index for index, word in enumerate(words) if word[0]]
                position = [substream is first for substream in case.block.substreams_of(lane)].index(True)
                begin = ends[position - 1] + 1 if position else 0
                self.assertEqual(ends[position] - begin + 1, (len(first.data) + 7) // 8)
                self.assertEqual(words[ends[position]][2], 0x01)

    def test_check_rejects_other_ends(self):
        for name in ("short_a", "mvd_syntax"):
            for lane in range(LANES):
                with self.subTest(case=name, lane=lane), self.assertRaises(ValueError) as caught:
                    check_waiting_word(load(name), lane)
                print(f"\n  rejected: {caught.exception}", end=" ")

    def test_check_rejects_a_two_byte_last_word(self):
        aligned = load("slices")

        # Rebuild with eight bypass bins more than the aligned count in every lane, which adds exactly one byte
        probe = build_slices({})
        counts = {first.row: bins_to_one_byte_word(first.data) for lane in range(LANES)
                  for first, _ in same_row_substreams(probe.block, lane)}
        longer = build_slices({row: count + 8 for row, count in counts.items()})
        for lane in range(LANES):
            with self.subTest(lane=lane):
                first, _ = check_waiting_word(aligned, lane)
                longer_first, _ = same_row_substreams(longer.block, lane)[0]
                self.assertEqual(len(longer_first.data), len(first.data) + 1)
                with self.assertRaises(ValueError) as caught:
                    check_waiting_word(longer, lane)
                print(f"\n  rejected: {caught.exception}", end=" ")

    def test_bypass_bins_add_one_bit_each(self):
        rng = random.Random(17)
        for trial in range(40):
            contexts = [Context.from_init(rng.randrange(64), rng.randrange(16), 32) for _ in range(8)]
            bins = [(rng.randrange(9), rng.randrange(2)) for _ in range(rng.randint(1, 400))]

            def encode(extra):
                encoder = Encoder()
                states = [context.copy() for context in contexts]
                for index, value in bins:
                    if index == 8:
                        encoder.encode_bypass(value)
                    else:
                        encoder.encode_decision(states[index], value)
                for _ in range(extra):
                    encoder.encode_bypass(rng.randrange(2))
                encoder.encode_terminate(1)
                return encoder.data()

            count = bins_to_one_byte_word(encode(0))
            with self.subTest(trial=trial):
                self.assertLess(count, 64)
                self.assertEqual(len(encode(count)) % 8, 1)
                if count:
                    self.assertNotEqual(len(encode(count - 1)) % 8, 1)


class SnapshotCaseTest(unittest.TestCase):

    def test_wrong_snapshot_would_show(self):
        case = load("snapshot")
        block = case.block
        bins = {record.row: record.bins for record in block.ctus if record.column == 0}
        last = {record.row: record.bins for record in block.ctus if record.column == 2}
        self.assertLessEqual(last[1], 20)
        self.assertGreaterEqual(bins[3], 4000)
        used = {item.context for substream in block.substreams if substream.row == 4
                for item in substream.bins if item.kind == "c"}
        differing = [index for index in used if block.snapshots[3][index] != block.snapshots[0][index]]
        self.assertGreater(len(differing), 10)


class RowWrapTest(unittest.TestCase):

    def row_syncs(self, case):
        """The sync of each row's first substream, from each lane's starts in order."""
        syncs = {}
        for lane in range(case.lanes):
            starts = [field & 1 for word in expand_bin_entries(case.bin_entries) if word >> 62 == lane
                      for field in bin_word_fields(word) if field >> 8 == (FIELD_CONTROL << 2) | CONTROL_START]
            substreams = case.block.substreams_of(lane)
            self.assertEqual(len(starts), len(substreams))
            for sync, substream in zip(starts, substreams):
                syncs.setdefault(substream.row, sync)
        return syncs

    def test_every_lane_passes_the_wrap(self):
        case = load("row_wrap")
        rows = sorted({record.row for record in case.block.ctus})
        print(f"\n  rows 0 to {rows[-1]}, {len(case.block.ctus)} CTUs", end=" ")
        self.assertEqual(rows, list(range(len(rows))))
        self.assertGreaterEqual(rows[-1], ROW_WRAP + case.lanes)

    def test_rows_across_the_wrap_load_and_read_above(self):
        case = load("row_wrap")
        syncs = self.row_syncs(case)
        wrap_picture = range(ROW_WRAP - WRAP_PICTURE_ROWS // 2, ROW_WRAP + WRAP_PICTURE_ROWS // 2)
        self.assertEqual([syncs[row] for row in wrap_picture], [0] + [1] * (len(wrap_picture) - 1))
        self.assertEqual({syncs[row] for row in range(case.lanes, wrap_picture[0])}, {0})
        crossing = range(ROW_WRAP - case.lanes, ROW_WRAP + case.lanes)
        readers = {record.row for record in case.block.cus if record.above_source == "store"}
        self.assertTrue(set(crossing) <= readers, sorted(set(crossing) - readers))

    def test_wrong_snapshot_would_show(self):
        # A load that matched the wrong tag would take the lane's older snapshot, four rows up
        block = load("row_wrap").block
        for row in range(ROW_WRAP, ROW_WRAP + LANES):
            with self.subTest(row=row):
                used = {item.context for substream in block.substreams if substream.row == row
                        for item in substream.bins if item.kind == "c"}
                differing = [index for index in used
                             if block.snapshots[row - 1][index] != block.snapshots[row - 1 - LANES][index]]
                self.assertGreater(len(differing), 5)


class RandomOrderTest(unittest.TestCase):

    def test_size(self):
        case = load("random_order")
        self.assertGreaterEqual(len(case.block.ctus), 300)
        self.assertEqual({packet.slice_type for _, packet in slice_settings(case)}, {SLICE_I, SLICE_P, SLICE_B})


class SharedWordTest(unittest.TestCase):

    def test_reuse_patterns(self):
        counts = Counter()
        for substream in load("shared_word").block.substreams:
            contexts = [item.context if item.kind == "c" else None for item in substream.bins]
            for first, second in zip(contexts, contexts[1:]):
                if first is None or second is None:
                    continue
                if first == second:
                    counts["distance 1"] += 1
                elif first ^ 1 == second:
                    counts["other half"] += 1
                elif first ^ 256 == second:
                    counts["other macro"] += 1
            for first, middle, third in zip(contexts, contexts[1:], contexts[2:]):
                if first is not None and first == third and middle != first:
                    counts["distance 2"] += 1
        print(f"\n  {dict(counts)}", end=" ")
        for name in ("distance 1", "other half", "other macro", "distance 2"):
            self.assertGreater(counts[name], 100, name)


class MvdSyntaxTest(unittest.TestCase):

    def test_all_motion_contexts(self):
        used = {item.context for item in coded_bins(load("mvd_syntax")) if item.kind == "c"}
        self.assertTrue(set(range(31)) <= used, sorted(set(range(31)) - used))

    def test_branches(self):
        case = load("mvd_syntax")
        kinds = decision_kinds(case)
        for merge_type in range(4):
            self.assertIn(("skip", merge_type), kinds)
            self.assertIn(("merge", merge_type), kinds)
        for direction in (PRED_L0, PRED_L1, PRED_BI):
            for affine, six in ((0, 0), (1, 0), (1, 1)):
                self.assertIn(("amvp", direction, affine, six), kinds)
        self.assertEqual({packet.slice_type for _, packet in slice_settings(case)}, {SLICE_I, SLICE_P, SLICE_B})

        seen = Counter()
        for record in case.block.cus:
            cu = record.cu
            settings = record.settings
            if cu.pred == PRED_INTRA:
                continue
            if cu.is_merged():
                seen[("merge_type", cu.merge_type, cu.merge_idx)] += 1
                if cu.merge_type == MERGE_MMVD:
                    seen[("distance", cu.mmvd_distance_idx)] += 1
                    seen[("direction", cu.mmvd_direction_idx)] += 1
                    seen[("mmvd candidates", settings.max_num_merge_cand > 1)] += 1
                if cu.merge_type == MERGE_GPM:
                    seen[("gpm partition", cu.merge_gpm_partition_idx)] += 1
                    seen[("gpm candidates", settings.max_num_gpm_merge_cand)] += 1
                continue
            seen[("ref_idx_l0", cu.ref_idx_l0)] += cu.inter_pred_idc != PRED_L1
            seen[("ref_idx_l1", cu.ref_idx_l1)] += cu.inter_pred_idc != PRED_L0
            seen[("size", cu.width, cu.height)] += 1
            for vector in record.vectors:
                for component in vector:
                    seen[("mvd", component)] += 1
        for index in range(6):
            self.assertTrue(seen[("merge_type", 0, index)], index)
        for index in range(5):
            self.assertTrue(seen[("merge_type", MERGE_SUBBLOCK, index)], index)
            self.assertTrue(seen[("merge_type", MERGE_GPM, index)], index)
        for index in range(8):
            self.assertTrue(seen[("distance", index)], index)
        for index in range(4):
            self.assertTrue(seen[("direction", index)], index)
        self.assertTrue(seen[("mmvd candidates", False)] and seen[("mmvd candidates", True)])
        self.assertTrue(seen[("gpm partition", 0)] and seen[("gpm partition", 63)])
        self.assertTrue(seen[("gpm candidates", 2)] and seen[("gpm candidates", 6)])
        self.assertTrue(seen[("ref_idx_l0", 14)] and seen[("ref_idx_l1", 14)])
        self.assertTrue(seen[("size", 8, 4)] and seen[("size", 4, 8)])
        self.assertTrue(seen[("mvd", MVD_LIMIT - 1)] and seen[("mvd", -MVD_LIMIT)])
        self.assertTrue(seen[("mvd", 1)] and seen[("mvd", -1)] and seen[("mvd", 0)])


class BurstSliceTest(unittest.TestCase):

    def test_byte_fifos_fill_and_lane_1_ends_after_lane_3(self):
        byte_fifo_bytes = 64 * 8
        rows = load("mvd_syntax").block.substreams[-4:]
        print(f"\n  closing rows as (lane, bytes): {[(row.lane, len(row.data)) for row in rows]}", end=" ")
        self.assertEqual([row.lane for row in rows], [2, 3, 0, 1])
        for row in (rows[0], rows[1], rows[3]):
            self.assertGreater(len(row.data), 4 * byte_fifo_bytes)
        self.assertLess(len(rows[2].data), 64)
        self.assertTrue(all(item.kind == "b" for item in rows[1].bins[-1602:-2]))


class ShortCasesTest(unittest.TestCase):

    def test_short(self):
        first = load("short_a")
        second = load("short_b")
        for case in (first, second):
            bins = sum(record.bins for record in case.block.ctus)
            self.assertLess(bins, 5000)
            lanes_with_settings = {lane for lane, _ in slice_settings(case)}
            self.assertEqual(lanes_with_settings, set(range(case.lanes)))
            inits = [ContextInit.from_word(word) for word in case.cu_words if cu_word_kind(word) == KIND_INIT]
            self.assertEqual(inits[0].lane, 0)
        self.assertNotEqual(first.expect, second.expect)


if __name__ == "__main__":
    unittest.main()
