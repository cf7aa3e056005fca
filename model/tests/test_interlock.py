"""Interlock order and above-flag tests"""

import unittest
from unittest import mock

from model import rules
from model.case import Case
from model.lane import Block, expand_bin_entries, output_words
from model.generate import CaseBuilder, case_interlock_narrow_b, narrow_rows
from model.rules import RuleError, check_case
from model.tests.case_store import case_names, load, marker_cycles

CTU_UNITS = 32
INTERLOCK_CASES = ("interlock_narrow_a", "interlock_held", "interlock_narrow_b")

# CTU orders given with the fault, which the old rule 2 allowed on both links
ORDER_A = [(0, 0), (1, 0), (2, 0), (2, 1), (0, 1), (3, 0), (3, 1)]
ORDER_B = [(0, 0), (0, 1), (0, 2), (1, 0), (2, 0), (3, 0), (3, 1), (3, 2), (1, 1), (1, 2)]


def previous_row_only(link, labels):
    """Rule 2 as it stood before, which held a CTU behind row r - 1 alone."""
    first = {}
    last = {}
    for position, (_, row, column) in enumerate(labels):
        first.setdefault((row, column), position)
        last[(row, column)] = position
    for (row, column), position in first.items():
        earlier = last.get((row - 1, column))
        if earlier is not None and earlier > position:
            raise RuleError(2, f"{link} link: CTU ({row}, {column}) before CTU ({row - 1}, {column})")


def ordered(builder, order):
    """Both links of a built case, CTU by CTU in the given order, the CU link then in the order of use."""
    rank = {ctu: index for index, ctu in enumerate(order)}
    cu_items, bin_items = builder.items()
    cu_items = sorted(cu_items, key=lambda item: rank[(item[1], item[2])])
    bin_items = sorted(bin_items, key=lambda item: rank[(item[1], item[2])])
    cu_items = builder.use_order(cu_items, bin_items)
    cu_words, entries = builder.assemble(cu_items, bin_items)
    case = Case(builder.name, builder.lanes, cu_words, entries)
    case.run()
    return case


def fault_orders():
    builder_a = CaseBuilder("order_a", seed=511)
    narrow_rows(builder_a, builder_a.rng, new_slice=False)
    with mock.patch("model.generate.CaseBuilder.build", lambda self, order: self):
        builder_b = case_interlock_narrow_b()
    return {"A": ordered(builder_a, ORDER_A), "B": ordered(builder_b, ORDER_B)}


class FaultOrderTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.cases = fault_orders()

    def test_rule2_refuses_the_fault_orders(self):
        for name, case in self.cases.items():
            with self.subTest(case=name):
                with self.assertRaises(RuleError) as caught:
                    check_case(case.lanes, case.cu_words, case.bin_entries, marker_cycles(case))
                self.assertEqual(caught.exception.rule, 2, str(caught.exception))
                print(f"\n  case {name} order rejected: {caught.exception}", end="", flush=True)

    def test_previous_row_check_allows_them(self):
        for name, case in self.cases.items():
            with self.subTest(case=name), mock.patch.object(rules, "check_rule2", previous_row_only):
                check_case(case.lanes, case.cu_words, case.bin_entries, marker_cycles(case))


class StoreHistory(Block):
    """The block with the above flags of every row kept apart, and one CTU's reads answered from another row of an
    earlier run."""

    def __init__(self, lanes, stale=None, earlier=None):
        super().__init__(lanes)
        self.history = {}
        self.stale = stale
        self.earlier = earlier

    def write_above(self, lane, base, flags):
        row = self.lane_models[lane].row
        for offset, item in enumerate(flags):
            self.history.setdefault(base + offset, {})[row] = item
        super().write_above(lane, base, flags)

    def read_above(self, lane, column):
        row = self.lane_models[lane].row
        if self.stale and self.stale[0] == row and column // CTU_UNITS == self.stale[1]:
            return self.earlier[column][self.stale[2]]
        return super().read_above(lane, column)


def run_with(case, stale=None, earlier=None):
    block = StoreHistory(case.lanes, stale, earlier)
    block.load(case.cu_words, expand_bin_entries(case.bin_entries))
    block.run()
    return block, [word for substream in block.substreams for word in output_words(substream)]


class AboveFlagTest(unittest.TestCase):

    def test_every_store_read_is_the_row_above(self):
        for name in case_names():
            case = load(name)
            with self.subTest(case=name):
                block, _ = run_with(case)
                reads = 0
                for record in block.cus:
                    if record.above_source != "store":
                        continue
                    column = record.column * CTU_UNITS + record.cu.x0
                    self.assertEqual(record.above, block.history[column][record.row - 1],
                                     f"CTU ({record.row}, {record.column})")
                    reads += 1
                print(f"\n  {name}: {reads} store reads from the row above", end="", flush=True)

    def test_expected_bytes_need_the_row_above(self):
        # Case, CTU that reads the store, the correct row and the stale row that the old interlock let through
        checks = [("interlock_narrow_a", 3, 1, 2, 0), ("interlock_held", 3, 1, 2, 0), ("interlock_narrow_b", 1, 2, 0, 3)]
        for name, row, column, above_row, stale_row in checks:
            case = load(name)
            with self.subTest(case=name):
                block, words = run_with(case)
                self.assertEqual(words, case.expect_read)
                above = [record.above for record in block.cus
                         if (record.row, record.column) == (row, column) and record.above_source == "store"]
                self.assertTrue(above)
                expected = block.history[column * CTU_UNITS][above_row]
                stale = block.history[column * CTU_UNITS][stale_row]
                self.assertEqual(above[0], expected)
                self.assertNotEqual(expected.skip, stale.skip)
                _, stale_words = run_with(case, (row, column, stale_row), block.history)
                differing = sum(1 for mine, committed in zip(stale_words, case.expect_read) if mine != committed)
                print(f"\n  {name}: CTU ({row}, {column}) reads row {above_row} {expected}; with row {stale_row}'s "
                      f"flags {differing} words differ", end="", flush=True)
                self.assertNotEqual(stale_words, case.expect_read)


class InterlockCaseTest(unittest.TestCase):

    def test_cases_keep_the_rules(self):
        for name in INTERLOCK_CASES:
            case = load(name)
            with self.subTest(case=name):
                check_case(case.lanes, case.cu_words, case.bin_entries, marker_cycles(case))


if __name__ == "__main__":
    unittest.main()
