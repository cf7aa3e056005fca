"""Sender rule check tests"""

import unittest

from model.case import Case
from model.formats import (
    CONTROL_MARKER, KIND_CU, KIND_INIT, KIND_SLICE, MERGE_REGULAR, PRED_BI, PRED_INTER, PRED_SKIP, SLICE_B,
    CuPacket, StreamError, bin_word, bin_word_fields, bin_word_lane, context_field, cu_word_kind, cu_word_lane,
    empty_field, filler_directive, is_filler, marker_field, start_field)
from model.generate import CODED_FLAG_CONTEXT, CTU_SIZE, NON_MOTION_CONTEXT, CaseBuilder, geometry, standard_settings
from model.rules import WORD_ENTRY_LIMIT, CuLinkLabels, RuleError, check_case, check_rule4, cu_use_points
from model.streaming import BIN_QUEUE_DEPTH, CU_QUEUE_DEPTH, SKID_DEPTH, StreamEstimate, stream
from model.tests.case_store import load, marker_cycles


def replace_field(word, index, field):
    return (word & ~(0xFFF << (12 * index))) | (field << (12 * index))


class RuleCheckTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.case = load("short_a")
        cls.cycles = marker_cycles(cls.case)

    def expect_rule(self, rule, cu_words, bin_entries, throughput=False):
        with self.assertRaises(RuleError) as caught:
            check_case(self.case.lanes, cu_words, bin_entries, self.cycles, throughput)
        self.assertEqual(caught.exception.rule, rule, str(caught.exception))
        print(f"\n  rejected: {caught.exception}", end=" ")

    def test_good_case_passes(self):
        check_case(self.case.lanes, self.case.cu_words, self.case.bin_entries, self.cycles, throughput=True)

    def test_rule1_swapped_cu_packets(self):
        words = list(self.case.cu_words)
        positions = [index for index, word in enumerate(words) if cu_word_kind(word) == KIND_CU
                     and cu_word_lane(word) == 0][:2]
        words[positions[0]], words[positions[1]] = words[positions[1]], words[positions[0]]
        self.expect_rule(1, words, self.case.bin_entries)

    def test_rule1_missing_marker(self):
        entries = list(self.case.bin_entries)
        for index, (dep, word) in enumerate(entries):
            if is_filler(word):
                continue
            fields = bin_word_fields(word)
            if marker_field() in fields:
                entries[index] = (dep, replace_field(word, fields.index(marker_field()), empty_field()))
                break
        self.expect_rule(1, self.case.cu_words, entries)

    def test_rule1_ctu_split_differs(self):
        words = list(self.case.cu_words)
        for index, word in enumerate(words):
            if cu_word_kind(word) == KIND_CU and CuPacket.from_word(word).last_cu:
                packet = CuPacket.from_word(word)
                packet.last_cu = 0
                packet.last_ctu = 0
                words[index] = packet.to_word()
                break
        self.expect_rule(1, words, self.case.bin_entries)

    def test_rule2_row_ahead_of_the_row_above(self):
        entries = list(self.case.bin_entries)
        lanes = [bin_word_lane(word) for _, word in entries]
        moved = lanes.index(1)
        entry = entries.pop(moved)
        entries.insert(0, (0, entry[1]))
        self.expect_rule(2, self.case.cu_words, [(0, word) for _, word in entries])

    def test_rule2_on_the_cu_link(self):
        words = list(self.case.cu_words)
        lane_one = [index for index, word in enumerate(words) if cu_word_lane(word) == 1]
        first_lane_one = words.pop(lane_one[0])
        words.insert(0, first_lane_one)
        entries = [(len(words), word) for _, word in self.case.bin_entries]
        self.expect_rule(2, words, entries)

    def test_rule3_marker_before_its_packet(self):
        entries = list(self.case.bin_entries)
        for index, (dep, word) in enumerate(entries):
            if not is_filler(word) and marker_field() in bin_word_fields(word) and dep > 0:
                break
        lowered = [(min(d, dep - 1), w) if position <= index else (d, w) for position, (d, w) in enumerate(entries)]
        self.expect_rule(3, self.case.cu_words, lowered)

    def test_rule3_sync0_start_shares_its_word(self):
        entries = list(self.case.bin_entries)
        index = next(index for index, (_, word) in enumerate(entries)
                     if not is_filler(word) and start_field(0) in bin_word_fields(word))
        dep, word = entries[index]
        entries[index] = (dep, replace_field(word, 1, context_field(40, 1)))
        self.expect_rule(3, self.case.cu_words, entries)

    def test_rule1_init_packets_behind_the_cu_packet(self):
        words = list(self.case.cu_words)
        lane_zero = [index for index, word in enumerate(words) if cu_word_lane(word) == 0]
        first_cu = next(index for index in lane_zero if cu_word_kind(words[index]) == KIND_CU)
        inits = [index for index in lane_zero if index < first_cu and cu_word_kind(words[index]) == KIND_INIT]
        moved = words.pop(first_cu)
        words.insert(inits[0], moved)
        entries = [(len(words), word) for _, word in self.case.bin_entries]
        self.expect_rule(1, words, entries)

    def test_rule3_decreasing_dep(self):
        entries = list(self.case.bin_entries)
        entries[-1] = (entries[-2][0] - 1, entries[-1][1])
        self.expect_rule(3, self.case.cu_words, entries)

    def test_rule4_random_order(self):
        case = load("random_order")
        cycles = marker_cycles(case)
        check_case(case.lanes, case.cu_words, case.bin_entries, cycles, throughput=False)
        with self.assertRaises(RuleError) as caught:
            check_case(case.lanes, case.cu_words, case.bin_entries, cycles, throughput=True)
        self.assertEqual(caught.exception.rule, 4)
        print(f"\n  rejected: {caught.exception}", end=" ")

    def test_rule4_need_order(self):
        check_rule4("bin", [0, 10, 5, 300, 200, 400])
        with self.assertRaises(RuleError):
            check_rule4("bin", [0, 300, 10])

    def test_rule4_long_filler(self):
        entries = list(self.case.bin_entries)
        for index, (dep, word) in enumerate(entries):
            if is_filler(word):
                lane = word >> 62
                entries[index] = (dep, filler_directive(lane, 33, word & 0xFFFFFFFF))
                break
        self.expect_rule(4, self.case.cu_words, entries, throughput=True)


# Decisions of the CUs in the deadlock cases
AFFINE_BI = {"pred": PRED_INTER, "inter_pred_idc": PRED_BI, "inter_affine_flag": 1, "cu_affine_type_flag": 1}
SKIP = {"pred": PRED_SKIP, "merge_type": MERGE_REGULAR}

# Vertical splits of a 64x32 node, as (x, width) within the node
NODE_SPLITS = {"ternary": ((0, 16), (16, 32), (48, 16)), "binary": ((0, 32), (32, 32))}


def node_ctu(builder, lane, split, decisions):
    """Skip CUs, then the CUs of the CTU's bottom-right 64x32 node, whose markers start a new bin word."""
    ctu_x = builder.state[lane].ctu.column * CTU_SIZE
    for x, y, width, height in ((0, 0, 64, 64), (64, 0, 64, 64), (0, 64, 64, 64), (64, 64, 64, 32)):
        builder.cu(lane, **geometry(ctu_x + x, y, width, height), **SKIP)
    builder.flush(lane)
    for (x, width), decision in zip(NODE_SPLITS[split], decisions):
        amvp = decision is AFFINE_BI
        builder.cu(lane, vectors=[(x + index, -width) for index in range(6)] if amvp else (),
                   after=[context_field(CODED_FLAG_CONTEXT, 0)] if amvp else (),
                   **geometry(ctu_x + 64 + x, 96, width, 32), **decision)


def two_rows(name, node=None, entry_limit=WORD_ENTRY_LIMIT):
    """Rows 0 and 1 of two CTUs on lanes 0 and 1, each row a slice of its own that starts with sync = 0.

    CTU (0, 1) ends in the given node, as (split, decisions), or else is one skip CU.
    """
    builder = CaseBuilder(name, seed=11, entry_limit=entry_limit)
    for row in (0, 1):
        lane = builder.lane_of(row)
        builder.slice_settings(lane, **standard_settings(SLICE_B, 30 + 4 * row))
        builder.context_init(lane, builder.init_table())
        for column in (0, 1):
            builder.begin_ctu(row, column, column, 0, None if column else 0)
            if node is not None and (row, column) == (0, 1):
                node_ctu(builder, lane, *node)
            else:
                builder.cu(lane, **geometry(column * CTU_SIZE, 0, CTU_SIZE, CTU_SIZE), **SKIP)
            builder.end_ctu(lane, end_of_slice=column == 1, last_in_row=column == 1)
    return builder


def ordered_case(builder, cu_items, bin_items):
    cu_words, entries = builder.assemble(cu_items, bin_items)
    case = Case(builder.name, builder.lanes, cu_words, entries)
    case.run()
    return case


class OrderDeadlockTest(unittest.TestCase):
    """Streams that keep rules 1 and 2 and the waits of rule 3, but not its order of use or its entry limit."""

    def expect_deadlock(self, case, fragment):
        with self.assertRaises(RuleError) as caught:
            check_case(case.lanes, case.cu_words, case.bin_entries, marker_cycles(case))
        self.assertEqual(caught.exception.rule, 3, str(caught.exception))
        self.assertIn(fragment, str(caught.exception))
        print(f"\n  rejected: {caught.exception}", end="")
        with self.assertRaises(StreamError) as stalled:
            stream(case)
        print(f"\n  {stalled.exception}", end=" ")

    def test_init_packets_ahead_of_another_lanes_cu_packet(self):
        builder = two_rows("config_ahead")
        cu_items, bin_items = builder.items()

        # Move lane 1's slice settings and context init ahead of lane 0's CTU (0, 1)
        rank = {(0, 0): 0, (0, 1): 2, (1, 0): 3, (1, 1): 4}
        cu_items.sort(key=lambda item: 1 if (item[1], item[2]) == (1, 0) and item[4] is None else rank[item[1:3]])
        case = ordered_case(builder, cu_items, bin_items)
        configs = [index for index, word in enumerate(case.cu_words)
                   if cu_word_lane(word) == 1 and cu_word_kind(word) in (KIND_SLICE, KIND_INIT)]
        cu_b = next(index for index, word in enumerate(case.cu_words) if cu_word_lane(word) == 0
                    and cu_word_kind(word) == KIND_CU and CuPacket.from_word(word).last_ctu)
        self.assertEqual(len(configs), 48)
        self.assertLess(configs[-1], cu_b)
        self.expect_deadlock(case, "lane 1 slice settings")

        # Put the CU link in the order of use, which streams
        fixed = ordered_case(builder, builder.use_order(cu_items, bin_items), bin_items)
        check_case(fixed.lanes, fixed.cu_words, fixed.bin_entries, marker_cycles(fixed))
        print(f"\n  in the order of use: {stream(fixed)} cycles", end=" ")

    def test_cu_link_row_by_row(self):
        # Build two rows of eight one-CU CTUs, one slice, so that row 0 alone can fill lane 0's CU queue and the skid
        columns = 8
        builder = CaseBuilder("row_by_row", seed=17)
        for row in (0, 1):
            lane = builder.lane_of(row)
            builder.slice_settings(lane, **standard_settings(SLICE_B, 30))
            if row == 0:
                builder.context_init(lane, builder.init_table())
            for column in range(columns):
                builder.begin_ctu(row, column, int(column > 0), row, None if column else row)
                builder.cu(lane, before=[context_field(NON_MOTION_CONTEXT, column & 1)],
                           **geometry(column * CTU_SIZE, 0, CTU_SIZE, CTU_SIZE), **SKIP)
                builder.end_ctu(lane, end_of_slice=row == 1 and column == columns - 1,
                                last_in_row=column == columns - 1)
        self.assertEqual((CU_QUEUE_DEPTH, SKID_DEPTH, BIN_QUEUE_DEPTH), (4, 2, 128))

        # Send the CU link row by row and the bin link as (0, 0), (1, 0), (0, 1), (1, 1) and so on
        cu_items, bin_items = builder.items()
        cu_items.sort(key=lambda item: item[1])
        bin_items.sort(key=lambda item: (item[2], item[1]))
        case = ordered_case(builder, cu_items, bin_items)
        labels = CuLinkLabels(case.lanes, case.cu_words).labels
        lane_one = next(index for index, label in enumerate(labels) if label[0] == 1)
        self.assertTrue(all(label[1] == 0 for label in labels[:lane_one]))
        with self.assertRaises(RuleError) as caught:
            check_case(case.lanes, case.cu_words, case.bin_entries, marker_cycles(case))
        self.assertEqual(caught.exception.rule, 3, str(caught.exception))
        self.assertIn("(lane 1 slice settings) is used at bin entry", str(caught.exception))
        print(f"\n  rejected: {caught.exception}", end="")

        # Stream it and look at where it stands
        estimate = StreamEstimate(case)
        with self.assertRaises(StreamError) as stalled:
            estimate.run()
        print(f"\n  {stalled.exception}", end="")
        queued = estimate.cu_taken - len(estimate.cu_skid) - CU_QUEUE_DEPTH
        held = labels[queued:estimate.cu_taken]
        self.assertEqual(len(estimate.lanes[0].cu_queue), CU_QUEUE_DEPTH)
        self.assertEqual(len(estimate.cu_skid), SKID_DEPTH)
        self.assertTrue(all(label[:2] == (0, 0) and label[2] >= 1 for label in held), held)
        self.assertTrue(all(label[0] == 0 for label in labels[estimate.cu_taken:lane_one]))
        waiting_dep, waiting_word = estimate.bin_words[estimate.bin_taken]
        self.assertEqual(bin_word_lane(waiting_word), 1)
        self.assertIn(marker_field(), bin_word_fields(waiting_word))
        self.assertGreater(waiting_dep, lane_one)
        self.assertFalse(estimate.lanes[0].bin_queue or estimate.lanes[0].fields)
        print(f"\n  lane 0's CU queue and the skid hold the CU packets of CTUs "
              f"({held[0][1]}, {held[0][2]}) to ({held[-1][1]}, {held[-1][2]}), lane 1's first packet is CU link word "
              f"{lane_one} with {estimate.cu_taken} taken, and bin word {estimate.bin_taken} (lane 1, marker) waits "
              f"for dep {waiting_dep}", end="")

        # Keep the bin order and put the CU link in the order of use, which streams
        fixed = ordered_case(builder, builder.use_order(cu_items, bin_items), bin_items)
        self.assertEqual(fixed.expect, case.expect)
        check_case(fixed.lanes, fixed.cu_words, fixed.bin_entries, marker_cycles(fixed))
        print(f"\n  same bin order, CU link in the order of use: {stream(fixed)} cycles", end=" ")

    def test_three_markers_of_nine_entries(self):
        builder = CaseBuilder("three_markers", seed=13, entry_limit=None)
        builder.slice_settings(0, **standard_settings(SLICE_B, 30))
        builder.context_init(0, builder.init_table())
        builder.begin_ctu(0, 0, 0, 0, 0)
        node_ctu(builder, 0, "ternary", [AFFINE_BI] * 3)
        builder.end_ctu(0, end_of_slice=True, last_in_row=True)
        case = ordered_case(builder, *builder.items())
        words = [word for _, word in case.bin_entries]
        self.assertEqual(bin_word_fields(words[-2])[::2], [marker_field()] * 3)
        self.expect_deadlock(case, "9 CU queue entries")

        # Split the word with empty fields, which streams
        builder = CaseBuilder("three_markers", seed=13)
        builder.slice_settings(0, **standard_settings(SLICE_B, 30))
        builder.context_init(0, builder.init_table())
        builder.begin_ctu(0, 0, 0, 0, 0)
        node_ctu(builder, 0, "ternary", [AFFINE_BI] * 3)
        builder.end_ctu(0, end_of_slice=True, last_in_row=True)
        split = builder.build("rows")
        self.assertEqual(split.expect, case.expect)
        print(f"\n  split into {len(split.bin_entries)} words from {len(case.bin_entries)}: "
              f"{split.stream_cycles} cycles", end=" ")

    def test_four_entries_with_init_packets_behind(self):
        case = two_rows("four_entries", node=("binary", [AFFINE_BI, SKIP])).build("rows")
        uses = cu_use_points(case.lanes, case.cu_words, case.bin_entries)
        word = max(use[0] for use, cu_word in zip(uses, case.cu_words) if cu_word_lane(cu_word) == 0)
        used = [position for position, use in enumerate(uses) if use[0] == word and use[2] == CONTROL_MARKER]
        self.assertEqual(len(used), WORD_ENTRY_LIMIT)
        self.assertEqual(bin_word_fields(case.bin_entries[word][1]).count(marker_field()), 2)
        behind = case.cu_words[used[-1] + 1:used[-1] + 49]
        self.assertEqual([cu_word_lane(item) for item in behind], [1] * 48)
        self.assertEqual([cu_word_kind(item) for item in behind], [KIND_SLICE] + [KIND_INIT] * 47)
        self.assertEqual(case.bin_entries[word + 1][1], bin_word(1, [start_field(0)]))
        print(f"\n  bin entry {word} uses {len(used)} entries, lane 1's 48 packets follow: "
              f"{case.stream_cycles} cycles", end=" ")


if __name__ == "__main__":
    unittest.main()
