#!/usr/bin/env python3
"""Size of the symmetric-MVD change"""

import argparse
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

FILL = re.compile(r"^(FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
LANE = re.compile(r"^gen_lanes\[(\d+)\]\.u_lane\.(\w+)")
PARTS = {"u_binarizer": "binarizer", "u_config": "configuration", "u_cu_queue": "CU queue"}
PART_ORDER = ("binarizer", "configuration", "CU queue", "other")
INTEGER = re.compile(r"^-?\d+$")
SIMPLE_WIRE = re.compile(r"^(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)$")
VIA_NAME = r"[A-Za-z_][\w.\-\[\]/]*"
VIA = re.compile(rf"^{VIA_NAME}$")
SIMPLE_VIA = re.compile(rf"^\S+ \( -?\d+ -?\d+ \) {VIA_NAME}$")
NUMBER = re.compile(r"^[+-]?[\d,]*\.?\d*$")
REASONS = ("patch", "repair", "other")
METHOD = ("Wirelength is the sum, over every routed wire segment in the NETS section, of the distance between the "
          "segment's end points on its centre line. End extensions, vias, RECT patches and special nets are not "
          "counted.")
VERILOG_TOKEN = re.compile(r"\s*(?:(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
                           r"|(?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(?P<punct>[()\[\]{},;:.#=]))", re.S)


class ReportError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    lane = LANE.match(name)
    if not lane:
        return "top"
    return f"lane {lane.group(1)} {PARTS.get(lane.group(2), 'other')}"


# DEF

class Net:
    __slots__ = ("pins", "routing", "lengths", "use")

    def __init__(self, pins, routing, lengths, use):
        self.pins = pins
        self.routing = routing
        self.lengths = lengths
        self.use = use


def point(words, index, previous, where):
    """A routing point ( x y [ext] ) at words[index], with * taken from the previous point."""
    close = index + 1
    while close < len(words) and words[close] != ")":
        close += 1
    inner = words[index + 1:close]
    if close == len(words) or len(inner) not in (2, 3):
        raise ReportError(f"{where}: cannot read the point {' '.join(words[index:close + 1])!r}")
    values = []
    for axis, word in enumerate(inner[:2]):
        if word == "*" and previous is not None:
            values.append(previous[axis])
        elif INTEGER.match(word):
            values.append(int(word))
        else:
            raise ReportError(f"{where}: cannot read the point {' '.join(words[index:close + 1])!r}")
    return tuple(values), close + 1


def routing_statement(words, where, lengths):
    """Add one routing statement's wire lengths by layer (in database units)."""
    layer = words[0]
    index = 1
    previous = None
    via_since = False
    while index < len(words):
        word = words[index]
        if word == "(":
            location, index = point(words, index, previous, where)
            if previous is not None:
                dx = abs(location[0] - previous[0])
                dy = abs(location[1] - previous[1])
                if dx and dy:
                    raise ReportError(f"{where}: diagonal wire on {layer}")
                if dx or dy:
                    if via_since:
                        raise ReportError(f"{where}: wire after a via in one statement, on no known layer")
                    lengths[layer] += dx + dy
            previous = location
        elif word == "RECT":
            if words[index + 1:index + 2] != ["("] or words[index + 6:index + 7] != [")"]:
                raise ReportError(f"{where}: cannot read {' '.join(words[index:index + 7])!r}")
            index += 7
        elif word == "VIRTUAL":
            previous, index = point(words, index + 1, previous, where)
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif VIA.match(word) and previous is not None:
            # A via at the last point
            via_since = True
            index += 1
        else:
            raise ReportError(f"{where}: cannot read {word!r} in a routing statement")


def simple_statement(text, where, lengths):
    """Take the usual one-segment wire or one via directly, and any other statement word by word."""
    wire = SIMPLE_WIRE.match(text)
    if wire:
        layer, x1, y1, x2, y2 = wire.groups()
        dx = 0 if x2 == "*" else abs(int(x2) - int(x1))
        dy = 0 if y2 == "*" else abs(int(y2) - int(y1))
        if dx and dy:
            raise ReportError(f"{where}: diagonal wire on {layer}")
        lengths[layer] += dx + dy
    elif not SIMPLE_VIA.match(text):
        routing_statement(text.split(), where, lengths)


def net_entry(words, where):
    """Pins, routing digest, wire lengths by layer and use of one NETS entry."""
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        try:
            close = words.index(")", index)
        except ValueError:
            close = -1
        if close < 0 or close - index < 3:
            raise ReportError(f"{where}: cannot read the pin {' '.join(words[index:index + 4])!r}")
        pins.append((plain(words[index + 1]), words[index + 2]))
        index = close + 1
    statements = []
    lengths = Counter()
    use = "SIGNAL"
    while index < len(words):
        if words[index] == ";":
            if index != len(words) - 1:
                raise ReportError(f"{where}: text after the end of the entry")
            break
        if words[index] != "+" or index + 1 >= len(words):
            raise ReportError(f"{where}: expected '+', found {words[index]!r}")
        keyword = words[index + 1]
        end = index + 2
        while end < len(words) and words[end] not in ("+", ";"):
            end += 1
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            path = words[index + 2:end]
            cuts = [-1] + [number for number, word in enumerate(path) if word == "NEW"] + [len(path)]
            for first, last in zip(cuts, cuts[1:]):
                if last - first < 2:
                    raise ReportError(f"{where}: empty routing statement")
                text = " ".join(path[first + 1:last])
                statements.append(text)
                simple_statement(text, where, lengths)
        elif keyword == "USE":
            use = words[index + 2] if end > index + 2 else use
        index = end
    digest = hashlib.blake2b("\n".join(sorted(statements)).encode(), digest_size=16).digest()
    return Net(frozenset(pins), digest, lengths, use)


def read_def(path):
    """Units, components and nets of a DEF; names are plain, without the DEF's escapes."""
    if not path.is_file():
        raise ReportError(f"{path}: no such DEF")
    units = None
    components = {}
    nets = {}
    declared = {}
    finished = set()
    section = None
    entry = []
    start = 0
    with path.open(encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                        raise ReportError(f"{path}:{number}: cannot read {line.strip()!r}")
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    if len(words) != 3 or not words[1].isdigit():
                        raise ReportError(f"{path}:{number}: cannot read {line.strip()!r}")
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if entry:
                    raise ReportError(f"{path}:{number}: {section} ends inside an entry")
                finished.add(section)
                section = None
                continue
            if not entry:
                start = number
            entry.extend(words)
            if entry[-1] != ";":
                continue
            where = f"{path}:{start}"
            if entry[0] != "-" or len(entry) < 3:
                raise ReportError(f"{where}: expected an entry, found {' '.join(entry[:4])!r}")
            if section == "COMPONENTS":
                components[plain(entry[1])] = component_entry(entry, where)
            elif section == "NETS":
                nets[plain(entry[1])] = net_entry(entry, where)
            entry = []
    if units is None:
        raise ReportError(f"{path}: no UNITS DISTANCE MICRONS")
    for section, table in (("COMPONENTS", components), ("NETS", nets)):
        if section not in finished:
            raise ReportError(f"{path}: no complete {section} section")
        if len(table) != declared[section]:
            raise ReportError(f"{path}: {len(table)} {section.lower()} read, {declared[section]} declared")
    return units, components, nets


def component_entry(words, where):
    """Master, place and orientation of one COMPONENTS entry."""
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            place = words[index + 1:index + 6]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or not all(INTEGER.match(value) for value in place[1:3]):
                raise ReportError(f"{where}: cannot read the place of {words[1]}")
            return words[2], (int(place[1]), int(place[2]), place[4])
        if word == "UNPLACED":
            return words[2], None
    return words[2], None


# Netlist

def read_netlist(path):
    """Instances (master and pins), and the width of each port, of a flat Verilog netlist."""
    if not path.is_file():
        raise ReportError(f"{path}: no such netlist")
    text = path.read_text(encoding="utf-8")
    tokens = []
    position = 0
    while True:
        match = VERILOG_TOKEN.match(text, position)
        if match is None or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise ReportError(f"{path}:{line}: cannot read {text[position:position + 40].strip()!r}")
            break
        position = match.end()
        if match.lastgroup != "comment":
            value = match.group(match.lastgroup)
            tokens.append(value[1:] if match.lastgroup == "escaped" else value)

    instances = {}
    ports = {}
    statement = []
    modules = 0
    for token in tokens:
        if token == "endmodule":
            modules += 1
            continue
        statement.append(token)
        if token != ";":
            continue
        head = statement[0]
        if head in ("input", "output", "inout"):
            width = 1
            names = statement[1:-1]
            if names[:1] == ["["]:
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    ports[name] = (head, width)
        elif head == "assign":
            raise ReportError(f"{path}: assign statements are not traced ({' '.join(statement[:6])})")
        elif head not in ("module", "wire"):
            if len(statement) < 4 or statement[2] != "(" or statement[1] in "#(":
                raise ReportError(f"{path}: cannot read the statement {' '.join(statement[:6])!r}")
            instances[plain(statement[1])] = (head, instance_pins(statement, path))
        statement = []
    if modules != 1:
        raise ReportError(f"{path}: {modules} modules, expected one flat module")
    return instances, ports


def instance_pins(statement, path):
    """Pin to net of one instance statement: MASTER NAME ( .PIN ( NET ) , ... ) ;"""
    pins = {}
    index = 3
    while index < len(statement) - 2:
        if statement[index] == ",":
            index += 1
            continue
        if statement[index] != "." or statement[index + 2] != "(":
            raise ReportError(f"{path}: cannot read the pins of {statement[1]}")
        close = statement.index(")", index + 3)
        net = "".join(statement[index + 3:close])
        if net:
            pins[statement[index + 1]] = plain(net)
        index = close + 1
    return pins


def trace_chains(instances, ports, path):
    """Flops of each scan chain in order, from scan_in[k] to scan_out[k]."""
    if ports.get("scan_in", (None,))[0] != "input" or ports.get("scan_out", (None,))[0] != "output":
        raise ReportError(f"{path}: no scan_in input and scan_out output")
    count = ports["scan_in"][1]
    if ports["scan_out"][1] != count:
        raise ReportError(f"{path}: {count} scan inputs but {ports['scan_out'][1]} scan outputs")

    # Loads that the trace follows: scan inputs of scan flops and inputs of buffers and inverters
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        if master.startswith("SDF") and "SI" in pins:
            loads[pins["SI"]].append(("flop", name))
        elif PASS_THROUGH.match(master) and "A" in pins and "Y" in pins:
            loads[pins["A"]].append(("buffer", pins["Y"]))

    def next_stops(net):
        stops = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                stops.append(("port", current))
            for kind, item in loads.get(current, ()):
                if kind == "flop":
                    stops.append(("flop", item))
                else:
                    queue.append(item)
        return stops

    chains = []
    chained = set()
    for chain in range(count):
        members = []
        net = f"scan_in[{chain}]"
        while True:
            stops = next_stops(net)
            after = members[-1] if members else net
            if len(stops) != 1:
                found = ", ".join(item for _, item in stops[:3]) or "nothing"
                raise ReportError(f"{path}: chain {chain} cannot be traced after {after}: {len(stops)} scan inputs or "
                                  f"outputs reached ({found})")
            kind, item = stops[0]
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    raise ReportError(f"{path}: chain {chain} ends at {item}")
                break
            if item in chained:
                raise ReportError(f"{path}: chain {chain} reaches {item} a second time")
            chained.add(item)
            members.append(item)
            net = instances[item][1].get("QN")
            if net is None:
                raise ReportError(f"{path}: scan flop {item} of chain {chain} has no QN net")
        chains.append(members)
    flops = {name for name, (master, _) in instances.items() if master.startswith("SDF")}
    return chains, len(flops - chained)


# Stage lists

def list_lines(path):
    if not path.is_file():
        raise ReportError(f"{path}: no such list")
    for number, line in enumerate(path.read_text(encoding="utf-8").splitlines(), 1):
        if line.strip():
            yield number, line.split()


def read_names(path):
    names = []
    for number, words in list_lines(path):
        if len(words) != 1:
            raise ReportError(f"{path}:{number}: expected 'NAME', found {' '.join(words)!r}")
        names.append(plain(words[0]))
    return names


def read_touched(path):
    """Cells that the repair added (state None) or resized or moved (master, x, y, orient before)."""
    touched = {}
    for number, words in list_lines(path):
        if not ((len(words) == 3 and words[2] == "new") or (len(words) == 6 and INTEGER.match(words[3])
                                                              and INTEGER.match(words[4]))):
            raise ReportError(f"{path}:{number}: expected 'NAME MASTER new' or 'NAME MASTER MASTER X Y ORIENT', "
                              f"found {' '.join(words)!r}")
        touched[plain(words[0])] = None if words[2] == "new" else words[2:]
    return touched


def read_patch(path):
    try:
        patch = json.loads(path.read_text(encoding="utf-8"))
        return {cell["name"]: cell["unit"] for cell in patch["add"]}, list(patch["remove"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{path}: cannot read the patch ({error})")


# Report

def rst_table(header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    numeric = [column > 0 and all(NUMBER.match(row[column]) for row in text[1:]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(text):
        cells = [cell.rjust(width) if numeric[column] else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def heading(text, mark):
    return ["", text, mark * len(text), ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", type=Path, required=True)
    parser.add_argument("--final-def", type=Path, required=True)
    parser.add_argument("--base-netlist", type=Path, required=True)
    parser.add_argument("--final-netlist", type=Path, required=True)
    parser.add_argument("--patch", type=Path, required=True, help="the patch JSON")
    parser.add_argument("--added", type=Path, required=True, help="cells that the patch added")
    parser.add_argument("--removed", type=Path, required=True, help="base cells that the patch removed")
    parser.add_argument("--nets", type=Path, required=True, help="nets that the patch routed again")
    parser.add_argument("--stitched", type=Path, required=True, help="new registers and the flop each went ahead of")
    parser.add_argument("--touched", type=Path, required=True, help="cells that the repair added, resized or moved")
    parser.add_argument("--json", type=Path, required=True, help="figures, written as JSON")
    parser.add_argument("--rst", type=Path, help="the table, written as well as printed")
    args = parser.parse_args()
    try:
        report, figures = build_report(args)
    except ReportError as error:
        sys.exit(f"change_report: {error}")
    text = "\n".join(report) + "\n"
    print(text, end="")
    if args.rst:
        args.rst.write_text(text, encoding="utf-8")
    args.json.write_text(json.dumps(figures, indent=1) + "\n", encoding="utf-8")
    print(f"change_report: figures written to {args.json}", file=sys.stderr)


def build_report(args):
    def progress(text):
        print(f"change_report: {text}", file=sys.stderr, flush=True)

    # Read the stage lists and the patch
    patch_units, patch_removed = read_patch(args.patch)
    added_list = read_names(args.added)
    removed_list = read_names(args.removed)
    patch_nets = set(read_names(args.nets))
    touched = read_touched(args.touched)
    stitched = {}
    for number, words in list_lines(args.stitched):
        names = re.findall(r"\{([^{}]*)\}|(\S+)", " ".join(words))
        names = [plain(braced or bare) for braced, bare in names]
        if len(names) != 5:
            raise ReportError(f"{args.stitched}:{number}: expected 'NAME GATE LEAF_NET NEIGHBOUR DISTANCE_UM'")
        stitched[names[0]] = names[3]
    if set(added_list) != set(patch_units):
        raise ReportError(f"{args.added} does not list the patch's {len(patch_units)} added cells")
    if set(removed_list) != set(patch_removed):
        raise ReportError(f"{args.removed} does not list the patch's {len(patch_removed)} removed cells")

    # Read both layouts
    progress(f"reading {args.base_def}")
    base_units, base_cells, base_nets = read_def(args.base_def)
    progress(f"reading {args.final_def}")
    final_units, final_cells, final_nets = read_def(args.final_def)
    if base_units != final_units:
        raise ReportError(f"the DEFs have {base_units} and {final_units} units a micron")
    progress(f"{len(base_cells)} and {len(final_cells)} components, {len(base_nets)} and {len(final_nets)} nets")

    # Hold the lists to the layouts
    for name in added_list:
        if name in base_cells or name not in final_cells:
            raise ReportError(f"patch cell {name} is in the base or missing from the final layout")
    for name in removed_list:
        if name not in base_cells or name in final_cells:
            raise ReportError(f"removed cell {name} is not in the base or still in the final layout")
    for name, before in touched.items():
        if before is None and (name in base_cells or name not in final_cells):
            raise ReportError(f"repair cell {name} is in the base or missing from the final layout")

    # Compare the cells, fill aside
    def logic(cells):
        return {name: cell for name, cell in cells.items() if not FILL.match(cell[0])}

    base_logic = logic(base_cells)
    final_logic = logic(final_cells)
    changes = {
        "added": sorted(set(final_logic) - set(base_logic)),
        "removed": sorted(set(base_logic) - set(final_logic)),
        "resized": sorted(name for name in set(base_logic) & set(final_logic)
                          if base_logic[name][0] != final_logic[name][0]),
        "moved": sorted(name for name in set(base_logic) & set(final_logic)
                        if base_logic[name][1] != final_logic[name][1]),
    }

    def unit(name):
        if name in patch_units:
            return patch_units[name]
        if name in touched and touched[name] is None:
            return "repair"
        return unit_of(name)

    lanes = sorted({int(LANE.match(name).group(1)) for name in base_logic if LANE.match(name)})
    units = [f"lane {lane} {part}" for lane in lanes for part in PART_ORDER] + ["top", "repair"]
    by_unit = {name: Counter() for name in units}
    for kind, names in changes.items():
        for name in names:
            by_unit.setdefault(unit(name), Counter())[kind] += 1
    explained = set(patch_units) | set(removed_list) | set(touched)
    unexplained = sorted(set().union(*changes.values()) - explained)

    # Compare the nets
    patch_cells = set(patch_units) | set(removed_list)

    def reason(name):
        pins = set()
        for nets in (base_nets, final_nets):
            if name in nets:
                pins |= {instance for instance, _ in nets[name].pins}
        if name in patch_nets or pins & patch_cells:
            return "patch"
        return "repair" if pins & set(touched) else "other"

    net_changes = {
        "rerouted": sorted(name for name in set(base_nets) & set(final_nets)
                           if base_nets[name].routing != final_nets[name].routing),
        "new": sorted(set(final_nets) - set(base_nets)),
        "removed": sorted(set(base_nets) - set(final_nets)),
    }
    by_reason = {name: Counter() for name in REASONS}
    for kind, names in net_changes.items():
        for name in names:
            by_reason[reason(name)][kind] += 1
    clock_rerouted = [name for name in net_changes["rerouted"] if final_nets[name].use == "CLOCK"]

    # Measure the wire
    def wire(nets):
        lengths = Counter()
        for net in nets.values():
            lengths.update(net.lengths)
        return lengths

    base_wire = wire(base_nets)
    final_wire = wire(final_nets)
    layers = sorted(set(base_wire) | set(final_wire), key=lambda layer: (len(layer), layer))

    # Trace the scan chains
    progress(f"tracing the scan chains of {args.base_netlist}")
    base_chains, base_unchained = trace_chains(*read_netlist(args.base_netlist), args.base_netlist)
    progress(f"tracing the scan chains of {args.final_netlist}")
    final_chains, final_unchained = trace_chains(*read_netlist(args.final_netlist), args.final_netlist)
    if len(base_chains) != len(final_chains):
        raise ReportError(f"the base has {len(base_chains)} chains and the final netlist {len(final_chains)}")
    place = {}
    for chain, members in enumerate(final_chains):
        for position, name in enumerate(members):
            place[name] = (chain, position)
    new_flops = []
    for name in changes["added"]:
        if not SEQUENTIAL.match(final_logic[name][0]):
            continue
        chain, position = place.get(name, (None, None))
        members = final_chains[chain] if chain is not None else []
        following = members[position + 1] if chain is not None and position + 1 < len(members) else (
            f"scan_out[{chain}]" if chain is not None else None)
        new_flops.append({"name": name, "master": final_logic[name][0], "unit": unit(name), "chain": chain,
                          "position": None if position is None else position + 1, "next": following,
                          "stitched_ahead_of": stitched.get(name)})

    # Figures
    scale = float(base_units)
    figures = {
        "base_def": str(args.base_def),
        "final_def": str(args.final_def),
        "cells": {kind: len(names) for kind, names in changes.items()},
        "cells_changed": changes,
        "cells_resized_and_moved": len(set(changes["resized"]) & set(changes["moved"])),
        "cells_by_unit": {name: dict(counts) for name, counts in by_unit.items()},
        "cells_unexplained": unexplained,
        "fill_cells": {"before": len(base_cells) - len(base_logic), "after": len(final_cells) - len(final_logic)},
        "nets": {kind: len(names) for kind, names in net_changes.items()},
        "nets_changed": {kind: {name: reason(name) for name in names} for kind, names in net_changes.items()},
        "nets_by_reason": {name: dict(counts) for name, counts in by_reason.items()},
        "clock_nets_rerouted": clock_rerouted,
        "scan_chains": [{"chain": chain, "before": len(before), "after": len(after)}
                        for chain, (before, after) in enumerate(zip(base_chains, final_chains))],
        "scan_flops_unchained": {"before": base_unchained, "after": final_unchained},
        "new_flops": new_flops,
        "wirelength_um": {"before": sum(base_wire.values()) / scale, "after": sum(final_wire.values()) / scale,
                          "by_layer": {layer: {"before": base_wire[layer] / scale, "after": final_wire[layer] / scale}
                                       for layer in layers}},
        "wirelength_method": METHOD,
    }

    # Tables
    lines = ["Symmetric-MVD change", "====================", "",
             f"The change is measured from ``{args.base_def}`` to ``{args.final_def}``."]
    lines += heading("Cells", "-")
    lines.append("Fill and decap cells are left out. A cell that is both resized and moved counts in both columns. "
                 "Cells named outside the lanes count under top, and so do the flattened cells that synthesis "
                 "names by number, wherever their logic belongs.")
    lines.append("")
    kinds = ("added", "removed", "resized", "moved")
    rows = [[name] + [f"{by_unit[name][kind]:,}" for kind in kinds] for name in by_unit]
    rows.append(["Total"] + [f"{len(changes[kind]):,}" for kind in kinds])
    lines += rst_table(["Unit", "Added", "Removed", "Resized", "Moved"], rows)
    lines.append("")
    lines.append(f"Cells both resized and moved: {figures['cells_resized_and_moved']}. "
                 f"Changed cells in neither the patch's lists nor the repair's: {len(unexplained)}"
                 + (f" (such as {unexplained[0]})." if unexplained else "."))
    lines.append(f"Fill and decap cells: {figures['fill_cells']['before']:,} before, "
                 f"{figures['fill_cells']['after']:,} after.")
    lines += heading("Nets", "-")
    lines.append("A net is rerouted when its routing statements differ between the DEFs. Patch nets are those that "
                 "the patch routed again or that have a pin on a cell that it added or removed. Repair nets have a "
                 "pin on a cell that the repair touched, and other nets are those that the router moved around them.")
    lines.append("")
    rows = [[name] + [f"{by_reason[name][kind]:,}" for kind in net_changes] for name in REASONS]
    rows.append(["Total"] + [f"{len(names):,}" for names in net_changes.values()])
    lines += rst_table(["Reason", "Rerouted", "New", "Removed"], rows)
    lines.append("")
    lines.append(f"Clock nets among the rerouted nets: {len(clock_rerouted)}"
                 + (f" ({', '.join(clock_rerouted[:4])}{', ...' if len(clock_rerouted) > 4 else ''})."
                    if clock_rerouted else "."))
    lines += heading("Scan chains", "-")
    rows = [[f"{chain}", f"{len(before):,}", f"{len(after):,}", f"{len(after) - len(before):+d}"]
            for chain, (before, after) in enumerate(zip(base_chains, final_chains))]
    rows.append(["Total", f"{sum(map(len, base_chains)):,}", f"{sum(map(len, final_chains)):,}",
                 f"{sum(map(len, final_chains)) - sum(map(len, base_chains)):+d}"])
    lines += rst_table(["Chain", "Flops before", "Flops after", "Change"], rows)
    lines.append("")
    lines.append(f"Scan flops on no chain: {base_unchained} before, {final_unchained} after.")
    lines += heading("New flops", "-")
    if new_flops:
        rows = [[flop["name"], flop["unit"], "none" if flop["chain"] is None else flop["chain"],
                 flop["position"] or "", flop["next"] or ""] for flop in new_flops]
        lines += rst_table(["Flop", "Unit", "Chain", "Position", "Next flop"], rows)
        lines.append("")
        ahead = sum(1 for flop in new_flops if flop["next"] == flop["stitched_ahead_of"])
        lines.append("Positions count from the chain's scan input, 1 being the first flop. "
                     f"New flops directly ahead of the flop that the patch stitched them beside: {ahead} of "
                     f"{len(new_flops)}.")
    else:
        lines.append("The change adds no flop.")
    lines += heading("Wirelength", "-")
    lines.append(METHOD)
    lines.append("")
    rows = [[layer, f"{base_wire[layer] / scale:,.1f}", f"{final_wire[layer] / scale:,.1f}",
             f"{(final_wire[layer] - base_wire[layer]) / scale:+,.1f}"] for layer in layers]
    rows.append(["Total", f"{sum(base_wire.values()) / scale:,.1f}", f"{sum(final_wire.values()) / scale:,.1f}",
                 f"{(sum(final_wire.values()) - sum(base_wire.values())) / scale:+,.1f}"])
    lines += rst_table(["Layer", "Before (um)", "After (um)", "Change (um)"], rows)
    return lines, figures


if __name__ == "__main__":
    main()
