#!/usr/bin/env python3
"""Power by group and macro type"""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.1

# Groups as the power report forms them
GROUPS = [("macro", "Macros, Liberty", "macro_power_mw"), ("clock", "Clock tree", "clock_power_mw"),
          ("sequential", "Sequential", "sequential_power_mw"),
          ("combinational", "Combinational", "combinational_power_mw")]
PARTS = [("internal", "internal_power_mw"), ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw")]

# The power report puts every clock gate and every buffer of the tree in the clock group. The tree's buffers are
# known only by the names that the tree builder and the flow give them, so a renamed buffer lands in the
# combinational group and the group check below fails on it.
CLOCK_INSTANCE = re.compile(r"^(clkbuf_|clkroot_|clkload|clkinv_|delaybuf_|cts_)")
CLOCK_CELL = re.compile(r"^ICG")
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


class InputError(Exception):
    pass


def log(message):
    print(f"power_table: {message}", flush=True)


# Read the level's figures
def read_report(folder):
    path = folder / "report.json"
    log(f"reading {path}")
    try:
        text = path.read_text(encoding="utf-8")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        raise InputError(f"{path}:{error.lineno}: cannot parse the JSON ({error.msg})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise InputError(f"{path} has no figures table")
    values = {}
    for name in FIGURES + ["pad_power_mw"]:
        value = figures.get(name)
        if value is None and name == "pad_power_mw":
            continue
        if value is None:
            raise InputError(f"{path} has no figure {name}")
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError(f"{path}: figure {name} is not a number ({value!r})")
        values[name] = float(value)
    return report.get("name", folder.name), values


# Read the charge per macro from the level's limits
def read_charge(path):
    log(f"reading the macro charge of {path}")
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: cannot parse the TOML ({error})")
    charge = limits.get("power", {}).get("macro_mw")
    if not isinstance(charge, dict) or not charge:
        raise InputError(f"{path} has no power.macro_mw table")
    for cell, value in charge.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise InputError(f"{path}: power.macro_mw.{cell} is not a number ({value!r})")
    return {cell: float(value) for cell, value in charge.items()}


def group_of(instance, cell, charge):
    if cell in charge:
        return "macro"
    if CLOCK_CELL.match(cell) or CLOCK_INSTANCE.match(instance):
        return "clock"
    if SEQUENTIAL_CELL.match(cell):
        return "sequential"
    return "combinational"


# Sum the instance table by group and list the macros, in mW
def read_instances(folder, charge):
    path = folder / "power" / "instances.tsv"
    log(f"reading {path}")
    groups = {key: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0} for key, _, _ in GROUPS}
    macros = {}
    seen = set()
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}:1: the header is {' '.join(header)}, not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise InputError(f"{path}:{number}: cannot parse the line {line.strip()[:80]!r}")
            instance, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse the figures of {instance}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise InputError(f"{path}:{number}: {instance} has a figure that is not finite")
            if abs(total - (internal + switching + leakage)) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{path}:{number}: total_w of {instance} is not the sum of its parts")
            if instance in seen:
                raise InputError(f"{path}:{number}: {instance} is listed twice")
            seen.add(instance)
            group = groups[group_of(instance, cell, charge)]
            group["internal"] += internal
            group["switching"] += switching
            group["leakage"] += leakage
            group["total"] += total
            if cell in charge:
                macros[instance] = {"cell": cell, "internal": internal, "switching": switching,
                                    "leakage": leakage, "total": total, "charge": charge[cell]}
    if not seen:
        raise InputError(f"{path} lists no instance")
    log(f"{len(seen)} instances, {len(macros)} of them macros")
    return groups, macros


def check(failures, label, terms, expected, name):
    total = sum(terms)
    text = f"{label}: {' + '.join(f'{term:.3f}' for term in terms)} = {total:.3f} mW, {name} {expected:.3f} mW"
    if abs(total - expected) > TOLERANCE_MW:
        failures.append(f"{text}, {abs(total - expected):.3f} mW apart (over {TOLERANCE_MW} mW)")
        log(f"FAIL {failures[-1]}")
        return f"{text}, off by {abs(total - expected):.3f} mW"
    log(f"pass {text}")
    return f"{text}, within {TOLERANCE_MW} mW"


# Read one sign-off folder and hold its sums to the report's figures
def read_run(folder, charge_path):
    name, figures = read_report(folder)
    charge = read_charge(charge_path)
    groups, macros = read_instances(folder, charge)
    charged = sum(macro["charge"] for macro in macros.values())
    failures = []
    notes = []
    group_figures = [figures[figure] for _, _, figure in GROUPS]
    if "pad_power_mw" in figures:
        group_figures.append(figures["pad_power_mw"])
    notes.append(check(failures, f"{name} groups", group_figures, figures["power_mw"], "power_mw"))
    parts = [figures[figure] for _, figure in PARTS] + [charged]
    notes.append(check(failures, f"{name} parts and macro charge", parts, figures["power_mw"], "power_mw"))
    notes.append(check(failures, f"{name} macro rows and charge", [groups["macro"]["total"], charged],
                       figures["macro_power_mw"], "macro_power_mw"))
    for key, label, figure in GROUPS[1:]:
        notes.append(check(failures, f"{name} {label.lower()} rows", [groups[key]["total"]], figures[figure], figure))
    for part, figure in PARTS:
        rows = [groups[key][part] for key, _, _ in GROUPS]
        notes.append(check(failures, f"{name} {part} rows", rows, figures[figure], figure))
    return {"name": name, "folder": folder, "limits": charge_path, "figures": figures, "charge": charge,
            "groups": groups, "macros": macros, "charged": charged, "failures": failures, "notes": notes}


def rst_table(headers, rows, names=1):
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) if column < names else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]


def mw(value):
    return f"{value:.3f}"


def types_of(run):
    counts = {}
    for macro in run["macros"].values():
        entry = counts.setdefault(macro["cell"], {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                                  "total": 0.0, "charge": 0.0})
        entry["count"] += 1
        for key in ("internal", "switching", "leakage", "total", "charge"):
            entry[key] += macro[key]
    return counts


# Tables of one run
def single_tables(run):
    groups = run["groups"]
    figures = run["figures"]
    rows = [[label, mw(groups[key]["internal"]), mw(groups[key]["switching"]), mw(groups[key]["leakage"]),
             mw(figures[figure] - (run["charged"] if key == "macro" else 0.0))] for key, label, figure in GROUPS]
    rows.insert(1, ["Macros, charge", "", "", "", mw(run["charged"])])
    rows.append(["Total", mw(figures["internal_power_mw"]), mw(figures["switching_power_mw"]),
                 mw(figures["leakage_power_mw"]), mw(figures["power_mw"])])
    by_group = rst_table(["Group", "Internal", "Switching", "Leakage", "Total"], rows)

    rows = []
    types = types_of(run)
    total = {"count": 0, "total": 0.0, "charge": 0.0}
    for cell in run["charge"]:
        entry = types.get(cell)
        if entry is None:
            rows.append([cell, "0", "", "", "", "", "0.000", mw(run["charge"][cell]), "0.000", "0.000"])
            continue
        count = entry["count"]
        rows.append([cell, str(count), mw(entry["internal"] / count), mw(entry["switching"] / count),
                     mw(entry["leakage"] / count), mw(entry["total"] / count), mw(entry["total"]),
                     mw(entry["charge"] / count), mw(entry["charge"]), mw(entry["total"] + entry["charge"])])
        for key in total:
            total[key] += entry[key]
    rows.append(["Total", str(total["count"]), "", "", "", "", mw(total["total"]), "", mw(total["charge"]),
                 mw(total["total"] + total["charge"])])
    by_type = rst_table(["Macro", "Count", "Internal each", "Switching each", "Leakage each", "Liberty each",
                         "Liberty all", "Charge each", "Charge all", "Sum"], rows)

    rows = [[name, macro["cell"], mw(macro["internal"]), mw(macro["switching"]), mw(macro["leakage"]),
             mw(macro["total"]), mw(macro["charge"]), mw(macro["total"] + macro["charge"])]
            for name, macro in sorted(run["macros"].items())]
    by_instance = rst_table(["Instance", "Macro", "Internal", "Switching", "Leakage", "Liberty", "Charge", "Sum"],
                            rows, names=2)
    return by_group, by_type, by_instance


# Tables of a run before and after a change
def compare_tables(before, after):
    rows = []
    for key, label, figure in GROUPS:
        old = before["figures"][figure] - (before["charged"] if key == "macro" else 0.0)
        new = after["figures"][figure] - (after["charged"] if key == "macro" else 0.0)
        rows.append([label, mw(old), mw(new), mw(old - new), mw(before["groups"][key]["leakage"]),
                     mw(after["groups"][key]["leakage"])])
    rows.insert(1, ["Macros, charge", mw(before["charged"]), mw(after["charged"]),
                    mw(before["charged"] - after["charged"]), "", ""])
    old, new = before["figures"], after["figures"]
    rows.append(["Total", mw(old["power_mw"]), mw(new["power_mw"]), mw(old["power_mw"] - new["power_mw"]),
                 mw(old["leakage_power_mw"]), mw(new["leakage_power_mw"])])
    by_group = rst_table(["Group", "Before", "After", "Saving", "Leakage before", "Leakage after"], rows)

    rows = []
    old_types, new_types = types_of(before), types_of(after)
    empty = {"count": 0, "total": 0.0, "charge": 0.0}
    sums = {"old": 0.0, "new": 0.0}
    for cell in list(before["charge"]) + [cell for cell in after["charge"] if cell not in before["charge"]]:
        old, new = old_types.get(cell, empty), new_types.get(cell, empty)
        old_sum, new_sum = old["total"] + old["charge"], new["total"] + new["charge"]
        sums["old"] += old_sum
        sums["new"] += new_sum
        rows.append([cell, str(old["count"]), str(new["count"]),
                     mw(old["total"] / old["count"]) if old["count"] else "",
                     mw(new["total"] / new["count"]) if new["count"] else "",
                     mw(old_sum), mw(new_sum), mw(old_sum - new_sum)])
    rows.append(["Total", str(len(before["macros"])), str(len(after["macros"])), "", "", mw(sums["old"]),
                 mw(sums["new"]), mw(sums["old"] - sums["new"])])
    by_type = rst_table(["Macro", "Count before", "Count after", "Liberty each before", "Liberty each after",
                         "Sum before", "Sum after", "Saving"], rows)

    rows = []
    for name in sorted(set(before["macros"]) | set(after["macros"])):
        old, new = before["macros"].get(name), after["macros"].get(name)
        rows.append([name, (old or new)["cell"], mw(old["total"]) if old else "", mw(new["total"]) if new else "",
                     mw(old["total"] - new["total"]) if old and new else ""])
    by_instance = rst_table(["Instance", "Macro", "Liberty before", "Liberty after", "Saving"], rows, names=2)
    return by_group, by_type, by_instance


def section(title, lines):
    return ["", title, "-" * len(title), ""] + lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", type=Path, nargs="+", help="sign-off folder, or the folders before and after")
    parser.add_argument("--limits", type=Path, nargs="+", required=True,
                        help="limits with power.macro_mw, one for both folders or one each")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText file to write")
    parser.add_argument("--instances", action="store_true", help="add a table of every macro instance")
    args = parser.parse_args()
    if len(args.folders) > 2:
        raise InputError(f"{len(args.folders)} folders given, and the table takes one or two")
    if len(args.limits) not in (1, len(args.folders)):
        raise InputError(f"--limits takes one file for all folders or one per folder, and got {len(args.limits)} "
                         f"for {len(args.folders)}")

    limits = args.limits * 2 if len(args.limits) == 1 else args.limits
    runs = [read_run(folder, path) for folder, path in zip(args.folders, limits)]

    # Write the tables, with the checks below them
    names = " and ".join(run["name"] for run in runs)
    title = f"Power of {names}"
    lines = [title, "=" * len(title), ""]
    lines.append("Generated by scripts/power_table.py from the report.json and power/instances.tsv of each sign-off "
                 "folder below, with the charge per macro of its limits. Power is in mW, averaged over the level's "
                 "workload.")
    lines.append("")
    lines += rst_table(["Level", "Folder", "Limits", "Workload (us)"],
                       [[run["name"], run["folder"], run["limits"], f"{run['figures']['workload_ns'] / 1e3:.3f}"]
                        for run in runs], names=3)
    lines.append("")
    lines.append("The macros' power is only what their Liberty models and the charge per macro state, so every figure "
                 "here is an estimate.")
    if len(runs) == 1:
        by_group, by_type, by_instance = single_tables(runs[0])
    else:
        by_group, by_type, by_instance = compare_tables(runs[0], runs[1])
        lines.append("")
        lines.append(f"Before is {runs[0]['name']} and after is {runs[1]['name']}. A saving is before less after.")
    lines += section("Power by group", by_group)
    lines += section("Power by macro type", by_type)
    if args.instances:
        lines += section("Power by macro instance", by_instance)
    lines += section("Checks", [f"- {note}" for run in runs for note in run["notes"]])
    text = "\n".join(lines) + "\n"
    print(text, end="", flush=True)

    # Leave no table behind whose sums fail
    failures = [failure for run in runs for failure in run["failures"]]
    if failures:
        args.out.unlink(missing_ok=True)
        log(f"FAIL {len(failures)} sums do not add up, so {args.out} is not written")
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text, encoding="utf-8")
    log(f"wrote {args.out}")
    log("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        log(f"FAIL {error}")
        sys.exit(1)
