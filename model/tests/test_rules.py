"""Sender rule check tests"""

import unittest

from model.formats import (
    KIND_CU, CuPacket, bin_word_fields, bin_word_lane, cu_word_kind, cu_word_lane, empty_field, filler_directive,
    is_filler, marker_field)
from model.rules import RuleError, check_case, check_rule4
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


if __name__ == "__main__":
    unittest.main()
