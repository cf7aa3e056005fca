"""Motion binarizer tests"""

import random
import unittest

from model.formats import (
    MERGE_GPM, MERGE_MMVD, MODE_TYPE_INTER, MODE_TYPE_INTRA,
    PRED_BI, PRED_INTER, PRED_INTRA, PRED_L0, PRED_L1, PRED_SKIP, SLICE_B, SLICE_I, SLICE_P, CuPacket, SliceSettings,
    StreamError)
from model.generate import random_decision, standard_settings
from model.motion import Bin, Flags, MotionBinarizer, exp_golomb, group_bins, truncated_rice
from model.tests.syntax_decoder import SyntaxDecoder, decisions_of


def context(index, value):
    return Bin("c", index, value)


def bypass(*values):
    return [Bin("b", None, value) for value in values]


def settings(**changes):
    return SliceSettings(**standard_settings(**changes))


class BinarizationTest(unittest.TestCase):

    def test_truncated_rice(self):
        self.assertEqual(truncated_rice(0, 5), [0])
        self.assertEqual(truncated_rice(3, 5), [1, 1, 1, 0])
        self.assertEqual(truncated_rice(5, 5), [1, 1, 1, 1, 1])
        with self.assertRaises(StreamError):
            truncated_rice(6, 5)

    def test_exp_golomb_order_1(self):
        self.assertEqual(exp_golomb(0, 1), [0, 0])
        self.assertEqual(exp_golomb(1, 1), [0, 1])
        self.assertEqual(exp_golomb(2, 1), [1, 0, 0, 0])
        self.assertEqual(exp_golomb(5, 1), [1, 0, 1, 1])
        self.assertEqual(exp_golomb(6, 1), [1, 1, 0, 0, 0, 0])
        # largest magnitude 2^17 - 2 takes 16 prefix ones
        self.assertEqual(len(exp_golomb((1 << 17) - 2, 1)), 16 + 1 + 17)

    def test_amvp_bi(self):
        cu = CuPacket(log2_width=4, log2_height=4, pred=PRED_INTER, inter_pred_idc=PRED_BI, ref_idx_l0=2,
                      ref_idx_l1=0, mvp_l0_flag=1, mvp_l1_flag=0)
        bins = MotionBinarizer(settings()).cu_bins(cu, [(3, 0), (-1, 1)], None, None)
        expected = [context(0, 0), context(3, 0), context(5, 0), context(19, 1), context(22, 0),
                    context(26, 1), context(27, 1), *bypass(0),
                    context(29, 1), context(29, 0), context(30, 1), *bypass(0, 1), *bypass(0),
                    context(28, 1),
                    context(26, 0),
                    context(29, 1), context(29, 1), context(30, 0), context(30, 0), *bypass(1), *bypass(0),
                    context(28, 0)]
        self.assertEqual(bins, expected)

    def test_skip_geometric(self):
        cu = CuPacket(log2_width=5, log2_height=4, pred=PRED_SKIP, general_merge_flag=1, merge_type=MERGE_GPM,
                      merge_gpm_partition_idx=0b100110, merge_idx=2, merge_gpm_idx1=4)
        left = Flags(skip=1, intra=0, affine=0)
        above = Flags(skip=0, intra=1, affine=1)
        bins = MotionBinarizer(settings()).cu_bins(cu, [], left, above)
        expected = [context(1, 1), context(7, 0), context(10, 0), *bypass(1, 0, 0, 1, 1, 0),
                    context(15, 1), *bypass(1, 0), context(15, 1), *bypass(1, 1, 1)]
        self.assertEqual(bins, expected)

    def test_mmvd_single_candidate(self):
        cu = CuPacket(log2_width=3, log2_height=3, pred=PRED_INTER, general_merge_flag=1, merge_type=MERGE_MMVD,
                      mmvd_distance_idx=7, mmvd_direction_idx=2)
        slice_settings = settings(slice_type=SLICE_P, max_num_merge_cand=1, max_num_subblock_merge_cand=0)
        both = Flags(skip=1, intra=1, affine=1)
        bins = MotionBinarizer(slice_settings).cu_bins(cu, [], both, both)
        expected = [context(2, 0), context(4, 0), context(5, 1), context(12, 1), context(14, 1),
                    *bypass(1, 1, 1, 1, 1, 1), *bypass(1, 0)]
        self.assertEqual(bins, expected)

    def test_small_cu_directions(self):
        for direction, value in ((PRED_L0, 0), (PRED_L1, 1)):
            cu = CuPacket(log2_width=3, log2_height=2, pred=PRED_INTER, inter_pred_idc=direction)
            bins = MotionBinarizer(settings(num_ref_idx_active_l0=1, num_ref_idx_active_l1=1)).cu_bins(
                cu, [(0, 0)], None, None)
            self.assertEqual(bins[:4], [context(0, 0), context(3, 0), context(5, 0), context(21, value)])
        cu = CuPacket(log2_width=2, log2_height=3, pred=PRED_INTER, inter_pred_idc=PRED_BI)
        with self.assertRaises(StreamError):
            MotionBinarizer(settings()).cu_bins(cu, [(0, 0), (0, 0)], None, None)

    def test_inter_pred_idc_contexts(self):
        for log2_width, log2_height, expected in ((7, 7, 16), (6, 6, 17), (5, 5, 18), (4, 4, 19), (3, 3, 20),
                                                  (4, 2, 20), (4, 3, 19)):
            cu = CuPacket(log2_width=log2_width, log2_height=log2_height, pred=PRED_INTER,
                          inter_pred_idc=PRED_BI)
            bins = MotionBinarizer(settings(affine_enabled=0)).cu_bins(cu, [(0, 0), (0, 0)], None, None)
            self.assertEqual(bins[3], context(expected, 1), (log2_width, log2_height))

    def test_intra_and_inferred(self):
        intra = CuPacket(log2_width=3, log2_height=3, pred=PRED_INTRA)
        self.assertEqual(MotionBinarizer(settings()).cu_bins(intra, [], None, None), [context(0, 0), context(3, 1)])
        self.assertEqual(MotionBinarizer(settings(slice_type=SLICE_I)).cu_bins(intra, [], None, None), [])
        tiny = CuPacket(log2_width=2, log2_height=2, pred=PRED_INTRA)
        self.assertEqual(MotionBinarizer(settings()).cu_bins(tiny, [], None, None), [])
        restricted = CuPacket(log2_width=3, log2_height=3, pred=PRED_INTRA, mode_type=MODE_TYPE_INTRA)
        self.assertEqual(MotionBinarizer(settings()).cu_bins(restricted, [], None, None), [])
        inter_only = CuPacket(log2_width=3, log2_height=3, pred=PRED_INTER, mode_type=MODE_TYPE_INTER,
                              general_merge_flag=1, merge_idx=1)
        self.assertEqual(MotionBinarizer(settings(mmvd_enabled=0)).cu_bins(inter_only, [], None, None)[:2],
                         [context(0, 0), context(5, 1)])

    def test_excluded_decisions_are_rejected(self):
        binarizer = MotionBinarizer(settings(slice_type=SLICE_P))
        with self.assertRaises(StreamError):
            binarizer.cu_bins(CuPacket(log2_width=4, log2_height=4, pred=PRED_SKIP, general_merge_flag=1,
                                       merge_type=MERGE_GPM), [], None, None)
        with self.assertRaises(StreamError):
            binarizer.cu_bins(CuPacket(log2_width=2, log2_height=2, pred=PRED_SKIP), [], None, None)
        with self.assertRaises(StreamError):
            binarizer.cu_bins(CuPacket(log2_width=3, log2_height=3, pred=PRED_SKIP, general_merge_flag=1,
                                       merge_idx=6), [], None, None)
        with self.assertRaises(StreamError):
            binarizer.cu_bins(CuPacket(log2_width=3, log2_height=3, pred=PRED_INTER, inter_affine_flag=1),
                              [(0, 0), (0, 0)], None, None)
        with self.assertRaises(StreamError):
            binarizer.cu_bins(CuPacket(log2_width=3, log2_height=3, pred=PRED_INTER, inter_pred_idc=PRED_L1),
                              [(0, 0)], None, None)
        with self.assertRaises(StreamError):
            binarizer.cu_bins(CuPacket(log2_width=3, log2_height=3, pred=PRED_INTER), [(1 << 17, 0)], None, None)

    def test_groups(self):
        bins = [context(1, 0), *bypass(1, 0, 1, 1, 0, 1), context(2, 1), *bypass(1)]
        groups = group_bins(bins)
        self.assertEqual([kind for kind, _ in groups], ["c", "b", "b", "c", "b"])
        self.assertEqual(groups[1][1], [1, 0, 1, 1])
        self.assertEqual(groups[2][1], [0, 1])


class RoundTripTest(unittest.TestCase):
    """Binarize random decisions and parse them back with the test decoder."""

    def random_settings(self, rng):
        slice_type = rng.choice((SLICE_B, SLICE_B, SLICE_P, SLICE_I))
        gpm = rng.choice((0, 2, 3, 4, 5, 6))
        return SliceSettings(
            slice_type=slice_type, slice_qp=rng.randrange(64), num_ref_idx_active_l0=rng.randint(1, 15),
            num_ref_idx_active_l1=rng.randint(1, 15), max_num_merge_cand=rng.randint(1, 6),
            max_num_subblock_merge_cand=rng.randint(0, 5), max_num_gpm_merge_cand=gpm,
            affine_enabled=rng.randrange(2), six_param_affine_enabled=rng.randrange(2), mmvd_enabled=rng.randrange(2),
            gpm_enabled=int(gpm > 0 and rng.random() < 0.8))

    def test_round_trip(self):
        rng = random.Random(7)
        counts = {}
        for trial in range(4000):
            slice_settings = self.random_settings(rng)
            log2_width = rng.randint(2, 7)
            log2_height = rng.randint(2, 7)
            fields, vectors = random_decision(rng, slice_settings, 1 << log2_width, 1 << log2_height,
                                              weights=(1, 2, 3, 4))
            cu = CuPacket(log2_width=log2_width, log2_height=log2_height, **fields)
            if cu.pred == PRED_SKIP:
                cu.general_merge_flag = 1
            neighbours = [None if rng.random() < 0.3 else Flags(rng.randrange(2), rng.randrange(2), rng.randrange(2))
                          for _ in range(2)]
            bins = MotionBinarizer(slice_settings).cu_bins(cu, vectors, *neighbours)
            position = [0]

            def read_context(index):
                item = bins[position[0]]
                position[0] += 1
                self.assertEqual((item.kind, item.context), ("c", index), f"trial {trial}")
                return item.value

            def read_bypass():
                item = bins[position[0]]
                position[0] += 1
                self.assertEqual(item.kind, "b", f"trial {trial}")
                return item.value

            decoded, decoded_vectors = SyntaxDecoder(slice_settings, read_context, read_bypass).parse(cu, *neighbours)
            self.assertEqual(position[0], len(bins), f"trial {trial}")
            self.assertEqual(decoded, decisions_of(cu), f"trial {trial}")
            self.assertEqual(decoded_vectors, vectors, f"trial {trial}")
            key = (cu.pred, cu.is_merged(), cu.merge_type if cu.is_merged() else cu.inter_pred_idc)
            counts[key] = counts.get(key, 0) + 1
        print(f"\n  4000 CUs round-tripped, {len(counts)} kinds of decision", end=" ")
        self.assertEqual(len(counts), 12)


if __name__ == "__main__":
    unittest.main()
