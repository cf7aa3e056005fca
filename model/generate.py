"""Test case generator"""

import argparse
import os
import random
import sys
from collections import defaultdict

from .case import Case
from .formats import (
    MERGE_GPM, MERGE_MMVD, MERGE_REGULAR, MERGE_SUBBLOCK, MODE_TYPE_ALL, MODE_TYPE_INTER, MODE_TYPE_INTRA,
    MVD_LIMIT, PRED_BI, PRED_INTER, PRED_INTRA, PRED_L0, PRED_L1, PRED_SKIP, SLICE_B, SLICE_I, SLICE_P,
    CONTROL_START, FIELD_CONTROL, KIND_INIT, ContextInit, CuPacket, MvdPacket, SliceSettings, bin_word,
    bin_word_fields, bin_word_lane, bypass_field, context_field, cu_word_kind, cu_word_lane, filler_directive,
    marker_field, start_field, terminate_field)
from .lane import expand_bin_entries
from .motion import MotionBinarizer
from .rules import WORD_ENTRY_LIMIT, BinLinkLabels, CuLinkLabels, check_case, cu_use_points, need_times
from .streaming import stream

LANES = 4
CTU_SIZE = 128
NON_MOTION_CONTEXT = 32
CODED_FLAG_CONTEXT = 40
INTRA_CONTEXT = 41
FILLER_CONTEXTS = range(64, 320)
INIT_CONTEXTS = 512

# Byte FIFO depth in words, bypass bins at the end of each waiting word's substream, and the seed of the bins
# that align that end
BYTE_FIFO_WORDS = 64
HEAVY_TAIL_BINS = 4800
ALIGN_SEED = 404

# Filler words ahead of the CU whose packets fill the CU queue at the picture change
QUEUE_TAIL_WORDS = 64

# Row numbers wrap at 4,096, and the picture that spans the wrap
ROW_WRAP = 4096
WRAP_PICTURE_ROWS = 16
ROWS_AFTER_WRAP_PICTURE = 8
SETTINGS_ROWS = 256


class CtuPlan:
    def __init__(self, lane, row, column):
        self.lane = lane
        self.row = row
        self.column = column
        self.cu_items = []
        self.bin_items = []
        self.bins = 0
        self.cu_count = 0


class LaneState:
    def __init__(self):
        self.settings = None
        self.pending_configs = []
        self.fields = []
        self.field_markers = []
        self.word_entries = 0
        self.ctu = None
        self.cu_ordinal = 0
        self.avail = (0, 0)


class CaseBuilder:
    """Builds each lane's two streams CTU by CTU, then interleaves the lanes on each link."""

    def __init__(self, name, lanes=LANES, seed=1, entry_limit=WORD_ENTRY_LIMIT):
        self.name = name
        self.lanes = lanes
        self.entry_limit = entry_limit
        self.rng = random.Random(seed)
        self.state = [LaneState() for _ in range(lanes)]
        self.ctus = []

    def lane_of(self, row):
        return row % self.lanes

    # configuration packets

    def slice_settings(self, lane, **values):
        settings = SliceSettings(lane=lane, **values)
        settings.check()
        self.state[lane].settings = settings
        self.state[lane].pending_configs.append(settings.to_word())
        return settings

    def context_init(self, lane, table, first=0, count=INIT_CONTEXTS):
        words = []
        for start in range(first, first + count, ContextInit.MAX_ENTRIES):
            entries = table[start:min(start + ContextInit.MAX_ENTRIES, first + count)]
            words.append(ContextInit(lane=lane, first=start, entries=entries).to_word())
        last = ContextInit.from_word(words[-1])
        last.last = 1
        words[-1] = last.to_word()
        self.state[lane].pending_configs.extend(words)

    def init_table(self):
        return [(self.rng.randrange(64) << 4) | self.rng.randrange(16) for _ in range(512)]

    # CTUs

    def begin_ctu(self, row, column, left_avail, above_avail, start=None):
        lane = self.lane_of(row)
        state = self.state[lane]
        assert state.ctu is None
        state.ctu = CtuPlan(lane, row, column)
        state.avail = (left_avail, above_avail)
        if start is not None:
            # Send the start in a word of its own, because rule 3 holds a word with a marker until the CU
            # packet is taken, and the init packets ahead of that packet leave the CU queue only at the start
            self.fields(lane, [start_field(start)])
            self.flush(lane)
        return lane

    def fields(self, lane, fields):
        state = self.state[lane]
        for field in fields:
            state.fields.append(field)
            kind = field >> 10
            if kind in (0, 2):
                state.ctu.bins += 1
            elif kind == 1:
                state.ctu.bins += ((field >> 8) & 3) + 1
            if len(state.fields) == 5:
                self.flush(lane)

    def flush(self, lane, label=None):
        state = self.state[lane]
        if state.fields:
            state.ctu.bin_items.append((bin_word(lane, state.fields), state.field_markers, label))
            state.fields = []
            state.field_markers = []
            state.word_entries = 0

    def filler(self, lane, count, limit=32):
        self.flush(lane)
        state = self.state[lane]
        while count > 0:
            size = min(count, limit)
            seed = self.rng.randrange(1, 1 << 32)
            state.ctu.bin_items.append((filler_directive(lane, size, seed), [], None))
            state.ctu.bins += 5 * size
            count -= size

    def cu(self, lane, vectors=(), before=(), after=(), **fields):
        state = self.state[lane]
        ctu = state.ctu
        packet = CuPacket(lane=lane, first_cu=int(ctu.cu_count == 0), ctu_left_avail=state.avail[0],
                          ctu_above_avail=state.avail[1], **fields)
        if packet.pred == PRED_SKIP:
            packet.general_merge_flag = 1
        vectors = list(vectors)
        assert len(vectors) == packet.mvd_count(), (packet, vectors)
        motion = MotionBinarizer(state.settings).cu_bins(packet, vectors, None, None)
        ordinal = state.cu_ordinal
        state.cu_ordinal += 1
        entries = 1 + self.settings_at_marker(state.pending_configs)
        ctu.cu_items.extend((word, None) for word in state.pending_configs)
        state.pending_configs = []
        ctu.cu_items.append((packet.to_word(), ordinal))
        padded = vectors + [(0, 0)] * (-len(vectors) % 3)
        for start in range(0, len(padded), 3):
            ctu.cu_items.append((MvdPacket.from_vectors(lane, padded[start:start + 3]).to_word(), ordinal))
            entries += 1
        ctu.cu_count += 1

        self.fields(lane, before)

        # Split the word where its markers would take more CU queue entries than rule 3 allows
        if self.entry_limit is not None and state.word_entries and state.word_entries + entries > self.entry_limit:
            self.flush(lane)
        state.word_entries += entries
        state.field_markers.append(ordinal)
        self.fields(lane, [marker_field()])
        ctu.bins += len(motion)
        self.fields(lane, after)
        return packet

    @staticmethod
    def settings_at_marker(configs):
        """Slice settings packets that the next marker takes, those behind the last context init packet."""
        kinds = [cu_word_kind(word) for word in configs]
        return len(kinds) - max((index + 1 for index, kind in enumerate(kinds) if kind == KIND_INIT), default=0)

    def end_ctu(self, lane, end_of_slice=False, last_in_row=False, separate_row_end=False):
        """Close the lane's CTU with end_of_slice_segment_flag and, at a row end, end_of_subset_one_bit."""
        state = self.state[lane]
        ctu = state.ctu
        self.patch_last_cu(ctu, last_in_row)
        if end_of_slice:
            self.fields(lane, [terminate_field(1, ctu_end=1, row_end=int(last_in_row))])
        elif last_in_row and separate_row_end:
            # A word after the row's last ctu_end belongs to the lane's next CTU in the order rules
            self.fields(lane, [terminate_field(0, ctu_end=1)])
            self.flush(lane)
            self.fields(lane, [terminate_field(1, row_end=1)])
            self.flush(lane, label=(ctu.row + self.lanes, 0))
        elif last_in_row:
            if len(state.fields) > 3:
                self.flush(lane)
            self.fields(lane, [terminate_field(0, ctu_end=1), terminate_field(1, row_end=1)])
        else:
            self.fields(lane, [terminate_field(0, ctu_end=1)])
        self.flush(lane)
        self.ctus.append(ctu)
        state.ctu = None

    def patch_last_cu(self, ctu, last_in_row):
        for index in range(len(ctu.cu_items) - 1, -1, -1):
            word, ordinal = ctu.cu_items[index]
            if ordinal is not None and (word >> 124) & 3 == 0:
                packet = CuPacket.from_word(word)
                packet.last_cu = 1
                packet.last_ctu = int(last_in_row)
                ctu.cu_items[index] = (packet.to_word(), ordinal)
                return
        raise ValueError("CTU without CU packets")

    # link order

    def items(self):
        cu_items = []
        bin_items = []
        for ctu in self.ctus:
            for word, ordinal in ctu.cu_items:
                cu_items.append((ctu.lane, ctu.row, ctu.column, word, ordinal))
            for word, markers, label in ctu.bin_items:
                row, column = label or (ctu.row, ctu.column)
                bin_items.append((ctu.lane, row, column, word, markers))
        return cu_items, bin_items

    def assemble(self, cu_items, bin_items):
        cu_position = {}
        for position, (lane, _, _, _, ordinal) in enumerate(cu_items):
            if ordinal is not None:
                cu_position[(lane, ordinal)] = position
        dep = 0
        entries = []
        for lane, _, _, word, markers in bin_items:
            for ordinal in markers:
                dep = max(dep, cu_position[(lane, ordinal)] + 1)
            entries.append((dep, word))
        return [item[3] for item in cu_items], entries

    def use_order(self, cu_items, bin_items):
        """Put the CU link in the order in which the lanes use its words at points on the bin link (rule 3)."""
        cu_words, entries = self.assemble(cu_items, bin_items)
        uses = cu_use_points(self.lanes, cu_words, entries)
        order = sorted(range(len(cu_items)), key=lambda index: (uses[index][:2], index))
        return [cu_items[index] for index in order]

    def row_order(self):
        cu_items, bin_items = self.items()
        key = lambda item: item[1]
        return sorted(cu_items, key=key), sorted(bin_items, key=key)

    def need_order(self):
        """Interleave the bin link in the order in which the lanes will need the words (rule 4).

        The CU link then follows from rule 3.
        """
        cu_items, bin_items = self.row_order()
        cu_words, entries = self.assemble(cu_items, bin_items)
        case = Case(self.name, self.lanes, cu_words, entries)
        block = case.run()
        cu_labels = CuLinkLabels(self.lanes, cu_words)
        bin_labels = BinLinkLabels(self.lanes, entries, cu_labels)
        _, bin_need = need_times(self.lanes, cu_words, entries, cu_labels, bin_labels,
                                 {lane.index: lane.marker_cycles for lane in block.lane_models})
        order = sorted(range(len(bin_items)), key=lambda index: (bin_need[index], bin_items[index][1], index))
        bin_items = [bin_items[index] for index in order]
        return cu_items, bin_items

    def burst_order(self, longest=40):
        """Random interleave of the lanes' CUs in long bursts that keeps rules 1 to 3."""
        order = self.bursts(self.segments(), longest)
        return [item for segment in order for item in segment[3]], [item for segment in order for item in segment[4]]

    def wavefront_order(self):
        """Both links CTU by CTU along the wavefront diagonals, as early as rule 2 allows.

        The rows of a diagonal go in order, but a row's first CTU follows its lane's previous row at once where that
        row ends on the same diagonal, as a lane goes on to its next row.
        """
        last_column = defaultdict(int)
        for ctu in self.ctus:
            last_column[ctu.row] = max(last_column[ctu.row], ctu.column)

        def key(segment):
            _, row, column = segment[:3]
            previous = row - self.lanes
            if column == 0 and previous in last_column and previous + last_column[previous] == row:
                return row, previous, 1
            return row + column, row, 0

        order = sorted(self.segments(), key=key)
        return [item for segment in order for item in segment[3]], [item for segment in order for item in segment[4]]

    def segments(self):
        """Per CU, its CU link words and the bin words up to its marker, as (lane, row, column, words, words)."""
        segments = []
        for ctu in self.ctus:
            first = len(segments)
            pending = []
            for word, ordinal in ctu.cu_items:
                pending.append((ctu.lane, ctu.row, ctu.column, word, ordinal))
                if ordinal is not None and (word >> 124) & 3 == 0:
                    segments.append((ctu.lane, ctu.row, ctu.column, pending, []))
                    pending = []
                elif ordinal is not None:
                    segments[-1][3].append(pending.pop())
            ordinals = [segment[3][-1][4] for segment in segments[first:]]
            current = first
            for word, markers, label in ctu.bin_items:
                if label is not None:
                    segments.append((ctu.lane, label[0], label[1], [], [(ctu.lane, *label, word, markers)]))
                    continue
                if markers:
                    current = first + ordinals.index(markers[-1])
                index = min(current, first + len(ordinals) - 1)
                segments[index][4].append((ctu.lane, ctu.row, ctu.column, word, markers))
                if markers:
                    current += 1
        return segments

    def bursts(self, items, longest):
        queues = defaultdict(list)
        remaining = defaultdict(int)
        open_rows = defaultdict(set)
        for item in items:
            queues[item[0]].append(item)
            remaining[(item[1], item[2])] += 1
            open_rows[item[2]].add(item[1])
        for lane in queues:
            queues[lane].sort(key=lambda item: item[1])
        heads = {lane: 0 for lane in queues}
        order = []

        def ready(lane):
            if heads[lane] >= len(queues[lane]):
                return False
            _, row, column, _, _ = queues[lane][heads[lane]]
            return all(earlier >= row for earlier in open_rows[column])

        while len(order) < len(items):
            candidates = [lane for lane in sorted(queues) if ready(lane)]
            lane = self.rng.choice(candidates)
            for _ in range(self.rng.randint(1, longest)):
                if not ready(lane):
                    break
                item = queues[lane][heads[lane]]
                heads[lane] += 1
                remaining[(item[1], item[2])] -= 1
                if not remaining[(item[1], item[2])]:
                    open_rows[item[2]].discard(item[1])
                order.append(item)
        return order

    def build(self, order="need"):
        if order == "need":
            cu_items, bin_items = self.need_order()
        elif order == "bursts":
            cu_items, bin_items = self.burst_order()
        elif order == "wavefront":
            cu_items, bin_items = self.wavefront_order()
        else:
            cu_items, bin_items = self.row_order()
        cu_items = self.use_order(cu_items, bin_items)
        cu_words, entries = self.assemble(cu_items, bin_items)
        case = Case(self.name, self.lanes, cu_words, entries)
        block = case.run()
        check_case(self.lanes, cu_words, entries,
                   {lane.index: lane.marker_cycles for lane in block.lane_models}, throughput=order == "need")
        case.stream_cycles = stream(case)
        return case


# Random content

def partition(rng, x, y, width, height, split_chance, allow_quad=True):
    """CUs of a random QT/MTT split in coding order, as (x, y, width, height) in samples."""
    chance = split_chance(width, height)
    options = []
    if allow_quad and width == height and width >= 8:
        options.append("quad")
    if height >= 8:
        options.append("horizontal")
    if width >= 8:
        options.append("vertical")
    if height >= 16:
        options.append("horizontal_ternary")
    if width >= 16:
        options.append("vertical_ternary")
    if width > 64 or height > 64:
        options = [option for option in options if option in ("quad", "horizontal", "vertical")]
    if not options or rng.random() >= chance:
        return [(x, y, width, height)]
    split = rng.choice(options)
    if split == "quad":
        half = width // 2
        parts = [(x, y, half, half), (x + half, y, half, half), (x, y + half, half, half),
                 (x + half, y + half, half, half)]
    elif split == "horizontal":
        parts = [(x, y, width, height // 2), (x, y + height // 2, width, height // 2)]
    elif split == "vertical":
        parts = [(x, y, width // 2, height), (x + width // 2, y, width // 2, height)]
    elif split == "horizontal_ternary":
        quarter = height // 4
        parts = [(x, y, width, quarter), (x, y + quarter, width, 2 * quarter), (x, y + 3 * quarter, width, quarter)]
    else:
        quarter = width // 4
        parts = [(x, y, quarter, height), (x + quarter, y, 2 * quarter, height), (x + 3 * quarter, y, quarter, height)]
    result = []
    for part in parts:
        result.extend(partition(rng, *part, split_chance, allow_quad and split == "quad"))
    return result


def log2(value):
    return value.bit_length() - 1


def random_vector_component(rng):
    choice = rng.random()
    if choice < 0.3:
        return 0
    if choice < 0.5:
        return rng.choice((-1, 1))
    if choice < 0.8:
        return rng.randint(2, 64) * rng.choice((-1, 1))
    if choice < 0.95:
        return rng.randint(65, 4096) * rng.choice((-1, 1))
    return rng.randint(-MVD_LIMIT, MVD_LIMIT - 1)


def merge_types_allowed(settings, width, height):
    types = [MERGE_REGULAR]
    if settings.mmvd_enabled:
        types.append(MERGE_MMVD)
    if settings.max_num_subblock_merge_cand > 0 and width >= 8 and height >= 8:
        types.append(MERGE_SUBBLOCK)
    if (width < 128 and height < 128 and settings.gpm_enabled and settings.slice_type == SLICE_B and width >= 8
            and height >= 8 and width < 8 * height and height < 8 * width and settings.max_num_gpm_merge_cand >= 2):
        types.append(MERGE_GPM)
    return types


def merge_fields(rng, settings, merge_type):
    fields = {"merge_type": merge_type}
    if merge_type == MERGE_SUBBLOCK:
        fields["merge_idx"] = rng.randrange(settings.max_num_subblock_merge_cand)
    elif merge_type == MERGE_REGULAR:
        fields["merge_idx"] = rng.randrange(settings.max_num_merge_cand)
    elif merge_type == MERGE_MMVD:
        fields["mmvd_cand_flag"] = rng.randrange(2) if settings.max_num_merge_cand > 1 else 0
        fields["mmvd_distance_idx"] = rng.randrange(8)
        fields["mmvd_direction_idx"] = rng.randrange(4)
    else:
        fields["merge_gpm_partition_idx"] = rng.randrange(64)
        fields["merge_idx"] = rng.randrange(settings.max_num_gpm_merge_cand)
        fields["merge_gpm_idx1"] = rng.randrange(settings.max_num_gpm_merge_cand - 1)
    return fields


def amvp_fields(rng, settings, width, height, direction=None, affine=None, six=None):
    if direction is None:
        if settings.slice_type == SLICE_P:
            direction = PRED_L0
        elif width + height == 12:
            direction = rng.choice((PRED_L0, PRED_L1))
        else:
            direction = rng.choice((PRED_L0, PRED_L1, PRED_BI))
    affine_allowed = settings.affine_enabled and width >= 16 and height >= 16
    if affine is None:
        affine = int(affine_allowed and rng.random() < 0.35)
    if six is None:
        six = int(affine and settings.six_param_affine_enabled and rng.random() < 0.5)
    fields = {"pred": PRED_INTER, "general_merge_flag": 0, "inter_pred_idc": direction,
              "inter_affine_flag": affine, "cu_affine_type_flag": six}
    if direction != PRED_L1:
        fields["ref_idx_l0"] = rng.randrange(settings.num_ref_idx_active_l0)
        fields["mvp_l0_flag"] = rng.randrange(2)
    if direction != PRED_L0:
        fields["ref_idx_l1"] = rng.randrange(settings.num_ref_idx_active_l1)
        fields["mvp_l1_flag"] = rng.randrange(2)
    return fields


def random_decision(rng, settings, width, height, weights=(1, 3, 3, 3)):
    """Fields and motion vector differences of one random CU: weights of intra, skip, merge and AMVP."""
    if settings.slice_type == SLICE_I or (width == 4 and height == 4):
        mode_type = MODE_TYPE_INTRA if width * height <= 64 and rng.random() < 0.3 else MODE_TYPE_ALL
        return {"pred": PRED_INTRA, "mode_type": mode_type}, []
    category = rng.choices(("intra", "skip", "merge", "amvp"), weights)[0]
    if category == "intra":
        mode_type = MODE_TYPE_INTRA if rng.random() < 0.15 else MODE_TYPE_ALL
        return {"pred": PRED_INTRA, "mode_type": mode_type}, []
    mode_type = MODE_TYPE_INTER if rng.random() < 0.15 else MODE_TYPE_ALL
    if category in ("skip", "merge"):
        fields = merge_fields(rng, settings, rng.choice(merge_types_allowed(settings, width, height)))
        fields["pred"] = PRED_SKIP if category == "skip" else PRED_INTER
        fields["general_merge_flag"] = 1
        fields["mode_type"] = mode_type
        return fields, []
    fields = amvp_fields(rng, settings, width, height)
    fields["mode_type"] = mode_type
    points = 2 + fields["cu_affine_type_flag"] if fields["inter_affine_flag"] else 1
    lists = 2 if fields["inter_pred_idc"] == PRED_BI else 1
    vectors = [(random_vector_component(rng), random_vector_component(rng)) for _ in range(points * lists)]
    return fields, vectors


def geometry(x, y, width, height):
    return {"x0": (x % CTU_SIZE) // 4, "y0": (y % CTU_SIZE) // 4, "log2_width": log2(width),
            "log2_height": log2(height)}


def non_motion_bins(rng, pred, bypass):
    """Partition bins before the marker, and the bins that resume after it."""
    before = []
    for _ in range(rng.randint(1, 3)):
        context = NON_MOTION_CONTEXT + rng.randrange(8)
        before.append(context_field(context, int(rng.random() < (context & 7) / 8 + 0.05)))
    after = []
    if pred == PRED_INTER:
        after.append(context_field(CODED_FLAG_CONTEXT, int(rng.random() < 0.8)))
    elif pred == PRED_INTRA:
        for _ in range(rng.randint(2, 4)):
            after.append(context_field(INTRA_CONTEXT + rng.randrange(7), rng.randrange(2)))
        if bypass:
            count = rng.randint(1, 4)
            after.append(bypass_field([rng.randrange(2) for _ in range(count)]))
    return before, after


def explicit_residual(rng, count, bypass):
    fields = []
    while count > 0:
        if bypass and count >= 2 and rng.random() < 0.2:
            size = min(count, rng.randint(1, 4))
            fields.append(bypass_field([rng.randrange(2) for _ in range(size)]))
            count -= size
        else:
            context = FILLER_CONTEXTS[rng.randrange(len(FILLER_CONTEXTS))]
            fields.append(context_field(context, int(rng.random() < (context & 63) / 64)))
            count -= 1
    return fields


def standard_settings(slice_type=SLICE_B, qp=32, **changes):
    values = dict(slice_type=slice_type, slice_qp=qp, num_ref_idx_active_l0=4, num_ref_idx_active_l1=4,
                  max_num_merge_cand=6, max_num_subblock_merge_cand=5, max_num_gpm_merge_cand=6,
                  affine_enabled=1, six_param_affine_enabled=1, mmvd_enabled=1, gpm_enabled=1)
    values.update(changes)
    return values


def random_ctu(builder, lane, rng, ctu_bins=None, terminate_bins=1, split_chance=None, residual_scale=1.0,
               bypass=False, weights=(1, 3, 3, 3), filler_limit=32):
    """Random CUs filling one CTU. With ctu_bins given, the CTU carries exactly that many bins."""
    if split_chance is None:
        split_chance = lambda width, height: 0.8 if width * height >= 1024 else 0.45
    state = builder.state[lane]
    cus = partition(rng, state.ctu.column * CTU_SIZE, 0, CTU_SIZE, CTU_SIZE, split_chance)
    plans = []
    explicit = state.ctu.bins + terminate_bins
    for x, y, width, height in cus:
        fields, vectors = random_decision(rng, state.settings, width, height, weights)
        before, after = non_motion_bins(rng, fields["pred"], bypass)
        packet = CuPacket(**geometry(x, y, width, height), **fields)
        explicit += len(MotionBinarizer(state.settings).cu_bins(packet, vectors, None, None))
        explicit += sum(field_bins(field) for field in before + after)
        plans.append((x, y, width, height, fields, vectors, before, after))
    shares = [0 if plan[4]["pred"] == PRED_SKIP else plan[2] * plan[3] for plan in plans]
    total = sum(shares) or 1
    if ctu_bins is not None:
        budget = (ctu_bins - explicit) // 5
        if budget < 0:
            raise ValueError(f"CTU needs {explicit} bins before its residual")
        residual_words = [budget * share // total for share in shares]
        residual_words[shares.index(max(shares))] += budget - sum(residual_words)
    else:
        residual_words = [int(residual_scale * share / 256) for share in shares]
    for plan, words in zip(plans, residual_words):
        x, y, width, height, fields, vectors, before, after = plan
        builder.cu(lane, vectors=vectors, before=before, after=after, **geometry(x, y, width, height), **fields)
        if words:
            builder.filler(lane, words, filler_limit)
    if ctu_bins is not None:
        top_up(builder, lane, rng, ctu_bins, terminate_bins, bypass)
    return len(plans)


def field_bins(field):
    kind = field >> 10
    if kind == 1:
        return ((field >> 8) & 3) + 1
    return 1 if kind in (0, 2) else 0


def top_up(builder, lane, rng, ctu_bins, terminate_bins, bypass=False):
    """Add explicit context bins so that the CTU carries exactly ctu_bins."""
    missing = ctu_bins - builder.state[lane].ctu.bins - terminate_bins
    if missing < 0:
        raise ValueError(f"CTU already holds {-missing} bins too many")
    builder.fields(lane, explicit_residual(rng, missing, bypass))


# Cases

def case_workload():
    builder = CaseBuilder("workload", seed=101)
    rng = builder.rng
    rows_per_picture = 5
    columns = 4
    ctu_bins = 16000
    for picture in range(2):
        qp = (32, 29)[picture]
        for row_in_picture in range(rows_per_picture):
            row = picture * rows_per_picture + row_in_picture
            lane = builder.lane_of(row)
            builder.slice_settings(lane, **standard_settings(SLICE_B, qp))
            if row_in_picture == 0:
                builder.context_init(lane, builder.init_table())
            last_row = row_in_picture == rows_per_picture - 1
            for column in range(columns):
                start = None if column else int(row_in_picture > 0)
                builder.begin_ctu(row, column, int(column > 0), int(row_in_picture > 0), start)
                last_in_row = column == columns - 1
                end_of_slice = last_row and last_in_row
                random_ctu(builder, lane, rng, ctu_bins, 2 if last_in_row and not end_of_slice else 1)
                builder.end_ctu(lane, end_of_slice=end_of_slice, last_in_row=last_in_row)
    return builder.build("need")


def small_split(width, height):
    return 0.6 if width * height > 1024 else 0.2


def case_short(name, seed, qp):
    builder = CaseBuilder(name, seed=seed)
    rng = builder.rng
    rows = LANES
    columns = 2
    for row in range(rows):
        lane = builder.lane_of(row)
        builder.slice_settings(lane, **standard_settings(SLICE_B, qp))
        if row == 0:
            builder.context_init(lane, builder.init_table())
        for column in range(columns):
            builder.begin_ctu(row, column, int(column > 0), int(row > 0), None if column else int(row > 0))
            last_in_row = column == columns - 1
            end_of_slice = last_in_row and row == rows - 1
            random_ctu(builder, lane, rng, split_chance=small_split, residual_scale=0.5, bypass=True)
            builder.end_ctu(lane, end_of_slice=end_of_slice, last_in_row=last_in_row)
    return builder.build("need")


def case_short_a():
    return case_short("short_a", 201, 27)


def case_short_b():
    return case_short("short_b", 202, 35)


def edge_partition(rng, ctu_x):
    """A CTU dense in small CUs along its four edges, with larger CUs inside."""
    def chance(width, height):
        area = width * height
        return 0.9 if area > 1024 else 0.45 if area > 64 else 0.15

    cus = []
    for x, y, width, height in partition(rng, ctu_x, 0, 128, 128, lambda w, h: 1.0 if w * h > 4096 else 0.0):
        on_edge = (x % 128 == 0 or y == 0 or (x % 128) + width == 128 or y + height == 128)
        if on_edge:
            cus.extend(partition(rng, x, y, width, height, chance))
        else:
            cus.extend(partition(rng, x, y, width, height, lambda w, h: 0.3 if w * h > 1024 else 0.0))
    return cus


def flag_decision(rng, settings, width, height):
    """A decision chosen for the neighbour flags that it leaves: skip, intra or affine, or none of them."""
    kinds = ["skip", "intra", "merge", "amvp"]
    if settings.max_num_subblock_merge_cand > 0 and width >= 8 and height >= 8:
        kinds += ["skip_affine", "merge_affine"]
    if settings.affine_enabled and width >= 16 and height >= 16:
        kinds.append("amvp_affine")
    if width == 4 and height == 4:
        kinds = ["intra"]
    kind = rng.choice(kinds)
    if kind == "intra":
        return {"pred": PRED_INTRA}, []
    if kind in ("skip", "merge", "skip_affine", "merge_affine"):
        types = merge_types_allowed(settings, width, height)
        merge_type = MERGE_SUBBLOCK if kind.endswith("affine") else rng.choice(
            [item for item in types if item != MERGE_SUBBLOCK])
        fields = merge_fields(rng, settings, merge_type)
        fields["pred"] = PRED_SKIP if kind.startswith("skip") else PRED_INTER
        fields["general_merge_flag"] = 1
        return fields, []
    fields = amvp_fields(rng, settings, width, height, affine=int(kind == "amvp_affine"))
    points = 2 + fields["cu_affine_type_flag"] if fields["inter_affine_flag"] else 1
    lists = 2 if fields["inter_pred_idc"] == PRED_BI else 1
    return fields, [(random_vector_component(rng), random_vector_component(rng)) for _ in range(points * lists)]


def layout_ctu(builder, lane, rng):
    state = builder.state[lane]
    for x, y, width, height in edge_partition(rng, state.ctu.column * CTU_SIZE):
        fields, vectors = flag_decision(rng, state.settings, width, height)
        before, after = non_motion_bins(rng, fields["pred"], True)
        builder.cu(lane, vectors=vectors, before=before, after=after, **geometry(x, y, width, height), **fields)


# Vertical splits of a 64-sample strip, by width. The first four start a CU of 8 samples at every column where a
# legal split can (all but the last column of each 64 samples), the last two leave 16x16 CUs at columns 0, 2 and 4
# mod 8.
SWEEP_PATTERNS = (
    {64: "binary", 32: "binary", 16: "binary"},
    {64: "binary", 32: "binary", 16: "ternary"},
    {64: "binary", 32: "ternary", 16: "ternary"},
    {64: "ternary", 32: "ternary", 16: "ternary"},
    {64: "binary", 32: "binary"},
    {64: "binary", 32: "ternary"},
)
SWEEP_COLUMNS = (0, 1, 2, 3, 32, 33)


def split_strip(x, width, pattern):
    """Widths of the CUs of a strip split by a sweep pattern, as (x, width) in samples, left to right."""
    split = pattern.get(width)
    if split == "binary":
        half = width // 2
        return split_strip(x, half, pattern) + split_strip(x + half, half, pattern)
    if split == "ternary":
        quarter = width // 4
        return (split_strip(x, quarter, pattern) + split_strip(x + quarter, 2 * quarter, pattern)
                + split_strip(x + 3 * quarter, quarter, pattern))
    return [(x, width)]


def reader_decision(rng, settings, width, height):
    """An inter CU that is not skipped, so that it codes pred_mode_flag, and an affine flag where its size allows.

    A CU of 8 samples is always merged, because only merge_subblock_flag takes an affine context below 16x16.
    """
    if width < 8:
        kinds = ["merge", "amvp"]
    elif width < 16 or height < 16:
        kinds = ["merge", "merge_affine"]
    else:
        kinds = ["merge", "merge_affine", "amvp", "amvp_affine"]
    kind = rng.choice(kinds)
    if kind.startswith("merge"):
        types = [item for item in merge_types_allowed(settings, width, height) if item != MERGE_SUBBLOCK]
        fields = merge_fields(rng, settings, MERGE_SUBBLOCK if kind == "merge_affine" else rng.choice(types))
        fields.update(pred=PRED_INTER, general_merge_flag=1)
        return fields, []
    fields = amvp_fields(rng, settings, width, height, affine=int(kind == "amvp_affine"))
    points = 2 + fields["cu_affine_type_flag"] if fields["inter_affine_flag"] else 1
    lists = 2 if fields["inter_pred_idc"] == PRED_BI else 1
    return fields, [(random_vector_component(rng), random_vector_component(rng)) for _ in range(points * lists)]


def sweep_partition(rng, ctu_x, top_patterns):
    """CUs of a CTU whose top and bottom 16 rows are strips of narrow CUs, with (x, y, width, height, role)."""
    inner = lambda width, height: 0.4 if width * height > 1024 else 0.0
    cus = []
    for block_x, block_y in ((0, 0), (64, 0), (0, 64), (64, 64)):
        x = ctu_x + block_x
        strip = [(strip_x, block_y + (0 if block_y == 0 else 48), strip_width, 16)
                 for strip_x, strip_width in split_strip(x, 64, top_patterns[block_x // 64] if block_y == 0
                                                         else rng.choice(SWEEP_PATTERNS[:4]))]
        if block_y == 0:
            cus.extend(part + ("reader",) for part in strip)
            regions = [(x, 16, 64, 32), (x, 48, 64, 16)]
        else:
            regions = [(x, 64, 64, 32), (x, 96, 64, 16)]
        for region in regions:
            cus.extend(part + ("inner",) for part in partition(rng, *region, inner, allow_quad=False))
        if block_y:
            cus.extend(part + ("writer",) for part in strip)
    return cus


def sweep_ctu(builder, lane, rng, top_patterns):
    state = builder.state[lane]
    for x, y, width, height, role in sweep_partition(rng, state.ctu.column * CTU_SIZE, top_patterns):
        if role == "reader":
            fields, vectors = reader_decision(rng, state.settings, width, height)
        elif role == "writer":
            fields, vectors = flag_decision(rng, state.settings, width, height)
        else:
            fields, vectors = random_decision(rng, state.settings, width, height)
        before, after = non_motion_bins(rng, fields["pred"], True)
        builder.cu(lane, vectors=vectors, before=before, after=after, **geometry(x, y, width, height), **fields)


def cheap_ctu(builder, lane, rng):
    state = builder.state[lane]
    before, _ = non_motion_bins(rng, PRED_SKIP, True)
    builder.cu(lane, before=before, pred=PRED_SKIP, merge_type=MERGE_REGULAR,
               merge_idx=rng.randrange(state.settings.max_num_merge_cand),
               **geometry(state.ctu.column * CTU_SIZE, 0, CTU_SIZE, CTU_SIZE))


def case_cu_layout():
    """Two slices: A from (0, 0) to (1, 1), B from (1, 2) to the end, so CTU edges are available both ways.

    A second picture, 34 CTUs wide, then sweeps the above-flag store on every lane and in both of its macros.
    """
    builder = CaseBuilder("cu_layout", seed=301)
    rng = builder.rng
    rows = 4
    columns = 4
    split = (1, 2)
    settings_a = standard_settings(SLICE_B, 30)
    settings_b = standard_settings(SLICE_B, 36, max_num_merge_cand=4, max_num_gpm_merge_cand=3)

    def slice_of(row, column):
        return "A" if (row, column) < split else "B"

    for row in range(rows):
        lane = builder.lane_of(row)
        for column in range(columns):
            name = slice_of(row, column)
            new_slice = (row, column) in ((0, 0), split)
            above_same = row > 0 and slice_of(row - 1, column) == name
            left_same = column > 0 and slice_of(row, column - 1) == name
            start = None
            if column == 0:
                builder.slice_settings(lane, **(settings_a if name == "A" else settings_b))
                start = int(above_same)
            if new_slice or (column == 0 and not above_same):
                if column:
                    builder.slice_settings(lane, **settings_b)
                builder.context_init(lane, builder.init_table())
                start = 0
            builder.begin_ctu(row, column, int(left_same), int(above_same), start)
            layout_ctu(builder, lane, rng)
            last_in_row = column == columns - 1
            slice_ends = (row, column + 1) == split or (last_in_row and row == rows - 1)
            builder.end_ctu(lane, end_of_slice=slice_ends, last_in_row=last_in_row)

    # Add a sweep picture of five rows, so that every lane reads flags that another lane wrote
    sweep_rows = range(rows, rows + LANES + 1)
    sweep_width = SWEEP_COLUMNS[-1] + 1
    settings_c = standard_settings(SLICE_B, 33)
    for row in sweep_rows:
        lane = builder.lane_of(row)
        first_row = row == sweep_rows[0]
        builder.slice_settings(lane, **settings_c)
        if first_row:
            builder.context_init(lane, builder.init_table())
        for column in range(sweep_width):
            builder.begin_ctu(row, column, int(column > 0), int(not first_row),
                              None if column else int(not first_row))
            if column in SWEEP_COLUMNS:
                turn = SWEEP_COLUMNS.index(column) + row
                count = len(SWEEP_PATTERNS)
                sweep_ctu(builder, lane, rng, (SWEEP_PATTERNS[turn % count], SWEEP_PATTERNS[(turn + 3) % count]))
            else:
                cheap_ctu(builder, lane, rng)
            last_in_row = column == sweep_width - 1
            builder.end_ctu(lane, end_of_slice=last_in_row and row == sweep_rows[-1], last_in_row=last_in_row)
    return builder.build("need")


def case_slices():
    """One-row B slices of different QP, then a P picture in which every lane starts a slice within a row.

    The case is built twice: once to measure the substreams that must end in a one-byte word, and once more with
    the bypass bins that put their ends there.
    """
    probe = build_slices({})
    align = {first.row: bins_to_one_byte_word(first.data) for lane in range(LANES)
             for first, _ in same_row_substreams(probe.block, lane)}
    case = build_slices(align)
    for lane in range(LANES):
        first, second = check_waiting_word(case, lane)
        print(f"case slices: lane {lane} ends a substream of {len(first.data)} bytes in a one-byte word, "
              f"and a slice of {len(second.data)} bytes follows in row {second.row}", flush=True)
    return case


def build_slices(align_bins):
    """The slices case, with align_bins bypass bins by row ahead of the end of each waiting word."""
    builder = CaseBuilder("slices", seed=303)
    rng = builder.rng
    columns = 5
    b_slices = [standard_settings(SLICE_B, 22),
                standard_settings(SLICE_B, 37, max_num_merge_cand=3, num_ref_idx_active_l0=2, num_ref_idx_active_l1=6),
                standard_settings(SLICE_B, 45, max_num_merge_cand=1, max_num_gpm_merge_cand=2,
                                  max_num_subblock_merge_cand=1),
                standard_settings(SLICE_B, 27, max_num_merge_cand=4, num_ref_idx_active_l1=3)]
    for row, settings in enumerate(b_slices):
        lane = builder.lane_of(row)
        builder.slice_settings(lane, **settings)
        builder.context_init(lane, builder.init_table())
        for column in range(columns):
            builder.begin_ctu(row, column, int(column > 0), 0, 0 if column == 0 else None)
            last_in_row = column == columns - 1

            # End each B row with a CU whose packets wait in the CU queue as the lane's P row begins
            if last_in_row:
                queue_tail_ctu(builder, lane, rng, QUEUE_TAIL_WORDS)
            else:
                random_ctu(builder, lane, rng, split_chance=small_split, residual_scale=0.4, bypass=True)
            builder.end_ctu(lane, end_of_slice=last_in_row, last_in_row=last_in_row)

    p_settings = [standard_settings(SLICE_P, 30, num_ref_idx_active_l0=3, max_num_merge_cand=5),
                  standard_settings(SLICE_P, 41, num_ref_idx_active_l0=8, max_num_merge_cand=2,
                                    max_num_subblock_merge_cand=0, six_param_affine_enabled=0),
                  standard_settings(SLICE_P, 34, num_ref_idx_active_l0=5, max_num_merge_cand=4,
                                    mmvd_enabled=0)]
    first_p = len(b_slices)
    last_p = first_p + LANES + 1

    # Start a slice in the last CTU of every P row but the first, after a CTU of large motion vector differences
    # whose substream fills the byte FIFO and ends in a one-byte word. Lane 1 ends the first of these words, when
    # no other lane holds output to share the sparse bs_tready with it, so its second row does the same.
    splits = [(row, columns - 1) for row in range(first_p + 1, last_p + 1)]

    def slice_of(row, column):
        return sum((row, column) >= split for split in splits)

    for row in range(first_p, last_p + 1):
        lane = builder.lane_of(row)
        for column in range(columns):
            number = slice_of(row, column)
            above_same = row > first_p and slice_of(row - 1, column) == number
            left_same = column > 0 and slice_of(row, column - 1) == number
            settings = p_settings[number % len(p_settings)]
            start = None
            if column == 0:
                builder.slice_settings(lane, **settings)
                start = int(above_same)
                if not above_same:
                    builder.context_init(lane, builder.init_table())
            elif (row, column) in splits:
                # Initialize one packet of contexts only, so that the lane starts coding at once and the
                # others keep the states of the slice before
                builder.slice_settings(lane, **settings)
                builder.context_init(lane, builder.init_table(), count=ContextInit.MAX_ENTRIES)
                start = 0
            builder.begin_ctu(row, column, int(left_same), int(above_same), start)
            if (row, column + 1) in splits:
                heavy_ctu(builder, lane, rng, tail_bins=HEAVY_TAIL_BINS)
                builder.fields(lane, alignment_bins(random.Random(ALIGN_SEED + row), align_bins.get(row, 0)))
            elif (row, column) in splits:
                heavy_ctu(builder, lane, rng)
            else:
                random_ctu(builder, lane, rng, split_chance=small_split, residual_scale=0.4, bypass=True)
            last_in_row = column == columns - 1
            slice_ends = (row, column + 1) in splits or (last_in_row and row == last_p)
            builder.end_ctu(lane, end_of_slice=slice_ends, last_in_row=last_in_row)
    return builder.build("wavefront")


def queue_tail_ctu(builder, lane, rng, head_words):
    """A slow CU followed by a bi-predicted affine CU, whose packet and two MVD packets wait in the CU queue
    while the lane codes the first CU's residual."""
    state = builder.state[lane]
    x = state.ctu.column * CTU_SIZE
    before, after = non_motion_bins(rng, PRED_INTRA, True)
    builder.cu(lane, before=before, after=after, pred=PRED_INTRA, **geometry(x, 0, CTU_SIZE, 64))
    builder.filler(lane, head_words)
    fields = amvp_fields(rng, state.settings, CTU_SIZE, 64, direction=PRED_BI, affine=1, six=1)
    before, after = non_motion_bins(rng, PRED_INTER, True)
    builder.cu(lane, vectors=[(random_vector_component(rng), random_vector_component(rng)) for _ in range(6)],
               before=before, after=after, **geometry(x, 64, CTU_SIZE, 64), **fields)


def alignment_bins(rng, count):
    """Bypass fields of count bins in all."""
    fields = []
    while count > 0:
        size = min(count, 4)
        fields.append(bypass_field([rng.randrange(2) for _ in range(size)]))
        count -= size
    return fields


def bins_to_one_byte_word(data):
    """Bypass bins that, put in just before a substream's last terminate bin, make it end in a one-byte word.

    Each bypass bin adds exactly one bit ahead of the flush, and the stop bit is the last 1 in the data.
    """
    last = data[-1]
    bits = 8 * len(data) - ((last & -last).bit_length() - 1)
    count = 0
    while -(-(bits + count) // 8) % 8 != 1:
        count += 1
    return count


def same_row_substreams(block, lane):
    """Pairs of a lane's consecutive substreams in one row, where the second starts a slice within the row."""
    substreams = block.substreams_of(lane)
    return [(first, second) for first, second in zip(substreams, substreams[1:]) if first.row == second.row]


def start_init_packets(case, lane):
    """Context init packets that each substream start of the lane takes, none at a start with sync = 1."""
    groups = []
    count = 0
    for word in case.cu_words:
        if cu_word_lane(word) == lane and cu_word_kind(word) == KIND_INIT:
            count += 1
            if ContextInit.from_word(word).last:
                groups.append(count)
                count = 0
    syncs = [field & 1 for word in expand_bin_entries(case.bin_entries) if bin_word_lane(word) == lane
             for field in bin_word_fields(word) if field >> 8 == (FIELD_CONTROL << 2) | CONTROL_START]
    if len(groups) != syncs.count(0):
        raise ValueError(f"{case.name}: lane {lane} has {len(groups)} init groups for {syncs.count(0)} starts")
    groups = iter(groups)
    return [0 if sync else next(groups) for sync in syncs]


def check_waiting_word(case, lane):
    """Find a substream of the lane that is longer than its byte FIFO holds and ends in a one-byte word, followed
    in its row by a slice that takes one init packet and codes more than one word.

    When the output stalls, that last word waits in the packer's output register while the FIFO is full, and the
    lane fills the next slice's first word behind it within a few cycles.
    """
    substreams = case.block.substreams_of(lane)
    init_packets = start_init_packets(case, lane)
    for index in range(1, len(substreams)):
        first = substreams[index - 1]
        second = substreams[index]
        if (first.row == second.row and len(first.data) > 8 * (BYTE_FIFO_WORDS + 2) and len(first.data) % 8 == 1
                and init_packets[index] == 1 and len(second.data) > 8):
            return first, second
    raise ValueError(f"{case.name}: no substream of lane {lane} ends in a one-byte word after more than "
                     f"{BYTE_FIFO_WORDS + 2} words with a slice of one init packet and more than 8 bytes behind "
                     "it in its row")


def case_snapshot():
    """Rows whose last CTU is cheap, two rows above a row whose first CTU is expensive."""
    builder = CaseBuilder("snapshot", seed=305)
    rng = builder.rng
    rows = 7
    columns = 3
    cheap = {(1, 2), (4, 2)}
    expensive = {(3, 0), (6, 0)}
    settings = standard_settings(SLICE_B, 33)
    for row in range(rows):
        lane = builder.lane_of(row)
        builder.slice_settings(lane, **settings)
        if row == 0:
            builder.context_init(lane, builder.init_table())
        for column in range(columns):
            builder.begin_ctu(row, column, int(column > 0), int(row > 0), None if column else int(row > 0))
            last_in_row = column == columns - 1
            end_of_slice = last_in_row and row == rows - 1
            terminate_bins = 1 if end_of_slice or not last_in_row else 2
            if (row, column) in cheap:
                builder.cu(lane, pred=PRED_SKIP, merge_type=MERGE_REGULAR, merge_idx=0,
                           **geometry(column * CTU_SIZE, 0, 128, 128))
            else:
                bins = 4000 if (row, column) in expensive else 300
                random_ctu(builder, lane, rng, ctu_bins=bins, terminate_bins=terminate_bins,
                           split_chance=small_split, bypass=True)
            builder.end_ctu(lane, end_of_slice=end_of_slice, last_in_row=last_in_row)
    return builder.build("need")


def case_random_order():
    """Small CTUs over three pictures, sent in long random bursts that keep only rules 1 to 3."""
    builder = CaseBuilder("random_order", seed=307)
    rng = builder.rng
    rows_per_picture = 10
    columns = 10
    pictures = [standard_settings(SLICE_I, 26), standard_settings(SLICE_P, 31), standard_settings(SLICE_B, 34)]
    for picture, settings in enumerate(pictures):
        for row_in_picture in range(rows_per_picture):
            row = picture * rows_per_picture + row_in_picture
            lane = builder.lane_of(row)
            builder.slice_settings(lane, **settings)
            if row_in_picture == 0:
                builder.context_init(lane, builder.init_table())
            for column in range(columns):
                builder.begin_ctu(row, column, int(column > 0), int(row_in_picture > 0),
                                  None if column else int(row_in_picture > 0))
                last_in_row = column == columns - 1
                end_of_slice = last_in_row and row_in_picture == rows_per_picture - 1
                random_ctu(builder, lane, rng, split_chance=lambda w, h: 0.5 if w * h > 4096 else 0.1,
                           residual_scale=0.02, bypass=True)
                builder.end_ctu(lane, end_of_slice=end_of_slice, last_in_row=last_in_row,
                                separate_row_end=rng.random() < 0.3)
    return builder.build("bursts")


def case_row_wrap():
    """Pictures one or two CTUs wide over the 4,096-row wrap of the row number.

    Most pictures are one CTU row tall, so that every row starts with sync = 0 from one init packet and the lanes
    run side by side. The picture around the wrap is WRAP_PICTURE_ROWS rows tall, so that rows on both sides of
    the wrap load the snapshot of the row above and wait for its CTUs.
    """
    builder = CaseBuilder("row_wrap", seed=313)
    rng = builder.rng
    settings = [standard_settings(SLICE_B, 32), standard_settings(SLICE_P, 38, num_ref_idx_active_l0=3),
                standard_settings(SLICE_B, 26, max_num_merge_cand=3, max_num_gpm_merge_cand=3),
                standard_settings(SLICE_P, 44, max_num_merge_cand=2, mmvd_enabled=0)]
    wrap_first = ROW_WRAP - WRAP_PICTURE_ROWS // 2

    # Pictures as (first row, rows, columns): one that gives every lane all its states, one-row pictures up to
    # the wrap picture, and one-row pictures after it
    pictures = [(0, LANES, 2)]
    row = LANES
    while row < wrap_first:
        pictures.append((row, 1, 1))
        row += 1
    pictures.append((row, WRAP_PICTURE_ROWS, 2))
    row += WRAP_PICTURE_ROWS
    for _ in range(ROWS_AFTER_WRAP_PICTURE):
        pictures.append((row, 1, 1))
        row += 1

    lane_settings = [None] * LANES
    for index, (first_row, rows, columns) in enumerate(pictures):
        picture_settings = settings[(first_row // SETTINGS_ROWS) % len(settings)]
        for row in range(first_row, first_row + rows):
            lane = builder.lane_of(row)
            if lane_settings[lane] is not picture_settings:
                builder.slice_settings(lane, **picture_settings)
                lane_settings[lane] = picture_settings
            first = row == first_row
            if first:
                # Initialize all contexts once, and one packet of them at every later picture
                if index == 0:
                    builder.context_init(lane, builder.init_table())
                else:
                    builder.context_init(lane, builder.init_table(), first=(11 * index) % (INIT_CONTEXTS - 10),
                                         count=ContextInit.MAX_ENTRIES)
            for column in range(columns):
                start = None if column else int(not first)
                builder.begin_ctu(row, column, int(column > 0), int(not first), start)
                if rows == 1:
                    random_ctu(builder, lane, rng, split_chance=lambda width, height: 0.0, residual_scale=0.01,
                               bypass=True, weights=(1, 4, 3, 1))
                else:
                    random_ctu(builder, lane, rng, split_chance=small_split, residual_scale=0.05, bypass=True)
                last_in_row = column == columns - 1
                end_of_slice = last_in_row and row == first_row + rows - 1
                builder.end_ctu(lane, end_of_slice=end_of_slice, last_in_row=last_in_row)
    return builder.build("wavefront")


def reuse_patterns(rng):
    """Context bins that reuse contexts at distance 1 and 2, and alternate the halves of one word."""
    fields = []
    for word in rng.sample(range(256), 6):
        even = 2 * word
        odd = even + 1
        other_bank = even ^ 256
        patterns = [
            [even, odd] * 6,
            [even] * 5,
            [even, odd, even, odd, odd, even, even],
            [even, other_bank, even, other_bank, even],
            [even, odd, other_bank, even, odd],
            [odd, even + 2 if even + 2 < 512 else even - 2, odd],
        ]
        for pattern in patterns:
            for context in pattern:
                fields.append(context_field(context, rng.randrange(2)))
            if rng.random() < 0.5:
                fields.append(bypass_field([rng.randrange(2) for _ in range(rng.randint(1, 4))]))
    return fields


def case_shared_word():
    builder = CaseBuilder("shared_word", seed=309)
    rng = builder.rng
    rows = 3
    columns = 2
    for row in range(rows):
        lane = builder.lane_of(row)
        builder.slice_settings(lane, **standard_settings(SLICE_B, 28))
        if row == 0:
            builder.context_init(lane, builder.init_table())
        for column in range(columns):
            builder.begin_ctu(row, column, int(column > 0), int(row > 0), None if column else int(row > 0))
            state = builder.state[lane]
            for x, y, width, height in partition(rng, column * CTU_SIZE, 0, 128, 128, small_split):
                fields, vectors = random_decision(rng, state.settings, width, height, weights=(1, 1, 1, 4))
                before, after = non_motion_bins(rng, fields["pred"], True)
                builder.cu(lane, vectors=vectors, before=before, after=after + reuse_patterns(rng),
                           **geometry(x, y, width, height), **fields)
            last_in_row = column == columns - 1
            builder.end_ctu(lane, end_of_slice=last_in_row and row == rows - 1, last_in_row=last_in_row)
    return builder.build("need")


def motion_specs(settings):
    """Decisions that together take every branch of the motion syntax under one slice's settings."""
    s = SliceSettings(**settings)
    specs = []

    def add(fits, fields, vectors=()):
        specs.append((fits, fields, list(vectors)))

    any_size = lambda width, height: not (width == 4 and height == 4)
    if s.slice_type == SLICE_I:
        for _ in range(6):
            add(lambda width, height: True, {"pred": PRED_INTRA})
        return specs

    add(lambda width, height: width == 4 and height == 4, {"pred": PRED_INTRA})
    add(any_size, {"pred": PRED_INTRA})
    add(lambda width, height: width * height >= 64, {"pred": PRED_INTRA, "mode_type": MODE_TYPE_INTRA})
    add(any_size, {"pred": PRED_SKIP, "merge_type": MERGE_REGULAR, "mode_type": MODE_TYPE_INTER})

    for pred in (PRED_SKIP, PRED_INTER):
        merged = {"pred": pred, "general_merge_flag": 1}
        for index in range(s.max_num_merge_cand):
            add(any_size, dict(merged, merge_type=MERGE_REGULAR, merge_idx=index))
        if s.mmvd_enabled:
            for distance in range(8):
                add(any_size, dict(merged, merge_type=MERGE_MMVD, mmvd_distance_idx=distance,
                                   mmvd_direction_idx=distance % 4,
                                   mmvd_cand_flag=distance % 2 if s.max_num_merge_cand > 1 else 0))
        for index in range(s.max_num_subblock_merge_cand):
            add(lambda width, height: width >= 8 and height >= 8, dict(merged, merge_type=MERGE_SUBBLOCK,
                                                                        merge_idx=index))
        if s.gpm_enabled and s.slice_type == SLICE_B and s.max_num_gpm_merge_cand >= 2:
            gpm_fits = lambda width, height: (8 <= width < 128 and 8 <= height < 128 and width < 8 * height
                                              and height < 8 * width)
            for index in range(s.max_num_gpm_merge_cand):
                second = (index + pred) % (s.max_num_gpm_merge_cand - 1)
                add(gpm_fits, dict(merged, merge_type=MERGE_GPM, merge_idx=index, merge_gpm_idx1=second,
                                   merge_gpm_partition_idx=(index * 13 + second * 7 + pred * 31) % 64))
            add(gpm_fits, dict(merged, merge_type=MERGE_GPM, merge_gpm_idx1=s.max_num_gpm_merge_cand - 2,
                               merge_gpm_partition_idx=63))

    vectors_list = [(0, 0), (1, -1), (-2, 2), (3, -3), (4, 0), (0, -5), (7, 8), (-9, 16), (17, -31), (33, 100),
                    (MVD_LIMIT - 1, -MVD_LIMIT), (-MVD_LIMIT, MVD_LIMIT - 1), (65537, -65538), (1000, -4097)]
    directions = [PRED_L0] if s.slice_type == SLICE_P else [PRED_L0, PRED_L1, PRED_BI]
    counter = 0
    for direction in directions:
        for affine in ((0, 1) if s.affine_enabled else (0,)):
            for six in ((0, 1) if affine and s.six_param_affine_enabled else (0,)):
                points = 2 + six if affine else 1
                lists = 2 if direction == PRED_BI else 1
                references = max(s.num_ref_idx_active_l0, s.num_ref_idx_active_l1) if direction != PRED_BI \
                    and not affine else 2
                for reference in range(references):
                    fields = {"pred": PRED_INTER, "inter_pred_idc": direction, "inter_affine_flag": affine,
                              "cu_affine_type_flag": six}
                    if direction != PRED_L1:
                        fields["ref_idx_l0"] = reference % s.num_ref_idx_active_l0
                        fields["mvp_l0_flag"] = reference % 2
                    if direction != PRED_L0:
                        fields["ref_idx_l1"] = reference % s.num_ref_idx_active_l1
                        fields["mvp_l1_flag"] = (reference + 1) % 2
                    vectors = []
                    for _ in range(points * lists):
                        vectors.append(vectors_list[counter % len(vectors_list)])
                        counter += 1
                    fits = (lambda width, height: width >= 16 and height >= 16) if affine else any_size
                    if direction == PRED_BI:
                        fits = (lambda width, height: width >= 16 and height >= 16) if affine else \
                            (lambda width, height: width + height > 12)
                    add(fits, fields, vectors)
    for direction in ([PRED_L0, PRED_L1] if s.slice_type == SLICE_B else [PRED_L0]):
        for size in ((8, 4), (4, 8)):
            fields = {"pred": PRED_INTER, "inter_pred_idc": direction}
            fields["ref_idx_l0" if direction == PRED_L0 else "ref_idx_l1"] = 0
            add(lambda width, height, size=size: (width, height) == size, fields, [(5, -6)])
    for size in ((128, 128), (128, 64), (64, 64), (64, 32), (32, 32), (32, 16), (16, 16), (16, 8), (8, 8), (16, 4)):
        direction = PRED_L1 if s.slice_type == SLICE_B else PRED_L0
        fields = {"pred": PRED_INTER, "inter_pred_idc": direction}
        add(lambda width, height, size=size: (width, height) == size or (height, width) == size, fields,
            [(size[0], -size[1])])
    return specs


def large_vector(rng):
    """A motion vector difference whose components take 31 to 35 bypass bins each."""
    return tuple(rng.randrange(1 << 15, MVD_LIMIT) * rng.choice((-1, 1)) for _ in range(2))


def heavy_ctu(builder, lane, rng, tail_bins=0):
    """AMVP CUs of at most 1,024 samples with large motion vector differences, and bypass residual after the last."""
    state = builder.state[lane]
    settings = state.settings
    cus = partition(rng, state.ctu.column * CTU_SIZE, 0, CTU_SIZE, CTU_SIZE,
                    lambda width, height: 1.0 if width * height > 1024 else 0.0)
    for index, (x, y, width, height) in enumerate(cus):
        affine = settings.affine_enabled and width >= 16 and height >= 16
        direction = PRED_BI if width + height > 12 and settings.slice_type == SLICE_B else PRED_L0
        fields = amvp_fields(rng, settings, width, height, direction=direction, affine=int(affine),
                             six=int(affine and settings.six_param_affine_enabled))
        points = 2 + fields["cu_affine_type_flag"] if affine else 1
        lists = 2 if direction == PRED_BI else 1
        before, after = non_motion_bins(rng, PRED_INTER, True)
        if index == len(cus) - 1:
            after = after + [bypass_field([rng.randrange(2) for _ in range(4)]) for _ in range(tail_bins // 4)]
        builder.cu(lane, vectors=[large_vector(rng) for _ in range(points * lists)], before=before, after=after,
                   **geometry(x, y, width, height), **fields)


def burst_slice(builder, rng, first_row, columns):
    """Rows of large motion vector differences, whose bypass bins fill every busy lane's byte FIFO while the
    output stalls.

    The slice ends on lane 1 after a cheap row on lane 0, and lane 3's row ends in a long bypass tail, so lane 3
    holds the last words of any lane but lane 1. The round-robin arbiter then serves lane 1 alone, right after lane 3.
    """
    last_row = first_row + 4
    while builder.lane_of(last_row) != 1:
        last_row += 1
    settings = standard_settings(SLICE_B, 24)
    for row in range(first_row, last_row + 1):
        lane = builder.lane_of(row)
        builder.slice_settings(lane, **settings)
        if row == first_row:
            builder.context_init(lane, builder.init_table())
        for column in range(columns):
            builder.begin_ctu(row, column, int(column > 0), int(row > first_row),
                              None if column else int(row > first_row))
            if row == last_row - 1 or (row < last_row - 3 and column > 0):
                cheap_ctu(builder, lane, rng)
            else:
                heavy_ctu(builder, lane, rng, tail_bins=1600 if row == last_row - 2 and column == columns - 1 else 0)
            last_in_row = column == columns - 1
            builder.end_ctu(lane, end_of_slice=last_in_row and row == last_row, last_in_row=last_in_row)


def case_mvd_syntax():
    """Every branch of the motion syntax, one slice of one or more rows for each set of slice settings, and then a
    slice of bursts."""
    builder = CaseBuilder("mvd_syntax", seed=311)
    rng = builder.rng
    columns = 3
    slices = [
        standard_settings(SLICE_B, 32, num_ref_idx_active_l0=15, num_ref_idx_active_l1=15),
        standard_settings(SLICE_B, 24, max_num_merge_cand=1, max_num_subblock_merge_cand=1, max_num_gpm_merge_cand=2,
                          num_ref_idx_active_l0=1, num_ref_idx_active_l1=1, six_param_affine_enabled=0),
        standard_settings(SLICE_B, 40, max_num_merge_cand=2, max_num_subblock_merge_cand=0,
                          max_num_gpm_merge_cand=3, num_ref_idx_active_l0=2, num_ref_idx_active_l1=3,
                          affine_enabled=0, six_param_affine_enabled=0, mmvd_enabled=0),
        standard_settings(SLICE_P, 35, max_num_merge_cand=5, max_num_subblock_merge_cand=3,
                          max_num_gpm_merge_cand=0, gpm_enabled=0, num_ref_idx_active_l0=15),
        standard_settings(SLICE_B, 29, gpm_enabled=0, max_num_gpm_merge_cand=0, max_num_merge_cand=4),
        standard_settings(SLICE_I, 27),
    ]
    splits = [lambda w, h: 0.85 if w * h > 256 else 0.3, lambda w, h: 0.75 if w * h > 1024 else 0.25,
              lambda w, h: 0.6 if w * h > 64 else 0.0]
    sizes = [(w, h) for w in (4, 8, 16, 32, 64, 128) for h in (4, 8, 16, 32, 64, 128)]
    row = 0
    for settings in slices:
        specs = motion_specs(settings)
        row_in_slice = 0
        while specs or row_in_slice == 0:
            lane = builder.lane_of(row)
            builder.slice_settings(lane, **settings)
            if row_in_slice == 0:
                builder.context_init(lane, builder.init_table())
            for column in range(columns):
                builder.begin_ctu(row, column, int(column > 0), int(row_in_slice > 0),
                                  None if column else int(row_in_slice > 0))
                state = builder.state[lane]
                base = rng.choice(splits)
                wanted = {size for size in sizes if any(fits(*size) and not fits(32, 32) for fits, _, _ in specs)}

                def chance(width, height, base=base, wanted=wanted):
                    if (width, height) in wanted:
                        return 0.6
                    return max(base(width, height), 0.8 if width * height >= 4096 else 0.0)

                for x, y, width, height in partition(rng, column * CTU_SIZE, 0, 128, 128, chance):
                    # take the fitting decision that fits the fewest sizes
                    fitting = [(sum(fits(*size) for size in sizes), index)
                               for index, (fits, _, _) in enumerate(specs) if fits(width, height)]
                    if fitting:
                        _, fields, vectors = specs.pop(min(fitting)[1])
                    else:
                        fields, vectors = random_decision(rng, state.settings, width, height)
                    before, after = non_motion_bins(rng, fields["pred"], True)
                    builder.cu(lane, vectors=vectors, before=before, after=after, **geometry(x, y, width, height),
                               **fields)
                last_in_row = column == columns - 1
                builder.end_ctu(lane, end_of_slice=last_in_row and not specs, last_in_row=last_in_row)
            row += 1
            row_in_slice += 1
    burst_slice(builder, rng, row, columns)
    return builder.build("need")


# Interlock cases

# Bypass bins that fill a lane's byte FIFO while the output stalls, with a few words left in its bin queue, and
# the longer run that keeps a reading lane behind the writing lane once the output resumes
INTERLOCK_TAIL_BINS = 4800
INTERLOCK_LAG_BINS = 6800


def bypass_run(rng, bins):
    return [bypass_field([rng.randrange(2) for _ in range(4)]) for _ in range(bins // 4)]


def skip_cu(builder, lane, x, y, width, height):
    builder.cu(lane, pred=PRED_SKIP, merge_type=MERGE_REGULAR, merge_idx=0, **geometry(x, y, width, height))


def intra_cu(builder, lane, rng, x, y, width, height):
    before, after = non_motion_bins(rng, PRED_INTRA, False)
    builder.cu(lane, pred=PRED_INTRA, before=before, after=after, **geometry(x, y, width, height))


def held_cu(builder, lane, rng, x, y, width, height):
    """A bi-predicted six-parameter affine CU with large MVDs, whose groups overfill the lane's group FIFO."""
    settings = builder.state[lane].settings
    fields = amvp_fields(rng, settings, width, height, direction=PRED_BI, affine=1, six=1)
    before, after = non_motion_bins(rng, PRED_INTER, True)
    builder.cu(lane, vectors=[large_vector(rng) for _ in range(6)], before=before, after=after,
               **geometry(x, y, width, height), **fields)


def narrow_rows(builder, rng, new_slice):
    """Rows 0 to 3 of case A: P0 of 2 x 1 CTUs, P1 of 1 x 1 and P2 of 2 x 2.

    Lane 0 stops in CTU (0, 1) with its coder in a long bypass run at the end of CTU (0, 0). Its binarizer waits at
    the init packets of a new slice, or else inside the first CU of CTU (0, 1), whose groups fill the group FIFO.
    Lane 3 stops the same way inside CTU (3, 0), behind a longer bypass run.
    """
    # P0, bottom CUs skip
    builder.slice_settings(0, **standard_settings(SLICE_B, 30))
    builder.context_init(0, builder.init_table())
    builder.begin_ctu(0, 0, 0, 0, start=0)
    held_cu(builder, 0, rng, 0, 0, 128, 64)
    skip_cu(builder, 0, 0, 64, 128, 64)
    builder.fields(0, bypass_run(rng, INTERLOCK_TAIL_BINS))
    builder.end_ctu(0, end_of_slice=new_slice)
    if new_slice:
        builder.slice_settings(0, **standard_settings(SLICE_B, 34))
        builder.context_init(0, builder.init_table(), count=ContextInit.MAX_ENTRIES)
        builder.begin_ctu(0, 1, 0, 0, start=0)
        skip_cu(builder, 0, CTU_SIZE, 0, 128, 64)
    else:
        builder.begin_ctu(0, 1, 1, 0)
        held_cu(builder, 0, rng, CTU_SIZE, 0, 128, 64)
    skip_cu(builder, 0, CTU_SIZE, 64, 128, 64)
    builder.end_ctu(0, end_of_slice=True, last_in_row=True)

    # P1
    builder.slice_settings(1, **standard_settings(SLICE_P, 31))
    builder.context_init(1, builder.init_table())
    builder.begin_ctu(1, 0, 0, 0, start=0)
    skip_cu(builder, 1, 0, 0, 128, 128)
    builder.end_ctu(1, end_of_slice=True, last_in_row=True)

    # P2, bottom CUs of row 2 intra
    settings = standard_settings(SLICE_B, 29)
    builder.slice_settings(2, **settings)
    builder.context_init(2, builder.init_table())
    for column in range(2):
        builder.begin_ctu(2, column, int(column > 0), 0, None if column else 0)
        intra_cu(builder, 2, rng, column * CTU_SIZE, 0, 128, 128)
        builder.end_ctu(2, last_in_row=column == 1)
    builder.slice_settings(3, **settings)
    builder.begin_ctu(3, 0, 0, 1, start=1)
    builder.fields(3, bypass_run(rng, INTERLOCK_LAG_BINS))
    held_cu(builder, 3, rng, 0, 0, 128, 64)
    skip_cu(builder, 3, 0, 64, 128, 64)
    builder.end_ctu(3)

    # Code the top-edge cu_skip_flag of CTU (3, 1) with the flags of row 2 above
    builder.begin_ctu(3, 1, 1, 1)
    skip_cu(builder, 3, CTU_SIZE, 0, 128, 128)
    builder.end_ctu(3, end_of_slice=True, last_in_row=True)


def case_interlock_narrow_a():
    builder = CaseBuilder("interlock_narrow_a", seed=511)
    narrow_rows(builder, builder.rng, new_slice=False)
    return builder.build("rows")


def case_interlock_held():
    builder = CaseBuilder("interlock_held", seed=513)
    narrow_rows(builder, builder.rng, new_slice=True)
    return builder.build("rows")


def case_interlock_narrow_b():
    """P0 of 3 x 2 CTUs, P1 of 1 x 1 and P2 of 3 x 1, with lane 1 held in the last CU of CTU (1, 0).

    Lane 1's coder stops in a long bypass run ahead of that CU's marker while the output stalls, and the CU's
    groups fill the group FIFO, so CTU (1, 1) and its read of column 2 wait until the output resumes.
    """
    builder = CaseBuilder("interlock_narrow_b", seed=515)
    rng = builder.rng

    # P0, bottom CUs of row 0 skip
    settings = standard_settings(SLICE_B, 32)
    builder.slice_settings(0, **settings)
    builder.context_init(0, builder.init_table())
    for column in range(3):
        builder.begin_ctu(0, column, int(column > 0), 0, None if column else 0)
        intra_cu(builder, 0, rng, column * CTU_SIZE, 0, 128, 64)
        skip_cu(builder, 0, column * CTU_SIZE, 64, 128, 64)
        builder.end_ctu(0, last_in_row=column == 2)
    builder.slice_settings(1, **settings)
    builder.begin_ctu(1, 0, 0, 1, start=1)
    intra_cu(builder, 1, rng, 0, 0, 128, 64)
    builder.fields(1, bypass_run(rng, INTERLOCK_TAIL_BINS))
    held_cu(builder, 1, rng, 0, 64, 128, 64)
    builder.end_ctu(1)

    # Code the cu_skip_flag of CTU (1, 2) with ctxInc 2, from its left and above skip neighbours
    for column in (1, 2):
        builder.begin_ctu(1, column, 1, 1)
        skip_cu(builder, 1, column * CTU_SIZE, 0, 128, 128)
        builder.end_ctu(1, end_of_slice=column == 2, last_in_row=column == 2)

    # P1
    builder.slice_settings(2, **standard_settings(SLICE_P, 31))
    builder.context_init(2, builder.init_table())
    builder.begin_ctu(2, 0, 0, 0, start=0)
    skip_cu(builder, 2, 0, 0, 128, 128)
    builder.end_ctu(2, end_of_slice=True, last_in_row=True)

    # P2, bottom CUs intra
    builder.slice_settings(3, **standard_settings(SLICE_B, 28))
    builder.context_init(3, builder.init_table())
    for column in range(3):
        builder.begin_ctu(3, column, int(column > 0), 0, None if column else 0)
        intra_cu(builder, 3, rng, column * CTU_SIZE, 0, 128, 128)
        builder.end_ctu(3, end_of_slice=column == 2, last_in_row=column == 2)
    return builder.build("rows")


CASES = {
    "workload": case_workload,
    "cu_layout": case_cu_layout,
    "slices": case_slices,
    "snapshot": case_snapshot,
    "random_order": case_random_order,
    "shared_word": case_shared_word,
    "mvd_syntax": case_mvd_syntax,
    "short_a": case_short_a,
    "short_b": case_short_b,
    "row_wrap": case_row_wrap,
    "interlock_narrow_a": case_interlock_narrow_a,
    "interlock_narrow_b": case_interlock_narrow_b,
    "interlock_held": case_interlock_held,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args(argv)
    names = arguments.names or list(CASES)
    for name in names:
        print(f"case {name}: building", flush=True)
        case = CASES[name]()
        case.write(os.path.join(arguments.out, name))
        meta = case.meta()
        print(f"case {name}: {meta[1]} CU words, {meta[2]} bin entries ({meta[5]} words), {meta[3]} output words, "
              f"{meta[4]} CTUs, rules checked, streams in {case.stream_cycles} cycles", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
