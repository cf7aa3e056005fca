#!/usr/bin/env python3
"""Group streams for the coder unit bench, with the words that the reference model codes from them."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model.engine import Context, Encoder  # noqa: E402

CONTEXTS = 512
KIND_CONTEXT = 0
KIND_BYPASS = 1
KIND_TERMINATE = 2
KIND_START = 3


def random_state(rng):
    if rng.random() < 0.5:
        return Context.from_init(rng.randrange(64), rng.randrange(16), rng.randrange(64))
    return Context(rng.randrange(1024), rng.randrange(16384), rng.randrange(16))


def state_word(context):
    return context.p0 | (context.p1 << 10) | (context.shift_idx << 24)


def copy_states(states):
    return [None if state is None else state.copy() for state in states]


class Lane:
    """One lane's contexts, and the lines that the bench feeds it or expects from it."""

    def __init__(self):
        self.contexts = [None] * CONTEXTS
        self.groups = []
        self.inits = []
        self.words = []


class Stream:
    """Rows of CTUs spread over the lanes, coded with the reference model's encoder."""

    def __init__(self, rng, pattern, lane_count):
        self.rng = rng
        self.pattern = pattern
        self.lanes = [Lane() for _ in range(lane_count)]
        self.lane = self.lanes[0]
        self.snapshots = {}
        self.snapshot_pending = False
        self.row = 0
        self.bins = 0
        self.encoder = None
        self.hot = []
        self.mps_bias = 0.5
        self.bypass_ones = 0.5
        self.run_target = 16

    # Start a substream from init entries or from the snapshot of the row above
    def start(self, sync, init_all=False):
        self.lane.groups.append((KIND_START, 0, 0, 0, 0, 0, 0, int(sync)))
        if sync:
            self.lane.contexts = copy_states(self.snapshots[self.row - 1])
        else:
            if init_all:
                indices = list(range(CONTEXTS))
            else:
                indices = self.rng.sample(range(CONTEXTS), self.rng.randrange(1, 80))
            for position, index in enumerate(indices):
                state = random_state(self.rng)
                self.lane.contexts[index] = state
                self.lane.inits.append((index, state_word(state), int(position == len(indices) - 1)))
        self.encoder = Encoder()
        self.choose_hot()

    def choose_hot(self):
        base = self.rng.randrange(CONTEXTS) & ~1
        self.hot = [base, base ^ 1, self.rng.randrange(CONTEXTS), self.rng.randrange(CONTEXTS)]
        self.mps_bias = self.rng.choice([0.5, 0.8, 0.95, 0.999, 0.1])
        self.bypass_ones = self.rng.choice([0.5, 0.9, 1.0, 0.0])

    def pick_context(self, count):
        if self.pattern == "same":
            return self.hot[0]
        if self.pattern == "pair":
            return self.hot[count & 1]
        if self.rng.random() < 0.5:
            return self.rng.choice(self.hot)
        return self.rng.randrange(CONTEXTS)

    def context_bin(self, index):
        state = self.lane.contexts[index]
        mps = state.mps()
        bin_value = mps if self.rng.random() < self.mps_bias else 1 - mps
        self.encoder.encode_decision(state, bin_value)
        self.lane.groups.append((KIND_CONTEXT, index, bin_value, 0, 0, 0, 0, 0))
        self.bins += 1

    def steered_bypass(self):
        """Pick a bypass bin that lengthens the run of outstanding bits, then one that ends it with a carry."""
        outcomes = []
        for value in (0, 1):
            shifted = 2 * self.encoder.low + value * self.encoder.range
            outcomes.append(0 if shifted < 512 else 1 if shifted < 1024 else 2)
        if self.encoder.outstanding >= self.run_target and 2 in outcomes:
            self.run_target = self.rng.randrange(8, 48)
            return outcomes.index(2)
        if 1 in outcomes:
            return outcomes.index(1)
        return self.rng.randrange(2)

    def bypass_group(self):
        count = self.rng.randrange(1, 5)
        field = 0
        for position in range(count):
            if self.pattern == "carry":
                value = self.steered_bypass()
            else:
                value = int(self.rng.random() < self.bypass_ones)
            self.encoder.encode_bypass(value)
            field |= value << (3 - position)
        self.lane.groups.append((KIND_BYPASS, 0, 0, count - 1, field, 0, 0, 0))
        self.bins += count

    def terminate(self, bin_value, ctu_end, row_end):
        self.encoder.encode_terminate(bin_value)
        self.lane.groups.append((KIND_TERMINATE, 0, bin_value, 0, 0, int(ctu_end), int(row_end), 0))
        self.bins += 1
        if ctu_end and self.snapshot_pending:
            self.snapshots[self.row] = copy_states(self.lane.contexts)
            self.snapshot_pending = False
        if bin_value:
            self.emit(self.encoder.data())
            self.encoder = None

    def emit(self, data):
        for offset in range(0, len(data), 8):
            chunk = data[offset:offset + 8]
            last = offset + 8 >= len(data)
            self.lane.words.append((len(chunk), int(last), int.from_bytes(chunk, "little")))

    # One CTU of groups, ending with its terminate bins
    def ctu(self, size, last_in_row, slice_end):
        count = 0
        context_share = 0.1 if self.pattern == "carry" else 0.75
        for _ in range(size):
            if self.pattern in ("same", "pair") or self.rng.random() < context_share:
                self.context_bin(self.pick_context(count))
                count += 1
            else:
                self.bypass_group()
            if self.rng.random() < 0.02:
                self.choose_hot()
        if last_in_row and self.rng.random() < 0.5:
            self.terminate(0, True, False)
            self.terminate(1, False, True)
        elif last_in_row:
            self.terminate(1, True, True)
        else:
            self.terminate(int(slice_end), True, False)

    def rows(self, row_count, ctus_per_row, ctu_size):
        for row in range(row_count):
            self.row = row
            self.lane = self.lanes[row % len(self.lanes)]
            self.snapshot_pending = True
            sync = row > 0 and self.rng.random() < 0.6
            self.start(sync, init_all=row < len(self.lanes))
            columns = self.rng.randrange(1, 3) if self.pattern == "short" else ctus_per_row
            for column in range(columns):
                last = column == columns - 1
                slice_end = not last and self.rng.random() < 0.15
                if self.pattern == "short":
                    size = self.rng.randrange(3)
                else:
                    size = self.rng.randrange(ctu_size // 2, ctu_size + 1)
                self.ctu(size, last, slice_end)
                if slice_end:
                    self.start(False)

    def write(self, stimulus_path, expected_path):
        with open(stimulus_path, "w") as stimulus:
            for number, lane in enumerate(self.lanes):
                for group in lane.groups:
                    stimulus.write("G %d %d %d %d %d %d %d %d %d\n" % ((number,) + group))
                for index, state, last in lane.inits:
                    stimulus.write("I %d %d %08x %d\n" % (number, index, state, last))
        with open(expected_path, "w") as expected:
            for number, lane in enumerate(self.lanes):
                for count, last, data in lane.words:
                    expected.write("W %d %d %d %016x\n" % (number, count, last, data))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pattern", choices=["same", "pair", "random", "carry", "short"], required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=1)
    parser.add_argument("--rows", type=int, default=6)
    parser.add_argument("--ctus", type=int, default=4)
    parser.add_argument("--ctu-size", type=int, default=500)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--expected", required=True)
    arguments = parser.parse_args()

    stream = Stream(random.Random(arguments.seed), arguments.pattern, arguments.lanes)
    stream.rows(arguments.rows, arguments.ctus, arguments.ctu_size)
    stream.write(arguments.stimulus, arguments.expected)
    groups = sum(len(lane.groups) for lane in stream.lanes)
    inits = sum(len(lane.inits) for lane in stream.lanes)
    words = sum(len(lane.words) for lane in stream.lanes)
    print(f"generate: {arguments.pattern} seed {arguments.seed}, {arguments.lanes} lanes: {groups} groups, "
          f"{stream.bins} bins, {inits} init writes, {words} words")


if __name__ == "__main__":
    main()
