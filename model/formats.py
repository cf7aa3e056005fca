"""Link word and packet formats"""

KIND_CU = 0
KIND_MVD = 1
KIND_SLICE = 2
KIND_INIT = 3

SLICE_B = 0
SLICE_P = 1
SLICE_I = 2

MODE_TYPE_ALL = 0
MODE_TYPE_INTER = 1
MODE_TYPE_INTRA = 2

PRED_INTRA = 0
PRED_SKIP = 1
PRED_INTER = 2

MERGE_REGULAR = 0
MERGE_MMVD = 1
MERGE_SUBBLOCK = 2
MERGE_GPM = 3

PRED_L0 = 0
PRED_L1 = 1
PRED_BI = 2

FIELD_CONTEXT = 0
FIELD_BYPASS = 1
FIELD_TERMINATE = 2
FIELD_CONTROL = 3

CONTROL_EMPTY = 0
CONTROL_MARKER = 1
CONTROL_START = 2

NUM_CONTEXTS = 512
MVD_LIMIT = 1 << 17


class StreamError(Exception):
    """A link stream that breaks the interface specification."""


class Packet:
    FIELDS = ()
    KIND = None

    def __init__(self, **values):
        for name, _, _ in self.FIELDS:
            setattr(self, name, 0)
        if self.KIND is not None:
            self.kind = self.KIND
        for name, value in values.items():
            if not any(name == field[0] for field in self.FIELDS):
                raise TypeError(f"{type(self).__name__} has no field {name}")
            setattr(self, name, value)

    def to_word(self):
        word = 0
        for name, msb, lsb in self.FIELDS:
            width = msb - lsb + 1
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ValueError(f"{type(self).__name__}.{name} = {value} does not fit {width} bits")
            word |= value << lsb
        return word

    @classmethod
    def from_word(cls, word):
        packet = cls.__new__(cls)
        for name, msb, lsb in cls.FIELDS:
            setattr(packet, name, (word >> lsb) & ((1 << (msb - lsb + 1)) - 1))
        return packet

    def __eq__(self, other):
        return type(self) is type(other) and all(
            getattr(self, name) == getattr(other, name) for name, _, _ in self.FIELDS)

    def __repr__(self):
        body = ", ".join(f"{name}={getattr(self, name)}" for name, _, _ in self.FIELDS if getattr(self, name))
        return f"{type(self).__name__}({body})"


class CuPacket(Packet):
    KIND = KIND_CU
    FIELDS = (
        ("lane", 127, 126),
        ("kind", 125, 124),
        ("first_cu", 123, 123),
        ("last_cu", 122, 122),
        ("last_ctu", 121, 121),
        ("ctu_left_avail", 120, 120),
        ("ctu_above_avail", 119, 119),
        ("mode_type", 118, 117),
        ("x0", 116, 112),
        ("y0", 111, 107),
        ("log2_width", 106, 104),
        ("log2_height", 103, 101),
        ("pred", 100, 99),
        ("general_merge_flag", 98, 98),
        ("merge_type", 97, 96),
        ("merge_idx", 95, 93),
        ("merge_gpm_idx1", 92, 90),
        ("merge_gpm_partition_idx", 89, 84),
        ("mmvd_cand_flag", 83, 83),
        ("mmvd_distance_idx", 82, 80),
        ("mmvd_direction_idx", 79, 78),
        ("inter_pred_idc", 77, 76),
        ("inter_affine_flag", 75, 75),
        ("cu_affine_type_flag", 74, 74),
        ("ref_idx_l0", 73, 70),
        ("ref_idx_l1", 69, 66),
        ("mvp_l0_flag", 65, 65),
        ("mvp_l1_flag", 64, 64),
    )

    @property
    def width(self):
        return 1 << self.log2_width

    @property
    def height(self):
        return 1 << self.log2_height

    def is_merged(self):
        return self.pred == PRED_SKIP or (self.pred == PRED_INTER and self.general_merge_flag == 1)

    def mvd_count(self):
        """Number of motion vector differences that follow the packet."""
        if self.pred != PRED_INTER or self.general_merge_flag:
            return 0
        points = 2 + self.cu_affine_type_flag if self.inter_affine_flag else 1
        lists = 2 if self.inter_pred_idc == PRED_BI else 1
        return points * lists


class MvdPacket(Packet):
    KIND = KIND_MVD
    FIELDS = (
        ("lane", 127, 126),
        ("kind", 125, 124),
        ("mvd0_x", 107, 90),
        ("mvd0_y", 89, 72),
        ("mvd1_x", 71, 54),
        ("mvd1_y", 53, 36),
        ("mvd2_x", 35, 18),
        ("mvd2_y", 17, 0),
    )
    NAMES = (("mvd0_x", "mvd0_y"), ("mvd1_x", "mvd1_y"), ("mvd2_x", "mvd2_y"))

    @classmethod
    def from_vectors(cls, lane, vectors):
        packet = cls(lane=lane)
        for (name_x, name_y), (mvd_x, mvd_y) in zip(cls.NAMES, vectors):
            setattr(packet, name_x, to_unsigned(mvd_x, 18))
            setattr(packet, name_y, to_unsigned(mvd_y, 18))
        return packet

    def vectors(self):
        return [(to_signed(getattr(self, name_x), 18), to_signed(getattr(self, name_y), 18))
                for name_x, name_y in self.NAMES]


class SliceSettings(Packet):
    KIND = KIND_SLICE
    FIELDS = (
        ("lane", 127, 126),
        ("kind", 125, 124),
        ("slice_type", 123, 122),
        ("slice_qp", 121, 116),
        ("num_ref_idx_active_l0", 115, 112),
        ("num_ref_idx_active_l1", 111, 108),
        ("max_num_merge_cand", 107, 105),
        ("max_num_subblock_merge_cand", 104, 102),
        ("max_num_gpm_merge_cand", 101, 99),
        ("affine_enabled", 98, 98),
        ("six_param_affine_enabled", 97, 97),
        ("mmvd_enabled", 96, 96),
        ("gpm_enabled", 95, 95),
    )

    def check(self):
        problems = []
        if self.slice_type > SLICE_I:
            problems.append("slice_type 3")
        if not 1 <= self.num_ref_idx_active_l0 <= 15 or not 1 <= self.num_ref_idx_active_l1 <= 15:
            problems.append("reference count outside 1 to 15")
        if not 1 <= self.max_num_merge_cand <= 6:
            problems.append("max_num_merge_cand outside 1 to 6")
        if self.max_num_subblock_merge_cand > 5:
            problems.append("max_num_subblock_merge_cand above 5")
        if self.max_num_gpm_merge_cand == 1 or self.max_num_gpm_merge_cand > 6:
            problems.append("max_num_gpm_merge_cand not 0 or 2 to 6")
        if problems:
            raise StreamError(f"slice settings: {', '.join(problems)}")


class ContextInit(Packet):
    KIND = KIND_INIT
    FIELDS = (
        ("lane", 127, 126),
        ("kind", 125, 124),
        ("last", 123, 123),
        ("first", 122, 114),
        ("count", 113, 110),
    )
    MAX_ENTRIES = 11

    def __init__(self, entries=(), **values):
        super().__init__(**values)
        self.entries = list(entries)
        self.count = len(self.entries)

    def to_word(self):
        if not 1 <= len(self.entries) <= self.MAX_ENTRIES:
            raise ValueError("a context init packet holds 1 to 11 entries")
        if self.first + len(self.entries) > NUM_CONTEXTS:
            raise ValueError("context init runs past context 511")
        self.count = len(self.entries)
        word = super().to_word()
        for index, entry in enumerate(self.entries):
            if not 0 <= entry < 1024:
                raise ValueError(f"context init entry {entry} does not fit 10 bits")
            word |= entry << (100 - 10 * index)
        return word

    @classmethod
    def from_word(cls, word):
        packet = super().from_word(word)
        packet.entries = [(word >> (100 - 10 * index)) & 1023 for index in range(min(packet.count, cls.MAX_ENTRIES))]
        return packet

    def __eq__(self, other):
        return super().__eq__(other) and self.entries == other.entries


PACKET_CLASSES = {KIND_CU: CuPacket, KIND_MVD: MvdPacket, KIND_SLICE: SliceSettings, KIND_INIT: ContextInit}


def cu_word_lane(word):
    return (word >> 126) & 3


def cu_word_kind(word):
    return (word >> 124) & 3


def decode_cu_word(word):
    return PACKET_CLASSES[cu_word_kind(word)].from_word(word)


def to_unsigned(value, width):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError(f"{value} does not fit {width} signed bits")
    return value & ((1 << width) - 1)


def to_signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


# Bin word fields

def context_field(context_index, bin_value):
    assert 0 <= context_index < NUM_CONTEXTS and bin_value in (0, 1)
    return (FIELD_CONTEXT << 10) | (context_index << 1) | bin_value


def bypass_field(bins):
    assert 1 <= len(bins) <= 4
    value = 0
    for position, bin_value in enumerate(bins):
        value |= bin_value << (3 - position)
    return (FIELD_BYPASS << 10) | ((len(bins) - 1) << 8) | value


def terminate_field(bin_value, ctu_end=0, row_end=0):
    return (FIELD_TERMINATE << 10) | (row_end << 2) | (ctu_end << 1) | bin_value


def empty_field():
    return (FIELD_CONTROL << 10) | (CONTROL_EMPTY << 8)


def marker_field():
    return (FIELD_CONTROL << 10) | (CONTROL_MARKER << 8)


def start_field(sync):
    return (FIELD_CONTROL << 10) | (CONTROL_START << 8) | sync


def bin_word(lane, fields):
    fields = list(fields)
    assert len(fields) <= 5
    fields += [empty_field()] * (5 - len(fields))
    word = lane << 62
    for index, field in enumerate(fields):
        word |= field << (12 * index)
    return word


def bin_word_lane(word):
    return (word >> 62) & 3


def bin_word_fields(word):
    return [(word >> (12 * index)) & 0xFFF for index in range(5)]


def is_empty_field(field):
    return field >> 8 == (FIELD_CONTROL << 2) | CONTROL_EMPTY


# Filler directives of the case files

def filler_directive(lane, count, seed):
    assert 1 <= count <= 65535 and 0 < seed < (1 << 32)
    return (lane << 62) | (3 << 60) | (count << 32) | seed


def is_filler(word):
    return (word >> 60) & 3 == 3


def expand_filler(word):
    lane = (word >> 62) & 3
    count = (word >> 32) & 0xFFFF
    state = word & 0xFFFFFFFF
    if (word >> 48) & 0xFFF or count == 0 or state == 0:
        raise StreamError(f"malformed filler directive {word:016x}")
    words = []
    for _ in range(count):
        fields = []
        for _ in range(5):
            state ^= (state << 13) & 0xFFFFFFFF
            state ^= state >> 17
            state ^= (state << 5) & 0xFFFFFFFF
            context_index = 64 + (state & 0xFF)
            bin_value = 1 if ((state >> 8) & 0xFF) < ((context_index & 63) << 2) else 0
            fields.append(context_field(context_index, bin_value))
        words.append(bin_word(lane, fields))
    return words
