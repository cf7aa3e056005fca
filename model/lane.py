"""Lane and block model"""

from collections import deque, namedtuple

from .engine import Context, Encoder
from .formats import (
    CONTROL_EMPTY, CONTROL_MARKER, CONTROL_START, FIELD_BYPASS, FIELD_CONTEXT, FIELD_CONTROL, FIELD_TERMINATE,
    KIND_CU, KIND_MVD, KIND_SLICE, NUM_CONTEXTS, ContextInit, CuPacket, MvdPacket, SliceSettings,
    StreamError, bin_word_fields, bin_word_lane, cu_word_kind, cu_word_lane, expand_filler, is_filler)
from .motion import Bin, MotionBinarizer, cu_flags, group_bins

CTU_UNITS = 32
ABOVE_COLUMNS = 2048

# One coded substream: its lane, row, the bins put in and the bytes out
Substream = namedtuple("Substream", "lane row bins data")

# Coded bins of one CTU, and of the motion syntax within it
CtuRecord = namedtuple("CtuRecord", "lane row column bins motion_bins cus")

# Where each CU found its neighbours: "ctu", "left_ctu", "store" or None, with their flags
CuRecord = namedtuple("CuRecord", "lane row column cu settings vectors left_source left above_source above")


class Lane:
    def __init__(self, index, block):
        self.index = index
        self.block = block
        self.cu_queue = deque()
        self.fields = deque()
        self.marker_cycles = []
        self.contexts = [None] * NUM_CONTEXTS
        self.settings = None
        self.row = index
        self.encoder = None
        self.substream_bins = None
        self.substream_count_in_row = 0

        # CU side of the CTU walk
        self.cu_column = 0
        self.row_closed = False
        self.in_ctu = False
        self.ctu_avail = None
        self.grid = None
        self.left_column = None
        self.cus_in_ctu = 0

        # bin side of the CTU walk
        self.ctus_ended_in_row = 0
        self.ctu_bins = 0
        self.ctu_motion_bins = 0

    def fail(self, message):
        raise StreamError(f"lane {self.index}, row {self.row}: {message}")

    # CU queue

    def pop_packet(self):
        if not self.cu_queue:
            self.fail("CU queue runs dry")
        word = self.cu_queue.popleft()
        kind = cu_word_kind(word)
        if kind == KIND_CU:
            return CuPacket.from_word(word)
        if kind == KIND_MVD:
            return MvdPacket.from_word(word)
        if kind == KIND_SLICE:
            return SliceSettings.from_word(word)
        return ContextInit.from_word(word)

    def apply_settings(self, packet):
        packet.check()
        self.settings = packet

    def apply_init(self, packet):
        if self.settings is None:
            self.fail("context init before slice settings")
        if not 1 <= packet.count <= 11 or packet.first + packet.count > NUM_CONTEXTS:
            self.fail(f"context init of {packet.count} entries from {packet.first}")
        for offset, entry in enumerate(packet.entries):
            self.contexts[packet.first + offset] = Context.from_entry(entry, self.settings.slice_qp)

    # bin fields

    def run_row(self):
        """Code fields until the terminate bin that ends the lane's current row."""
        self.ctus_ended_in_row = 0
        self.substream_count_in_row = 0
        while self.fields:
            field = self.fields.popleft()
            kind = field >> 10
            if kind == FIELD_CONTEXT:
                self.code_context(field)
            elif kind == FIELD_BYPASS:
                self.code_bypass(field)
            elif kind == FIELD_TERMINATE:
                if self.code_terminate(field):
                    return
            else:
                self.code_control(field)
        self.fail("bin stream ends within a row")

    def active(self, what):
        if self.encoder is None:
            self.fail(f"{what} outside a substream")

    def encode(self, item):
        if item.kind == "c":
            context = self.contexts[item.context]
            if context is None:
                self.fail(f"context {item.context} used before it is initialized")
            self.encoder.encode_decision(context, item.value)
        elif item.kind == "b":
            self.encoder.encode_bypass(item.value)
        else:
            self.encoder.encode_terminate(item.value)
        self.substream_bins.append(item)
        self.ctu_bins += 1

    def code_context(self, field):
        self.active("context bin")
        self.encode(Bin("c", (field >> 1) & 0x1FF, field & 1))

    def code_bypass(self, field):
        self.active("bypass group")
        count = ((field >> 8) & 3) + 1
        if field & 0xF0 or field & ((1 << (4 - count)) - 1):
            self.fail(f"bypass field {field:03x} has unused bits set")
        for position in range(count):
            self.encode(Bin("b", None, (field >> (3 - position)) & 1))

    def code_terminate(self, field):
        self.active("terminate bin")
        if field & 0x3F8:
            self.fail(f"terminate field {field:03x} has unused bits set")
        value = field & 1
        ctu_end = (field >> 1) & 1
        row_end = (field >> 2) & 1
        if row_end and not value:
            self.fail("row_end on a terminate bin of 0")
        self.encode(Bin("t", None, value))
        if ctu_end:
            self.end_ctu()
        if value:
            data = self.encoder.data()
            self.block.substreams.append(Substream(self.index, self.row, self.substream_bins, data))
            self.encoder = None
            self.substream_bins = None
        if row_end:
            self.end_row()
            return True
        return False

    def code_control(self, field):
        sub_kind = (field >> 8) & 3
        if sub_kind == CONTROL_EMPTY:
            return
        if sub_kind == CONTROL_MARKER:
            self.active("CU marker")
            self.code_cu()
        elif sub_kind == CONTROL_START:
            self.start_substream(field & 1)
        else:
            self.fail(f"control field {field:03x}")

    # substreams

    def start_substream(self, sync):
        if self.encoder is not None:
            self.fail("substream start within a substream")
        if sync:
            if self.substream_count_in_row or self.ctus_ended_in_row:
                self.fail("sync = 1 on a substream that starts within a row")
            snapshot = self.block.snapshots.get(self.row - 1)
            if snapshot is None:
                self.fail("sync = 1 without a snapshot of the previous row")
            self.contexts = [None if context is None else context.copy() for context in snapshot]
        else:
            while True:
                packet = self.pop_packet()
                if isinstance(packet, SliceSettings):
                    self.apply_settings(packet)
                elif isinstance(packet, ContextInit):
                    self.apply_init(packet)
                    if packet.last:
                        break
                else:
                    self.fail("substream start with sync = 0 finds no context init packet with last set")
        self.encoder = Encoder()
        self.substream_bins = []
        self.substream_count_in_row += 1

    def end_ctu(self):
        self.ctus_ended_in_row += 1
        if self.cu_column != self.ctus_ended_in_row or self.in_ctu:
            self.fail(f"ctu_end of CTU {self.ctus_ended_in_row - 1} does not follow the CTU's last CU")
        if self.ctus_ended_in_row == 1:
            self.block.snapshots[self.row] = [None if context is None else context.copy()
                                              for context in self.contexts]
        self.block.ctus.append(CtuRecord(self.index, self.row, self.ctus_ended_in_row - 1,
                                         self.ctu_bins, self.ctu_motion_bins, self.cus_in_ctu))
        self.ctu_bins = 0
        self.ctu_motion_bins = 0
        self.cus_in_ctu = 0

    def end_row(self):
        if self.ctu_bins:
            last = self.block.ctus[-1]
            self.block.ctus[-1] = last._replace(bins=last.bins + self.ctu_bins)
            self.ctu_bins = 0
        if self.encoder is not None:
            self.fail("row ends within a substream")
        if not self.row_closed:
            self.fail("row_end where the CU packets do not end the row")
        self.row_closed = False
        self.cu_column = 0
        self.row += self.block.lanes

    # CU packets

    def code_cu(self):
        packet = self.pop_packet()
        while isinstance(packet, SliceSettings):
            self.apply_settings(packet)
            packet = self.pop_packet()
        if not isinstance(packet, CuPacket):
            self.fail(f"CU marker finds {type(packet).__name__} at the head of the CU queue")
        if self.settings is None:
            self.fail("CU packet before slice settings")
        vectors = []
        for _ in range((packet.mvd_count() + 2) // 3):
            mvd = self.pop_packet()
            if not isinstance(mvd, MvdPacket):
                self.fail("CU packet is not followed by its MVD packets")
            vectors.extend(mvd.vectors())
        for unused in vectors[packet.mvd_count():]:
            if unused != (0, 0):
                self.fail("unused motion vector difference is not zero")
        vectors = vectors[:packet.mvd_count()]

        left_source, left, above_source, above = self.neighbours(packet)
        self.block.cus.append(CuRecord(self.index, self.row, self.cu_column, packet, self.settings, vectors,
                                       left_source, left, above_source, above))
        bins = MotionBinarizer(self.settings).cu_bins(packet, vectors, left, above)
        for item in bins:
            self.encode(item)
        self.ctu_motion_bins += len(bins)
        self.marker_cycles.append(len(group_bins(bins)))
        self.record(packet)

    def neighbours(self, cu):
        if cu.lane != self.index:
            self.fail("CU packet of another lane")
        avail = (cu.ctu_left_avail, cu.ctu_above_avail)
        if not self.in_ctu:
            if not cu.first_cu:
                self.fail("first CU of a CTU without first_cu")
            self.in_ctu = True
            self.ctu_avail = avail
            self.grid = [[None] * CTU_UNITS for _ in range(CTU_UNITS)]
            self.cus_in_ctu = 0
            if self.row_closed:
                self.fail("CU packet after last_ctu, before the row ends")
        elif cu.first_cu:
            self.fail("first_cu within a CTU")
        if avail != self.ctu_avail:
            self.fail("ctu_left_avail or ctu_above_avail changes within a CTU")
        if cu.ctu_left_avail and self.cu_column == 0:
            self.fail("ctu_left_avail in the first CTU of a row")

        x0 = cu.x0
        y0 = cu.y0
        if x0 * 4 + cu.width > 128 or y0 * 4 + cu.height > 128 or cu.log2_width < 2 or cu.log2_height < 2:
            self.fail(f"CU at ({x0}, {y0}) of {cu.width}x{cu.height} leaves the CTU")
        left_source = None
        left = None
        if x0 > 0:
            left_source = "ctu"
            left = self.grid[y0][x0 - 1]
            if left is None:
                self.fail(f"left neighbour of the CU at ({x0}, {y0}) is not coded yet")
        elif cu.ctu_left_avail:
            left_source = "left_ctu"
            left = self.left_column[y0]
        above_source = None
        above = None
        if y0 > 0:
            above_source = "ctu"
            above = self.grid[y0 - 1][x0]
            if above is None:
                self.fail(f"above neighbour of the CU at ({x0}, {y0}) is not coded yet")
        elif cu.ctu_above_avail:
            above_source = "store"
            column = self.cu_column * CTU_UNITS + x0
            if column >= ABOVE_COLUMNS:
                self.fail("CTU column beyond the above-flag store")
            above = self.block.read_above(self.index, column)
            if above is None:
                self.fail(f"above flags of column {column} were never written")
        return left_source, left, above_source, above

    def record(self, cu):
        flags = cu_flags(cu)
        units_x = cu.width // 4
        units_y = cu.height // 4
        for y in range(cu.y0, cu.y0 + units_y):
            row = self.grid[y]
            for x in range(cu.x0, cu.x0 + units_x):
                if row[x] is not None:
                    self.fail(f"CU at ({cu.x0}, {cu.y0}) overlaps an earlier CU")
                row[x] = flags
        self.cus_in_ctu += 1
        if cu.last_cu:
            base = self.cu_column * CTU_UNITS
            if base + CTU_UNITS > ABOVE_COLUMNS:
                self.fail("CTU column beyond the above-flag store")
            self.block.write_above(self.index, base, self.grid[CTU_UNITS - 1])
            self.left_column = [row[CTU_UNITS - 1] for row in self.grid]
            self.in_ctu = False
            self.cu_column += 1
            if cu.last_ctu:
                self.row_closed = True
        elif cu.last_ctu:
            self.fail("last_ctu without last_cu")


class Block:
    """All lanes, with the state that they share."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.lane_models = [Lane(index, self) for index in range(lanes)]
        self.snapshots = {}
        self.above = [None] * ABOVE_COLUMNS
        self.substreams = []
        self.ctus = []
        self.cus = []
        self.rows = 0

    def load(self, cu_words, bin_words):
        for word in cu_words:
            lane = cu_word_lane(word)
            if lane >= self.lanes:
                self.fail_input(f"CU link word for lane {lane}")
            self.lane_models[lane].cu_queue.append(word)
        for word in bin_words:
            if is_filler(word):
                raise StreamError("filler directive on the link; expand it first")
            if (word >> 60) & 3:
                raise StreamError(f"bin word {word:016x} has bits 61:60 set")
            lane = bin_word_lane(word)
            if lane >= self.lanes:
                self.fail_input(f"bin word for lane {lane}")
            self.lane_models[lane].fields.extend(bin_word_fields(word))

    def fail_input(self, message):
        raise StreamError(message)

    # Above-flag store, one entry of flags for each 4-sample column

    def read_above(self, lane, column):
        return self.above[column]

    def write_above(self, lane, base, flags):
        self.above[base:base + len(flags)] = flags

    def run(self):
        while True:
            lane = self.lane_models[self.rows % self.lanes]
            while lane.fields and (lane.fields[0] >> 8) == (FIELD_CONTROL << 2) | CONTROL_EMPTY:
                lane.fields.popleft()
            if not lane.fields:
                break
            lane.run_row()
            self.rows += 1
        for lane in self.lane_models:
            if any((field >> 8) != (FIELD_CONTROL << 2) | CONTROL_EMPTY for field in lane.fields):
                raise StreamError(f"lane {lane.index} has bins after row {self.rows - 1}, whose lane has none")
            if lane.cu_queue:
                raise StreamError(f"lane {lane.index} has {len(lane.cu_queue)} CU link words left over")
        return self

    def substreams_of(self, lane):
        return [substream for substream in self.substreams if substream.lane == lane]


def expand_bin_entries(entries):
    """Bin link words after filler expansion, from bin.hex entries of (dep, word)."""
    words = []
    for _, word in entries:
        if is_filler(word):
            words.extend(expand_filler(word))
        else:
            words.append(word)
    return words


def output_words(substream):
    """Bitstream words of one substream: (last, lane, keep, data)."""
    data = substream.data
    words = []
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        value = int.from_bytes(chunk, "little")
        last = int(start + 8 >= len(data))
        words.append((last, substream.lane, (1 << len(chunk)) - 1, value))
    return words


def run_model(lanes, cu_words, bin_entries):
    block = Block(lanes)
    block.load(cu_words, expand_bin_entries(bin_entries))
    return block.run()
