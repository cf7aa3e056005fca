#!/usr/bin/env python3
"""Prune the wires of nets that only lost pins down to those that join the pins left"""

import argparse
import re
import sys
from pathlib import Path


class PruneError(Exception):
    pass


def read_lef(paths):
    """Routing layer widths and cell sizes, in microns."""
    widths = {}
    sizes = {}
    for path in paths:
        text = Path(path).read_text(encoding="utf-8")
        for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
            if re.search(r"TYPE ROUTING", body):
                width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
                if width:
                    widths[name] = float(width.group(1))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                continue
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                rects = []
                layer = None
                for line in pin_body.splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer in ("M1", "M2"):
                        rects.append((layer, tuple(float(word) for word in words[1:5])))
                pins[pin] = rects
            sizes[name] = (float(size.group(1)), float(size.group(2)), pins)
    if not widths or not sizes:
        raise PruneError("no routing layer or no cell in the LEF files")
    return widths, sizes


def via_layers(name, layers):
    """Bottom and top metal of a via named VIA<bottom><top>, as the kit names them."""
    match = re.match(r"^VIA(\d)(\d)", name)
    if not match:
        raise PruneError(f"via {name}: cannot tell its layers")
    bottom, top = f"M{match.group(1)}", f"M{match.group(2)}"
    if bottom not in layers and bottom != "M1" or top not in layers:
        raise PruneError(f"via {name}: no layer {bottom} or {top}")
    return bottom, top


def parse_statement(words, previous):
    """One routing statement as its kind and its shapes (layer, box) in DEF units."""
    layer = words[0]
    points = []
    index = 1
    while index < len(words) and words[index] == "(":
        x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
        y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
        extension = None
        close = index + 3
        if words[close] != ")":
            extension = int(words[close])
            close += 1
        points.append((x, y, extension))
        previous = (x, y)
        index = close + 1
    rest = words[index:]
    return layer, points, rest, previous


def elements(statements, widths):
    """Each statement as its kind and its centre lines and points, (layer, box) in DEF units."""
    found = []
    for text in statements:
        words = text.split()
        layer, points, rest, _ = parse_statement(words, (0, 0))
        if not points:
            raise PruneError(f"cannot read the statement {text!r}")
        x, y, _ = points[0]
        if rest and rest[0] == "RECT":
            found.append(("patch", [(layer, (x, y, x, y))]))
        elif rest and rest[0] not in ("TAPER", "STYLE"):
            bottom, top = via_layers(rest[0], widths)
            found.append(("via", [(bottom, (x, y, x, y)), (top, (x, y, x, y))]))
        elif len(points) >= 2:
            found.append(("wire", [(layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                                   for (x1, y1, _), (x2, y2, _) in zip(points, points[1:])]))
        else:
            raise PruneError(f"cannot read the statement {text!r}")
    return found


def placed(rect, x, y, orient, size, dbu):
    """A cell's rectangle in DEF units, for the row orientations."""
    width, height = size[0], size[1]
    x1, y1, x2, y2 = rect
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "S", "FN", "FS"):
        raise PruneError(f"orientation {orient} is not a row orientation")
    return (x + round(x1 * dbu), y + round(y1 * dbu), x + round(x2 * dbu), y + round(y2 * dbu))


def touch(first, second):
    for layer, (ax1, ay1, ax2, ay2) in first:
        for other, (bx1, by1, bx2, by2) in second:
            if layer == other and ax1 <= bx2 and bx1 <= ax2 and ay1 <= by2 and by1 <= ay2:
                return True
    return False


def prune(name, pins, statements, components, widths, sizes, dbu):
    """Statements that join the pins left, wires cut back to the last junction, and the patches on them."""
    shapes = elements(statements, widths)

    # Nodes are (layer, x, y). A wire is split at every node of another statement that lies on it.
    points = {(layer, box[0], box[1]) for _, parts in shapes for layer, box in parts}
    points |= {(layer, box[2], box[3]) for kind, parts in shapes if kind == "wire" for layer, box in parts}
    edges = []
    for index, (kind, parts) in enumerate(shapes):
        if kind == "via":
            (bottom, (x, y, _, _)), (top, _) = parts
            edges.append((index, (bottom, x, y), (top, x, y)))
        elif kind == "wire":
            for layer, (x1, y1, x2, y2) in parts:
                inner = sorted(point for point in points if point[0] == layer
                               and x1 <= point[1] <= x2 and y1 <= point[2] <= y2)
                for first, second in zip(inner, inner[1:]):
                    edges.append((index, first, second))

    # Pins left: nodes on M1 or M2 inside a pin still on the net
    terminals = set()
    pin_nodes = []
    for instance, pin in pins:
        if instance == "PIN":
            raise PruneError(f"net {name} reaches a port; it is not pruned")
        master, x, y, orient = components[instance]
        rects = [(layer, placed(rect, x, y, orient, sizes[master], dbu)) for layer, rect in sizes[master][2].get(pin, [])]
        if not rects:
            raise PruneError(f"{master} has no M1 or M2 shape of pin {pin}")
        found = {point for point in points for layer, (x1, y1, x2, y2) in rects
                 if point[0] == layer and x1 <= point[1] <= x2 and y1 <= point[2] <= y2}
        if not found and len(pins) > 1:
            raise PruneError(f"net {name}: no wire reaches {instance}/{pin}")
        terminals |= found
        pin_nodes.append(found)

    # Drop dangling edges until only paths between the pins left stay
    kept = set(range(len(edges)))
    changed = True
    while changed:
        changed = False
        degree = {}
        for edge in kept:
            for node in edges[edge][1:]:
                degree[node] = degree.get(node, 0) + 1
        for edge in sorted(kept):
            if any(degree[node] == 1 and node not in terminals for node in edges[edge][1:]):
                kept.discard(edge)
                changed = True
    if len(pins) <= 1:
        kept = set()

    # The pins left must still be joined, every one of them by the same wires
    if len(pins) > 1:
        links = {}
        for edge in kept:
            first, second = edges[edge][1:]
            links.setdefault(first, set()).add(second)
            links.setdefault(second, set()).add(first)
        start = min(pin_nodes[0])
        reached = {start}
        stack = [start]
        while stack:
            for node in links.get(stack.pop(), ()):
                if node not in reached:
                    reached.add(node)
                    stack.append(node)
        if not kept or any(not nodes & reached for nodes in pin_nodes):
            raise PruneError(f"net {name}: the wires left do not join its pins")

    # Write vias whole, wires as the pieces kept, and patches on a node kept
    nodes = {node for edge in kept for node in edges[edge][1:]}
    out = []
    for index, (kind, parts) in enumerate(shapes):
        if kind == "via":
            if any(edges[edge][0] == index for edge in kept):
                out.append(statements[index])
        elif kind == "patch":
            layer, (x, y, _, _) = parts[0]
            if (layer, x, y) in nodes:
                out.append(statements[index])
        else:
            pieces = sorted(edges[edge][1:] for edge in kept if edges[edge][0] == index)
            merged = []
            for first, second in pieces:
                if merged and merged[-1][1] == first:
                    merged[-1] = (merged[-1][0], second)
                else:
                    merged.append((first, second))
            for (layer, x1, y1), (_, x2, y2) in merged:
                out.append(f"{layer} ( {x1} {y1} ) ( {x2 if x2 != x1 else '*'} {y2 if y2 != y1 else '*'} )")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the patched DEF")
    parser.add_argument("--nets", type=Path, required=True, help="nets that only lost pins, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        widths, sizes = read_lef(args.lef)
        lines = args.def_path.read_text(encoding="utf-8").splitlines()
        names = {line.strip() for line in args.nets.read_text(encoding="utf-8").splitlines() if line.strip()}
        units = next((line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
        if units is None:
            raise PruneError(f"{args.def_path}: no UNITS")
        dbu = int(units)

        # Components and the NETS section
        components = {}
        section = None
        out = []
        entry = []
        done = 0
        for line in lines:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
            elif words[:1] == ["NETS"]:
                section = "NETS"
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"]:
                place = words.index("(") if "(" in words else None
                if place:
                    components[words[1]] = (words[2], int(words[place + 1]), int(words[place + 2]), words[place + 4])
            if section != "NETS" or not (entry or (words[:1] == ["-"] and words[1] in names)):
                out.append(line)
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(" ".join(entry).split())
            head, _, routing = text.partition("+ ROUTED")
            head_words = head.split()
            pins = re.findall(r"\( (\S+) (\S+) \)", head)
            tail = ""
            if routing:
                routing, _, tail = routing.rpartition(";")
                statements = [part.strip() for part in routing.split(" NEW ")]
                before = len(statements)
                statements = prune(head_words[1], pins, statements, components, widths, sizes, dbu)
            else:
                before = 0
                statements = []
            print(f"prune: {head_words[1]}: {len(pins)} pins left, {len(statements)} of {before} statements kept", flush=True)
            prefix = "    " + " ".join(head.split())
            if statements:
                out.append(prefix)
                out.append("      + ROUTED " + statements[0])
                out.extend("      NEW " + statement for statement in statements[1:])
                out[-1] += " ;"
            else:
                out.append(prefix + " ;")
            entry = []
            done += 1
        if done != len(names):
            raise PruneError(f"{done} of {len(names)} nets found in {args.def_path}")
        args.out.write_text("\n".join(out) + "\n", encoding="utf-8")
    except (PruneError, OSError, ValueError, KeyError) as error:
        print(f"prune: FAIL {error}", flush=True)
        return 1
    print(f"prune: {done} nets pruned into {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
