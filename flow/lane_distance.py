#!/usr/bin/env python3
"""Distance from the link input stage to each lane's registers in a placed DEF."""

import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"lane_distance: no COMPONENTS in {args.def_path}")
    points = defaultdict(list)
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section.group(1), re.M):
        name = name.replace("\\", "")
        lane = re.match(r"gen_lanes\[(\d+)\]\.", name)
        if lane:
            points[f"lane {lane.group(1)}"].append((int(x) / units, int(y) / units))
        elif name.startswith("u_link_input."):
            points["link input"].append((int(x) / units, int(y) / units))
    if "link input" not in points or len(points) < 2:
        sys.exit("lane_distance: no link input stage or no lane cells named in the DEF")

    def centre(group):
        xs, ys = zip(*points[group])
        return sum(xs) / len(xs), sum(ys) / len(ys)

    link = centre("link input")
    print(f"lane_distance: link input stage centre ({link[0]:.1f}, {link[1]:.1f}) um, {len(points['link input'])} cells")
    farthest = 0.0
    for group in sorted(points):
        if group == "link input":
            continue
        x, y = centre(group)
        distance = abs(x - link[0]) + abs(y - link[1])
        farthest = max(farthest, distance)
        print(f"lane_distance: {group} centre ({x:.1f}, {y:.1f}) um, {distance:.1f} um from the link stage")
    print(f"lane_distance: farthest lane {farthest:.1f} um")


if __name__ == "__main__":
    main()
