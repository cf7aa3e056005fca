#!/usr/bin/env python3
"""Macro placement check of the kit-update ECO"""

import argparse
import sys
from pathlib import Path


class ParseError(Exception):
    pass


def block_masters(paths):
    """Masters whose LEF class is BLOCK."""
    blocks = set()
    for path in paths:
        macro = None
        for line in path.read_text(encoding="utf-8").splitlines():
            words = line.replace(";", " ; ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return blocks


def placed_components(path):
    """{instance: (master, status, x, y, orientation)} of the COMPONENTS section, in microns."""
    components = {}
    units = None
    declared = None
    inside = False
    pending = ""
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
                continue
            if not inside:
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                inside = False
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            entry = pending.split()
            pending = ""
            if entry[0] != "-" or len(entry) < 4:
                raise ParseError(f"{path}:{number}: cannot read component {' '.join(entry[:4])}")
            name, master = entry[1], entry[2]
            place = None
            for index, word in enumerate(entry):
                if word in ("PLACED", "FIXED", "COVER") and entry[index - 1] == "+":
                    if entry[index + 1] != "(" or entry[index + 4] != ")":
                        raise ParseError(f"{path}:{number}: cannot read the place of {name}")
                    place = (word, int(entry[index + 2]), int(entry[index + 3]), entry[index + 5])
            if place is None:
                place = ("UNPLACED", None, None, None)
            if name in components:
                raise ParseError(f"{path}:{number}: component {name} listed twice")
            components[name] = (master,) + place
    if units is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    if declared is None or inside:
        raise ParseError(f"{path}: no complete COMPONENTS section")
    if len(components) != declared:
        raise ParseError(f"{path}: COMPONENTS declares {declared} and lists {len(components)}")
    result = {}
    for name, (master, status, x, y, orientation) in components.items():
        if x is not None:
            x, y = x / units, y / units
        result[name] = (master, status, x, y, orientation)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", type=Path, required=True, help="DEF of the signed-off layout")
    parser.add_argument("--eco", type=Path, required=True, help="DEF after the ECO")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    args = parser.parse_args()

    blocks = block_masters(args.lef)
    print(f"check_macros: {len(blocks)} block masters in {len(args.lef)} LEF files", flush=True)
    print(f"check_macros: reading {args.start} and {args.eco}", flush=True)
    start = {name: place for name, place in placed_components(args.start).items() if place[0] in blocks}
    eco = {name: place for name, place in placed_components(args.eco).items() if place[0] in blocks}
    print(f"check_macros: {len(start)} macros at the start, {len(eco)} after the ECO", flush=True)
    if not start:
        print("check_macros: FAIL the start layout holds no macro, so there is nothing to compare", flush=True)
        return 1

    failures = 0
    for name in sorted(set(start) | set(eco)):
        if name not in eco:
            print(f"check_macros: FAIL {name} ({start[name][0]}) is missing after the ECO", flush=True)
        elif name not in start:
            print(f"check_macros: FAIL {name} ({eco[name][0]}) is new after the ECO", flush=True)
        else:
            master, status, x, y, orientation = start[name]
            after = eco[name]
            problems = []
            if status == "UNPLACED":
                problems.append("is unplaced at the start")
            if after[0] != master:
                problems.append(f"is {after[0]} after the ECO and was {master}")
            if (after[2], after[3]) != (x, y):
                problems.append(f"moved from ({x}, {y}) to ({after[2]}, {after[3]})")
            if after[4] != orientation:
                problems.append(f"turned from {orientation} to {after[4]}")
            if not problems:
                if after[1] != status:
                    print(f"check_macros: note {name} is {after[1]} after the ECO and was {status}", flush=True)
                continue
            print(f"check_macros: FAIL {name} {', '.join(problems)}", flush=True)
        failures += 1

    if failures:
        print(f"check_macros: FAIL {failures} of {len(set(start) | set(eco))} macros", flush=True)
        return 1
    print(f"check_macros: pass, all {len(start)} macros in place with their orientation", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ParseError, OSError, ValueError, IndexError) as error:
        print(f"check_macros: ERROR {error}", flush=True)
        sys.exit(2)
