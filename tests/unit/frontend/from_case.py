#!/usr/bin/env python3
"""Front-end unit stimulus from a committed case"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model.case import Case  # noqa: E402
from model.engine import Context  # noqa: E402
from model.formats import (  # noqa: E402
    CONTROL_MARKER, CONTROL_START, FIELD_CONTROL, KIND_INIT, KIND_SLICE, ContextInit, SliceSettings,
    bin_word_fields, bin_word_lane, cu_word_kind, cu_word_lane)
from model.lane import expand_bin_entries  # noqa: E402
from model.motion import MotionBinarizer, cu_flags, group_bins  # noqa: E402

CTU_UNITS = 32


def motion_groups(record):
    """The bin groups of one CU as the model codes them, from the neighbour flags that the model found."""
    bins = MotionBinarizer(record.settings).cu_bins(record.cu, record.vectors, record.left, record.above)
    groups = []
    for kind, item in group_bins(bins):
        if kind == "c":
            groups.append((item.context << 1) | item.value)
        else:
            value = 0
            for position, bin_value in enumerate(item):
                value |= bin_value << (3 - position)
            groups.append((1 << 10) | ((len(item) - 1) << 8) | value)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case")
    parser.add_argument("lane", type=int)
    parser.add_argument("directory")
    options = parser.parse_args()

    case = Case.read(options.case)
    block = case.run()
    lane = options.lane
    cu_words = [word for word in case.cu_words if cu_word_lane(word) == lane]
    bin_words = [word for word in expand_bin_entries(case.bin_entries) if bin_word_lane(word) == lane]

    # Replace each marker by the groups of its CU, in the model's order of CUs
    records = iter(record for record in block.cus if record.lane == lane)
    groups = []
    for word in bin_words:
        for field in bin_word_fields(word):
            kind = field >> 10
            sub_kind = (field >> 8) & 3
            if kind != FIELD_CONTROL:
                groups.append(field)
            elif sub_kind == CONTROL_MARKER:
                groups.extend(motion_groups(next(records)))
            elif sub_kind == CONTROL_START:
                groups.append((3 << 10) | (field & 1))
    if next(records, None) is not None:
        raise SystemExit(f"from_case: lane {lane} has CU packets without markers")

    # Turn init entries into states with the QP of the settings before them
    inits = []
    qp = None
    for word in cu_words:
        if cu_word_kind(word) == KIND_SLICE:
            qp = SliceSettings.from_word(word).slice_qp
        elif cu_word_kind(word) == KIND_INIT:
            packet = ContextInit.from_word(word)
            for offset, entry in enumerate(packet.entries):
                context = Context.from_entry(entry, qp)
                state = context.p0 | (context.p1 << 10) | (context.shift_idx << 24)
                last = int(packet.last and offset == len(packet.entries) - 1)
                inits.append((last << 41) | ((packet.first + offset) << 32) | state)

    # Take the above flags of every CTU's bottom row from the model's CUs
    grids = {}
    for record in block.cus:
        grid = grids.setdefault((record.row, record.column), [[None] * CTU_UNITS for _ in range(CTU_UNITS)])
        flags = cu_flags(record.cu)
        for y in range(record.cu.y0, record.cu.y0 + record.cu.height // 4):
            for x in range(record.cu.x0, record.cu.x0 + record.cu.width // 4):
                grid[y][x] = flags
    rows = max(row for row, _ in grids) + 1
    columns = max(column for _, column in grids) + 1
    above = []
    for row in range(rows):
        for column in range(columns):
            bottom = grids.get((row, column), [[None] * CTU_UNITS] * CTU_UNITS)[CTU_UNITS - 1]
            for word in range(8):
                value = 0
                for offset in range(4):
                    flags = bottom[4 * word + offset]
                    if flags is not None:
                        value |= (flags.skip | (flags.intra << 1) | (flags.affine << 2)) << (8 * offset)
                above.append(value)

    os.makedirs(options.directory, exist_ok=True)

    def dump(name, values, digits):
        with open(os.path.join(options.directory, name), "w") as handle:
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    dump("cu.hex", cu_words, 32)
    dump("bin.hex", bin_words, 16)
    dump("groups.hex", groups, 3)
    dump("init.hex", inits, 11)
    dump("above.hex", above, 8)
    dump("meta.hex", [len(cu_words), len(bin_words), len(groups), len(inits), rows, columns, case.lanes, lane], 8)
    print(f"from_case: {options.case} lane {lane}: {len(cu_words)} CU-link words, {len(bin_words)} bin words, "
          f"{len(groups)} groups, {len(inits)} init writes")


if __name__ == "__main__":
    main()
