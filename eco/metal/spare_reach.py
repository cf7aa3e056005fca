#!/usr/bin/env python3
"""Spare cells within reach of each lane's motion logic"""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

# The cells that flow/spare_cells.tcl covers with a lane's dense tiles
LANE_CELL = re.compile(r"^gen_lanes\[(\d+)\]\.u_lane\.u_(?:binarizer|config)\.")
SPARE = re.compile(r"^spare_(core|lane\d+)_(\d+)_([a-z]+\d*)$")
PLACEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class ReachError(Exception):
    pass


def read_components(path):
    """Master and placement of every placed component, in um."""
    try:
        text = Path(path).read_text(encoding="utf-8")
    except OSError as error:
        raise ReachError(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise ReachError(f"{path} has no UNITS or COMPONENTS section")
    scale = int(units.group(1))
    components = {}
    for number, line in enumerate(section.group(1).splitlines(), 1):
        if not line.strip().startswith("-"):
            continue
        match = PLACEMENT.match(line)
        if not match:
            raise ReachError(f"{path}: component line {number} is not placed on its own line: {line.strip()[:60]}")
        name, master, x, y = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
    return components


def middle_box(points, span):
    """The box of the middle span of the points in x and in y, as flow/spare_cells.tcl cuts it."""
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    cut = int(len(xs) * (1 - span) / 2)
    last = len(xs) - 1 - cut
    return xs[cut], ys[cut], xs[last], ys[last]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="a placed or routed DEF with spare cells")
    parser.add_argument("--reach-um", type=float, default=20.0,
                        help="the largest Manhattan distance from a lane's register to a spare group it can use")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--least-groups", type=int, default=0,
                        help="fail a lane with fewer spare groups within reach of its registers")
    args = parser.parse_args()

    try:
        components = read_components(args.def_path)

        # Gather each lane's motion registers and each spare group's cells
        registers = defaultdict(list)
        groups = defaultdict(list)
        for name, (master, x, y) in components.items():
            lane = LANE_CELL.match(name)
            if lane:
                registers[int(lane.group(1))].append((x, y))
            spare = SPARE.match(name)
            if spare and spare.group(3) != "tie":
                groups[(spare.group(1), int(spare.group(2)))].append((master, x, y))
        missing = [lane for lane in range(args.lanes) if not registers[lane]]
        if missing:
            raise ReachError(f"no motion binarizer or configuration cells of lane {missing[0]} in {args.def_path}")
        if not groups:
            raise ReachError(f"no spare cells in {args.def_path}")
    except ReachError as error:
        print(f"spare reach: FAIL cannot run: {error}")
        return 1

    # Place each group at the mean of its cells
    centres = {}
    for key, cells in groups.items():
        centres[key] = (statistics.fmean(x for _, x, _ in cells), statistics.fmean(y for _, _, y in cells))
    spares = sum(len(cells) for cells in groups.values())
    print(f"spare reach: {args.def_path}")
    print(f"spare reach: {spares} spares in {len(groups)} groups, reach {args.reach_um:g} um from a lane's motion cells")

    # Count the groups within reach of any of a lane's registers, and of each register alone
    failures = []
    for lane in range(args.lanes):
        points = registers[lane]
        x0, y0, x1, y1 = middle_box(points, 0.8)
        dense = sum(1 for region, _ in groups if region == f"lane{lane}")
        near = {key: 0 for key in groups}
        per_register = []
        for x, y in points:
            count = 0
            for key, (gx, gy) in centres.items():
                if abs(gx - x) + abs(gy - y) <= args.reach_um:
                    near[key] += 1
                    count += 1
            per_register.append(count)
        reached = [key for key, count in near.items() if count]
        regions = Counter(region for region, _ in reached)
        kinds = Counter(master for key in reached for master, _, _ in groups[key])
        print(f"spare reach: lane {lane}: {len(points)} cells, middle 80% in ({x0:.1f} {y0:.1f}) ({x1:.1f} {y1:.1f}) um, "
              f"dense groups of its own {dense}")
        print(f"spare reach: lane {lane}: groups within reach {len(reached)}"
              + "".join(f", {region} {number}" for region, number in sorted(regions.items())))
        print(f"spare reach: lane {lane}: spares within reach "
              + (", ".join(f"{master} {number}" for master, number in sorted(kinds.items())) or "none"))
        print(f"spare reach: lane {lane}: groups within reach of one of its cells: least {min(per_register)}, "
              f"median {statistics.median(per_register):g}, most {max(per_register)}")
        if len(reached) < args.least_groups:
            failures.append(f"lane {lane} has {len(reached)} spare groups within {args.reach_um:g} um of its cells, "
                            f"fewer than {args.least_groups}")

    for failure in failures:
        print(f"spare reach: FAIL {failure}")
    print("spare reach: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
