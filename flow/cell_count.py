#!/usr/bin/env python3
"""Cell count and area of a gate netlist."""

import argparse
import gzip
import re
import sys
from collections import Counter


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_instances(path, known):
    masters = Counter()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", line)
            if match and match.group(1) in known:
                masters[match.group(1)] += 1
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files, cells and macros")
    args = parser.parse_args()

    areas = read_areas(args.lib)
    if not areas:
        sys.exit("cell_count: no cells in the Liberty files")
    masters = read_instances(args.netlist, areas)
    if not masters:
        sys.exit(f"cell_count: no library cells in {args.netlist}")

    macro_names = {name for name in masters if name.startswith("fake")}
    cells = {name: count for name, count in masters.items() if name not in macro_names}
    total = sum(cells.values())
    area = sum(areas[name] * count for name, count in cells.items())
    macro_area = sum(areas[name] * count for name, count in masters.items() if name in macro_names)
    flavours = Counter()
    for name, count in cells.items():
        flavours[name.rsplit("_", 1)[-1]] += count
    registers = sum(count for name, count in cells.items() if re.match(r"(S?DF|DFF|ICG|DH|DL)", name))

    print(f"cells {total}")
    print(f"cell_area_um2 {area:.3f}")
    print(f"registers {registers}")
    print(f"macros {sum(masters[name] for name in macro_names)}")
    print(f"macro_area_um2 {macro_area:.3f}")
    for flavour in sorted(flavours):
        print(f"cells_{flavour} {flavours[flavour]} {100.0 * flavours[flavour] / total:.1f}%")


if __name__ == "__main__":
    main()
