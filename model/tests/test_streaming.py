"""Streaming estimate tests"""

import unittest

from model.case import Case
from model.formats import PRED_INTRA, SLICE_I, StreamError
from model.generate import CaseBuilder, geometry, standard_settings
from model.rules import RuleError, check_case
from model.streaming import StreamEstimate, stream
from model.tests.case_store import case_names, load, marker_cycles


class CaseStreamTest(unittest.TestCase):

    def test_every_case_streams(self):
        for name in case_names():
            with self.subTest(case=name):
                case = load(name)
                estimate = StreamEstimate(case)
                cycles = estimate.run()
                copies = [event for event in estimate.events if event.kind == "copy"]
                print(f"\n  {name}: {cycles} cycles, {cycles / len(case.block.ctus):.0f} a CTU, "
                      f"{len(copies)} snapshot copies", end="", flush=True)

                # Check that no copy waits, since the CTU interlock starts row r + 1 before row r + LANES ends its
                # first CTU
                self.assertEqual([event for event in estimate.events if event.kind == "copy_wait"], [])
                if name == "workload":
                    self.assertLess(cycles / len(case.block.ctus), 7000)


def run_ahead_builder():
    """Row 0 of three one-CU CTUs, row 1 of two CTUs of four CUs each."""
    builder = CaseBuilder("run_ahead", seed=5)
    table = builder.init_table()
    for row, columns in ((0, 3), (1, 2)):
        lane = builder.lane_of(row)
        builder.slice_settings(lane, **standard_settings(SLICE_I, 30))
        if row == 0:
            builder.context_init(lane, table)
        for column in range(columns):
            builder.begin_ctu(row, column, int(column > 0), row, None if column else row)
            count = 1 if row == 0 else 4
            for index in range(count):
                x = column * 128 + index * (128 // count)
                builder.cu(lane, pred=PRED_INTRA, **geometry(x, 0, 128 // count, 128))
            builder.end_ctu(lane, end_of_slice=column == columns - 1, last_in_row=column == columns - 1)
    return builder


class RunAheadTest(unittest.TestCase):
    """A CU link that runs a CU queue ahead for one lane while the bin link waits on another lane breaks rule 3."""

    def test_run_ahead_breaks_rule_3_and_stops(self):
        builder = run_ahead_builder()
        cu_items, bin_items = builder.items()
        cu_order = [(0, 0), (0, 1), (1, 0), (1, 1), (0, 2)]
        cu_items.sort(key=lambda item: cu_order.index((item[1], item[2])))
        bin_items.sort(key=lambda item: item[0])
        cu_words, entries = builder.assemble(cu_items, bin_items)
        case = Case("run_ahead", builder.lanes, cu_words, entries)
        case.run()
        with self.assertRaises(RuleError) as rejected:
            check_case(case.lanes, cu_words, entries, marker_cycles(case))
        self.assertEqual(rejected.exception.rule, 3, str(rejected.exception))
        print(f"\n  rejected: {rejected.exception}", end="")
        with self.assertRaises(StreamError) as caught:
            stream(case)
        print(f"\n  {caught.exception}", end=" ")

    def test_order_of_use_streams(self):
        case = run_ahead_builder().build("bursts")
        self.assertGreater(stream(case), 0)


class WiderRowTest(unittest.TestCase):
    """A row wider than the row above waits for the whole row above at its extra CTUs, and then runs on."""

    def test_wider_row_streams(self):
        builder = CaseBuilder("wider_row", seed=7)
        for row, columns in ((0, 1), (1, 3)):
            lane = builder.lane_of(row)
            builder.slice_settings(lane, **standard_settings(SLICE_I, 30))
            builder.context_init(lane, builder.init_table())
            for column in range(columns):
                builder.begin_ctu(row, column, int(column > 0), 0, None if column else 0)
                builder.cu(lane, pred=PRED_INTRA, **geometry(column * 128, 0, 128, 128))
                builder.end_ctu(lane, end_of_slice=column == columns - 1, last_in_row=column == columns - 1)
        case = builder.build("row")
        print(f"\n  {case.stream_cycles} cycles", end=" ")
        self.assertGreater(case.stream_cycles, 0)


if __name__ == "__main__":
    unittest.main()
