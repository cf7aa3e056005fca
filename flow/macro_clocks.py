#!/usr/bin/env python3
"""Slew and arrival of the macro clock pins against the registers of their clock."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="macro_clocks_CORNER.tsv of flow/macro_clocks.tcl")
    parser.add_argument("--max-slew", type=float, required=True, help="largest slew allowed, in ps")
    parser.add_argument("--expect", type=int, required=True, help="macro clock pins that the design has")
    args = parser.parse_args()

    try:
        with open(args.table, encoding="utf-8") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        for row in rows:
            for field in ("arrival_ps", "slew_ps", "register_mean_ps"):
                row[field] = float(row[field])
    except (OSError, KeyError, ValueError, TypeError) as error:
        print(f"macro_clocks: FAIL cannot read {args.table}: {error}")
        return 2

    failures = []
    if len(rows) != args.expect:
        failures.append(f"{len(rows)} macro clock pins in the table, {args.expect} expected")
    for row in sorted(rows, key=lambda row: row["pin"]):
        offset = row["arrival_ps"] - row["register_mean_ps"]
        print(f"macro_clocks: {row['pin']:58s} {row['clock']:8s} {row['driver']:22s} slew {row['slew_ps']:5.1f} ps, "
              f"arrival {row['arrival_ps']:6.1f} ps, {offset:+6.1f} ps from the registers' mean")
        if row["slew_ps"] > args.max_slew:
            failures.append(f"{row['pin']}: slew {row['slew_ps']:.1f} ps over {args.max_slew:.1f} ps")
    for field, corner_name in (("enable_setup_ps", "setup"), ("enable_hold_ps", "hold")):
        values = [(float(row[field]), row["pin"]) for row in rows if row.get(field) not in (None, "-")]
        if values:
            worst = min(values)
            print(f"macro_clocks: worst gate enable {corner_name} slack {worst[0]:.1f} ps, at the gate of {worst[1]}, "
                  f"{len(values)} gates timed")
    if rows:
        worst = max(rows, key=lambda row: row["slew_ps"])
        print(f"macro_clocks: largest slew {worst['slew_ps']:.1f} ps at {worst['pin']}, limit {args.max_slew:.1f} ps")
    for failure in failures:
        print(f"macro_clocks: FAIL {failure}")
    if failures:
        print(f"MACRO CLOCKS FAIL {len(failures)} faults")
        return 1
    print(f"MACRO CLOCKS PASS {len(rows)} macro clock pins within {args.max_slew:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
