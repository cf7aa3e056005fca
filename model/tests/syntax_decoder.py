"""Test syntax decoder"""

from model.engine import Context, Decoder
from model.formats import (
    CONTROL_MARKER, CONTROL_START, FIELD_BYPASS, FIELD_CONTEXT, FIELD_CONTROL, KIND_CU, KIND_INIT,
    KIND_MVD, KIND_SLICE, ContextInit, CuPacket, MvdPacket, SliceSettings, bin_word_fields, bin_word_lane,
    cu_word_kind, cu_word_lane)

SKIP, INTRA, INTER = 1, 0, 2
REGULAR, MMVD, SUBBLOCK, GPM = 0, 1, 2, 3
L0, L1, BI = 0, 1, 2
B_SLICE, P_SLICE, I_SLICE = 0, 1, 2

# Fields that the motion syntax carries, compared after a round trip
DECISION_FIELDS = ("pred", "general_merge_flag", "merge_type", "merge_idx", "merge_gpm_idx1",
                   "merge_gpm_partition_idx", "mmvd_cand_flag", "mmvd_distance_idx", "mmvd_direction_idx",
                   "inter_pred_idc", "inter_affine_flag", "cu_affine_type_flag", "ref_idx_l0", "ref_idx_l1",
                   "mvp_l0_flag", "mvp_l1_flag")


class SyntaxDecoder:
    """The motion syntax in the order of the syntax tables, reading bins from two callbacks."""

    def __init__(self, settings, read_context, read_bypass):
        self.settings = settings
        self.read_context = read_context
        self.read_bypass = read_bypass

    def unary(self, c_max, context, context_bins=1):
        value = 0
        while value < c_max:
            bin_value = self.read_context(context + value) if value < context_bins else self.read_bypass()
            if not bin_value:
                break
            value += 1
        return value

    def fixed(self, bits):
        value = 0
        for _ in range(bits):
            value = (value << 1) | self.read_bypass()
        return value

    def exp_golomb1(self):
        order = 1
        value = 0
        while self.read_bypass():
            value += 1 << order
            order += 1
        return value + self.fixed(order)

    def parse(self, cu, left, above):
        """Decision fields and motion vector differences of one CU; cu supplies the geometry."""
        s = self.settings
        width = 1 << cu.log2_width
        height = 1 << cu.log2_height
        out = dict.fromkeys(DECISION_FIELDS, 0)
        vectors = []
        if s.slice_type == I_SLICE or (width == 4 and height == 4) or cu.mode_type == 2:
            return out, vectors

        skip_context = sum(1 for flags in (left, above) if flags is not None and flags[0])
        if self.read_context(0 + skip_context):
            out["pred"] = SKIP
            out["general_merge_flag"] = 1
        else:
            out["pred"] = INTER
            if cu.mode_type == 0:
                intra_context = int(any(flags is not None and flags[1] for flags in (left, above)))
                if self.read_context(3 + intra_context):
                    out["pred"] = INTRA
                    return out, vectors
            out["general_merge_flag"] = self.read_context(5)
        affine_context = sum(1 for flags in (left, above) if flags is not None and flags[2])

        if out["general_merge_flag"]:
            subblock = 0
            if s.max_num_subblock_merge_cand > 0 and width >= 8 and height >= 8:
                subblock = self.read_context(6 + affine_context)
            if subblock:
                out["merge_type"] = SUBBLOCK
                if s.max_num_subblock_merge_cand > 1:
                    out["merge_idx"] = self.unary(s.max_num_subblock_merge_cand - 1, 9)
                return out, vectors
            regular = 1
            if (width < 128 and height < 128 and s.gpm_enabled and s.slice_type == B_SLICE and width >= 8
                    and height >= 8 and width < 8 * height and height < 8 * width and s.max_num_gpm_merge_cand >= 2):
                regular = self.read_context(10 if out["pred"] == SKIP else 11)
            if regular:
                mmvd = self.read_context(12) if s.mmvd_enabled else 0
                if mmvd:
                    out["merge_type"] = MMVD
                    if s.max_num_merge_cand > 1:
                        out["mmvd_cand_flag"] = self.read_context(13)
                    out["mmvd_distance_idx"] = self.unary(7, 14)
                    out["mmvd_direction_idx"] = self.fixed(2)
                elif s.max_num_merge_cand > 1:
                    out["merge_idx"] = self.unary(s.max_num_merge_cand - 1, 15)
            else:
                out["merge_type"] = GPM
                out["merge_gpm_partition_idx"] = self.fixed(6)
                out["merge_idx"] = self.unary(s.max_num_gpm_merge_cand - 1, 15)
                if s.max_num_gpm_merge_cand > 2:
                    out["merge_gpm_idx1"] = self.unary(s.max_num_gpm_merge_cand - 2, 15)
            return out, vectors

        # AMVP
        direction = L0
        if s.slice_type == B_SLICE:
            if width + height > 12:
                log_sum = cu.log2_width + cu.log2_height
                if self.read_context(16 + 7 - ((1 + log_sum) >> 1)):
                    direction = BI
                else:
                    direction = L1 if self.read_context(21) else L0
            else:
                direction = L1 if self.read_context(21) else L0
        out["inter_pred_idc"] = direction
        if s.affine_enabled and width >= 16 and height >= 16:
            out["inter_affine_flag"] = self.read_context(22 + affine_context)
            if out["inter_affine_flag"] and s.six_param_affine_enabled:
                out["cu_affine_type_flag"] = self.read_context(25)
        points = 2 + out["cu_affine_type_flag"] if out["inter_affine_flag"] else 1
        for lst, active in ((0, s.num_ref_idx_active_l0), (1, s.num_ref_idx_active_l1)):
            if direction == (L1 if lst == 0 else L0):
                continue
            if active > 1:
                out[f"ref_idx_l{lst}"] = self.unary(active - 1, 26, context_bins=2)
            for _ in range(points):
                vectors.append(self.mvd())
            out[f"mvp_l{lst}_flag"] = self.read_context(28)
        return out, vectors

    def mvd(self):
        greater0 = [self.read_context(29), self.read_context(29)]
        greater1 = [self.read_context(30) if g else 0 for g in greater0]
        result = []
        for g0, g1 in zip(greater0, greater1):
            if not g0:
                result.append(0)
                continue
            magnitude = 2 + self.exp_golomb1() if g1 else 1
            result.append(-magnitude if self.read_bypass() else magnitude)
        return tuple(result)


def decisions_of(cu):
    return {name: getattr(cu, name) for name in DECISION_FIELDS}


class NeighbourMap:
    """Every decoded CU by CTU, searched directly for the CU that covers a sample."""

    def __init__(self):
        self.ctus = {}

    def add(self, row, column, cu, flags):
        self.ctus.setdefault((row, column), []).append((cu.x0 * 4, cu.y0 * 4, 1 << cu.log2_width,
                                                        1 << cu.log2_height, flags))

    def covering(self, row, column, x, y):
        for left, top, width, height, flags in self.ctus.get((row, column), ()):
            if left <= x < left + width and top <= y < top + height:
                return flags
        raise AssertionError(f"no CU covers ({x}, {y}) of CTU ({row}, {column})")

    def neighbours(self, row, column, cu):
        x = cu.x0 * 4
        y = cu.y0 * 4
        if x > 0:
            left = self.covering(row, column, x - 1, y)
        elif cu.ctu_left_avail:
            left = self.covering(row, column - 1, 127, y)
        else:
            left = None
        if y > 0:
            above = self.covering(row, column, x, y - 1)
        elif cu.ctu_above_avail:
            above = self.covering(row - 1, column, x, 127)
        else:
            above = None
        return left, above


class StreamDecoder:
    """Decodes every substream of a case against the case's own inputs."""

    def __init__(self, lanes, cu_words, bin_words, substreams_by_lane):
        self.lanes = lanes
        self.cu_queues = [[] for _ in range(lanes)]
        self.fields = [[] for _ in range(lanes)]
        for word in cu_words:
            self.cu_queues[cu_word_lane(word)].append(word)
        for word in bin_words:
            self.fields[bin_word_lane(word)].extend(bin_word_fields(word))
        self.substreams = [list(streams) for streams in substreams_by_lane]
        self.neighbour_map = NeighbourMap()
        self.snapshots = {}
        self.cu_count = 0
        self.bin_count = 0

    def run(self):
        cu_position = [0] * self.lanes
        field_position = [0] * self.lanes
        substream_index = [0] * self.lanes
        contexts = [[None] * 512 for _ in range(self.lanes)]
        settings = [None] * self.lanes
        row = 0
        while True:
            lane = row % self.lanes
            fields = self.fields[lane]
            queue = self.cu_queues[lane]
            while field_position[lane] < len(fields) and fields[field_position[lane]] >> 8 == 0xC:
                field_position[lane] += 1
            if field_position[lane] >= len(fields):
                break
            column = 0
            ctus_done = 0
            decoder = None
            in_ctu = False
            while True:
                field = fields[field_position[lane]]
                field_position[lane] += 1
                kind = field >> 10
                if kind == FIELD_CONTROL:
                    sub_kind = (field >> 8) & 3
                    if sub_kind == CONTROL_START:
                        data = self.substreams[lane][substream_index[lane]]
                        substream_index[lane] += 1
                        decoder = Decoder(data)
                        if field & 1:
                            contexts[lane] = [None if c is None else c.copy() for c in self.snapshots[row - 1]]
                        else:
                            while True:
                                word = queue[cu_position[lane]]
                                cu_position[lane] += 1
                                if cu_word_kind(word) == KIND_SLICE:
                                    settings[lane] = SliceSettings.from_word(word)
                                    continue
                                assert cu_word_kind(word) == KIND_INIT
                                packet = ContextInit.from_word(word)
                                for offset, entry in enumerate(packet.entries):
                                    contexts[lane][packet.first + offset] = Context.from_entry(
                                        entry, settings[lane].slice_qp)
                                if packet.last:
                                    break
                    elif sub_kind == CONTROL_MARKER:
                        while cu_word_kind(queue[cu_position[lane]]) == KIND_SLICE:
                            settings[lane] = SliceSettings.from_word(queue[cu_position[lane]])
                            cu_position[lane] += 1
                        cu = CuPacket.from_word(queue[cu_position[lane]])
                        assert cu_word_kind(queue[cu_position[lane]]) == KIND_CU
                        cu_position[lane] += 1
                        expected_vectors = []
                        for _ in range((cu.mvd_count() + 2) // 3):
                            assert cu_word_kind(queue[cu_position[lane]]) == KIND_MVD
                            expected_vectors.extend(MvdPacket.from_word(queue[cu_position[lane]]).vectors())
                            cu_position[lane] += 1
                        expected_vectors = expected_vectors[:cu.mvd_count()]
                        in_ctu = True
                        left, above = self.neighbour_map.neighbours(row, column, cu)
                        state = contexts[lane]

                        def read_context(index, decoder=decoder, state=state):
                            self.bin_count += 1
                            return decoder.decode_decision(state[index])

                        def read_bypass(decoder=decoder):
                            self.bin_count += 1
                            return decoder.decode_bypass()

                        decoded, vectors = SyntaxDecoder(settings[lane], read_context, read_bypass).parse(
                            cu, left, above)
                        if decoded != decisions_of(cu) or vectors != expected_vectors:
                            raise AssertionError(f"lane {lane} row {row} CU {cu}: decoded {decoded} {vectors}")
                        affine = (decoded["general_merge_flag"] and decoded["merge_type"] == SUBBLOCK
                                  or decoded["inter_affine_flag"])
                        flags = (int(decoded["pred"] == SKIP), int(decoded["pred"] == INTRA), int(affine))
                        self.neighbour_map.add(row, column, cu, flags)
                        self.cu_count += 1
                        if cu.last_cu:
                            in_ctu = False
                            column += 1
                elif kind == FIELD_CONTEXT:
                    got = decoder.decode_decision(contexts[lane][(field >> 1) & 511])
                    self.bin_count += 1
                    if got != field & 1:
                        raise AssertionError(f"lane {lane} row {row}: context bin decodes as {got}")
                elif kind == FIELD_BYPASS:
                    count = ((field >> 8) & 3) + 1
                    for position in range(count):
                        self.bin_count += 1
                        if decoder.decode_bypass() != (field >> (3 - position)) & 1:
                            raise AssertionError(f"lane {lane} row {row}: bypass bin differs")
                else:
                    value = field & 1
                    self.bin_count += 1
                    if decoder.decode_terminate() != value:
                        raise AssertionError(f"lane {lane} row {row}: terminate bin differs")
                    if field & 2:
                        ctus_done += 1
                        if ctus_done == 1:
                            self.snapshots[row] = [None if c is None else c.copy() for c in contexts[lane]]
                    if value:
                        decoder.finish()
                        decoder = None
                    if field & 4:
                        break
            row += 1
        for lane in range(self.lanes):
            if substream_index[lane] != len(self.substreams[lane]):
                raise AssertionError(f"lane {lane}: {len(self.substreams[lane]) - substream_index[lane]} "
                                     "substreams were not decoded")
        return row
