#!/usr/bin/env python3
"""Failing ends of a timing run by class, and the shape of the worst paths."""

import argparse
import re
import sys
from pathlib import Path

LANE = re.compile(r"gen_lanes\[\d+\]\.u_lane\.")
CONTEXT = re.compile(r"u_coder\.(context_|written_|state_stage_context)|u_context_store\.")
RANGE = re.compile(r"u_coder\.(range|decision_|lps_|mps_|u_low_stage\.)")
CLASSES = ["bin link ports", "CU link ports", "context state update", "range update", "other"]
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class ReportError(Exception):
    pass


def classify(start, end):
    names = [LANE.sub("", start), LANE.sub("", end)]
    if any(name.startswith("bin_") for name in names):
        return "bin link ports"
    if any(name.startswith("cu_") for name in names):
        return "CU link ports"
    if any(CONTEXT.search(name) for name in names):
        return "context state update"
    if any(RANGE.search(name) for name in names):
        return "range update"
    return "other"


def unit(name):
    name = LANE.sub("", name)
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def parse_line(line):
    """Split a path line into its numbers and the text after them."""
    tokens = line.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(float(tokens.pop(0)))
    if tokens and tokens[0] in ("^", "v"):
        tokens.pop(0)
    return numbers, " ".join(tokens)


def new_shape():
    return {key: 0.0 for key in ("external", "port drive", "launch clock-to-output", "input buffer", "hold buffers",
                                 "output buffer", "logic", "wire", "macro clock-to-output")} | {"hold buffer count": 0}


def parse_paths(path):
    """Read a full path report into a list of paths."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    paths = []
    current = None
    section = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        where = f"{path}:{number}"
        if line.startswith("Startpoint:"):
            if current is not None:
                raise ReportError(f"{where}: path without a slack line before it")
            current = {"start": line.split()[1], "end": None, "slack": None, "shape": new_shape(),
                       "launch latency": 0.0, "capture latency": 0.0, "uncertainty": 0.0, "crpr": 0.0,
                       "library": 0.0, "output external": 0.0}
            section = "head"
            continue
        if current is None:
            if line and not line.startswith(("[WARNING", "No paths found", "max_delay", "min_delay", "Path Group")):
                raise ReportError(f"{where}: text outside a path: {line}")
            continue
        if line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
            continue
        if section == "head":
            if line.startswith("---"):
                section = "launch"
            continue
        if not line or line.startswith("---") or line.startswith("("):
            continue
        numbers, text = parse_line(line)
        if text.startswith("slack ("):
            current["slack"] = numbers[0]
            paths.append(current)
            current = None
            continue
        if text == "data arrival time":
            if section == "launch":
                section = "capture"
            continue
        if text == "data required time":
            section = "summary"
            continue
        if section == "summary":
            raise ReportError(f"{where}: unexpected line in the summary: {line}")
        if text.startswith("clock ") and text.endswith("edge)"):
            continue
        if text.startswith("clock network delay"):
            current["launch latency" if section == "launch" else "capture latency"] = numbers[0]
            continue
        if text == "input external delay":
            current["shape"]["external"] += numbers[0]
            continue
        if text == "output external delay":
            current["output external"] = numbers[0]
            continue
        if text == "clock uncertainty":
            current["uncertainty"] = numbers[0]
            continue
        if text == "clock reconvergence pessimism":
            current["crpr"] = numbers[0]
            continue
        if text.startswith("library ") or text in ("max_delay", "min_delay"):
            current["library"] += numbers[0]
            continue
        if section == "capture":
            if len(numbers) == 1 and "/" in text:
                continue
            raise ReportError(f"{where}: unexpected line on the capture side: {line}")
        match = re.match(r"(\S+) \((\S+)\)$", text)
        if not match or len(numbers) < 2:
            raise ReportError(f"{where}: unparsed path line: {line}")
        pin, cell = match.groups()
        delay = numbers[-2]
        driver = len(numbers) == 3
        shape = current["shape"]
        if cell in ("in", "out"):
            shape["port drive" if cell == "in" else "wire"] += delay
            continue
        instance = pin.rsplit("/", 1)[0].split(".")[-1]
        if not driver:
            shape["wire"] += delay
        elif re.fullmatch(r"hold\d+", instance):
            shape["hold buffers"] += delay
            shape["hold buffer count"] += 1
        elif re.fullmatch(r"input\d+", instance):
            shape["input buffer"] += delay
        elif re.fullmatch(r"output\d+", instance):
            shape["output buffer"] += delay
        elif cell.startswith("fake"):
            shape["macro clock-to-output"] += delay
        elif not any(value for key, value in shape.items() if key not in ("external", "port drive", "wire")):
            shape["launch clock-to-output"] += delay
        else:
            shape["logic"] += delay
    if current is not None:
        raise ReportError(f"{path}: report ends inside a path")
    return paths


def violated_ends(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    count = 0
    slacks = 0
    for line in path.read_text().splitlines():
        if line.rstrip().endswith("(VIOLATED)"):
            count += 1
        if re.search(r"-?\d+\.\d+ \((VIOLATED|MET)\)\s*$", line):
            slacks += 1
    if slacks == 0:
        raise ReportError(f"{path}: no end slack found")
    return count


def class_table(paths, title):
    lines = [title, f"{'class':<24} {'ends':>5} {'worst ps':>9} {'TNS ps':>10}"]
    for name in CLASSES:
        members = [path for path in paths if path["class"] == name]
        worst = f"{min(path['slack'] for path in members):.1f}" if members else "none"
        total = sum(path["slack"] for path in members if path["slack"] < 0)
        lines.append(f"{name:<24} {len(members):>5} {worst:>9} {total:>10.1f}")
    total = sum(path["slack"] for path in paths if path["slack"] < 0)
    lines.append(f"{'all':<24} {len(paths):>5} {min((p['slack'] for p in paths), default=0):>9.1f} {total:>10.1f}")
    others = {}
    for path in paths:
        if path["class"] == "other":
            key = f"{unit(path['start'])} -> {unit(path['end'])}"
            others[key] = others.get(key, 0) + 1
    for key, count in sorted(others.items(), key=lambda item: -item[1]):
        lines.append(f"  other: {count} x {key}")
    return lines


def shape_table(paths, title):
    lines = [title]
    for path in sorted(paths, key=lambda path: path["slack"])[:5]:
        shape = path["shape"]
        parts = [f"{key} {value:.1f}" for key, value in shape.items() if key != "hold buffer count" and value]
        lines.append(f"{path['slack']:7.1f} ps  {LANE.sub('L.', path['start'])} -> {LANE.sub('L.', path['end'])}  "
                     f"[{path['class']}]")
        lines.append(f"          {', '.join(parts)}, hold buffers {shape['hold buffer count']}")
        lines.append(f"          launch clock {path['launch latency']:.1f}, capture clock {path['capture latency']:.1f}, "
                     f"difference {path['launch latency'] - path['capture latency']:.1f}, uncertainty "
                     f"{path['uncertainty']:.1f}, CRPR {path['crpr']:.1f}, library {path['library']:.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    output = []
    for corner, check in (("ss", "setup"), ("ff", "hold")):
        folder = options.dir / corner
        print(f"classes: reading {folder}/{check}_failing.rpt")
        failing = parse_paths(folder / f"{check}_failing.rpt")
        expected = violated_ends(folder / f"{check}_ends.rpt")
        if len(failing) != expected:
            raise ReportError(f"{folder}: {len(failing)} failing paths against {expected} violated ends")
        worst = parse_paths(folder / f"{check}_paths.rpt")
        if not worst:
            raise ReportError(f"{folder}/{check}_paths.rpt: no path")
        for path in failing + worst:
            path["class"] = classify(path["start"], path["end"])
        output += class_table(failing, f"{check} at {corner.upper()}, failing ends by class")
        output += shape_table(failing or worst, f"{check} at {corner.upper()}, five worst paths (ps)")
        output.append("")
    options.out.write_text("\n".join(output) + "\n")
    print(f"classes: wrote {options.out}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"classes: FAIL {error}", file=sys.stderr)
        sys.exit(1)
