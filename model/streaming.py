"""Streaming cycle estimate"""

from collections import deque, namedtuple

from .formats import (
    CONTROL_MARKER, CONTROL_START, FIELD_CONTROL, FIELD_TERMINATE, KIND_CU, KIND_INIT, KIND_SLICE,
    ContextInit, CuPacket, StreamError, bin_word_fields, bin_word_lane, cu_word_kind, cu_word_lane, expand_filler,
    is_filler)

SKID_DEPTH = 2
CU_QUEUE_DEPTH = 4
BIN_QUEUE_DEPTH = 128
SNAPSHOT_CYCLES = 256
STALL_LIMIT = 20000

# What a lane did at a cycle. kind and detail:
#   queued      a CU link word entered the lane's CU queue; (word, fields the lane had taken from its bin queue)
#   bin_queued  a bin word entered the lane's bin queue; the word
#   start_wait  the lane stands at a substream start that it cannot take yet; sync
#   started     the substream's contexts are in place and its first bin may be coded; sync
#   copy_wait   the lane has ended its row's first CTU and waits for its snapshot's release; the row it holds
#   copy        the snapshot copy begins; the row that it overwrites, or None
Event = namedtuple("Event", "cycle lane kind row detail")


class LaneState:
    def __init__(self, index, marker_cycles):
        self.index = index
        self.cu_queue = deque()
        self.bin_queue = deque()
        self.fields = deque()
        self.fields_taken = 0
        self.marker_cycles = deque(marker_cycles)
        self.row = index
        self.ctu = 0
        self.busy = 0
        self.markers_in_ctu = 0
        self.init_open = False
        self.waiting = False
        self.interlock_clear = False
        self.started_in_row = False
        self.copy_pending = None
        self.snapshot_row = None
        self.snapshot_ready = 0


class StreamEstimate:
    """Cycles from the first word offered to the last bin coded, with one bin group a cycle in each lane.

    Both links offer one word a cycle in file order, a bin entry only once dep CU words are taken. A word is taken
    into the link's skid buffer when that has room, and leaves it for its lane's queue when the queue has room. A
    lane waits at a CU marker for the CU's packets, at a substream start for its init packets or the snapshot, and
    before the first CU of CTU (r, c) until every other lane has ended its CTU in column c of an earlier row, or that
    row, or has moved on to a row after r. The lane starts one cycle after that holds.
    After the first CTU of row r a lane waits to copy its snapshot until the row that it holds is released.
    StreamError is raised when nothing moves for STALL_LIMIT cycles. observer, when given, is called with the lane
    and its CU queue each time a CU link word enters the queue.
    """

    def __init__(self, case, cu_depth=CU_QUEUE_DEPTH, bin_depth=BIN_QUEUE_DEPTH, skid_depth=SKID_DEPTH,
                 observer=None):
        self.case = case
        self.cu_depth = cu_depth
        self.bin_depth = bin_depth
        self.skid_depth = skid_depth
        self.observer = observer
        block = case.block if case.block is not None else case.run()
        self.lanes = [LaneState(lane.index, lane.marker_cycles) for lane in block.lane_models]
        self.bin_words = []
        for dep, word in case.bin_entries:
            for expanded in (expand_filler(word) if is_filler(word) else [word]):
                self.bin_words.append((dep, expanded))
        self.started_rows = {}
        self.events = []
        self.cycle = 0

    # Snapshot release

    def row_started(self, lane, row, cycle, loaded):
        """Record the cycle at which a row has started, loaded from the snapshot above or from init packets."""
        self.started_rows[row] = cycle

    def released(self, row):
        """Whether the snapshot of row may be overwritten: the next row has started, with or without loading."""
        return self.started_rows.get(row + 1, self.cycle + 1) <= self.cycle

    def note(self, lane, kind, detail):
        self.events.append(Event(self.cycle, lane.index, kind, lane.row, detail))

    # Lane steps

    def take_start(self, lane, field):
        """Take a substream start at the head of the lane's fields. Returns False while the lane must wait."""
        if field & 1:
            source = self.lanes[(lane.row - 1) % len(self.lanes)]
            if source.snapshot_row != lane.row - 1 or source.snapshot_ready > self.cycle:
                return False
            lane.busy = SNAPSHOT_CYCLES
            self.row_started(lane, lane.row, self.cycle + SNAPSHOT_CYCLES, True)
            self.events.append(Event(self.cycle + SNAPSHOT_CYCLES, lane.index, "started", lane.row, 1))
        else:
            while lane.cu_queue and cu_word_kind(lane.cu_queue[0]) in (KIND_SLICE, KIND_INIT):
                word = lane.cu_queue.popleft()
                if cu_word_kind(word) == KIND_INIT and ContextInit.from_word(word).last:
                    lane.init_open = True
                    break
            if not lane.init_open:
                return False
            lane.init_open = False
            if not lane.started_in_row:
                self.row_started(lane, lane.row, self.cycle, False)
            self.note(lane, "started", 0)
        lane.started_in_row = True
        return True

    def interlock_allows(self, lane):
        """Whether every other lane has passed the lane's column in an earlier row, or is on a later row."""
        for other in self.lanes:
            distance = lane.row - other.row
            if other is not lane and distance > 0 and (distance >= len(self.lanes) or other.ctu <= lane.ctu):
                return False
        return True

    def take_marker(self, lane):
        if lane.markers_in_ctu == 0:
            # Count the check only from the cycle after it first holds, as the registered interlock does
            if not self.interlock_allows(lane):
                lane.interlock_clear = False
                return False
            if not lane.interlock_clear:
                lane.interlock_clear = True
                return False
        queue = lane.cu_queue
        while queue and cu_word_kind(queue[0]) == KIND_SLICE:
            queue.popleft()
        if not queue or cu_word_kind(queue[0]) != KIND_CU:
            return False
        needed = (CuPacket.from_word(queue[0]).mvd_count() + 2) // 3
        if len(queue) < 1 + needed:
            return False
        for _ in range(1 + needed):
            queue.popleft()
        lane.markers_in_ctu += 1
        lane.interlock_clear = False
        lane.busy = lane.marker_cycles.popleft()
        return True

    def copy_snapshot(self, lane):
        """Copy the lane's contexts into its snapshot once the row that it holds is released."""
        held = lane.snapshot_row
        if held is not None and not self.released(held):
            if not lane.waiting:
                self.events.append(Event(self.cycle, lane.index, "copy_wait", lane.copy_pending, held))
                lane.waiting = True
            return False
        lane.waiting = False
        self.events.append(Event(self.cycle, lane.index, "copy", lane.copy_pending, held))
        lane.snapshot_row = lane.copy_pending
        lane.snapshot_ready = self.cycle + SNAPSHOT_CYCLES
        lane.busy = SNAPSHOT_CYCLES
        lane.copy_pending = None
        return True

    def take_terminate(self, lane, field):
        if field & 2:
            if lane.ctu == 0:
                lane.copy_pending = lane.row
            lane.ctu += 1
            lane.markers_in_ctu = 0
        if field & 4:
            lane.row += len(self.lanes)
            lane.ctu = 0
            lane.started_in_row = False

    def step_lane(self, lane):
        """One cycle of a lane. Returns whether it moved."""
        if lane.busy:
            lane.busy -= 1
            return True
        if lane.copy_pending is not None:
            return self.copy_snapshot(lane)
        moved = False
        while True:
            if not lane.fields:
                if not lane.bin_queue:
                    return moved
                lane.fields.extend(bin_word_fields(lane.bin_queue.popleft()))
                moved = True
            field = lane.fields[0]
            kind = field >> 10
            sub_kind = (field >> 8) & 3
            if kind == FIELD_CONTROL and sub_kind == 0:
                lane.fields.popleft()
                lane.fields_taken += 1
                continue
            queued = len(lane.cu_queue)
            if kind == FIELD_CONTROL and sub_kind == CONTROL_START:
                if not self.take_start(lane, field):
                    if not lane.waiting:
                        self.note(lane, "start_wait", field & 1)
                        lane.waiting = True
                    return moved or len(lane.cu_queue) != queued
                lane.waiting = False
            elif kind == FIELD_CONTROL and sub_kind == CONTROL_MARKER:
                if not self.take_marker(lane):
                    return moved or len(lane.cu_queue) != queued
            elif kind == FIELD_TERMINATE:
                self.take_terminate(lane, field)
            lane.fields.popleft()
            lane.fields_taken += 1
            self.last_bin_cycle = self.cycle
            if lane.copy_pending is not None:
                self.copy_snapshot(lane)
            return True

    # Links

    def run(self):
        lanes = self.lanes
        cu_words = self.case.cu_words
        bin_words = self.bin_words
        self.cu_taken = 0
        self.bin_taken = 0
        self.cu_skid = deque()
        self.bin_skid = deque()
        self.last_bin_cycle = 0
        idle = 0
        while True:
            moved = False

            # skid buffers into lane queues
            cu_skid = self.cu_skid
            if cu_skid and len(lanes[cu_word_lane(cu_skid[0])].cu_queue) < self.cu_depth:
                lane = lanes[cu_word_lane(cu_skid[0])]
                lane.cu_queue.append(cu_skid.popleft())
                self.note(lane, "queued", (lane.cu_queue[-1], lane.fields_taken))
                if self.observer is not None:
                    self.observer(lane.index, lane.cu_queue)
                moved = True
            bin_skid = self.bin_skid
            if bin_skid and len(lanes[bin_word_lane(bin_skid[0])].bin_queue) < self.bin_depth:
                lane = lanes[bin_word_lane(bin_skid[0])]
                lane.bin_queue.append(bin_skid.popleft())
                self.note(lane, "bin_queued", lane.bin_queue[-1])
                moved = True

            # links
            if self.cu_taken < len(cu_words) and len(cu_skid) < self.skid_depth:
                cu_skid.append(cu_words[self.cu_taken])
                self.cu_taken += 1
                moved = True
            if (self.bin_taken < len(bin_words) and self.cu_taken >= bin_words[self.bin_taken][0]
                    and len(bin_skid) < self.skid_depth):
                bin_skid.append(bin_words[self.bin_taken][1])
                self.bin_taken += 1
                moved = True

            # lanes
            for lane in lanes:
                moved = self.step_lane(lane) or moved

            if self.cu_taken == len(cu_words) and self.bin_taken == len(bin_words) and not bin_skid and all(
                    not lane.busy and not lane.bin_queue and not lane.fields and lane.copy_pending is None
                    for lane in lanes):
                return self.last_bin_cycle + 1
            idle = 0 if moved else idle + 1
            if idle > STALL_LIMIT:
                heads = ", ".join(f"lane {lane.index} row {lane.row} CTU {lane.ctu} field "
                                  f"{lane.fields[0] if lane.fields else None}"
                                  + (f" copy of row {lane.copy_pending}" if lane.copy_pending is not None else "")
                                  for lane in lanes)
                raise StreamError(f"{self.case.name}: no progress from cycle {self.cycle - STALL_LIMIT} ({heads}; "
                                  f"{self.cu_taken} CU words and {self.bin_taken} bin words taken)")
            self.cycle += 1

def stream(case, cu_depth=CU_QUEUE_DEPTH, bin_depth=BIN_QUEUE_DEPTH, skid_depth=SKID_DEPTH, observer=None):
    """Cycles of a case through the links and queues, at the specification's depths unless given."""
    return StreamEstimate(case, cu_depth, bin_depth, skid_depth, observer).run()
