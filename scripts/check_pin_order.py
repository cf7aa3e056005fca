#!/usr/bin/env python3
"""Placed pin order against the pin plan of the tall outline."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow"))
import pin_plan  # noqa: E402

# A run's centre may stand this far from the middle of its edge (um)
CENTRE_TOLERANCE = 5.0

# Neighbouring pins of one run stand at most this far apart (um), well under the plan's gap between runs
RUN_STEP_LIMIT = 1.0

# A pin whose centre lies this close to a die edge stands on that edge (um)
EDGE_REACH = 1.0

# A strap of a pin's layer that starts within this distance of the pin's edge lies in the pin's way (um)
STRAP_REACH = 5.0

ORIENT_MATRIX = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0),
}


class DefError(Exception):
    pass


class Report:
    def __init__(self):
        self.faults = 0

    def check(self, ok, text):
        print(f"check_pin_order: {'pass' if ok else 'FAIL'} {text}", flush=True)
        if not ok:
            self.faults += 1
        return ok


def read_def(path):
    """Die, tracks and signal pins of a DEF, each pin at the centre of its shape."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise DefError("no UNITS or rectangular DIEAREA statement")
    units = int(units.group(1))
    die = [int(value) / units for value in die.groups()]

    tracks = {}
    for axis, start, count, step, layers in re.findall(
            r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([\w ]+?)\s*;", text, re.M):
        for layer in layers.split():
            tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))

    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.S | re.M)
    if not section:
        raise DefError("no PINS section")
    statements = [part.strip() for part in re.split(r";\s*(?=-|\Z)", section.group(2)) if part.strip()]
    if len(statements) != int(section.group(1)):
        raise DefError(f"the PINS section announces {section.group(1)} pins and holds {len(statements)}")

    pins = {}
    for statement in statements:
        name = re.match(r"-\s+(\S+)\s", statement)
        if not name:
            raise DefError(f"cannot read the pin statement {statement[:60]!r}")
        name = name.group(1).replace("\\", "")
        if re.search(r"\+\s+SPECIAL\b", statement):
            continue
        shape = re.search(r"\+\s+LAYER\s+(\w+)\s*(?:MASK\s+\d+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not shape or not place or place.group(3) not in ORIENT_MATRIX:
            raise DefError(f"cannot read the shape and placement of pin {name}")
        if len(re.findall(r"\+\s+LAYER\s", statement)) > 1:
            raise DefError(f"pin {name} has more than one shape, which this check does not read")
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        a, b, c, d = ORIENT_MATRIX[place.group(3)]
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        x = int(place.group(1)) + a * centre_x + b * centre_y
        y = int(place.group(2)) + c * centre_x + d * centre_y
        half_x = abs(a * (x1 - x0) + b * (y1 - y0)) / 2 / units
        half_y = abs(c * (x1 - x0) + d * (y1 - y0)) / 2 / units
        pins[name] = {"layer": shape.group(1), "x": x / units, "y": y / units, "dbu": (x, y),
                      "half_x": half_x, "half_y": half_y}
    if not pins:
        raise DefError("the PINS section holds no signal pin")

    # Straight special wires, such as supply straps, as (net, layer, width, x0, y0, x1, y1)
    straps = None
    special = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.S | re.M)
    if special:
        straps = []
        for statement in re.split(r";\s*(?=-|\Z)", special.group(1)):
            net = re.match(r"\s*-\s+(\S+)", statement)
            if not net:
                continue
            for wire in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(\d+)(?:\s+\+\s+(?:SHAPE|MASK|STYLE)\s+\w+)*"
                                    r"\s*\(\s*(-?\d+)\s+(-?\d+)[^()]*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^()]*\)", statement):
                layer, width, x0, y0, x1, y1 = wire.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                straps.append((net.group(1), layer, int(width) / units) +
                              tuple(int(value) / units for value in (x0, y0, x1, y1)))
    return {"units": units, "die": die, "tracks": tracks, "pins": pins, "straps": straps}


def edge_of(pin, die):
    distances = {"W": pin["x"] - die[0], "E": die[2] - pin["x"], "S": pin["y"] - die[1], "N": die[3] - pin["y"]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_REACH else None


def along(pin, edge):
    return pin["y"] if edge in ("W", "E") else pin["x"]


def on_track(pin, edge, tracks):
    # Pins on the west and east edges sit on horizontal tracks (a Y grid), those on the south and north on vertical ones
    axis = "Y" if edge in ("W", "E") else "X"
    position = pin["dbu"][1] if axis == "Y" else pin["dbu"][0]
    for start, count, step in tracks.get((pin["layer"], axis), []):
        offset = position - start
        if offset >= 0 and offset % step == 0 and offset // step < count:
            return True
    return False


def axis_name(edge):
    return "y" if edge in ("W", "E") else "x"


def check_places(report, runs, design):
    """Every port present, on its edge, layer and track; nothing else among the pins."""
    placed = {}
    die = design["die"]
    planned = set()
    for run in runs:
        edge = run["edge"]
        layer = pin_plan.EDGE_LAYERS[edge]
        if not design["tracks"].get((layer, "Y" if edge in ("W", "E") else "X")):
            report.check(False, f"the DEF has no {layer} tracks to hold the {pin_plan.EDGE_NAMES[edge]} pins to")
        faults = report.faults
        count = 0
        for port in run["ports"]:
            for bit in port.bits():
                planned.add(bit)
                count += 1
                pin = design["pins"].get(bit)
                if pin is None:
                    report.check(False, f"pin {bit} is missing")
                    continue
                found = edge_of(pin, die)
                if found != edge:
                    where = f"the {pin_plan.EDGE_NAMES[found]} edge" if found else "inside the die"
                    report.check(False, f"pin {bit} stands on {where} at ({pin['x']:.3f}, {pin['y']:.3f}), "
                                        f"planned on the {pin_plan.EDGE_NAMES[edge]} edge")
                    continue
                placed[bit] = pin
                if pin["layer"] != layer:
                    report.check(False, f"pin {bit} is on {pin['layer']}, planned on {layer}")
                elif design["tracks"].get((layer, "Y" if edge in ("W", "E") else "X")) and \
                        not on_track(pin, edge, design["tracks"]):
                    report.check(False, f"pin {bit} at {axis_name(edge)} = {along(pin, edge):.3f} is off the {layer} tracks")
        if report.faults == faults:
            report.check(True, f"run {run['title']}: {count} pins on the {pin_plan.EDGE_NAMES[edge]} edge, "
                               f"on {layer} tracks")
    for name in sorted(set(design["pins"]) - planned):
        report.check(False, f"pin {name} is not in the port table")
    return placed


def edge_order(runs, placed):
    """Placed pins of each edge, sorted along it, with the run and port of each."""
    order = {}
    for run in runs:
        for port in run["ports"]:
            for bit in port.bits():
                if bit in placed:
                    order.setdefault(run["edge"], []).append((along(placed[bit], run["edge"]), bit, run["title"], port.name))
    return {edge: sorted(entries) for edge, entries in order.items()}


def check_buses(report, runs, placed, order):
    for run in runs:
        edge = run["edge"]
        names = [entry[1] for entry in order.get(edge, [])]
        for port in run["ports"]:
            if not port.is_bus():
                continue
            bits = [bit for bit in port.bits() if bit in placed]
            if len(bits) < 2:
                report.check(False, f"{port.label()} has {len(bits)} of its bits on its edge, too few to order")
                continue

            # Contiguous: no pin of another port between its bits
            indices = sorted(names.index(bit) for bit in bits)
            others = [name for name in names[indices[0]:indices[-1] + 1] if name not in bits]
            report.check(not others, f"{port.label()} is one contiguous run of {len(bits)} pins on the "
                                     f"{pin_plan.EDGE_NAMES[edge]} edge" if not others else
                                     f"{port.label()} has {len(others)} other pins among its bits: {', '.join(others[:6])}")

            # In bit order, bit 0 first along the edge
            breaks = []
            for low, high in zip(bits, bits[1:]):
                if along(placed[high], edge) <= along(placed[low], edge):
                    breaks.append(f"{high} at {axis_name(edge)} = {along(placed[high], edge):.3f} before {low} at "
                                  f"{along(placed[low], edge):.3f}")
            start = "south" if edge in ("W", "E") else "west"
            report.check(not breaks, f"{port.label()} runs in bit order, bit {port.lsb} at the {start} end" if not breaks
                         else f"{port.label()} is out of bit order: {'; '.join(breaks[:3])}")


def check_beside(report, runs, placed, order):
    """Every other port of a run stands against its main bus, with only pins of the run between."""
    for run in runs:
        if run["main"] is None:
            continue
        edge = run["edge"]
        entries = order.get(edge, [])
        main = next(port for port in run["ports"] if port.name == run["main"])
        main_indices = [index for index, entry in enumerate(entries) if entry[3] == main.name]
        if not main_indices:
            report.check(False, f"run {run['title']} has no pin of {main.label()} on its edge")
            continue
        for port in run["ports"]:
            if port is main:
                continue
            problems = []
            for bit in port.bits():
                if bit not in placed:
                    continue
                index = next(number for number, entry in enumerate(entries) if entry[1] == bit)
                nearest = min(main_indices, key=lambda other: abs(other - index))
                step = 1 if nearest > index else -1
                for position in range(index, nearest, step):
                    here, there = entries[position], entries[position + step]
                    if there[2] != run["title"]:
                        problems.append(f"{there[1]} stands between {bit} and {main.label()}")
                        break
                    if abs(there[0] - here[0]) > RUN_STEP_LIMIT:
                        problems.append(f"{bit} has a gap of {abs(there[0] - here[0]):.3f} um between {here[1]} and "
                                        f"{there[1]} on its way to {main.label()}")
                        break
            report.check(not problems, f"{port.label()} stands beside {main.label()}" if not problems
                         else f"{port.label()} is not beside {main.label()}: {'; '.join(problems[:3])}")


def check_centres(report, runs, placed, die, tolerance):
    """Each edge's runs as one group about the middle of the edge, measured on their main buses."""
    for edge in pin_plan.EDGE_LAYERS:
        edge_runs = [run for run in runs if run["edge"] == edge]
        if not edge_runs:
            continue
        positions = []
        for run in edge_runs:
            ports = [port for port in run["ports"] if port.name == run["main"]] or run["ports"]
            positions += [along(placed[bit], edge) for port in ports for bit in port.bits() if bit in placed]
        titles = ", ".join(run["title"] for run in edge_runs)
        if not positions:
            report.check(False, f"the {pin_plan.EDGE_NAMES[edge]} runs ({titles}) have no pin on their edge")
            continue
        low, high = pin_plan.edge_extent(edge, die)
        middle = (low + high) / 2
        centre = (min(positions) + max(positions)) / 2
        report.check(abs(centre - middle) <= tolerance,
                     f"the {pin_plan.EDGE_NAMES[edge]} runs ({titles}) are centred at {axis_name(edge)} = {centre:.3f}, "
                     f"{abs(centre - middle):.3f} um from the edge's middle at {middle:.3f}, within {tolerance:g}")


def check_straps(report, runs, placed, design):
    """No pin over, or closer than the layer's spacing to, a strap of its own layer that runs in from its edge."""
    die = design["die"]
    for edge in pin_plan.EDGE_LAYERS:
        edge_runs = [run for run in runs if run["edge"] == edge]
        if not edge_runs:
            continue
        layer = pin_plan.EDGE_LAYERS[edge]
        clearance = pin_plan.SPACING[layer]
        across = [strap for strap in design["straps"] if strap[1] == layer and is_across(strap, edge, die)]
        faults = report.faults
        for run in edge_runs:
            for port in run["ports"]:
                for bit in port.bits():
                    pin = placed.get(bit)
                    if pin is None:
                        continue
                    position = along(pin, edge)
                    half = pin["half_y"] if edge in ("W", "E") else pin["half_x"]
                    for net, _, width, x0, y0, x1, y1 in across:
                        centre = y0 if edge in ("W", "E") else x0
                        gap = abs(centre - position) - width / 2 - half
                        if gap < clearance - 1e-6:
                            where = "lies under" if gap < 0 else f"stands {gap:.3f} um from"
                            report.check(False, f"pin {bit} at {axis_name(edge)} = {position:.3f} {where} the {layer} strap "
                                                f"of {net} at {centre:.3f}, {width:g} um wide")
                            break
        if report.faults == faults:
            report.check(True, f"every {pin_plan.EDGE_NAMES[edge]} pin keeps {clearance:g} um from the {len(across)} "
                               f"{layer} straps that start within {STRAP_REACH:g} um of its edge")


def is_across(strap, edge, die):
    _, _, _, x0, y0, x1, y1 = strap
    if edge in ("W", "E"):
        if y0 != y1 or x0 == x1:
            return False
        return min(x0, x1) - die[0] <= STRAP_REACH if edge == "W" else die[2] - max(x0, x1) <= STRAP_REACH
    if x0 != x1 or y0 == y1:
        return False
    return min(y0, y1) - die[1] <= STRAP_REACH if edge == "S" else die[3] - max(y0, y1) <= STRAP_REACH


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--interface", default=str(ROOT / "doc/interface.rst"))
    parser.add_argument("--no-grid", action="store_true",
                        help="the DEF holds no supply grid, as on a trial floorplan; say so and leave the straps unchecked")
    parser.add_argument("--tolerance", type=float, default=CENTRE_TOLERANCE,
                        help=f"distance of a group's centre from its edge's middle, um; default {CENTRE_TOLERANCE:g}")
    args = parser.parse_args()

    print(f"check_pin_order: reading {args.def_path}", flush=True)
    try:
        ports = pin_plan.read_ports(args.interface)
        runs = pin_plan.runs_of(ports)
    except pin_plan.PlanError as error:
        print(f"check_pin_order: FAIL pin plan: {error}")
        print("check_pin_order: FAIL, 1 faults")
        sys.exit(1)
    try:
        design = read_def(args.def_path)
    except DefError as error:
        print(f"check_pin_order: FAIL DEF: {error}")
        print("check_pin_order: FAIL, 1 faults")
        sys.exit(1)
    print(f"check_pin_order: {len(design['pins'])} signal pins on a die of "
          f"{design['die'][2] - design['die'][0]:g} x {design['die'][3] - design['die'][1]:g} um", flush=True)

    report = Report()
    placed = check_places(report, runs, design)
    order = edge_order(runs, placed)
    check_buses(report, runs, placed, order)
    check_beside(report, runs, placed, order)
    check_centres(report, runs, placed, design["die"], args.tolerance)
    if args.no_grid:
        print("check_pin_order: note the pins are not checked against supply straps (--no-grid)")
    elif design["straps"] is None:
        report.check(False, "the DEF has no SPECIALNETS section to check the pins against the supply straps")
    else:
        check_straps(report, runs, placed, design)

    if report.faults:
        print(f"check_pin_order: FAIL, {report.faults} faults")
        sys.exit(1)
    print("check_pin_order: PASS")


if __name__ == "__main__":
    main()
