#!/usr/bin/env python3
"""Summary of the link ports' setup and hold slack."""

import argparse
import csv
import fnmatch
import sys

GROUPS = [("bin inputs", "input", "bin_*"), ("bin_ready", "output", "bin_ready"),
          ("CU inputs", "input", "cu_*"), ("cu_ready", "output", "cu_ready")]


def read(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["port"]] = row
    return rows


def slack(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", required=True)
    parser.add_argument("--ff", required=True)
    args = parser.parse_args()
    slow = read(args.ss)
    fast = read(args.ff)
    if not slow or not fast:
        print("port_window: FAIL no ports read")
        sys.exit(1)

    # Worst of each group, setup at SS and hold at FF
    print(f"{'ports':12} {'count':>5} {'setup SS':>9} {'worst port':>16} {'hold FF':>8} {'worst port':>16}")
    for label, direction, pattern in GROUPS:
        names = [name for name, row in slow.items()
                 if row["direction"] == direction and fnmatch.fnmatch(name, pattern)]
        setups = [(slack(slow[name]["setup_ps"]), name) for name in names]
        holds = [(slack(fast[name]["hold_ps"]), name) for name in names if name in fast]
        setups = [item for item in setups if item[0] is not None]
        holds = [item for item in holds if item[0] is not None]
        if not setups or not holds:
            print(f"port_window: FAIL no timed path at {label}")
            sys.exit(1)
        worst_setup = min(setups)
        worst_hold = min(holds)
        print(f"{label:12} {len(names):5d} {worst_setup[0]:9.1f} {worst_setup[1]:>16} "
              f"{worst_hold[0]:8.1f} {worst_hold[1]:>16}")


if __name__ == "__main__":
    main()
