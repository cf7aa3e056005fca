"""Motion syntax binarization"""

from collections import namedtuple

from .formats import (
    MERGE_MMVD, MERGE_REGULAR, MERGE_SUBBLOCK, MODE_TYPE_ALL, MODE_TYPE_INTER, MODE_TYPE_INTRA,
    MVD_LIMIT, PRED_BI, PRED_INTER, PRED_INTRA, PRED_L0, PRED_L1, PRED_SKIP, SLICE_B, SLICE_I, StreamError)

# Context indices of the motion syntax
CTX_SKIP = 0
CTX_PRED_MODE = 3
CTX_GENERAL_MERGE = 5
CTX_SUBBLOCK_FLAG = 6
CTX_SUBBLOCK_IDX = 9
CTX_REGULAR_MERGE = 10
CTX_MMVD_MERGE = 12
CTX_MMVD_CAND = 13
CTX_MMVD_DISTANCE = 14
CTX_MERGE_IDX = 15
CTX_INTER_PRED_IDC = 16
CTX_AFFINE_FLAG = 22
CTX_AFFINE_TYPE = 25
CTX_REF_IDX = 26
CTX_MVP = 28
CTX_MVD_GREATER0 = 29
CTX_MVD_GREATER1 = 30
MOTION_CONTEXTS = 31

# A coded bin: kind "c" (context, with its index), "b" (bypass) or "t" (terminate)
Bin = namedtuple("Bin", "kind context value")

# Flags that a CU leaves for its neighbours
Flags = namedtuple("Flags", "skip intra affine")


def context_bin(context_index, value):
    return Bin("c", context_index, value)


def bypass_bin(value):
    return Bin("b", None, value)


def truncated_rice(value, c_max):
    """Truncated unary bins of value, as TR with cRiceParam 0."""
    if not 0 <= value <= c_max:
        raise StreamError(f"value {value} outside 0 to {c_max}")
    bins = [1] * value
    if value < c_max:
        bins.append(0)
    return bins


def exp_golomb(value, order):
    bins = []
    while value >= (1 << order):
        bins.append(1)
        value -= 1 << order
        order += 1
    bins.append(0)
    bins.extend((value >> bit) & 1 for bit in range(order - 1, -1, -1))
    return bins


def inter_pred_idc_contexts(width, height):
    if width + height > 12:
        first = 7 - ((1 + width.bit_length() - 1 + height.bit_length() - 1) >> 1)
    else:
        first = 5
    return CTX_INTER_PRED_IDC + first, CTX_INTER_PRED_IDC + 5


def cu_flags(cu):
    affine = 0
    if cu.pred != PRED_INTRA:
        if cu.is_merged():
            affine = int(cu.merge_type == MERGE_SUBBLOCK)
        else:
            affine = cu.inter_affine_flag
    return Flags(skip=int(cu.pred == PRED_SKIP), intra=int(cu.pred == PRED_INTRA), affine=affine)


class MotionBinarizer:
    """Bins of one CU's motion syntax, from its packet, the slice settings and the neighbour flags."""

    def __init__(self, settings):
        self.settings = settings

    def require(self, condition, message):
        if not condition:
            raise StreamError(message)

    def cu_bins(self, cu, vectors, left, above):
        settings = self.settings
        bins = []
        width = cu.width
        height = cu.height
        self.require(cu.pred <= PRED_INTER, f"pred {cu.pred}")
        self.require(cu.mode_type <= MODE_TYPE_INTRA, f"mode_type {cu.mode_type}")

        # intra-only cases
        if settings.slice_type == SLICE_I:
            self.require(cu.pred == PRED_INTRA, "inter CU in an I slice")
            return bins
        if (width == 4 and height == 4) or cu.mode_type == MODE_TYPE_INTRA:
            self.require(cu.pred == PRED_INTRA, "a 4x4 CU or a CU of MODE_TYPE_INTRA must be intra")
            return bins
        if cu.mode_type == MODE_TYPE_INTER:
            self.require(cu.pred != PRED_INTRA, "a CU of MODE_TYPE_INTER must be inter")

        # cu_skip_flag and pred_mode_flag
        skip = int(cu.pred == PRED_SKIP)
        condition_left = int(left is not None and left.skip)
        condition_above = int(above is not None and above.skip)
        bins.append(context_bin(CTX_SKIP + condition_left + condition_above, skip))
        if not skip and cu.mode_type == MODE_TYPE_ALL:
            intra_near = (left is not None and left.intra) or (above is not None and above.intra)
            bins.append(context_bin(CTX_PRED_MODE + int(intra_near), int(cu.pred == PRED_INTRA)))
        if cu.pred == PRED_INTRA:
            return bins

        if not skip:
            bins.append(context_bin(CTX_GENERAL_MERGE, cu.general_merge_flag))
        if cu.is_merged():
            self.merge_data(cu, left, above, bins)
        else:
            self.amvp_data(cu, vectors, left, above, bins)
        return bins

    def affine_increment(self, left, above):
        return int(left is not None and left.affine) + int(above is not None and above.affine)

    def merge_data(self, cu, left, above, bins):
        settings = self.settings
        width = cu.width
        height = cu.height
        merge_type = cu.merge_type

        # subblock merge
        if settings.max_num_subblock_merge_cand > 0 and width >= 8 and height >= 8:
            bins.append(context_bin(CTX_SUBBLOCK_FLAG + self.affine_increment(left, above),
                                    int(merge_type == MERGE_SUBBLOCK)))
        else:
            self.require(merge_type != MERGE_SUBBLOCK, "subblock merge where merge_subblock_flag is not coded")
        if merge_type == MERGE_SUBBLOCK:
            self.truncated_index(cu.merge_idx, settings.max_num_subblock_merge_cand - 1, CTX_SUBBLOCK_IDX, bins)
            return

        # regular, MMVD or geometric partition
        regular_coded = (width < 128 and height < 128 and settings.gpm_enabled and settings.slice_type == SLICE_B
                         and width >= 8 and height >= 8 and width < 8 * height and height < 8 * width
                         and settings.max_num_gpm_merge_cand >= 2)
        regular = int(merge_type in (MERGE_REGULAR, MERGE_MMVD))
        if regular_coded:
            increment = 0 if cu.pred == PRED_SKIP else 1
            bins.append(context_bin(CTX_REGULAR_MERGE + increment, regular))
        else:
            self.require(regular, "geometric partition where regular_merge_flag is not coded")

        if regular:
            if settings.mmvd_enabled:
                bins.append(context_bin(CTX_MMVD_MERGE, int(merge_type == MERGE_MMVD)))
            else:
                self.require(merge_type == MERGE_REGULAR, "MMVD with mmvd_enabled 0")
            if merge_type == MERGE_MMVD:
                if settings.max_num_merge_cand > 1:
                    bins.append(context_bin(CTX_MMVD_CAND, cu.mmvd_cand_flag))
                else:
                    self.require(cu.mmvd_cand_flag == 0, "mmvd_cand_flag 1 with one merge candidate")
                self.truncated_index(cu.mmvd_distance_idx, 7, CTX_MMVD_DISTANCE, bins)
                bins.extend(bypass_bin((cu.mmvd_direction_idx >> bit) & 1) for bit in (1, 0))
            else:
                self.truncated_index(cu.merge_idx, settings.max_num_merge_cand - 1, CTX_MERGE_IDX, bins)
        else:
            bins.extend(bypass_bin((cu.merge_gpm_partition_idx >> bit) & 1) for bit in range(5, -1, -1))
            self.truncated_index(cu.merge_idx, settings.max_num_gpm_merge_cand - 1, CTX_MERGE_IDX, bins)
            self.truncated_index(cu.merge_gpm_idx1, settings.max_num_gpm_merge_cand - 2, CTX_MERGE_IDX, bins)

    def truncated_index(self, value, c_max, context_index, bins, context_bins=1):
        if c_max <= 0:
            self.require(value == 0, f"index {value} with one candidate")
            return
        for position, bin_value in enumerate(truncated_rice(value, c_max)):
            if position < context_bins:
                bins.append(context_bin(context_index + position, bin_value))
            else:
                bins.append(bypass_bin(bin_value))

    def amvp_data(self, cu, vectors, left, above, bins):
        settings = self.settings
        width = cu.width
        height = cu.height
        direction = cu.inter_pred_idc

        # inter_pred_idc
        self.require(direction <= PRED_BI, f"inter_pred_idc {direction}")
        if settings.slice_type == SLICE_B:
            first, second = inter_pred_idc_contexts(width, height)
            if width + height > 12:
                bins.append(context_bin(first, int(direction == PRED_BI)))
                if direction != PRED_BI:
                    bins.append(context_bin(second, int(direction == PRED_L1)))
            else:
                self.require(direction != PRED_BI, "PRED_BI in an 8x4 or 4x8 CU")
                bins.append(context_bin(first, int(direction == PRED_L1)))
        else:
            self.require(direction == PRED_L0, "list 1 prediction in a P slice")

        # affine flags
        if settings.affine_enabled and width >= 16 and height >= 16:
            bins.append(context_bin(CTX_AFFINE_FLAG + self.affine_increment(left, above), cu.inter_affine_flag))
            if cu.inter_affine_flag and settings.six_param_affine_enabled:
                bins.append(context_bin(CTX_AFFINE_TYPE, cu.cu_affine_type_flag))
        else:
            self.require(cu.inter_affine_flag == 0, "inter_affine_flag where it is not coded")
        if not (cu.inter_affine_flag and settings.six_param_affine_enabled):
            self.require(cu.cu_affine_type_flag == 0, "cu_affine_type_flag where it is not coded")

        # each list
        points = 2 + cu.cu_affine_type_flag if cu.inter_affine_flag else 1
        self.require(len(vectors) == cu.mvd_count(), "wrong number of motion vector differences")
        next_vector = 0
        lists = ((PRED_L1, cu.ref_idx_l0, settings.num_ref_idx_active_l0, cu.mvp_l0_flag),
                 (PRED_L0, cu.ref_idx_l1, settings.num_ref_idx_active_l1, cu.mvp_l1_flag))
        for excluded, ref_idx, active, mvp_flag in lists:
            if direction == excluded:
                continue
            self.truncated_index(ref_idx, active - 1, CTX_REF_IDX, bins, context_bins=2)
            for _ in range(points):
                self.mvd_coding(vectors[next_vector], bins)
                next_vector += 1
            bins.append(context_bin(CTX_MVP, mvp_flag))

    def mvd_coding(self, vector, bins):
        for component in vector:
            self.require(-MVD_LIMIT <= component < MVD_LIMIT, f"motion vector difference {component}")
        magnitudes = [abs(component) for component in vector]
        for magnitude in magnitudes:
            bins.append(context_bin(CTX_MVD_GREATER0, int(magnitude > 0)))
        for magnitude in magnitudes:
            if magnitude > 0:
                bins.append(context_bin(CTX_MVD_GREATER1, int(magnitude > 1)))
        for component, magnitude in zip(vector, magnitudes):
            if magnitude > 0:
                if magnitude > 1:
                    bins.extend(bypass_bin(value) for value in exp_golomb(magnitude - 2, 1))
                bins.append(bypass_bin(int(component < 0)))


def group_bins(bins):
    """Bin groups as the coder takes them: one context bin, or up to four consecutive bypass bins."""
    groups = []
    for item in bins:
        if item.kind == "b" and groups and groups[-1][0] == "b" and len(groups[-1][1]) < 4:
            groups[-1][1].append(item.value)
        elif item.kind == "b":
            groups.append(("b", [item.value]))
        else:
            groups.append((item.kind, item))
    return groups
