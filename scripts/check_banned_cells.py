#!/usr/bin/env python3
"""Banned cell check of the kit-update ECO"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

RULES = ("slvt_below_unit", "aoi_four_input")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "wand", "wor", "reg"}
VERILOG_TOKEN = re.compile(r"\s*(?:(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
                           r"|(?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(?P<punct>[()\[\]{},;:.#=]))", re.S)


class ParseError(Exception):
    pass


def read_banned(path):
    banned = {}
    for number, line in enumerate(path.read_text(encoding="utf-8").splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if len(words) != 2 or words[1] not in RULES:
            raise ParseError(f"{path}:{number}: expected MASTER RULE, found {text!r}")
        if words[0] in banned:
            raise ParseError(f"{path}:{number}: {words[0]} listed twice")
        banned[words[0]] = words[1]
    for rule in RULES:
        if rule not in banned.values():
            raise ParseError(f"{path}: no master under {rule}")
    return banned


def verilog_statements(path):
    """Yield (module, tokens of one statement) for each statement of each module."""
    text = path.read_text(encoding="utf-8")
    position = 0
    module = None
    statement = []
    while True:
        match = VERILOG_TOKEN.match(text, position)
        if match is None or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise ParseError(f"{path}:{line}: cannot read {text[position:position + 40].strip()!r}")
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "comment":
            continue
        value = match.group(kind)
        if kind == "name" and value == "endmodule":
            if module is None or statement:
                raise ParseError(f"{path}: endmodule out of place")
            module = None
            continue
        statement.append(value)
        if value == ";":
            if module is None:
                if statement[0] != "module" or len(statement) < 3:
                    raise ParseError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
                module = statement[1]
                yield module, None
            else:
                yield module, statement
            statement = []
    if module is not None or statement:
        raise ParseError(f"{path}: file ends inside a module")


def netlist_masters(path):
    """Leaf masters of every instance, with the hierarchy below the top module expanded."""
    modules = {}
    for module, statement in verilog_statements(path):
        if statement is None:
            if module in modules:
                raise ParseError(f"{path}: module {module} defined twice")
            modules[module] = []
            continue
        if statement[0] in KEYWORDS:
            continue
        if len(statement) < 4 or not re.match(r"^[\\A-Za-z_]", statement[0]):
            raise ParseError(f"{path}: cannot read statement {' '.join(statement[:6])}")
        master = statement[0]
        index = 1
        if statement[index] == "#":
            depth = 0
            while True:
                index += 1
                if statement[index] == "(":
                    depth += 1
                elif statement[index] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
        instance = statement[index]
        if index + 1 >= len(statement) or statement[index + 1] != "(":
            raise ParseError(f"{path}: cannot read instance statement {' '.join(statement[:6])}")
        modules[module].append((master, instance))
    if not modules:
        raise ParseError(f"{path}: no module")

    used = {master for entries in modules.values() for master, _ in entries}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ParseError(f"{path}: {len(tops)} top modules ({' '.join(tops)})")
    counts = Counter()

    def expand(name, depth):
        if depth > 64:
            raise ParseError(f"{path}: hierarchy deeper than 64 under {name}")
        for master, _ in modules[name]:
            if master in modules:
                expand(master, depth + 1)
            else:
                counts[master] += 1

    expand(tops[0], 0)
    return tops[0], counts


def def_masters(path):
    """Masters of the COMPONENTS section of a DEF."""
    counts = Counter()
    declared = None
    inside = False
    pending = ""
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                if len(words) != 3 or not words[1].isdigit():
                    raise ParseError(f"{path}:{number}: cannot read {line.strip()!r}")
                declared = int(words[1])
                inside = True
                continue
            if not inside:
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                inside = False
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            entry = pending.split()
            pending = ""
            if entry[0] != "-" or len(entry) < 4:
                raise ParseError(f"{path}:{number}: cannot read component {' '.join(entry[:4])}")
            counts[entry[2]] += 1
    if declared is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    if inside:
        raise ParseError(f"{path}: COMPONENTS does not end")
    if sum(counts.values()) != declared:
        raise ParseError(f"{path}: COMPONENTS declares {declared} and lists {sum(counts.values())}")
    return counts


def report(source, counts, banned):
    total = 0
    for rule in RULES:
        masters = sorted(name for name, value in banned.items() if value == rule)
        found = sum(counts[name] for name in masters)
        total += found
        print(f"check_banned_cells: {source}: {rule} total {found}", flush=True)
        for name in masters:
            print(f"check_banned_cells: {source}: {rule} {name} {counts[name]}", flush=True)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banned", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    args = parser.parse_args()

    banned = read_banned(args.banned)
    print(f"check_banned_cells: {len(banned)} banned masters in {args.banned}", flush=True)

    # Count in the netlist and in the layout, since either can hold a cell that the other lacks
    print(f"check_banned_cells: reading {args.netlist}", flush=True)
    top, netlist_counts = netlist_masters(args.netlist)
    print(f"check_banned_cells: {sum(netlist_counts.values())} leaf instances under {top}", flush=True)
    print(f"check_banned_cells: reading {args.def_file}", flush=True)
    def_counts = def_masters(args.def_file)
    print(f"check_banned_cells: {sum(def_counts.values())} components", flush=True)

    in_netlist = report("netlist", netlist_counts, banned)
    in_def = report("def", def_counts, banned)
    if in_netlist or in_def:
        print(f"check_banned_cells: FAIL {in_netlist} banned instances in the netlist and {in_def} in the DEF",
              flush=True)
        return 1
    print("check_banned_cells: pass, no banned instance", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"check_banned_cells: ERROR {error}", flush=True)
        sys.exit(2)
