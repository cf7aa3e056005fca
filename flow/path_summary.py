#!/usr/bin/env python3
"""Worst setup paths of each clock, with their logic depth."""

import argparse
import re
import sys
from pathlib import Path

CELL_ARC = re.compile(r"^\s*[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)")
ARC = re.compile(r"\s[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


def read_paths(path):
    paths = []
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "end": None, "cells": [], "slack": None, "macros": 0}
            paths.append(current)
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        else:
            match = ARC.search(line)
            if match and "/" in match.group(1):
                cell = match.group(2)
                pin = match.group(1)
                # an output pin closes a cell arc; input pins are listed too
                if cell.startswith("fake"):
                    current["macros"] += 1
                current["cells"].append((pin, cell))
            slack = re.match(r"\s*([-\d.]+)\s+slack", line)
            if slack:
                current["slack"] = float(slack.group(1))
    return paths


def read_ends(path):
    slacks = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and ("VIOLATED" in line or "MET" in line):
            try:
                slacks.append(float(fields[-2]))
            except ValueError:
                continue
    return slacks


def depth(cells):
    # count cell outputs, which each pair of input and output pins of a cell ends
    outputs = 0
    previous = None
    for pin, cell in cells:
        inst = pin.rsplit("/", 1)[0]
        if inst == previous:
            outputs += 1
        previous = inst
    return outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="paths_CLOCK.rpt files; ends_CLOCK.rpt beside them")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    for report in args.reports:
        clock = Path(report).stem.replace("paths_", "")
        ends = Path(report).with_name(f"ends_{clock}.rpt")
        if not Path(report).is_file() or not ends.is_file():
            sys.exit(f"timing: {report} or {ends} is missing")
        slacks = read_ends(ends)
        if not slacks:
            sys.exit(f"timing: no endpoints read from {ends}")
        failing = [slack for slack in slacks if slack < 0]
        print(f"{clock}: WNS {min(slacks):.1f} ps, TNS {sum(failing):.1f} ps, "
              f"{len(failing)} of {len(slacks)} endpoints failing")
        print(f"  {'slack':>7} {'depth':>5}  start -> end")
        for path in read_paths(report)[:args.count]:
            print(f"  {path['slack']:7.1f} {depth(path['cells']):5d}  {path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
