#!/usr/bin/env python3
"""Frozen cells that the ECO moved or removed, as the sign-off's [frozen] exceptions"""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--moved", type=Path, required=True, help="the repair step's list: NAME moved|removed")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    names = []
    for number, line in enumerate(args.moved.read_text(encoding="utf-8").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[1] not in ("moved", "removed") or "'" in words[0]:
            sys.exit(f"frozen_except: {args.moved}:{number}: expected 'NAME moved' or 'NAME removed', found {line!r}")
        names.append(words[0])
    if not names:
        sys.exit(f"frozen_except: {args.moved} lists no cell")

    # Literal strings keep the backslashes of escaped names as the sign-off prints them
    lines = [
        "# Frozen cells that the kit-update ECO moved or removed",
        f"# Written by eco/frozen_except.py from the ECO's repair step (make eco-frozen-except); do not edit.",
        "",
        "[frozen]",
        "except = [",
    ]
    lines += [f"  '{name}'," for name in sorted(set(names))]
    lines += ["]", ""]
    args.out.write_text("\n".join(lines), encoding="utf-8")
    print(f"frozen_except: {len(set(names))} cells written to {args.out}")


if __name__ == "__main__":
    main()
