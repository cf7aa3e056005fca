#!/usr/bin/env python3
"""Extraction rules of the kit update"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SCRIPT = "eco/rcx_rules.py"
TITLE = "Extraction Rules for OpenRCX"

# A table is headed "Metal N FAMILY" with its width list, then one block per neighbour layer, headed
# "Metal N FAMILY i" or "Metal N OVER i UNDER j". N is the wire's own routing level, and i and j are the
# levels of the planes below and above it (0 is the substrate). Each row of a block gives a spacing, the
# coupling to the wire's same-layer neighbours, the fringe and plate capacitance to those planes, and a
# resistance. The extractor charges every row of a block to the wire on level N alone, so an entry
# "counts" as M1 to M5 when N is one of them, whatever planes it names: "Metal 5 UNDER 6" is M5's
# capacitance up to M6 and is raised, while "Metal 6 OVER 5" is M6's down to M5 and is not. This keeps
# the rules in step with the layer RC, where only the M1 to M5 figures change.
HEADER = re.compile(r"^Metal (?P<level>\d+) (?P<family>[A-Z0-9]+)$")
BLOCK = re.compile(r"^Metal (?P<level>\d+) (?P<family>[A-Z0-9]+) (?P<below>\d+)(?: UNDER (?P<above>\d+))?$")
WIDTHS = re.compile(r"^WIDTH Table (?P<count>\d+) entries:(?P<widths>(?:\s+[0-9.eE+-]+)*)\s*$")
DIST = re.compile(r"^DIST count (?P<count>\d+) width (?P<width>[0-9.eE+-]+)$")
NUMBER = re.compile(r"^[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?$")
TOP_LEVEL = [re.compile(pattern) for pattern in (r"^DIAGMODEL (ON|OFF)$", r"^LayerCount \d+$",
                                                  r"^DensityRate \d+(\s+[0-9.]+)+$", r"^DensityModel \d+$",
                                                  r"^END DensityModel \d+$")]

# Resistance tables carry no capacitance, so they are copied as they stand
CAPACITANCE_FAMILIES = {"OVER", "UNDER", "OVERUNDER", "DIAGUNDER", "OVER0", "OVER1", "UNDER0", "UNDER1",
                        "OVERUNDER0", "OVERUNDER1"}
RESISTANCE_FAMILIES = {"RESOVER"}


class ParseError(Exception):
    pass


def routing_layers(tech_lef):
    """Routing layer names of the technology LEF, bottom up, so that level N is the Nth of them."""
    layers = []
    name = None
    for line in tech_lef.read_text(encoding="utf-8").splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and name is None:
            name = words[1]
        elif name and words[:2] == ["TYPE", "ROUTING"] and name not in layers:
            # The kit's M7 states its type twice
            layers.append(name)
        elif name and len(words) == 2 and words[0] == "END" and words[1] == name:
            name = None
    if not layers:
        raise ParseError(f"{tech_lef}: no routing layer")
    return layers


def format_number(value):
    return f"{value:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", type=Path, required=True)
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    print(f"rcx_rules: reading {args.rules} with the routing layers of {args.tech_lef}", flush=True)
    layers = routing_layers(args.tech_lef)
    unknown = set(args.layers) - set(layers)
    if unknown:
        raise ParseError(f"{' '.join(sorted(unknown))} is not a routing layer of {args.tech_lef}")
    levels = {layers.index(name) + 1 for name in args.layers}

    lines = args.rules.read_text(encoding="utf-8").splitlines()
    if not lines or lines[0].strip() != TITLE:
        raise ParseError(f"{args.rules}: the first line is not {TITLE!r}")
    layer_count = None
    output = [lines[0],
              f"# Written by {SCRIPT} from {args.rules} and {args.tech_lef}",
              f"# Capacitance of every table on {' '.join(args.layers)} raised by a factor of {args.factor}"]

    family = None
    widths = None
    scaled_rows = defaultdict(int)
    kept_rows = defaultdict(int)
    kept_plane_rows = defaultdict(int)
    number = 1
    while number < len(lines):
        line = lines[number]
        text = line.strip()
        number += 1
        where = f"{args.rules}:{number}"

        if not text:
            output.append(line)
            continue
        if any(pattern.match(text) for pattern in TOP_LEVEL):
            if text.startswith("LayerCount"):
                layer_count = int(text.split()[1])
                if layer_count != len(layers):
                    raise ParseError(f"{where}: {layer_count} layers, and the LEF has {len(layers)}")
            output.append(line)
            continue

        # Table heading and its width list
        match = HEADER.match(text)
        if match:
            if match.group("family") not in CAPACITANCE_FAMILIES | RESISTANCE_FAMILIES:
                raise ParseError(f"{where}: unknown table {text!r}")
            family = (int(match.group("level")), match.group("family"))
            if number >= len(lines):
                raise ParseError(f"{where}: file ends after {text!r}")
            width_match = WIDTHS.match(lines[number].strip())
            if width_match is None:
                raise ParseError(f"{where}: no width list after {text!r}")
            widths = int(width_match.group("count"))
            if len(width_match.group("widths").split()) != widths:
                raise ParseError(f"{where}: width list does not hold {widths} entries")
            output += [line, lines[number]]
            number += 1
            continue

        # Neighbour block: one distance table for each width
        match = BLOCK.match(text)
        if match:
            level, name = int(match.group("level")), match.group("family")
            if level > len(layers):
                raise ParseError(f"{where}: level {level} above the LEF's {len(layers)} routing layers")
            if family is None or (level, name) != family and not (
                    family == (level, "OVERUNDER") and name == "OVER" and match.group("above")):
                raise ParseError(f"{where}: {text!r} outside its table")
            if bool(match.group("above")) != (family[1] == "OVERUNDER"):
                raise ParseError(f"{where}: {text!r} does not fit table {family[1]}")
            output.append(line)
            scale = family[1] in CAPACITANCE_FAMILIES and level in levels
            for _ in range(widths):
                if number >= len(lines):
                    raise ParseError(f"{where}: file ends in {text!r}")
                dist = DIST.match(lines[number].strip())
                if dist is None:
                    raise ParseError(f"{args.rules}:{number + 1}: no distance table after {text!r}")
                output.append(lines[number])
                number += 1
                for _ in range(int(dist.group("count"))):
                    if number >= len(lines):
                        raise ParseError(f"{where}: file ends in a distance table of {text!r}")
                    values = lines[number].split()
                    if len(values) != 4 or not all(NUMBER.match(value) for value in values):
                        raise ParseError(f"{args.rules}:{number + 1}: cannot read row {lines[number]!r}")
                    if scale:
                        coupling, fringe = (float(value) * args.factor for value in values[1:3])
                        values[1:3] = [format_number(coupling), format_number(fringe)]
                        scaled_rows[(layers[level - 1], family[1])] += 1
                    else:
                        kept_rows[(layers[level - 1], family[1])] += 1
                        planes = {int(match.group("below"))} | ({int(match.group("above"))} if match.group("above") else set())
                        if family[1] in CAPACITANCE_FAMILIES and planes & levels:
                            kept_plane_rows[layers[level - 1]] += 1
                    output.append(" ".join(values))
                    number += 1
                if number >= len(lines) or lines[number].strip() != "END DIST":
                    raise ParseError(f"{args.rules}:{number + 1}: distance table of {text!r} does not end "
                                     f"after {dist.group('count')} rows")
                output.append(lines[number])
                number += 1
            continue

        raise ParseError(f"{where}: cannot read {text!r}")

    if layer_count is None:
        raise ParseError(f"{args.rules}: no LayerCount")
    for level in sorted(levels):
        if not any(layer == layers[level - 1] for layer, _ in scaled_rows):
            raise ParseError(f"{args.rules}: no capacitance row of {layers[level - 1]}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(output) + "\n", encoding="utf-8")
    for layer in args.layers:
        families = ", ".join(f"{name} {count}" for (name_layer, name), count in sorted(scaled_rows.items())
                             if name_layer == layer)
        print(f"rcx_rules: {layer}: rows raised by {args.factor}: {families}", flush=True)
    for layer, count in sorted(kept_plane_rows.items(), key=lambda item: layers.index(item[0])):
        print(f"rcx_rules: {layer}: {count} capacitance rows that name a raised layer as a plane kept", flush=True)
    print(f"rcx_rules: {sum(scaled_rows.values())} capacitance rows raised, {sum(kept_rows.values())} rows kept "
          f"(resistance tables and the layers above {args.layers[-1]})", flush=True)
    print(f"rcx_rules: wrote {args.out}", flush=True)


if __name__ == "__main__":
    try:
        main()
    except (ParseError, OSError, ValueError) as error:
        sys.exit(f"rcx_rules: FAIL {error}")
