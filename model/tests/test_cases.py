"""Committed case tests"""

import unittest

from model.case import lane_words, substreams_from_words
from model.lane import expand_bin_entries
from model.rules import check_case
from model.tests.case_store import case_names, load, marker_cycles
from model.tests.syntax_decoder import StreamDecoder

THROUGHPUT_CASES = {"workload"}
EXPECTED_CASES = {"workload", "cu_layout", "slices", "snapshot", "random_order", "shared_word", "mvd_syntax",
                  "short_a", "short_b", "row_wrap", "interlock_narrow_a", "interlock_narrow_b", "interlock_held"}


class CaseFilesTest(unittest.TestCase):

    def test_every_case_is_present(self):
        self.assertEqual(set(case_names()), EXPECTED_CASES)

    def test_cases(self):
        for name in case_names():
            with self.subTest(case=name):
                self.check_case(name)

    def check_case(self, name):
        case = load(name)
        block = case.block
        self.assertEqual(case.meta(), case.meta_read, "meta.hex disagrees with the case")
        self.assertEqual(case.expect, case.expect_read, "expect.hex disagrees with the model")
        check_case(case.lanes, case.cu_words, case.bin_entries, marker_cycles(case),
                   throughput=name in THROUGHPUT_CASES)

        substreams = [substreams_from_words(lane_words(case.expect_read, lane)) for lane in range(case.lanes)]
        decoder = StreamDecoder(case.lanes, case.cu_words, expand_bin_entries(case.bin_entries), substreams)
        rows = decoder.run()
        coded_bins = sum(len(substream.bins) for substream in block.substreams)
        self.assertEqual(decoder.bin_count, coded_bins)
        print(f"\n  {name}: {rows} rows, {len(block.ctus)} CTUs, {decoder.cu_count} CUs and {coded_bins} bins "
              f"decoded from {sum(map(len, map(b''.join, substreams)))} bytes", end="", flush=True)


if __name__ == "__main__":
    unittest.main()
