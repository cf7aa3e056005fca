#!/usr/bin/env python3
"""Scan hops by clock leaf, with the hold buffers on them."""

import argparse
import statistics
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("hops", help="hop list written by scan_hops.tcl")
    args = parser.parse_args()

    rows = []
    with open(args.hops) as handle:
        header = handle.readline().split()
        if header[:3] != ["capture", "launch", "hold_buffers"]:
            sys.exit(f"scan hops: {args.hops} has no hop list header")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != len(header):
                sys.exit(f"scan hops: {args.hops}:{number}: unparsed line")
            rows.append({"holds": int(fields[2]), "length": float(fields[4]), "same_leaf": fields[5] == "1",
                         "leaf_distance": float(fields[6])})
    if not rows:
        sys.exit(f"scan hops: {args.hops} lists no hop")

    # Print each group of hops with its hold buffers and lengths
    groups = [("every hop", rows), ("hops with hold buffers", [row for row in rows if row["holds"]]),
              ("hops within one leaf", [row for row in rows if row["same_leaf"]]),
              ("hops between leaves", [row for row in rows if not row["same_leaf"]])]
    print(f"{'Hops':24s} {'count':>6s} {'hold buffers':>12s} {'within a leaf':>13s} "
          f"{'median um':>9s} {'90% um':>7s} {'leaf to leaf um':>15s}")
    for label, group in groups:
        if not group:
            print(f"{label:24s} {0:6d}")
            continue
        lengths = sorted(row["length"] for row in group)
        print(f"{label:24s} {len(group):6d} {sum(row['holds'] for row in group):12d} "
              f"{sum(row['same_leaf'] for row in group):13d} {statistics.median(lengths):9.2f} "
              f"{lengths[int(0.9 * (len(lengths) - 1))]:7.2f} "
              f"{statistics.median(row['leaf_distance'] for row in group):15.2f}")


if __name__ == "__main__":
    main()
