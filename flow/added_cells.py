#!/usr/bin/env python3
"""Cells added by each stage of a level's flow, by cause."""

import argparse
import json
import re
import sys
from collections import Counter, OrderedDict

STAGES = ["1_2_yosys", "2_1_floorplan", "2_3_floorplan_tapcell", "2_floorplan", "3_1_place_gp_skip_io",
          "3_3_place_gp", "3_4_place_resized", "3_5_place_dp", "4_cts", "5_1_grt", "5_route", "6_final"]

# Logs that tell the hold repairs of a stage apart
STAGE_LOGS = {"3_5_place_dp": "3_5_place_dp.log", "4_cts": "4_1_cts.log", "5_1_grt": "5_1_grt.log"}

CAUSES = [
    ("scan_swap", "Scan swap (flops replaced, not added)"),
    ("scan_enable", "Scan-enable tree"),
    ("clock_tree", "Clock tree"),
    ("hold_function_scan", "Hold, functional repair, scan hops"),
    ("hold_function_data", "Hold, functional repair, data paths"),
    ("hold_shift_scan", "Hold, shift repair, scan hops"),
    ("hold_shift_data", "Hold, shift repair, data paths"),
    ("hold_port", "Hold, link input repair"),
    ("repair", "Setup and design-rule repair"),
    ("port_buffers", "Port buffers"),
    ("ties", "Tie cells"),
    ("spares", "Spare cells"),
    ("taps", "Taps and endcaps"),
    ("fill", "Fill and decap (excluded)"),
    ("unclassified", "Unclassified"),
    ("removed", "Removed"),
]

REPAIR_NAME = re.compile(r"^(rebuffer|remap|split|load_slew|wire|max_cap|max_length|clone|gain|buffer)\d+$")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkroot_|clkload|clkinv_|delaybuf_|cts_)")


def fail(message):
    print(f"added cells: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Read the synthesized netlist's instances
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        master, name = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        instances[plain(name).lstrip("\\")] = (master, "-")
    if not instances:
        fail(f"no instances in {path}")
    return instances


# Read an instance list of the layout tool: name, master, tag
def read_list(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    instances = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}:{number}: unparsed line '{line}'")
        instances[plain(fields[0])] = (fields[1], fields[2])
    if not instances:
        fail(f"{path} lists no instances")
    return instances


# Read the hold repairs of a stage log in order: (kind, inserted) and the buffers that link input repair removed
def read_hold_repairs(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    kind = "function"
    repairs = []
    for line in lines:
        if "cabac_shift.sdc" in line or line.startswith("slack: shift"):
            if kind == "function":
                kind = "shift"
        if re.match(r"port hold: \w+, \d+ RVT and LVT buffers barred", line):
            kind = "port"
        if "RSZ-0032" in line:
            match = re.search(r"Inserted (\d+) hold buffers", line)
            if not match:
                fail(f"{path}: unparsed hold line '{line}'")
            repairs.append((kind, int(match.group(1))))
    return repairs


# Give each new hold buffer the repair that inserted it, from the order of their numbers
def hold_repair_of(numbers, repairs):
    if not numbers:
        return {}
    if not repairs:
        fail("hold buffers were added but the stage log shows no hold repair")
    start = min(numbers)
    bounds = []
    total = start
    for kind, inserted in repairs:
        total += inserted
        bounds.append((total, kind))
    owner = {}
    for number in numbers:
        owner[number] = next((kind for bound, kind in bounds if number < bound), repairs[-1][0])
    return owner


def classify(stage, name, master, tag, hold_kind):
    if master.startswith(("FILLER", "DECAP")) or name.startswith("FILLER_"):
        return "fill"
    if master.startswith("TAPCELL") or name.startswith(("TAP_", "PHY_EDGE_ROW_")):
        return "taps"
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("scan_en_buffer_") or tag == "scan_enable":
        return "scan_enable"
    if CLOCK_NAME.match(name):
        return "clock_tree"
    if re.fullmatch(r"hold\d+", name):
        kind = hold_kind.get(int(name[4:]), "function")
        if kind == "port":
            return "hold_port"
        return f"hold_{kind}_{'scan' if tag == 'scan_hop' else 'data'}"
    if master.startswith(("TIEHI", "TIELO")):
        return "ties"
    if re.fullmatch(r"(input|output)\d+", name):
        return "port_buffers"
    if REPAIR_NAME.match(name):
        return "repair"
    return "unclassified"


def is_standard_cell(master):
    return not master.startswith(("TAPCELL", "FILLER", "DECAP", "fake"))


def count_level(results, lists, logs, level, through):
    table = OrderedDict()
    unclassified = Counter()
    previous = None
    cells = OrderedDict()
    swapped = 0
    if through not in STAGES:
        fail(f"--through must be one of {' '.join(STAGES)}")
    for stage in STAGES[:STAGES.index(through) + 1]:
        if stage == "1_2_yosys":
            current = read_netlist(f"{results}/1_2_yosys.v")
        else:
            current = read_list(f"{lists}/{stage}.txt")
        cells[stage] = sum(1 for master, _ in current.values() if is_standard_cell(master))
        if previous is None:
            previous = current
            continue
        added = [name for name in current if name not in previous]
        removed = [name for name in previous if name not in current]
        hold_numbers = [int(name[4:]) for name in added if re.fullmatch(r"hold\d+", name)]
        hold_kind = {}
        if hold_numbers:
            if stage not in STAGE_LOGS:
                fail(f"{stage} adds {len(hold_numbers)} hold buffers and no log is read for it")
            hold_kind = hold_repair_of(hold_numbers, read_hold_repairs(f"{logs}/{STAGE_LOGS[stage]}"))
        counts = Counter()
        for name in added:
            master, tag = current[name]
            cause = classify(stage, name, master, tag, hold_kind)
            counts[cause] += 1
            if cause == "unclassified":
                unclassified[f"{stage} {re.sub(r'[0-9]+', 'N', name)[:48]} {master}"] += 1
        counts["removed"] = -sum(1 for name in removed if is_standard_cell(previous[name][0]))
        if stage == "2_1_floorplan":
            swapped = sum(1 for name, (master, _) in current.items()
                          if master.startswith("SDF") and name in previous and not previous[name][0].startswith("SDF"))
        table[stage] = counts
        previous = current
        print(f"added cells: {level} {stage} +{len(added)} -{len(removed)} "
              f"({counts['unclassified']} unclassified)", file=sys.stderr)
    return {"level": level, "stages": table, "cells": cells, "swapped": swapped, "through": through,
            "unclassified": dict(unclassified)}


def stage_label(stage):
    return ".".join(stage.split("_")[:2]) if stage.split("_")[1].isdigit() else stage.split("_")[0]


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                             for index, (cell, width) in enumerate(zip(header, widths))), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def cause_totals(data):
    totals = Counter()
    for counts in data["stages"].values():
        totals.update(counts)
    totals["scan_swap"] = 0
    return totals


def level_report(data):
    stages = list(data["stages"])
    header = ["Cause"] + [stage_label(stage) for stage in stages] + ["Total"]
    totals = cause_totals(data)
    rows = []
    for key, label in CAUSES:
        if key == "scan_swap":
            rows.append([label] + ["0"] * len(stages) + ["0"])
            continue
        rows.append([label] + [str(data["stages"][stage].get(key, 0)) for stage in stages] + [str(totals[key])])
    placed = [str(data["cells"][stage]) for stage in stages]
    rows.append(["Standard cells after the stage"] + placed + [""])
    first = data["cells"]["1_2_yosys"]
    last = data["cells"][data["through"]]
    legend = ", ".join(f"{stage_label(stage)} {stage}" for stage in stages)
    text = [f"Level {data['level']}: {first} standard cells from synthesis, {last} after {data['through']} "
            f"(+{last - first}), taps, fill and macros left out. {data['swapped']} flops were swapped for their "
            f"scan twins in the floorplan. Stages: {legend}.", "", rst_table(header, rows)]
    if data["unclassified"]:
        text += ["", "Unclassified cells:", ""]
        text += [f"* {count} {key}" for key, count in sorted(data["unclassified"].items())]
    return "\n".join(text)


def compare_report(first, second):
    totals = [cause_totals(first), cause_totals(second)]
    header = ["Cause", first["level"], second["level"], "Difference"]
    rows = []
    for key, label in CAUSES:
        a, b = totals[0][key], totals[1][key]
        rows.append([label, str(a), str(b), f"{b - a:+d}"])
    if first["through"] != second["through"]:
        fail(f"{first['level']} is counted through {first['through']} and {second['level']} through {second['through']}")
    cells = [data["cells"][data["through"]] - data["cells"]["1_2_yosys"] for data in (first, second)]
    rows.append([f"Growth from synthesis through {first['through']}", str(cells[0]), str(cells[1]),
                 f"{cells[1] - cells[0]:+d}"])
    return rst_table(header, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", help="level name")
    parser.add_argument("--results", help="the level's results folder, for the synthesized netlist")
    parser.add_argument("--logs", help="the level's stage logs")
    parser.add_argument("--lists", help="folder of the instance lists, one per stage")
    parser.add_argument("--through", default=STAGES[-1], help="last stage counted; every stage up to it is needed")
    parser.add_argument("--json", help="counts written for a later comparison")
    parser.add_argument("--out", help="table written as reStructuredText")
    parser.add_argument("--compare", nargs=2, metavar="JSON", help="put two levels' counts side by side")
    args = parser.parse_args()

    if args.compare:
        first, second = (json.load(open(path)) for path in args.compare)
        text = compare_report(first, second)
    else:
        for option in ("level", "results", "logs", "lists"):
            if getattr(args, option) is None:
                fail(f"--{option} is needed")
        data = count_level(args.results, args.lists, args.logs, args.level, args.through)
        if args.json:
            with open(args.json, "w") as handle:
                json.dump(data, handle, indent=1)
        text = level_report(data)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
