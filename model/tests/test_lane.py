"""Lane model tests"""

import unittest

from model.engine import Context, Encoder
from model.formats import (
    MERGE_REGULAR, PRED_INTRA, PRED_SKIP, SLICE_I, SLICE_P, ContextInit, CuPacket, SliceSettings, StreamError,
    bin_word, context_field, marker_field, start_field, terminate_field)
from model.generate import standard_settings
from model.lane import Substream, output_words, run_model

QP = 30


def settings(lane, slice_type=SLICE_I, **changes):
    return SliceSettings(lane=lane, **standard_settings(slice_type, QP, **changes)).to_word()


def init(lane, entries, first=0, last=1):
    return ContextInit(lane=lane, first=first, entries=entries, last=last).to_word()


def whole_ctu_cu(lane, last_ctu=1, left=0, above=0, **fields):
    return CuPacket(lane=lane, first_cu=1, last_cu=1, last_ctu=last_ctu, ctu_left_avail=left, ctu_above_avail=above,
                    log2_width=7, log2_height=7, **fields).to_word()


def entries(words):
    return [(0, word) for word in words]


def encode(context, values, terminate_count=1):
    encoder = Encoder()
    for value in values:
        encoder.encode_decision(context, value)
    for _ in range(terminate_count - 1):
        encoder.encode_terminate(0)
    encoder.encode_terminate(1)
    return encoder.data()


class InitTimingTest(unittest.TestCase):

    def test_init_applies_at_the_substream_start(self):
        entry_a = (50 << 4) | 4
        entry_b = (12 << 4) | 9
        cu_words = [settings(0), init(0, [entry_a], first=40), whole_ctu_cu(0, last_ctu=0),
                    settings(0), init(0, [entry_b], first=40), whole_ctu_cu(0, last_ctu=1)]
        bins = [1, 0, 1, 1]
        bin_words = [
            bin_word(0, [start_field(0), marker_field()] + [context_field(40, value) for value in bins[:3]]),
            bin_word(0, [context_field(40, bins[3]), terminate_field(1, ctu_end=1)]),
            bin_word(0, [start_field(0), marker_field()] + [context_field(40, value) for value in bins[:3]]),
            bin_word(0, [context_field(40, bins[3]), terminate_field(1, ctu_end=1, row_end=1)]),
        ]
        block = run_model(1, cu_words, entries(bin_words))
        self.assertEqual([substream.data for substream in block.substreams],
                         [encode(Context.from_entry(entry_a, QP), bins), encode(Context.from_entry(entry_b, QP), bins)])

    def test_contexts_left_out_keep_their_states(self):
        entry = (40 << 4) | 5
        cu_words = [settings(0), init(0, [entry, entry], first=40), whole_ctu_cu(0, last_ctu=0),
                    settings(0), init(0, [(3 << 4) | 1], first=41), whole_ctu_cu(0)]
        bin_words = [
            bin_word(0, [start_field(0), marker_field(), context_field(40, 1), context_field(40, 1),
                         terminate_field(1, ctu_end=1)]),
            bin_word(0, [start_field(0), marker_field(), context_field(40, 0),
                         terminate_field(1, ctu_end=1, row_end=1)]),
        ]
        block = run_model(1, cu_words, entries(bin_words))
        context = Context.from_entry(entry, QP)
        first = encode(context, [1, 1])
        self.assertEqual(block.substreams[0].data, first)
        self.assertEqual(block.substreams[1].data, encode(context, [0]))


class SettingsTimingTest(unittest.TestCase):

    def test_settings_apply_at_their_cu(self):
        table = [(rank * 7 % 64) << 4 | rank % 16 for rank in range(31)]
        p_settings = dict(max_num_subblock_merge_cand=0, mmvd_enabled=0)
        first = CuPacket(lane=0, first_cu=1, log2_width=6, log2_height=7, pred=PRED_SKIP, general_merge_flag=1,
                         merge_type=MERGE_REGULAR, merge_idx=3)
        second = CuPacket(lane=0, last_cu=1, last_ctu=1, x0=16, log2_width=6, log2_height=7, pred=PRED_SKIP,
                          general_merge_flag=1, merge_idx=1)
        cu_words = [settings(0, SLICE_P, **p_settings), init(0, table[:11], 0, 0), init(0, table[11:22], 11, 0),
                    init(0, table[22:], 22, 1), first.to_word(),
                    settings(0, SLICE_P, max_num_merge_cand=2, **p_settings), second.to_word()]
        bin_words = [bin_word(0, [start_field(0), marker_field(), marker_field(),
                                  terminate_field(1, ctu_end=1, row_end=1)])]
        block = run_model(1, cu_words, entries(bin_words))

        contexts = [Context.from_entry(entry, QP) for entry in table]
        encoder = Encoder()
        encoder.encode_decision(contexts[0], 1)
        encoder.encode_decision(contexts[15], 1)
        for value in (1, 1, 0):
            encoder.encode_bypass(value)
        encoder.encode_decision(contexts[1], 1)
        encoder.encode_decision(contexts[15], 1)
        encoder.encode_terminate(1)
        self.assertEqual(block.substreams[0].data, encoder.data())


class SnapshotTest(unittest.TestCase):

    def test_next_row_starts_from_the_first_ctu(self):
        entry = (33 << 4) | 6
        cu_words = [settings(0), init(0, [entry], first=50), whole_ctu_cu(0, last_ctu=0),
                    whole_ctu_cu(0, last_ctu=1, left=1),
                    settings(1), whole_ctu_cu(1, above=1)]
        bin_words = [
            bin_word(0, [start_field(0), marker_field(), context_field(50, 1), context_field(50, 1),
                         terminate_field(0, ctu_end=1)]),
            bin_word(0, [marker_field(), context_field(50, 0), context_field(50, 0), context_field(50, 0),
                         terminate_field(1, ctu_end=1, row_end=1)]),
            bin_word(1, [start_field(1), marker_field(), context_field(50, 1), context_field(50, 0),
                         terminate_field(1, ctu_end=1, row_end=1)]),
        ]
        block = run_model(2, cu_words, entries(bin_words))
        context = Context.from_entry(entry, QP)
        context.update(1)
        context.update(1)
        self.assertEqual(block.substreams[1], Substream(1, 1, block.substreams[1].bins, encode(context, [1, 0])))


class StreamErrorTest(unittest.TestCase):

    def base(self):
        cu_words = [settings(0), init(0, [(20 << 4) | 3], first=60), whole_ctu_cu(0)]
        bin_words = [bin_word(0, [start_field(0), marker_field(), context_field(60, 1),
                                  terminate_field(1, ctu_end=1, row_end=1)])]
        return cu_words, bin_words

    def expect_error(self, cu_words, bin_words, lanes=1):
        with self.assertRaises(StreamError) as caught:
            run_model(lanes, cu_words, entries(bin_words))
        print(f"\n  rejected: {caught.exception}", end=" ")

    def test_base_runs(self):
        cu_words, bin_words = self.base()
        self.assertEqual(len(run_model(1, cu_words, entries(bin_words)).substreams), 1)

    def test_context_without_init(self):
        cu_words, bin_words = self.base()
        bin_words[0] = bin_word(0, [start_field(0), marker_field(), context_field(61, 1),
                                    terminate_field(1, ctu_end=1, row_end=1)])
        self.expect_error(cu_words, bin_words)

    def test_sync_in_row_zero(self):
        cu_words, bin_words = self.base()
        bin_words[0] = bin_word(0, [start_field(1), marker_field(), terminate_field(1, ctu_end=1, row_end=1)])
        self.expect_error(cu_words[:1] + cu_words[2:], bin_words)

    def test_marker_outside_a_substream(self):
        cu_words, bin_words = self.base()
        bin_words.insert(0, bin_word(0, [marker_field()]))
        self.expect_error(cu_words, bin_words)

    def test_ctu_end_before_the_last_cu(self):
        cu_words, _ = self.base()
        cu_words[2] = CuPacket(lane=0, first_cu=1, log2_width=6, log2_height=7).to_word()
        bin_words = [bin_word(0, [start_field(0), marker_field(), terminate_field(1, ctu_end=1, row_end=1)])]
        self.expect_error(cu_words, bin_words)

    def test_row_end_on_zero(self):
        cu_words, _ = self.base()
        bin_words = [bin_word(0, [start_field(0), marker_field(), terminate_field(0, ctu_end=1, row_end=1)])]
        self.expect_error(cu_words, bin_words)

    def test_left_ctu_in_the_first_column(self):
        cu_words, bin_words = self.base()
        cu_words[2] = whole_ctu_cu(0, left=1)
        self.expect_error(cu_words, bin_words)

    def test_above_flags_never_written(self):
        cu_words, bin_words = self.base()
        cu_words[2] = whole_ctu_cu(0, above=1, pred=PRED_INTRA)
        self.expect_error(cu_words, bin_words)

    def test_leftover_packets(self):
        cu_words, bin_words = self.base()
        self.expect_error(cu_words + [whole_ctu_cu(0)], bin_words)


class OutputWordTest(unittest.TestCase):

    def test_split_into_words(self):
        data = bytes(range(1, 10))
        words = output_words(Substream(2, 5, [], data))
        self.assertEqual(words, [(0, 2, 0xFF, 0x0807060504030201), (1, 2, 0x01, 0x09)])
        words = output_words(Substream(1, 4, [], bytes(range(8))))
        self.assertEqual(words, [(1, 1, 0xFF, 0x0706050403020100)])


if __name__ == "__main__":
    unittest.main()
