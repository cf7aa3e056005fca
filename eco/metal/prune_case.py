#!/usr/bin/env python3
"""Nets of a patched DEF on which the pruning can be shown failing, when the patch pruned none"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M6", help="layer whose wires the test takes off")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Net entries of the NETS section
    text = open(args.def_path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"prune case: no NETS section in {args.def_path}")
    chosen = []
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = entry.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        wires = re.findall(r"^\s*NEW " + re.escape(args.layer) + r" \( \S+ \S+ \) \(", entry, re.M)
        if len(pins) < 2 or any(instance == "PIN" for instance, _ in pins) or not wires:
            continue
        chosen.append(words[1])

    # The first nets by name, so that the case is the same on every run
    chosen = sorted(chosen)[:args.count]
    if not chosen:
        sys.exit(f"prune case: no net with wires on {args.layer} between two cell pins in {args.def_path}")
    with open(args.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in chosen))
    print(f"prune case: {len(chosen)} nets with wires on {args.layer} written to {args.out}", flush=True)


if __name__ == "__main__":
    main()
