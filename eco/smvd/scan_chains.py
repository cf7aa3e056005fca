#!/usr/bin/env python3
"""Scan chain list of the symmetric-MVD change: the base's chains with each new flop ahead of its neighbour"""

import argparse
import re
import sys
from pathlib import Path

HEADER = "# chain position clock stored_inverted instance (netlist name, without escapes)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, required=True, help="the base level's chain list")
    parser.add_argument("--stitched", type=Path, required=True, help="the patch stage's new flops and neighbours")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    chains = {}
    for number, line in enumerate(args.base.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"scan_chains: {args.base}:{number}: not 'chain position clock stored_inverted instance'")
        chain, position, clock, _, name = fields
        members = chains.setdefault(int(chain), [])
        if int(position) != len(members):
            sys.exit(f"scan_chains: {args.base}:{number}: position {position} out of order")
        members.append((name, clock))

    where = {name: chain for chain, members in chains.items() for name, _ in members}
    inserted = 0
    for number, line in enumerate(args.stitched.read_text().splitlines(), 1):
        # The layout tool writes each entry as a Tcl list, names braced
        fields = [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", line)]
        if not fields:
            continue
        if len(fields) != 5:
            sys.exit(f"scan_chains: {args.stitched}:{number}: not 'flop gate leaf neighbour distance'")
        flop, neighbour = fields[0].replace("\\", ""), fields[3].replace("\\", "")
        if flop in where:
            sys.exit(f"scan_chains: {flop} is on chain {where[flop]} already")
        if neighbour not in where:
            sys.exit(f"scan_chains: neighbour {neighbour} of {flop} is on no chain")
        members = chains[where[neighbour]]
        index = [name for name, _ in members].index(neighbour)
        members.insert(index, (flop, members[index][1]))
        where[flop] = where[neighbour]
        inserted += 1
        print(f"scan_chains: {flop} on chain {where[flop]} at position {index}, ahead of {neighbour}")
    if not inserted:
        sys.exit(f"scan_chains: {args.stitched} lists no new flop")

    # Each stage inverts the shifted bit, so a flop's stored polarity follows its position
    lines = [HEADER]
    for chain in sorted(chains):
        for position, (name, clock) in enumerate(chains[chain]):
            lines.append(f"{chain} {position} {clock} {position % 2} {name}")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"scan_chains: {inserted} flops inserted, {sum(len(members) for members in chains.values())} flops in "
          f"{len(chains)} chains written to {args.out}")


if __name__ == "__main__":
    main()
