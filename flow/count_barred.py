#!/usr/bin/env python3
"""Barred masters in each saved stage"""

import argparse
import fnmatch
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_banned_cells import RULES, ParseError, def_masters, read_banned  # noqa: E402


def read_census(path):
    """Stage name and instances by master from a census of the layout tool."""
    lines = path.read_text(encoding="utf-8").splitlines()
    if not lines or not lines[0].startswith("# stage "):
        raise ParseError(f"{path}: no stage line")
    words = lines[0].split()
    if len(words) != 5 or words[3] != "instances" or not words[4].isdigit():
        raise ParseError(f"{path}:1: cannot read {lines[0]!r}")
    stage = words[2]
    counts = Counter()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            raise ParseError(f"{path}:{number}: expected MASTER COUNT, found {line!r}")
        counts[fields[0]] += int(fields[1])
    if sum(counts.values()) != int(words[4]):
        raise ParseError(f"{path}: {words[4]} instances declared and {sum(counts.values())} counted")
    return stage, counts


def read_stage(path):
    if not path.is_file():
        raise ParseError(f"{path}: no such file")
    if path.suffix == ".def":
        return path.stem, def_masters(path)
    return read_census(path)


def matching(counts, pattern):
    return {master: count for master, count in counts.items() if fnmatch.fnmatchcase(master, pattern)}


def listing(found, shown=12):
    ordered = sorted(found.items(), key=lambda item: (-item[1], item[0]))
    text = ", ".join(f"{master} {count}" for master, count in ordered[:shown])
    return text + (f" and {len(ordered) - shown} more masters" if len(ordered) > shown else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banned", type=Path, required=True, help="the kit update's masters, one rule each")
    parser.add_argument("--dont-use", required=True, help="the project's dont-use patterns")
    parser.add_argument("--placed-by-name", default="",
                        help="patterns of the project's list that the flow puts in by name on purpose")
    parser.add_argument("stages", type=Path, nargs="+", help="census files or DEFs, one per stage, in flow order")
    args = parser.parse_args()

    try:
        banned = read_banned(args.banned)
        stages = [read_stage(path) for path in args.stages]
    except ParseError as error:
        print(f"count_barred: cannot run: {error}", flush=True)
        return 2
    patterns = args.dont_use.split()
    placed = args.placed_by_name.split()
    if not patterns:
        print("count_barred: cannot run: no dont-use pattern given", flush=True)
        return 2
    print(f"count_barred: {len(banned)} masters of the kit update, {len(patterns)} dont-use patterns, "
          f"{len(stages)} stages", flush=True)

    # Count each stage by rule of the kit and by pattern of the project
    columns = list(RULES) + patterns
    table = []
    for stage, counts in stages:
        print(f"count_barred: {stage}: {sum(counts.values())} instances", flush=True)
        row = {}
        barred = {}
        for rule in RULES:
            found = {master: count for master, count in counts.items() if banned.get(master) == rule}
            row[rule] = sum(found.values())
            barred |= found
            print(f"count_barred: {stage}: kit {rule} {row[rule]}" + (f" ({listing(found)})" if found else ""),
                  flush=True)
        for pattern in patterns:
            found = matching(counts, pattern)
            by_name = {master: count for master, count in found.items()
                       if master not in banned and any(fnmatch.fnmatchcase(master, name) for name in placed)}
            found = {master: count for master, count in found.items() if master not in by_name}
            row[pattern] = sum(found.values())
            barred |= found
            note = f", {sum(by_name.values())} placed by name" if by_name else ""
            print(f"count_barred: {stage}: list {pattern} {row[pattern]}{note}"
                  + (f" ({listing(found)})" if found else ""), flush=True)
        row["barred"] = sum(barred.values())
        table.append((stage, row))

    # Summarize, with each instance counted once however many rules name its master
    widths = [max(len(column), 6) for column in columns]
    print("count_barred: " + f"{'stage':22}" + " ".join(f"{column:>{width}}" for column, width in zip(columns, widths))
          + f" {'barred':>7}", flush=True)
    for stage, row in table:
        print("count_barred: " + f"{stage:22}" + " ".join(f"{row[column]:>{width}}" for column, width in zip(columns, widths))
              + f" {row['barred']:>7}", flush=True)
    failing = [stage for stage, row in table if row["barred"]]
    if failing:
        print(f"count_barred: FAIL barred masters in {len(failing)} of {len(table)} stages, first {failing[0]}", flush=True)
        return 1
    print(f"count_barred: PASS no barred master in {len(table)} stages", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
