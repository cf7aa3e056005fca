#!/usr/bin/env python3
"""Banned cells of the kit update"""

import argparse
import fnmatch
import gzip
import itertools
import re
import sys
from collections import defaultdict
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

SCRIPT = "eco/banned_cells.py"

# The kit names a master BASE + "x" + DRIVE + optional letters + "_ASAP7_75t_" + flavour. DRIVE is the
# drive strength relative to the unit cell, with "p" for the decimal point: x1 is unit drive, x1p5 is 1.5,
# and xp33, xp5 and xp67 are 0.33, 0.5 and 0.67 of it. "Below unit drive" is a DRIVE under 1.
MASTER_NAME = re.compile(r"^(?P<base>.+)x(?P<whole>\d*)(?:p(?P<fraction>\d+))?(?P<variant>[A-Za-z]*)_ASAP7_75t_(?P<flavour>[A-Z]+)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
LIBRARY_NAME = re.compile(r"^asap7sc7p5t_[A-Z0-9]+_(?P<flavour>RVT|LVT|SLVT|SRAM)_(?P<corner>FF|SS|TT)_nldm_\w+$")

RULES = ("slvt_below_unit", "aoi_four_input")

TOKEN = re.compile(r"""(?P<space>\s*)(?:(?P<comment>/\*.*?\*/)|(?P<string>"(?:[^"\\]|\\.)*")|(?P<continuation>\\(?=\s))"""
                   r"""|(?P<punct>[(){}:;,])|(?P<word>[^\s(){}:;,"\\]+))""", re.S)
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "bus", "bundle"}


class ParseError(Exception):
    pass


def tokens(text, name):
    """Yield (kind, value, newline) where newline tells that a line ended before the token."""
    position = 0
    end = len(text)
    newline = False
    while True:
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            rest = text[position:].strip()
            if not rest:
                return
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{name}:{line}: cannot read {rest[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        newline = newline or "\n" in match.group("space")
        if kind == "continuation":
            newline = False
            continue
        if kind == "comment":
            continue
        yield kind, match.group(kind), newline
        newline = False
        if position >= end:
            return


def read_statements(stream, name):
    """Yield ('open', word, args), ('close',), ('simple', word, value) and ('complex', word, args)."""
    lookahead = []

    def take():
        if lookahead:
            return lookahead.pop()
        return next(stream, (None, None, True))

    while True:
        kind, value, _ = take()
        if kind is None:
            return
        if kind == "punct" and value == "}":
            yield ("close",)
            continue
        if kind == "punct" and value == ";":
            continue
        if kind not in ("word", "string"):
            raise ParseError(f"{name}: unexpected {value!r}")
        word = value
        kind, value, _ = take()
        if value == ":":
            # A simple attribute ends at its semicolon, or at the end of its line without one
            parts = []
            while True:
                item = take()
                kind, value, newline = item
                if kind is None:
                    raise ParseError(f"{name}: file ends in attribute {word}")
                if value == ";":
                    break
                if parts and newline:
                    lookahead.append(item)
                    break
                if kind == "punct":
                    raise ParseError(f"{name}: unexpected {value!r} in attribute {word}")
                parts.append(value)
            if not parts:
                raise ParseError(f"{name}: attribute {word} has no value")
            yield ("simple", word, " ".join(parts))
        elif value == "(":
            args = []
            depth = 1
            while depth:
                kind, value, _ = take()
                if kind is None:
                    raise ParseError(f"{name}: file ends in the arguments of {word}")
                if value == "(":
                    depth += 1
                elif value == ")":
                    depth -= 1
                    if depth == 0:
                        break
                if value != ",":
                    args.append(value)
            item = take()
            if item[1] == "{":
                yield ("open", word, args)
            else:
                if item[1] != ";":
                    lookahead.append(item)
                yield ("complex", word, args)
        else:
            raise ParseError(f"{name}: {word!r} followed by {value!r}")


def unquote(value):
    if len(value) >= 2 and value[0] == value[-1] == '"':
        return value[1:-1]
    return value


def read_library(path):
    """Cells of one Liberty file: {name: {'inputs', 'outputs', 'functions', 'sequential'}}."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", encoding="utf-8", errors="strict") as handle:
        text = handle.read()
    stack = []
    library = None
    cells = {}
    cell = None
    pin = None
    for statement in read_statements(tokens(text, path.name), path.name):
        if statement[0] == "open":
            _, word, args = statement
            stack.append(word)
            if len(stack) == 1:
                if word != "library" or len(args) != 1:
                    raise ParseError(f"{path.name}: file does not start with one library group")
                library = unquote(args[0])
            elif len(stack) == 2 and word == "cell":
                if len(args) != 1:
                    raise ParseError(f"{path.name}: cell group with {len(args)} names")
                name = unquote(args[0])
                if name in cells:
                    raise ParseError(f"{path.name}: cell {name} appears twice")
                cell = {"inputs": [], "outputs": [], "functions": {}, "sequential": False}
                cells[name] = cell
            elif len(stack) == 3 and stack[1] == "cell":
                if word == "pin":
                    if len(args) != 1:
                        raise ParseError(f"{path.name}: pin group with {len(args)} names in a cell")
                    pin = {"name": unquote(args[0]), "direction": None, "function": None}
                elif word in SEQUENTIAL_GROUPS:
                    cell["sequential"] = True
        elif statement[0] == "close":
            if not stack:
                raise ParseError(f"{path.name}: closing brace outside every group")
            word = stack.pop()
            if len(stack) == 2 and stack[1] == "cell" and word == "pin":
                if pin["direction"] == "input":
                    cell["inputs"].append(pin["name"])
                elif pin["direction"] == "output":
                    cell["outputs"].append(pin["name"])
                    if pin["function"] is not None:
                        cell["functions"][pin["name"]] = pin["function"]
                elif pin["direction"] in ("inout", "internal"):
                    cell["sequential"] = True
                else:
                    raise ParseError(f"{path.name}: pin {pin['name']} has no direction")
                pin = None
            elif len(stack) == 1 and word == "cell":
                cell = None
        elif statement[0] == "simple" and len(stack) == 3 and stack[1] == "cell" and stack[2] == "pin":
            _, word, value = statement
            if word == "direction":
                pin["direction"] = unquote(value)
            elif word in ("function", "three_state"):
                if word == "three_state":
                    cell["sequential"] = True
                else:
                    pin["function"] = unquote(value)
    if stack:
        raise ParseError(f"{path.name}: {len(stack)} groups left open at the end of the file")
    if library is None:
        raise ParseError(f"{path.name}: no library group")
    return library, cells


# Boolean functions of Liberty: ! and ' invert, * & and a space are AND, ^ is XOR, + and | are OR
EXPRESSION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<constant>[01])|(?P<operator>[!'*&^+|()]))")


def expression_tokens(text):
    position = 0
    result = []
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if match is None or match.end() == position:
            raise ParseError(f"cannot read function {text!r} at {text[position:]!r}")
        position = match.end()
        result.append((match.lastgroup, match.group(match.lastgroup)))
    return result


def parse_function(text):
    """Return a function of an assignment {pin: bool} that evaluates the Liberty expression."""
    items = expression_tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else (None, None)

    def advance():
        nonlocal position
        position += 1

    def primary():
        kind, value = peek()
        if value == "!":
            advance()
            inner = primary()
            node = lambda values: not inner(values)
        elif value == "(":
            advance()
            node = disjunction()
            if peek()[1] != ")":
                raise ParseError(f"unbalanced parentheses in {text!r}")
            advance()
        elif kind == "name":
            advance()
            node = lambda values, pin=value: values[pin]
        elif kind == "constant":
            advance()
            node = lambda values, constant=(value == "1"): constant
        else:
            raise ParseError(f"unexpected {value!r} in function {text!r}")
        while peek()[1] == "'":
            advance()
            node = (lambda inner: lambda values: not inner(values))(node)
        return node

    def exclusive():
        node = primary()
        while peek()[1] == "^":
            advance()
            left, right = node, primary()
            node = lambda values, left=left, right=right: left(values) != right(values)
        return node

    def conjunction():
        node = exclusive()
        while True:
            kind, value = peek()
            if value in ("*", "&"):
                advance()
            elif not (kind in ("name", "constant") or value in ("!", "(")):
                return node
            left, right = node, exclusive()
            node = lambda values, left=left, right=right: left(values) and right(values)

    def disjunction():
        node = conjunction()
        while peek()[1] in ("+", "|"):
            advance()
            left, right = node, conjunction()
            node = lambda values, left=left, right=right: left(values) or right(values)
        return node

    root = disjunction()
    if position != len(items):
        raise ParseError(f"trailing {items[position][1]!r} in function {text!r}")
    return root


def and_or_terms(function, inputs):
    """Terms of the positive AND-OR that the complement of function is, or None if it is none."""
    true_sets = set()
    for bits in itertools.product((False, True), repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        if not function(values):
            true_sets.add(frozenset(pin for pin, bit in values.items() if bit))

    # The complement must be monotone: raising an input never turns it false
    for present in true_sets:
        for pin in inputs:
            if pin not in present and present | {pin} not in true_sets:
                return None

    # A monotone function is the OR of its minimal true sets, each one AND term
    terms = [present for present in true_sets if not any(other < present for other in true_sets)]
    if not terms or frozenset() in terms:
        return None
    return sorted((sorted(term) for term in terms), key=lambda term: (-len(term), term))


def is_aoi_four_input(cell):
    """Four inputs, one output, and the output is NOT of an OR of disjoint AND terms with some AND."""
    if cell["sequential"] or len(cell["inputs"]) != 4 or len(cell["outputs"]) != 1:
        return False, None
    output = cell["outputs"][0]
    if output not in cell["functions"]:
        return False, None
    function = parse_function(cell["functions"][output])
    terms = and_or_terms(function, cell["inputs"])
    if terms is None:
        return False, None
    used = [pin for term in terms for pin in term]

    # Each input in exactly one term, at least two terms (a NAND4 has one), and one term of two or more
    # inputs (a NOR4 has none). Forms with a further AND level, such as A2O1A1I, fail the first test.
    if len(used) != len(set(used)) or set(used) != set(cell["inputs"]):
        return False, terms
    if len(terms) < 2 or max(len(term) for term in terms) < 2:
        return False, terms
    return True, terms


def drive_strength(match):
    whole = match.group("whole") or "0"
    fraction = match.group("fraction")
    if not match.group("whole") and not fraction:
        return None
    return float(f"{whole}.{fraction}" if fraction else whole)


def lef_masters(paths):
    masters = set()
    for path in paths:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    masters.add(words[1])
    return masters


def dont_use_patterns(banned, known):
    """The broadest name patterns that match banned masters and no other master of the kit."""
    patterns = []
    covered = set()
    for master in sorted(banned):
        if master in covered:
            continue
        parts = MASTER_NAME.match(master)
        base, size = parts.group("base"), master[len(parts.group("base")):master.index("_ASAP7_75t_")]
        for candidate in (f"{base}x*_ASAP7_75t_*", f"{base}{size}_ASAP7_75t_*", master):
            matched = {name for name in known if fnmatch.fnmatchcase(name, candidate)}
            if matched and matched <= set(banned):
                patterns.append(candidate)
                covered |= matched
                break
    return patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty-dir", type=Path, required=True)
    parser.add_argument("--lef-dir", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    # Read every flavour and corner of the standard-cell Liberty
    paths = sorted(path for path in args.liberty_dir.iterdir()
                   if path.name.startswith("asap7sc7p5t_") and re.search(r"\.lib(\.gz)?$", path.name))
    if not paths:
        sys.exit(f"banned_cells: no standard-cell Liberty in {args.liberty_dir}")
    print(f"banned_cells: reading {len(paths)} Liberty files in {args.liberty_dir} on {args.threads} threads", flush=True)
    masters = {}
    seen_in = defaultdict(list)
    with ProcessPoolExecutor(max_workers=args.threads) as pool:
        for path, (library, cells) in zip(paths, pool.map(read_library, paths)):
            library_match = LIBRARY_NAME.match(library)
            if library_match is None:
                raise ParseError(f"{path.name}: library {library} does not name a flavour and corner")
            flavour = library_match.group("flavour")
            print(f"banned_cells: {path.name}: {len(cells)} cells, {flavour} {library_match.group('corner')}", flush=True)
            for name, cell in cells.items():
                parts = MASTER_NAME.match(name)
                if parts is None or parts.group("flavour") not in FLAVOURS:
                    raise ParseError(f"{path.name}: cannot read the drive strength and flavour of {name}")
                if FLAVOURS[parts.group("flavour")] != flavour:
                    raise ParseError(f"{path.name}: {name} is not of the library's flavour {flavour}")
                if drive_strength(parts) is None:
                    raise ParseError(f"{path.name}: {name} has no drive strength")
                if name in masters and masters[name] != cell:
                    raise ParseError(f"{path.name}: {name} differs from its view in {seen_in[name][0]}")
                masters[name] = cell
                seen_in[name].append(path.name)
    print(f"banned_cells: {len(masters)} masters in all", flush=True)

    # Apply both rules to every master
    rules = {}
    shapes = {}
    below_unit_aoi = []
    for name in sorted(masters):
        for function in masters[name]["functions"].values():
            parse_function(function)
        parts = MASTER_NAME.match(name)
        below_unit = parts.group("flavour") == "SL" and drive_strength(parts) < 1
        aoi, terms = is_aoi_four_input(masters[name])
        if aoi:
            rules[name] = "aoi_four_input"
            output = masters[name]["outputs"][0]
            shapes[parts.group("base")] = f"{output} = !(" + " + ".join(" * ".join(term) for term in terms) + ")"
            if below_unit:
                below_unit_aoi.append(name)
        elif below_unit:
            rules[name] = "slvt_below_unit"
    if not rules:
        sys.exit("banned_cells: FAIL no master is banned, which the kit update cannot mean")

    for rule in RULES:
        names = sorted(name for name, value in rules.items() if value == rule)
        print(f"banned_cells: {rule}: {len(names)} masters", flush=True)
        if not names:
            sys.exit(f"banned_cells: FAIL no master under {rule}")
        for name in names:
            print(f"banned_cells:   {name}", flush=True)
    for base, shape in sorted(shapes.items()):
        print(f"banned_cells: {base} computes {shape}", flush=True)
    print(f"banned_cells: {len(below_unit_aoi)} SLVT AOI masters below unit drive are listed under aoi_four_input",
          flush=True)

    # Write the list and the dont-use patterns, checked against every master the kit names
    lefs = sorted(args.lef_dir.glob("*.lef"))
    known = set(masters) | lef_masters(lefs)
    patterns = dont_use_patterns(rules, known)
    matched = {name for name in known if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}
    if matched != set(rules):
        sys.exit(f"banned_cells: FAIL the dont-use patterns match {len(matched)} masters, not the {len(rules)} banned")

    header = [f"# Written by {SCRIPT} from the Liberty files in {args.liberty_dir}:"]
    header += [f"#   {path.name}" for path in paths]
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "banned_cells.txt", "w", encoding="utf-8") as handle:
        handle.write("\n".join(header) + "\n")
        handle.write("# A master that breaks both rules is listed once, under aoi_four_input, because no other\n")
        handle.write("# threshold flavour of it is allowed.\n")
        for name in sorted(rules):
            handle.write(f"{name} {rules[name]}\n")
    with open(args.out / "dont_use.txt", "w", encoding="utf-8") as handle:
        handle.write("\n".join(header) + "\n")
        handle.write(f"# Checked against the masters of these and of the LEF files in {args.lef_dir}\n")
        for pattern in patterns:
            handle.write(f"{pattern}\n")
    print(f"banned_cells: wrote {len(rules)} masters to {args.out / 'banned_cells.txt'}", flush=True)
    print(f"banned_cells: wrote {len(patterns)} patterns to {args.out / 'dont_use.txt'}", flush=True)


if __name__ == "__main__":
    try:
        main()
    except (ParseError, UnicodeDecodeError, OSError) as error:
        sys.exit(f"banned_cells: FAIL {error}")
