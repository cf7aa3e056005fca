#!/usr/bin/env python3
"""Splice the wiring of the changed nets into the patched DEF"""

import argparse
import sys
from pathlib import Path


class SpliceError(Exception):
    pass


def net_entries(lines, path):
    """Start and end line of each entry of the NETS section, by net name."""
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
        end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    except StopIteration:
        raise SpliceError(f"{path}: no NETS section") from None
    entries = {}
    index = start + 1
    while index < end:
        words = lines[index].split()
        if not words:
            index += 1
            continue
        if words[0] != "-" or len(words) < 2:
            raise SpliceError(f"{path}:{index + 1}: expected a net entry, found {lines[index].strip()[:60]!r}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SpliceError(f"{path}:{first + 1}: entry of {words[1]} does not end")
        entries[words[1]] = (first, index)
        index += 1
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", type=Path, required=True, help="the patched DEF, changed nets unrouted")
    parser.add_argument("--routed", type=Path, required=True, help="the DEF of the route of the changed nets")
    parser.add_argument("--nets", type=Path, required=True, help="the changed nets, one a line")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        patched = args.patched.read_text(encoding="utf-8").splitlines()
        routed = args.routed.read_text(encoding="utf-8").splitlines()
        names = [line.strip() for line in args.nets.read_text(encoding="utf-8").splitlines() if line.strip()]
        if not names:
            raise SpliceError(f"{args.nets}: no net")
        patched_entries = net_entries(patched, args.patched)
        routed_entries = net_entries(routed, args.routed)

        # Each changed net's entry of the route takes the place of its unrouted one
        replacements = {}
        for name in names:
            if name not in patched_entries or name not in routed_entries:
                raise SpliceError(f"net {name} is missing from {'the patched' if name not in patched_entries else 'the routed'} DEF")
            first, last = routed_entries[name]
            entry = routed[first:last + 1]
            pins = " ".join(entry).split("+")[0].count("(")
            if pins > 1 and not any("ROUTED" in line for line in entry):
                raise SpliceError(f"net {name} has {pins} pins and no wiring in {args.routed}")
            old_first, old_last = patched_entries[name]
            if any("ROUTED" in line for line in patched[old_first:old_last + 1]):
                raise SpliceError(f"net {name} still has wiring in {args.patched}")
            head = " ".join(patched[old_first].split()[:2])
            if routed[first].split()[:2] != patched[old_first].split()[:2]:
                raise SpliceError(f"net {name} starts differently in the two DEFs: {head!r}")
            replacements[old_first] = (old_last, entry)

        out = []
        index = 0
        while index < len(patched):
            if index in replacements:
                last, entry = replacements[index]
                out.extend(entry)
                index = last + 1
            else:
                out.append(patched[index])
                index += 1
        args.out.write_text("\n".join(out) + "\n", encoding="utf-8")
    except (SpliceError, OSError) as error:
        print(f"splice: FAIL {error}", flush=True)
        return 1
    print(f"splice: wiring of {len(replacements)} nets spliced into {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
