#!/usr/bin/env python3
"""Frozen exceptions of the symmetric-MVD change"""

import argparse
import json
import re
import sys
from pathlib import Path

ORIENTS = {"R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}
INTEGER = re.compile(r"^-?\d+$")
DISTANCE = re.compile(r"^\d+(\.\d+)?$")
FILL = re.compile(r"^(FILLER|DECAP)")


class ListError(Exception):
    pass


def list_lines(path):
    """Numbered lines of a stage list, blank lines left out."""
    if not path.is_file():
        raise ListError(f"{path}: no such list")
    for number, line in enumerate(path.read_text(encoding="utf-8").splitlines(), 1):
        if line.strip():
            yield number, line


def tcl_words(line):
    """Words of one Tcl list, as the layout tool writes it: braced or bare, never quoted."""
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        if line[index] == "{":
            depth = 1
            end = index + 1
            while end < len(line) and depth:
                depth += {"{": 1, "}": -1}.get(line[end], 0)
                end += 1
            if depth:
                return None
            words.append(line[index + 1:end - 1])
            index = end
            continue
        end = index
        while end < len(line) and not line[end].isspace():
            end += 1
        word = line[index:end]
        if any(character in word for character in '{}"\\'):
            return None
        words.append(word)
        index = end
    return words


def check_name(name, path, number):
    # A TOML literal string cannot hold a quote or a line break
    if not name or "'" in name or any(character.isspace() for character in name):
        raise ListError(f"{path}:{number}: name {name!r} cannot be written as a literal string")


def read_names(path):
    """A list of one NAME a line."""
    names = []
    for number, line in list_lines(path):
        words = line.split()
        if len(words) != 1:
            raise ListError(f"{path}:{number}: expected 'NAME', found {line!r}")
        check_name(words[0], path, number)
        names.append(words[0])
    return names


def read_touched(path):
    """The repair's list: NAME MASTER new, or NAME MASTER MASTER_BEFORE X Y ORIENT."""
    touched = {}
    for number, line in list_lines(path):
        words = line.split()
        shape = (len(words) == 3 and words[2] == "new") or (
            len(words) == 6 and INTEGER.match(words[3]) and INTEGER.match(words[4]) and words[5] in ORIENTS)
        if not shape:
            raise ListError(f"{path}:{number}: expected 'NAME MASTER new' or 'NAME MASTER MASTER X Y ORIENT', "
                            f"found {line!r}")
        check_name(words[0], path, number)
        if words[0] in touched:
            raise ListError(f"{path}:{number}: {words[0]} listed twice")
        touched[words[0]] = None if words[2] == "new" else words[2:]
    return touched


def read_stitched(path):
    """The patch's new registers: NAME GATE LEAF_NET NEIGHBOUR DISTANCE_UM."""
    registers = []
    for number, line in list_lines(path):
        words = tcl_words(line)
        if words is None or len(words) != 5 or not DISTANCE.match(words[4]):
            raise ListError(f"{path}:{number}: expected 'NAME GATE LEAF_NET NEIGHBOUR DISTANCE_UM', found {line!r}")
        check_name(words[0], path, number)
        registers.append(words)
    return registers


def def_cells(path):
    """Master, place and orientation of each component of a DEF, by the name that the DEF gives it."""
    if not path.is_file():
        raise ListError(f"{path}: no such DEF")
    cells = {}
    declared = None
    entry = []
    with path.open(encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit():
                        raise ListError(f"{path}:{number}: cannot read {line.strip()!r}")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if entry:
                    raise ListError(f"{path}:{number}: COMPONENTS ends inside an entry")
                if len(cells) != declared:
                    raise ListError(f"{path}: {len(cells)} components read, {declared} declared")
                return cells
            entry.extend(words)
            if entry and entry[-1] == ";":
                if entry[0] != "-" or len(entry) < 3:
                    raise ListError(f"{path}:{number}: expected a component, found {' '.join(entry[:4])!r}")
                place = next((index for index, word in enumerate(entry) if word in ("PLACED", "FIXED", "COVER")), None)
                cells[entry[1]] = (entry[2], tuple(entry[place + 2:place + 6]) if place else None)
                entry = []
    raise ListError(f"{path}: no complete COMPONENTS section")


def plain(name):
    return name.replace("\\", "")


def read_patch(path):
    """Plain names of the patch's added cells, and of its registers."""
    try:
        patch = json.loads(path.read_text(encoding="utf-8"))
        cells = patch["add"]
        names = [cell["name"] for cell in cells]
        registers = [cell["name"] for cell in cells if cell["register"]]
        removed = list(patch["remove"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ListError(f"{path}: cannot read the patch ({error})")
    return set(names), set(registers), set(removed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, required=True, help="the base's routed DEF")
    parser.add_argument("--final", type=Path, required=True, help="the change's final DEF")
    parser.add_argument("--patch", type=Path, required=True, help="the patch JSON")
    parser.add_argument("--removed", type=Path, required=True, help="base cells that the patch removed")
    parser.add_argument("--added", type=Path, required=True, help="cells that the patch added")
    parser.add_argument("--stitched", type=Path, required=True, help="new registers hung on the clock tree")
    parser.add_argument("--touched", type=Path, required=True, help="cells that the repair added, resized or moved")
    parser.add_argument("--names", choices=("def", "plain"), default="def",
                        help="write names as the DEF escapes them, or without the backslashes")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        # Read the stage lists
        removed = read_names(args.removed)
        added = set(read_names(args.added))
        stitched = read_stitched(args.stitched)
        touched = read_touched(args.touched)
        print(f"frozen_except: {len(removed)} removed, {len(added)} added, {len(stitched)} stitched, "
              f"{len(touched)} touched by the repair", flush=True)

        # Hold the lists to the patch, so that a cut or stale list fails
        patch_cells, patch_registers, patch_removed = read_patch(args.patch)
        for path, names, wanted, label in ((args.added, added, patch_cells, "added cells"),
                                           (args.removed, removed, patch_removed, "removed cells"),
                                           (args.stitched, [entry[0] for entry in stitched], patch_registers,
                                            "new registers")):
            if {plain(name) for name in names} != wanted:
                raise ListError(f"{path} does not list exactly the patch's {len(wanted)} {label}")

        # Read the cells of both layouts, fill aside
        print(f"frozen_except: reading {args.base} and {args.final}", flush=True)
        base = {name: cell for name, cell in def_cells(args.base).items() if not FILL.match(cell[0])}
        final = {name: cell for name, cell in def_cells(args.final).items() if not FILL.match(cell[0])}

        # Sort the names into groups
        for name in removed:
            if name not in base or name in final:
                raise ListError(f"{args.removed}: removed cell {name} is not in the base or still in the final layout")
        repaired = []
        for name, before in touched.items():
            if before is None:
                continue
            if name in base:
                repaired.append(name)
            elif name not in added:
                raise ListError(f"{args.touched}: {name} is neither a base cell nor one that the patch added")

        # Add the base cells that a later step removed, resized or moved outside the lists, since the
        # repair lists only the cells that are left
        lost = sorted(set(base) - set(final) - set(removed))
        changed = sorted(name for name in set(base) & set(final) if base[name] != final[name])
        unlisted = sorted(set(changed) - set(repaired))
        if lost or unlisted:
            print(f"frozen_except: the DEFs show {len(lost)} more base cells removed and {len(unlisted)} resized or "
                  f"moved outside the repair's list, such as {(lost + unlisted)[0]}", flush=True)
        sinks = []
        for name, gate, leaf, neighbour, _ in stitched:
            if name in base or name not in final:
                raise ListError(f"{args.stitched}: new register {name} is in the base or missing from the final layout")
            if name not in added:
                raise ListError(f"{args.stitched}: register {name} is not among the patch's added cells")
            sinks.append(name)
    except ListError as error:
        sys.exit(f"frozen_except: {error}")

    groups = [
        ("Base cells that the patch removed", "removed", sorted(set(removed))),
        ("Base cells removed after the patch", "removed later", lost),
        ("Base cells resized or moved", "resized or moved", sorted(set(repaired) | set(changed))),
        ("New registers on the clock tree", "new sinks", sorted(set(sinks))),
    ]
    total = sum(len(names) for _, _, names in groups)
    if total == 0:
        sys.exit("frozen_except: the lists and layouts show no removed, resized, moved or stitched cell")
    for _, _, names in groups:
        for name in names:
            if "'" in name:
                sys.exit(f"frozen_except: {name} cannot be written as a literal string")

    # Write the table, one literal string a line
    lines = [
        "# Frozen cells that the symmetric-MVD change removes, resizes, moves or adds to the clock tree",
        "# Written by eco/smvd/frozen_except.py from the change's stage lists and layouts (make smvd-frozen-except);",
        "# do not edit.",
        "",
        "[frozen]",
        "except = [",
    ]
    for label, _, names in groups:
        if names:
            lines.append(f"  # {label}")
            lines += [f"  '{plain(name) if args.names == 'plain' else name}'," for name in names]
    lines += ["]", ""]
    args.out.write_text("\n".join(lines), encoding="utf-8")
    counts = ", ".join(f"{short} {len(names)}" for _, short, names in groups)
    print(f"frozen_except: {total} names written to {args.out} ({counts})")


if __name__ == "__main__":
    main()
