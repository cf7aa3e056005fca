"""Streaming cycle estimate"""

from collections import deque

from .formats import (
    CONTROL_MARKER, CONTROL_START, FIELD_CONTROL, FIELD_TERMINATE, KIND_CU, KIND_INIT, KIND_MVD, KIND_SLICE,
    ContextInit, CuPacket, StreamError, bin_word_fields, bin_word_lane, cu_word_kind, cu_word_lane, expand_filler,
    is_filler)

SKID_DEPTH = 2
CU_QUEUE_DEPTH = 4
BIN_QUEUE_DEPTH = 128
SNAPSHOT_CYCLES = 256
STALL_LIMIT = 20000


class LaneState:
    def __init__(self, index, marker_cycles):
        self.index = index
        self.cu_queue = deque()
        self.bin_queue = deque()
        self.fields = deque()
        self.marker_cycles = deque(marker_cycles)
        self.row = index
        self.ctu = 0
        self.busy = 0
        self.markers_in_ctu = 0
        self.init_open = False


def stream(case, cu_depth=CU_QUEUE_DEPTH, bin_depth=BIN_QUEUE_DEPTH, skid_depth=SKID_DEPTH, observer=None):
    """Cycles from the first word offered to the last bin coded, with one bin group a cycle in each lane.

    Both links offer one word a cycle in file order, a bin entry only once dep CU words are taken. A word is taken
    into the link's skid buffer when that has room, and leaves it for its lane's queue when the queue has room. A
    lane waits at a CU marker for the CU's packets, at a substream start for its init packets or the snapshot, and
    before the first CU of CTU (r, c) for the end of CTU (r - 1, c), or of row r - 1 where that row is narrower.
    StreamError is raised when nothing moves for STALL_LIMIT cycles. observer, when given, is called with the lane
    and its CU queue each time a CU link word enters the queue.
    """
    block = case.block if case.block is not None else case.run()
    lanes = [LaneState(lane.index, lane.marker_cycles) for lane in block.lane_models]
    rows = {record.row for record in block.ctus}
    bin_words = []
    for dep, word in case.bin_entries:
        for expanded in (expand_filler(word) if is_filler(word) else [word]):
            bin_words.append((dep, expanded))
    cu_taken = 0
    bin_taken = 0
    cu_skid = deque()
    bin_skid = deque()
    finished = set()
    rows_ended = set()
    snapshot_ready = {}
    cycle = 0
    idle = 0
    last_bin_cycle = 0

    def mvds_needed(word):
        return (CuPacket.from_word(word).mvd_count() + 2) // 3

    while True:
        moved = False

        # skid buffers into lane queues
        if cu_skid and len(lanes[cu_word_lane(cu_skid[0])].cu_queue) < cu_depth:
            lane = lanes[cu_word_lane(cu_skid[0])]
            lane.cu_queue.append(cu_skid.popleft())
            if observer is not None:
                observer(lane.index, lane.cu_queue)
            moved = True
        if bin_skid and len(lanes[bin_word_lane(bin_skid[0])].bin_queue) < bin_depth:
            lanes[bin_word_lane(bin_skid[0])].bin_queue.append(bin_skid.popleft())
            moved = True

        # links
        if cu_taken < len(case.cu_words) and len(cu_skid) < skid_depth:
            cu_skid.append(case.cu_words[cu_taken])
            cu_taken += 1
            moved = True
        if bin_taken < len(bin_words) and cu_taken >= bin_words[bin_taken][0] and len(bin_skid) < skid_depth:
            bin_skid.append(bin_words[bin_taken][1])
            bin_taken += 1
            moved = True

        # lanes
        for lane in lanes:
            if lane.busy:
                lane.busy -= 1
                moved = True
                continue
            while True:
                if not lane.fields:
                    if not lane.bin_queue:
                        break
                    lane.fields.extend(bin_word_fields(lane.bin_queue.popleft()))
                    moved = True
                field = lane.fields[0]
                kind = field >> 10
                sub_kind = (field >> 8) & 3
                if kind == FIELD_CONTROL and sub_kind == 0:
                    lane.fields.popleft()
                    continue
                if kind == FIELD_CONTROL and sub_kind == CONTROL_START:
                    if field & 1:
                        if snapshot_ready.get(lane.row - 1, cycle + 1) > cycle:
                            break
                        lane.busy = SNAPSHOT_CYCLES
                    else:
                        while lane.cu_queue and cu_word_kind(lane.cu_queue[0]) in (KIND_SLICE, KIND_INIT):
                            word = lane.cu_queue.popleft()
                            moved = True
                            if cu_word_kind(word) == KIND_INIT and ContextInit.from_word(word).last:
                                lane.init_open = True
                                break
                        if not lane.init_open:
                            break
                        lane.init_open = False
                elif kind == FIELD_CONTROL and sub_kind == CONTROL_MARKER:
                    if (lane.markers_in_ctu == 0 and lane.row - 1 in rows and lane.row - 1 not in rows_ended
                            and (lane.row - 1, lane.ctu) not in finished):
                        break
                    queue = lane.cu_queue
                    while queue and cu_word_kind(queue[0]) == KIND_SLICE:
                        queue.popleft()
                        moved = True
                    if not queue or cu_word_kind(queue[0]) != KIND_CU:
                        break
                    needed = mvds_needed(queue[0])
                    if len(queue) < 1 + needed:
                        break
                    for _ in range(1 + needed):
                        queue.popleft()
                    lane.markers_in_ctu += 1
                    lane.busy = lane.marker_cycles.popleft()
                elif kind == FIELD_TERMINATE:
                    if field & 2:
                        finished.add((lane.row, lane.ctu))
                        if lane.ctu == 0:
                            snapshot_ready[lane.row] = cycle + SNAPSHOT_CYCLES
                            lane.busy = SNAPSHOT_CYCLES
                        lane.ctu += 1
                        lane.markers_in_ctu = 0
                    if field & 4:
                        rows_ended.add(lane.row)
                        lane.row += len(lanes)
                        lane.ctu = 0
                lane.fields.popleft()
                last_bin_cycle = cycle
                moved = True
                break

        if cu_taken == len(case.cu_words) and bin_taken == len(bin_words) and not bin_skid and all(
                not lane.busy and not lane.bin_queue and not lane.fields for lane in lanes):
            return last_bin_cycle + 1
        idle = 0 if moved else idle + 1
        if idle > STALL_LIMIT:
            heads = ", ".join(f"lane {lane.index} row {lane.row} CTU {lane.ctu} field "
                              f"{lane.fields[0] if lane.fields else None}" for lane in lanes)
            raise StreamError(f"{case.name}: no progress from cycle {cycle - STALL_LIMIT} ({heads}; "
                              f"{cu_taken} CU words and {bin_taken} bin words taken)")
        cycle += 1
