"""Sender order rule checks"""

from collections import defaultdict

from .formats import (
    CONTROL_EMPTY, CONTROL_MARKER, CONTROL_START, FIELD_BYPASS, FIELD_CONTEXT, FIELD_CONTROL, FIELD_TERMINATE,
    KIND_CU, KIND_INIT, KIND_MVD, KIND_SLICE, ContextInit, CuPacket, StreamError, bin_word_fields, bin_word_lane,
    cu_word_kind, cu_word_lane, is_empty_field, is_filler)

CTU_UNITS = 32

# Cycles that the need-time estimate charges for a snapshot copy or load
SNAPSHOT_CYCLES = 256
NEED_SLACK = 256
MAX_THROUGHPUT_FILLER = 32

# CU queue entries that the markers of one bin word may use
WORD_ENTRY_LIMIT = 4

KIND_NAMES = {KIND_CU: "CU packet", KIND_MVD: "MVD packet", KIND_SLICE: "slice settings", KIND_INIT: "context init"}


class RuleError(StreamError):
    def __init__(self, rule, message):
        super().__init__(f"rule {rule}: {message}")
        self.rule = rule


class CuLinkLabels:
    """Each CU link word's lane and CTU, and each CU's last word."""

    def __init__(self, lanes, cu_words):
        self.labels = []
        self.cu_last_word = defaultdict(list)
        self.cus_per_ctu = defaultdict(int)
        self.ctus_per_row = defaultdict(int)
        self.init_groups = defaultdict(int)
        row = list(range(lanes))
        column = [0] * lanes
        pending = [[] for _ in range(lanes)]
        settings_seen = [False] * lanes
        mvds_due = [0] * lanes
        in_ctu = [False] * lanes
        grid = [None] * lanes
        current = [None] * lanes

        def fail(position, lane, message):
            raise RuleError(1, f"CU link word {position}, lane {lane}: {message}")

        for position, word in enumerate(cu_words):
            lane = cu_word_lane(word)
            kind = cu_word_kind(word)
            if lane >= lanes:
                fail(position, lane, "no such lane")
            self.labels.append(None)
            if kind == KIND_MVD:
                if not mvds_due[lane]:
                    fail(position, lane, "MVD packet without a CU packet that needs it")
                mvds_due[lane] -= 1
                self.labels[position] = current[lane]
                self.cu_last_word[lane][-1] = position
                continue
            if mvds_due[lane]:
                fail(position, lane, "CU packet is missing MVD packets")
            if kind == KIND_SLICE:
                settings_seen[lane] = True
                pending[lane].append(position)
                continue
            if not settings_seen[lane]:
                fail(position, lane, "no slice settings before the lane's first packet")
            if kind == KIND_INIT:
                pending[lane].append(position)
                if ContextInit.from_word(word).last:
                    self.init_groups[lane] += 1
                continue

            cu = CuPacket.from_word(word)
            if not in_ctu[lane]:
                if not cu.first_cu:
                    fail(position, lane, "CTU does not start with first_cu")
                in_ctu[lane] = True
                grid[lane] = [[False] * CTU_UNITS for _ in range(CTU_UNITS)]
            elif cu.first_cu:
                fail(position, lane, "first_cu within a CTU")
            label = (lane, row[lane], column[lane])
            current[lane] = label
            for waiting in pending[lane]:
                self.labels[waiting] = label
            pending[lane] = []
            self.labels[position] = label
            self.place(grid[lane], cu, lambda message: fail(position, lane, message))
            self.cu_last_word[lane].append(position)
            self.cus_per_ctu[label] += 1
            mvds_due[lane] = (cu.mvd_count() + 2) // 3
            if cu.last_cu:
                in_ctu[lane] = False
                self.ctus_per_row[(lane, row[lane])] += 1
                column[lane] += 1
                if cu.last_ctu:
                    row[lane] += lanes
                    column[lane] = 0
            elif cu.last_ctu:
                fail(position, lane, "last_ctu without last_cu")

        for lane in range(lanes):
            if pending[lane]:
                fail(pending[lane][0], lane, "configuration packets with no CU packet after them")
            if mvds_due[lane] or in_ctu[lane] or column[lane]:
                raise RuleError(1, f"lane {lane}: CU link ends within a CU, CTU or row")

    @staticmethod
    def place(grid, cu, fail):
        x0 = cu.x0
        y0 = cu.y0
        units_x = cu.width // 4
        units_y = cu.height // 4
        if cu.log2_width < 2 or cu.log2_height < 2 or x0 + units_x > CTU_UNITS or y0 + units_y > CTU_UNITS:
            fail(f"CU at ({x0}, {y0}) leaves the CTU")
        if x0 > 0 and not grid[y0][x0 - 1]:
            fail(f"CU at ({x0}, {y0}) comes before its left neighbour")
        if y0 > 0 and not grid[y0 - 1][x0]:
            fail(f"CU at ({x0}, {y0}) comes before its above neighbour")
        for y in range(y0, y0 + units_y):
            for x in range(x0, x0 + units_x):
                if grid[y][x]:
                    fail(f"CU at ({x0}, {y0}) overlaps an earlier CU")
                grid[y][x] = True


class BinLinkLabels:
    """Each bin entry's lane and CTU, and the entries that hold each lane's CU markers."""

    def __init__(self, lanes, bin_entries, cu_labels):
        self.labels = []
        self.marker_entries = defaultdict(list)
        self.markers_per_ctu = defaultdict(int)
        self.ctus_per_row = defaultdict(int)
        self.sync0_starts = defaultdict(int)
        self.points = defaultdict(list)
        row = list(range(lanes))
        ctu = [0] * lanes
        in_substream = [False] * lanes
        started_in_row = [False] * lanes

        def fail(position, lane, message):
            raise RuleError(1, f"bin entry {position}, lane {lane}: {message}")

        for position, (_, word) in enumerate(bin_entries):
            lane = bin_word_lane(word)
            if lane >= lanes:
                fail(position, lane, "no such lane")
            if ctu[lane] and ctu[lane] == cu_labels.ctus_per_row.get((lane, row[lane])):
                label = (lane, row[lane] + lanes, 0)
            else:
                label = (lane, row[lane], ctu[lane])
            self.labels.append(label)
            if is_filler(word):
                if not in_substream[lane]:
                    fail(position, lane, "filler outside a substream")
                continue
            if (word >> 60) & 3:
                fail(position, lane, "bits 61:60 of a bin word are set")

            ctu_ended = False
            row_ended = False
            for index, field in enumerate(bin_word_fields(word)):
                kind = field >> 10
                if ctu_ended and not (kind == FIELD_CONTROL and (field >> 8) & 3 == CONTROL_EMPTY):
                    if not (kind == FIELD_TERMINATE and field & 7 == 5 and not row_ended):
                        fail(position, lane, "a field other than the row_end bin follows ctu_end in its word")
                if kind in (FIELD_CONTEXT, FIELD_BYPASS):
                    if not in_substream[lane]:
                        fail(position, lane, "bin outside a substream")
                elif kind == FIELD_TERMINATE:
                    if not in_substream[lane]:
                        fail(position, lane, "terminate bin outside a substream")
                    if field & 2:
                        ctu_ended = True
                        self.markers_per_ctu.setdefault((lane, row[lane], ctu[lane]), 0)
                        ctu[lane] += 1
                    if field & 1:
                        in_substream[lane] = False
                    if field & 4:
                        if not field & 1:
                            fail(position, lane, "row_end on a terminate bin of 0")
                        row_ended = True
                        self.ctus_per_row[(lane, row[lane])] = ctu[lane]
                        row[lane] += lanes
                        ctu[lane] = 0
                        started_in_row[lane] = False
                else:
                    sub_kind = (field >> 8) & 3
                    if sub_kind == CONTROL_MARKER:
                        if not in_substream[lane]:
                            fail(position, lane, "CU marker outside a substream")
                        self.marker_entries[lane].append(position)
                        self.points[lane].append((position, index, CONTROL_MARKER, 0))
                        self.markers_per_ctu[(lane, row[lane], ctu[lane])] += 1
                    elif sub_kind == CONTROL_START:
                        if in_substream[lane]:
                            fail(position, lane, "substream start within a substream")
                        if field & 1:
                            if started_in_row[lane] or ctu[lane]:
                                fail(position, lane, "sync = 1 within a row")
                            if row[lane] == 0:
                                fail(position, lane, "sync = 1 in row 0")
                        else:
                            self.sync0_starts[lane] += 1
                        self.points[lane].append((position, index, CONTROL_START, field & 1))
                        in_substream[lane] = True
                        started_in_row[lane] = True
                    elif sub_kind != CONTROL_EMPTY:
                        fail(position, lane, f"control field {field:03x}")

        for lane in range(lanes):
            if in_substream[lane] or ctu[lane]:
                raise RuleError(1, f"lane {lane}: bin link ends within a substream or row")


def check_rule1(lanes, cu_labels, bin_labels):
    if dict(cu_labels.ctus_per_row) != dict(bin_labels.ctus_per_row):
        raise RuleError(1, "the two links disagree on the CTUs of a row")
    if dict(cu_labels.cus_per_ctu) != {key: value for key, value in bin_labels.markers_per_ctu.items()}:
        for key in sorted(set(cu_labels.cus_per_ctu) | set(bin_labels.markers_per_ctu)):
            if cu_labels.cus_per_ctu.get(key, 0) != bin_labels.markers_per_ctu.get(key, 0):
                raise RuleError(1, f"lane {key[0]} CTU ({key[1]}, {key[2]}) has "
                                   f"{cu_labels.cus_per_ctu.get(key, 0)} CU packets and "
                                   f"{bin_labels.markers_per_ctu.get(key, 0)} markers")
    for lane in range(lanes):
        if cu_labels.init_groups[lane] != bin_labels.sync0_starts[lane]:
            raise RuleError(1, f"lane {lane} has {cu_labels.init_groups[lane]} context init groups and "
                               f"{bin_labels.sync0_starts[lane]} substream starts with sync = 0")


def check_rule2(link, labels):
    first = {}
    last = {}
    for position, (_, row, column) in enumerate(labels):
        first.setdefault((row, column), position)
        last[(row, column)] = position

    # Compare each CTU with the latest item of the CTUs above it in its column, in every earlier row
    rows_by_column = defaultdict(list)
    for row, column in first:
        rows_by_column[column].append(row)
    for column, rows in rows_by_column.items():
        latest = None
        for row in sorted(rows):
            position = first[(row, column)]
            if latest is not None and last[latest] > position:
                raise RuleError(2, f"{link} link: item {position} of CTU ({row}, {column}) comes before item "
                                   f"{last[latest]} of CTU ({latest[0]}, {column})")
            if latest is None or last[(row, column)] > last[latest]:
                latest = (row, column)


def use_points(lanes, cu_words, bin_labels):
    """The bin link point at which each CU link word leaves its lane's CU queue, as (entry, field, sub-kind).

    A substream start with sync = 0 takes the configuration packets up to the context init packet with last set,
    and a CU marker takes the slice settings ahead of its CU packet, the packet and its MVD packets.
    """
    positions = defaultdict(list)
    for position, word in enumerate(cu_words):
        positions[cu_word_lane(word)].append(position)
    uses = [None] * len(cu_words)
    for lane in range(lanes):
        words = positions[lane]
        head = 0

        def head_kind():
            return cu_word_kind(cu_words[words[head]]) if head < len(words) else None

        for entry, index, sub_kind, sync in bin_labels.points[lane]:
            point = (entry, index, sub_kind)
            if sub_kind == CONTROL_START:
                if sync:
                    continue
                while True:
                    if head_kind() not in (KIND_SLICE, KIND_INIT):
                        raise RuleError(1, f"bin entry {entry}, lane {lane}: substream start with sync = 0 finds no "
                                           f"context init packet with last set")
                    uses[words[head]] = point
                    head += 1
                    word = cu_words[words[head - 1]]
                    if cu_word_kind(word) == KIND_INIT and ContextInit.from_word(word).last:
                        break
                continue

            while head_kind() == KIND_SLICE:
                uses[words[head]] = point
                head += 1
            if head_kind() != KIND_CU:
                found = KIND_NAMES.get(head_kind(), "no packet")
                raise RuleError(1, f"bin entry {entry}, lane {lane}: CU marker finds {found} ahead of its CU packet")
            uses[words[head]] = point
            head += 1
            while head_kind() == KIND_MVD:
                uses[words[head]] = point
                head += 1
        if head < len(words):
            raise RuleError(1, f"CU link word {words[head]}, lane {lane}: "
                               f"{KIND_NAMES[head_kind()]} is used at no marker or substream start")
    return uses


def cu_use_points(lanes, cu_words, bin_entries):
    cu_labels = CuLinkLabels(lanes, cu_words)
    return use_points(lanes, cu_words, BinLinkLabels(lanes, bin_entries, cu_labels))


def describe(cu_words, position):
    word = cu_words[position]
    return f"word {position} (lane {cu_word_lane(word)} {KIND_NAMES[cu_word_kind(word)]})"


def check_rule3(cu_words, bin_entries, cu_labels, bin_labels, uses):
    cu_count = len(cu_words)

    # Check the waits that the sender keeps
    previous = 0
    for position, (dep, _) in enumerate(bin_entries):
        if dep < previous:
            raise RuleError(3, f"bin entry {position}: dep {dep} is below the previous entry's {previous}")
        if dep > cu_count:
            raise RuleError(3, f"bin entry {position}: dep {dep} exceeds the {cu_count} CU link words")
        previous = dep
    for lane, entries in bin_labels.marker_entries.items():
        for ordinal, position in enumerate(entries):
            needed = cu_labels.cu_last_word[lane][ordinal] + 1
            if bin_entries[position][0] < needed:
                raise RuleError(3, f"bin entry {position} holds lane {lane}'s marker of CU {ordinal} with dep "
                                   f"{bin_entries[position][0]}, but the CU's words end at word {needed - 1}")

    # Check that every start with sync = 0 stands alone
    for lane, points in bin_labels.points.items():
        for entry, index, sub_kind, sync in points:
            if sub_kind != CONTROL_START or sync:
                continue
            fields = bin_word_fields(bin_entries[entry][1])
            if any(not is_empty_field(field) for other, field in enumerate(fields) if other != index):
                raise RuleError(3, f"bin entry {entry}: lane {lane}'s substream start with sync = 0 shares its "
                                   f"word with other fields")

    # Check the CU link against the order of use on the bin link
    latest = None
    for position, use in enumerate(uses):
        if latest is not None and use[:2] < uses[latest][:2]:
            raise RuleError(3, f"CU link {describe(cu_words, position)} is used at bin entry {use[0]}, but stands "
                               f"behind {describe(cu_words, latest)}, which is used later at bin entry "
                               f"{uses[latest][0]}")
        if latest is None or use[:2] > uses[latest][:2]:
            latest = position

    # Count the CU queue entries that the markers of each word use
    entries = defaultdict(int)
    for use in uses:
        if use[2] == CONTROL_MARKER:
            entries[use[0]] += 1
    for entry in sorted(entries):
        if entries[entry] > WORD_ENTRY_LIMIT:
            raise RuleError(3, f"bin entry {entry}: its markers use {entries[entry]} CU queue entries, more than "
                               f"{WORD_ENTRY_LIMIT}")


def entry_cycles(word, marker_cycles):
    """Estimated coding cycles of one bin entry, popping the markers' motion costs."""
    if is_filler(word):
        return 5 * ((word >> 32) & 0xFFFF)
    cycles = 0
    for field in bin_word_fields(word):
        kind = field >> 10
        if kind != FIELD_CONTROL:
            cycles += 1
        elif (field >> 8) & 3 == CONTROL_MARKER:
            cycles += 1 + marker_cycles.pop(0)
    return cycles


def need_times(lanes, cu_words, bin_entries, cu_labels, bin_labels, marker_cycles):
    """Estimated cycle at which each lane takes each item, with unstalled lanes and the CTU interlock."""
    per_ctu = defaultdict(list)
    for position, label in enumerate(bin_labels.labels):
        per_ctu[label].append(position)
    costs = {lane: list(cycles) for lane, cycles in marker_cycles.items()}
    bin_need = [0] * len(bin_entries)
    ctu_start = {}
    finish = {}
    row_end = {}
    lane_time = [0] * lanes
    for label in sorted(per_ctu, key=lambda item: (item[1], item[2])):
        lane, row, column = label

        # Wait for every earlier row of the other lanes to pass this column, or to end where it is narrower
        start = lane_time[lane]
        for earlier in range(row - lanes + 1, row):
            start = max(start, finish.get((earlier, column), row_end.get(earlier, 0)))
        if column == 0 and (row - 1, 0) in finish:
            start = max(start, finish[(row - 1, 0)] + SNAPSHOT_CYCLES)
        time = start
        ctu_start[(row, column)] = start
        for position in per_ctu[label]:
            bin_need[position] = time
            time += entry_cycles(bin_entries[position][1], costs[lane])
        if column == 0:
            time += SNAPSHOT_CYCLES
        finish[(row, column)] = time
        row_end[row] = time
        lane_time[lane] = time

    cu_need = [0] * len(cu_words)
    ordinal = defaultdict(int)
    for position, word in enumerate(cu_words):
        lane, row, column = cu_labels.labels[position]
        kind = cu_word_kind(word)
        if kind == KIND_CU:
            cu_need[position] = bin_need[bin_labels.marker_entries[lane][ordinal[lane]]]
            ordinal[lane] += 1
        elif kind == KIND_MVD:
            cu_need[position] = bin_need[bin_labels.marker_entries[lane][ordinal[lane] - 1]]
        else:
            cu_need[position] = ctu_start[(row, column)]
    return cu_need, bin_need


def check_rule4(link, needs):
    latest = None
    for position, need in enumerate(needs):
        if latest is not None and need < latest - NEED_SLACK:
            raise RuleError(4, f"{link} link: item {position} is needed at cycle {need}, {latest - need} cycles "
                               f"before an item sent ahead of it")
        latest = need if latest is None else max(latest, need)


def check_filler_size(bin_entries):
    for position, (_, word) in enumerate(bin_entries):
        if is_filler(word) and (word >> 32) & 0xFFFF > MAX_THROUGHPUT_FILLER:
            raise RuleError(4, f"bin entry {position}: filler of {(word >> 32) & 0xFFFF} words in a throughput case")


def check_case(lanes, cu_words, bin_entries, marker_cycles=None, throughput=False):
    """Check rules 1 to 3, and rule 4 for a throughput case. Returns the labels."""
    cu_labels = CuLinkLabels(lanes, cu_words)
    bin_labels = BinLinkLabels(lanes, bin_entries, cu_labels)
    check_rule1(lanes, cu_labels, bin_labels)
    uses = use_points(lanes, cu_words, bin_labels)
    check_rule2("CU", cu_labels.labels)
    check_rule2("bin", bin_labels.labels)
    check_rule3(cu_words, bin_entries, cu_labels, bin_labels, uses)
    if throughput:
        cu_need, bin_need = need_times(lanes, cu_words, bin_entries, cu_labels, bin_labels, marker_cycles)
        check_filler_size(bin_entries)
        check_rule4("CU", cu_need)
        check_rule4("bin", bin_need)
    return cu_labels, bin_labels
