"""Above-flag store sensitivity tests"""

import unittest

from model.lane import Block, expand_bin_entries, output_words
from model.motion import CTX_AFFINE_FLAG, Flags, MotionBinarizer
from model.tests.case_store import load

CTU_UNITS = 32
WORD_COLUMNS = 4
SECOND_MACRO_COLUMN = 32 * CTU_UNITS
FLAGS = ("skip", "intra", "affine")

# No CU of 8 samples can start in the last column of each 64 samples, so the affine flag there decides nothing
AFFINE_BLIND = {(3, 3), (7, 3)}


class FaultyStore(Block):
    """The block with one fault in the above-flag store, seen only by one lane."""

    def __init__(self, lanes, faulty_lane, fault):
        super().__init__(lanes)
        self.faulty_lane = faulty_lane
        self.fault = fault

    def read_above(self, lane, column):
        flags = super().read_above(lane, column)
        if lane != self.faulty_lane or flags is None:
            return flags
        if self.fault == "affine dropped on load":
            return flags._replace(affine=0)
        if self.fault == "next word read from the second macro":
            if column >= SECOND_MACRO_COLUMN and column % CTU_UNITS < CTU_UNITS - WORD_COLUMNS:
                return super().read_above(lane, column + WORD_COLUMNS)
        return flags

    def write_above(self, lane, base, flags):
        flags = list(flags)
        if lane == self.faulty_lane and self.fault == "columns 1 and 2 of each word swapped on write":
            for word in range(0, CTU_UNITS, WORD_COLUMNS):
                flags[word + 1], flags[word + 2] = flags[word + 2], flags[word + 1]
        if lane == self.faulty_lane and self.fault == "each column written from its right neighbour":
            flags = flags[1:] + [Flags(0, 0, 0)]
        super().write_above(lane, base, flags)


def run_with(case, faulty_lane=None, fault=None):
    block = FaultyStore(case.lanes, faulty_lane, fault)
    block.load(case.cu_words, expand_bin_entries(case.bin_entries))
    block.run()
    return [word for substream in block.substreams for word in output_words(substream)]


def store_decisions(case):
    """Where a flag from the store decides a motion bin: (lane, word, column in the word, flag, macro)."""
    decided = set()
    affine_flag_columns = {}
    for record in case.block.cus:
        if record.above_source != "store":
            continue
        binarizer = MotionBinarizer(record.settings)
        bins = binarizer.cu_bins(record.cu, record.vectors, record.left, record.above)
        for flag in FLAGS:
            flipped = record.above._replace(**{flag: 1 - getattr(record.above, flag)})
            changed = binarizer.cu_bins(record.cu, record.vectors, record.left, flipped)
            if changed == bins:
                continue
            x0 = record.cu.x0
            decided.add((record.lane, x0 // WORD_COLUMNS, x0 % WORD_COLUMNS, flag, int(record.column >= 32)))
            if flag == "affine" and any(item.context in range(CTX_AFFINE_FLAG, CTX_AFFINE_FLAG + 3)
                                        for item in bins):
                affine_flag_columns.setdefault(record.lane, set()).add(x0)
    return decided, affine_flag_columns


class StoreCoverageTest(unittest.TestCase):

    def test_every_lane_word_and_column_decides_a_context(self):
        case = load("cu_layout")
        decided, affine_flag_columns = store_decisions(case)
        for lane in range(case.lanes):
            for word in range(CTU_UNITS // WORD_COLUMNS):
                for offset in range(WORD_COLUMNS):
                    for flag in FLAGS:
                        if flag == "affine" and (word, offset) in AFFINE_BLIND:
                            continue
                        with self.subTest(lane=lane, word=word, column=offset, flag=flag):
                            self.assertTrue(any((lane, word, offset, flag, macro) in decided for macro in (0, 1)))
            for flag in FLAGS:
                with self.subTest(lane=lane, flag=flag, macro=1):
                    self.assertTrue(any(item[0] == lane and item[3] == flag and item[4] for item in decided))
            self.assertGreaterEqual(len(affine_flag_columns.get(lane, ())), 4, lane)
        counts = {lane: len([item for item in decided if item[0] == lane]) for lane in range(case.lanes)}
        print(f"\n  decisions by lane {counts}, inter_affine_flag columns by lane "
              f"{ {lane: sorted(columns) for lane, columns in sorted(affine_flag_columns.items())} }", end=" ")


class StoreFaultTest(unittest.TestCase):
    """Each fault of the store, on any one lane, changes the bitstream of cu_layout."""

    FAULTS = ("columns 1 and 2 of each word swapped on write", "each column written from its right neighbour",
              "affine dropped on load", "next word read from the second macro")

    def test_no_fault_matches_the_committed_case(self):
        case = load("cu_layout")
        self.assertEqual(run_with(case), case.expect_read)

    def test_every_fault_shows(self):
        case = load("cu_layout")
        for fault in self.FAULTS:
            for lane in range(case.lanes):
                with self.subTest(fault=fault, lane=lane):
                    expect = run_with(case, lane, fault)
                    differing = sum(1 for mine, committed in zip(expect, case.expect_read) if mine != committed)
                    print(f"\n  {fault}, lane {lane}: {differing} of {len(expect)} words differ", end="", flush=True)
                    self.assertNotEqual(expect, case.expect_read)


if __name__ == "__main__":
    unittest.main()
