"""Link timing tests"""

import unittest
from collections import deque

from model.case import Case
from model.engine import Context, Encoder
from model.formats import (
    KIND_INIT, KIND_SLICE, MERGE_REGULAR, PRED_SKIP, SLICE_B, ContextInit, SliceSettings, StreamError, bin_word,
    bin_word_fields, bin_word_lane, context_field, cu_word_kind, start_field)
from model.generate import CTU_SIZE, CaseBuilder, geometry, standard_settings
from model.lane import Block, Lane, expand_bin_entries
from model.rules import check_case
from model.streaming import StreamEstimate
from model.tests.case_store import marker_cycles

SKIP = {"pred": PRED_SKIP, "merge_type": MERGE_REGULAR}
RESIDUAL_BINS = 400


def residual(builder, count, contexts=33):
    """Context bins over the contexts that the first three init packets of a slice set."""
    return [context_field(index % contexts, builder.rng.randrange(2)) for index in range(count)]


def late_init_builder():
    """Picture 0 of rows 0 to 3, two CTUs each, and picture 1 of row 4, which starts with sync = 0 on lane 0.

    Row 0 ends in a long residual on the contexts that row 4's first init packets set. CTU (3, 1) holds a long
    residual between its first CU and six more, whose packets fill lane 3's CU queue and the skid.
    """
    builder = CaseBuilder("late_init", seed=23)
    tables = {}
    for row in range(5):
        lane = builder.lane_of(row)
        first = row in (0, 4)
        builder.slice_settings(lane, **standard_settings(SLICE_B, 38 if row == 4 else 30))
        if first:
            tables[row] = builder.init_table()
            builder.context_init(lane, tables[row])
        for column in range(2):
            x = column * CTU_SIZE
            builder.begin_ctu(row, column, column, int(not first), None if column else int(not first))
            if (row, column) == (4, 0):
                builder.fields(lane, residual(builder, 4))
                builder.flush(lane)
            if (row, column) == (3, 1):
                builder.cu(lane, after=residual(builder, RESIDUAL_BINS), **geometry(x, 0, 64, 64), **SKIP)
                for cu_x, cu_y, size in ((64, 0, 64), (0, 64, 64), (64, 64, 32), (96, 64, 32), (64, 96, 32),
                                         (96, 96, 32)):
                    builder.cu(lane, **geometry(x + cu_x, cu_y, size, size), **SKIP)
            else:
                after = residual(builder, RESIDUAL_BINS) if (row, column) == (0, 1) else ()
                builder.cu(lane, after=after, **geometry(x, 0, CTU_SIZE, CTU_SIZE), **SKIP)
            builder.end_ctu(lane, end_of_slice=column == 1 and row in (3, 4), last_in_row=column == 1)
    return builder, tables


def ordered(builder, bin_rank):
    """A case with the bin link in the given CTU order and the CU link in the order of use."""
    cu_items, bin_items = builder.items()
    bin_items.sort(key=lambda item: bin_rank.index((item[1], item[2])))
    cu_items = builder.use_order(cu_items, bin_items)
    cu_words, entries = builder.assemble(cu_items, bin_items)
    case = Case(builder.name, builder.lanes, cu_words, entries)
    case.run()
    check_case(case.lanes, case.cu_words, case.bin_entries, marker_cycles(case))
    return case


def lane_fields(case, lane):
    return [field for word in expand_bin_entries(case.bin_entries) if bin_word_lane(word) == lane
            for field in bin_word_fields(word)]


def config_arrivals(estimate, lane):
    """(cycle, fields taken, word) of each configuration packet as it entered the lane's CU queue."""
    return [(event.cycle, event.detail[1], event.detail[0]) for event in estimate.events
            if event.kind == "queued" and event.lane == lane
            and cu_word_kind(event.detail[0]) in (KIND_SLICE, KIND_INIT)]


class WatchedFields(deque):
    """A lane's bin fields that count what the lane takes, and let it act before each one."""

    def __init__(self, lane):
        super().__init__()
        self.lane = lane
        self.taken = 0

    def popleft(self):
        self.lane.write_arrived(self.taken)
        self.taken += 1
        return super().popleft()


class ArrivalInitLane(Lane):
    """A lane that also writes each init packet's states when the packet enters its CU queue."""

    def __init__(self, index, block, arrivals):
        super().__init__(index, block)
        self.arrivals = deque(arrivals)
        self.arrived_settings = None
        self.fields = WatchedFields(self)

    def write_arrived(self, taken):
        while self.arrivals and self.arrivals[0][1] <= taken:
            word = self.arrivals.popleft()[2]
            if cu_word_kind(word) == KIND_SLICE:
                self.arrived_settings = SliceSettings.from_word(word)
                continue
            packet = ContextInit.from_word(word)
            for offset, entry in enumerate(packet.entries):
                self.contexts[packet.first + offset] = Context.from_entry(entry, self.arrived_settings.slice_qp)


def arrival_model(case, estimate):
    """The model with every lane writing init states at the points where the estimate saw the packets arrive."""
    block = Block(case.lanes)
    block.lane_models = [ArrivalInitLane(index, block, config_arrivals(estimate, index)) for index in range(case.lanes)]
    block.load(case.cu_words, expand_bin_entries(case.bin_entries))
    return block.run()


def substream_bytes(block):
    return {(substream.lane, substream.row): substream.data for substream in block.substreams}


def reencode(substream, table, qp):
    """Code a substream's bins again from contexts set by the init table at its start."""
    contexts = [Context.from_entry(entry, qp) for entry in table]
    encoder = Encoder()
    for item in substream.bins:
        if item.kind == "c":
            encoder.encode_decision(contexts[item.context], item.value)
        elif item.kind == "b":
            encoder.encode_bypass(item.value)
        else:
            encoder.encode_terminate(item.value)
    return encoder.data()


# CTU orders of the bin link: row 4's init packets early, and late
EARLY_INIT = [(0, 0), (1, 0), (2, 0), (3, 0), (0, 1), (4, 0), (1, 1), (2, 1), (3, 1), (4, 1)]
LATE_INIT = [(0, 0), (0, 1), (1, 0), (1, 1), (2, 0), (2, 1), (3, 0), (3, 1), (4, 0), (4, 1)]


class ContextInitTimingTest(unittest.TestCase):
    """Row 4 starts a picture with sync = 0 on lane 0, with its init packets ahead of or behind its start."""

    @classmethod
    def setUpClass(cls):
        cls.builder, cls.tables = late_init_builder()
        cls.early = ordered(cls.builder, EARLY_INIT)
        cls.late = ordered(cls.builder, LATE_INIT)
        fields = lane_fields(cls.early, 0)
        starts = [index for index, field in enumerate(fields) if field == start_field(0)]
        cls.row4_start = starts[1]
        cls.row0_end = max(index for index in range(starts[1]) if fields[index] >> 10 == 2)
        cls.row0_residual = [index for index in range(cls.row4_start) if fields[index] >> 10 == 0]

    def row4_configs(self, estimate):
        arrivals = config_arrivals(estimate, 0)
        self.assertEqual(len(arrivals), 96)
        return arrivals[48:]

    def test_init_packets_reach_the_lane_early(self):
        estimate = StreamEstimate(self.early)
        cycles = estimate.run()
        configs = self.row4_configs(estimate)
        early = [item for item in configs if item[1] < self.row0_end]
        uncoded = sum(1 for index in self.row0_residual if index >= early[0][1])
        kinds = [cu_word_kind(word) for _, _, word in early]
        self.assertEqual(kinds[0], KIND_SLICE)
        self.assertGreaterEqual(kinds.count(KIND_INIT), 3)
        self.assertGreaterEqual(uncoded, RESIDUAL_BINS)
        started = next(event for event in estimate.events
                       if event.kind == "started" and event.lane == 0 and event.row == 4)
        self.assertGreaterEqual(started.cycle, max(cycle for cycle, _, _ in configs))
        print(f"\n  row 4's slice settings and {kinds.count(KIND_INIT)} init packets reach lane 0 from cycle "
              f"{early[0][0]}, with {uncoded} context bins of row 0 uncoded; row 4 starts at cycle {started.cycle}, "
              f"{cycles} cycles in all", end=" ")

    def test_start_waits_for_late_init_packets(self):
        estimate = StreamEstimate(self.late)
        cycles = estimate.run()
        configs = self.row4_configs(estimate)
        lane_words = [event for event in estimate.events if event.kind == "bin_queued" and event.lane == 0]
        starts = [index for index, event in enumerate(lane_words) if event.detail == bin_word(0, [start_field(0)])]
        start_word = starts[1]
        partition = lane_words[start_word + 1]
        self.assertEqual(bin_word_fields(partition.detail)[0] >> 10, 0)
        wait = next(event for event in estimate.events
                    if event.kind == "start_wait" and event.lane == 0 and event.row == 4)
        started = next(event for event in estimate.events
                       if event.kind == "started" and event.lane == 0 and event.row == 4)
        self.assertLess(partition.cycle, configs[0][0])
        self.assertLess(wait.cycle, configs[0][0])
        self.assertTrue(all(taken == self.row4_start for _, taken, _ in configs))
        self.assertGreaterEqual(started.cycle, configs[-1][0])
        print(f"\n  row 4's start and partition bins reach lane 0 by cycle {partition.cycle}, the lane stands at the "
              f"start from cycle {wait.cycle}, its init packets arrive from cycle {configs[0][0]} to "
              f"{configs[-1][0]}, and it starts at cycle {started.cycle}; {cycles} cycles in all", end=" ")

    def test_bytes_do_not_depend_on_link_timing(self):
        wavefront = self.builder.build("wavefront")
        reference = substream_bytes(self.early.block)
        for name, case in (("late", self.late), ("wavefront", wavefront)):
            self.assertEqual(substream_bytes(case.block), reference, name)
            self.assertEqual(case.expect, self.early.expect, name)
        by_row = {substream.row: substream for substream in self.early.block.substreams}
        self.assertEqual(reencode(by_row[0], self.tables[0], 30), by_row[0].data)
        self.assertEqual(reencode(by_row[4], self.tables[4], 38), by_row[4].data)
        print(f"\n  {len(reference)} substreams the same in three link orders, rows 0 and 4 coded again from their "
              f"init tables at the start", end="")

        # A lane that wrote init states on arrival would change row 0 in the early order only
        early_estimate = StreamEstimate(self.early)
        early_estimate.run()
        late_estimate = StreamEstimate(self.late)
        late_estimate.run()
        on_arrival = substream_bytes(arrival_model(self.early, early_estimate))
        self.assertEqual(substream_bytes(arrival_model(self.late, late_estimate)), reference)
        changed = sorted(key for key in reference if on_arrival[key] != reference[key])
        self.assertEqual(changed, [(0, 0)])
        differing = sum(a != b for a, b in zip(on_arrival[(0, 0)], reference[(0, 0)]))
        print(f"\n  init states written on arrival: late order unchanged, early order changes lane 0 row 0 in "
              f"{differing} of {len(reference[(0, 0)])} bytes", end=" ")


def slice_rows_builder(name, rows, pictures, slice_starts):
    """Rows of two CTUs with one skip CU each. A slice starts at every row in slice_starts, a picture at every row in
    pictures, and every other row takes the snapshot of the row above."""
    builder = CaseBuilder(name, seed=29)
    for row in range(rows):
        lane = builder.lane_of(row)
        first = row in slice_starts or row in pictures
        last = row + 1 == rows or row + 1 in slice_starts or row + 1 in pictures
        builder.slice_settings(lane, **standard_settings(SLICE_B, 26 + row % 9))
        if first:
            builder.context_init(lane, builder.init_table())
        for column in range(2):
            builder.begin_ctu(row, column, column, int(not first), None if column else int(not first))
            builder.cu(lane, after=residual(builder, 20), **geometry(column * CTU_SIZE, 0, CTU_SIZE, CTU_SIZE),
                       **SKIP)
            builder.end_ctu(lane, end_of_slice=column == 1 and last, last_in_row=column == 1)
    return builder.build("wavefront")


class LoadReleaseEstimate(StreamEstimate):
    """An estimate in which only a snapshot load releases the snapshot of the row above."""

    def row_started(self, lane, row, cycle, loaded):
        if loaded:
            super().row_started(lane, row, cycle, loaded)


class SnapshotReleaseTest(unittest.TestCase):
    """The lane of row r + LANES saves its snapshot after row r + 1 starts, loaded or not."""

    def check_release(self, case, unloaded):
        estimate = StreamEstimate(case)
        cycles = estimate.run()
        started = {event.row: event for event in estimate.events if event.kind == "started"}
        copies = [event for event in estimate.events if event.kind == "copy" and event.detail is not None]
        self.assertEqual(sorted(row for row, event in started.items() if event.detail == 0), unloaded)
        released_unloaded = []
        for copy in copies:
            after = started[copy.detail + 1]
            self.assertGreaterEqual(copy.cycle, after.cycle)
            self.assertEqual(copy.row, copy.detail + case.lanes)
            if after.detail == 0:
                released_unloaded.append((copy.row, copy.detail))
        self.assertTrue(released_unloaded)
        print(f"\n  {case.name}: {cycles} cycles; snapshots saved over a row whose next row never loaded it "
              f"(row, over): {released_unloaded}", end="")

        with self.assertRaises(StreamError) as stalled:
            LoadReleaseEstimate(case).run()
        print(f"\n  released only on a load: {stalled.exception}", end=" ")

    def test_every_row_a_slice(self):
        rows = 2 * 4 + 1
        case = slice_rows_builder("row_slices", rows, {0}, set(range(rows)))
        self.assertEqual(case.lanes, 4)
        self.check_release(case, list(range(rows)))

    def test_slice_in_mid_picture_and_picture_change(self):
        case = slice_rows_builder("mid_slice", 10, {0, 6}, {3})
        self.check_release(case, [0, 3, 6])


if __name__ == "__main__":
    unittest.main()
