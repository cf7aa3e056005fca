#!/usr/bin/env python3
"""Pin plan of the tall outline, written from the port table of the interface specification."""

import argparse
import math
import re
import sys
from pathlib import Path

# Pin layers by edge, with the track offset and pitch that the platform gives each layer (um)
EDGE_LAYERS = {"W": "M4", "E": "M4", "S": "M5", "N": "M5"}
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
SPACING = {"M4": 0.024, "M5": 0.024}
EDGE_NAMES = {"W": "west", "E": "east", "S": "south", "N": "north"}

# Pin shape, as the released layouts have it
PIN_DEPTH = 0.084
PIN_WIDTH = 0.024

# Pin pitch and the gap between runs, in tracks
PITCH_TRACKS = 4
GAP_TRACKS = 40

# Keep pins clear of the die corners by the core margin
EDGE_MARGIN = 2.16

# Runs of pins, each a list of ports in order along its edge, from south to north on the west and east edges
# and from west to east on the south edge. A bus runs from bit 0 upwards. The first bus of a run is its main
# bus, and every other port of the run stands beside it. Runs of one edge follow each other in this order.
RUNS = [
    ("bin link", ["bin_data", "bin_valid", "bin_ready"]),
    ("CU link", ["cu_ready", "cu_valid", "cu_data"]),
    ("bitstream", ["bs_tdata", "bs_tkeep", "bs_tid", "bs_tlast", "bs_tvalid", "bs_tready", "out_clk", "out_rst_n"]),
    ("scan input", ["scan_in", "scan_en"]),
    ("core clock", ["test_mode", "core_rst_n", "core_clk"]),
    ("scan output", ["scan_out"]),
]


class PlanError(Exception):
    pass


class Port:
    def __init__(self, name, msb, lsb, direction, clock, edge):
        self.name = name
        self.msb = msb
        self.lsb = lsb
        self.direction = direction
        self.clock = clock
        self.edge = edge

    def bits(self):
        if self.msb is None:
            return [self.name]
        return [f"{self.name}[{bit}]" for bit in range(self.lsb, self.msb + 1)]

    def is_bus(self):
        return self.msb is not None

    def label(self):
        return self.name if self.msb is None else f"{self.name}[{self.msb}:{self.lsb}]"


class Pin:
    def __init__(self, name, port, run, edge, layer, x, y):
        self.name = name
        self.port = port
        self.run = run
        self.edge = edge
        self.layer = layer
        self.x = x
        self.y = y


def section_lines(text, title):
    lines = text.splitlines()
    for index in range(len(lines) - 1):
        underline = lines[index + 1]
        if lines[index].strip() == title and underline and set(underline) == {"-"} and len(underline) >= len(title):
            start = index + 2
            break
    else:
        raise PlanError(f"no section {title!r}")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        underline = lines[index + 1]
        if lines[index].strip() and underline and set(underline) == {"-"} and len(underline) >= len(lines[index].strip()):
            end = index
            break
    return lines[start:end]


def table_columns(border):
    return [(match.start(), match.end()) for match in re.finditer(r"=+", border)]


def read_ports(path):
    """Ports of the port table in section Ports, in table order."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PlanError(f"cannot read {path}: {error.strerror}")
    lines = section_lines(text, "Ports")

    # Find the table whose header names the port, its direction and edge
    for index, line in enumerate(lines):
        if re.fullmatch(r"=+( +=+)+ *", line) and index + 2 < len(lines):
            columns = table_columns(line)
            header = [lines[index + 1][start:end if number < len(columns) - 1 else None].strip()
                      for number, (start, end) in enumerate(columns)]
            if header[:1] == ["Port"] and {"Dir", "Clock", "Edge"} <= set(header):
                break
    else:
        raise PlanError("section Ports holds no table with the columns Port, Dir, Clock and Edge")
    if lines[index + 2] != line:
        raise PlanError("the port table's header is not closed by its border")

    ports = []
    for row in lines[index + 3:]:
        if row == line:
            break
        if not row.strip():
            raise PlanError("the port table has a blank row")
        cells = dict(zip(header, (row[start:end if number < len(columns) - 1 else None].strip()
                                  for number, (start, end) in enumerate(columns))))
        match = re.fullmatch(r"``([a-z][a-z0-9_]*)(?:\[(\d+):(\d+)\])?``", cells["Port"])
        if not match:
            raise PlanError(f"cannot read the port cell {cells['Port']!r} in row {row.strip()!r}")
        name, msb, lsb = match.group(1), match.group(2), match.group(3)
        if cells["Dir"] not in ("in", "out", "inout"):
            raise PlanError(f"port {name} has the direction {cells['Dir']!r}")
        if cells["Edge"] not in EDGE_LAYERS:
            raise PlanError(f"port {name} has no edge")
        msb = int(msb) if msb is not None else None
        lsb = int(lsb) if lsb is not None else None
        if msb is not None and msb < lsb:
            raise PlanError(f"port {name} has the range [{msb}:{lsb}]")
        ports.append(Port(name, msb, lsb, cells["Dir"], cells["Clock"], cells["Edge"]))
    else:
        raise PlanError("the port table is not closed by its border")
    if not ports:
        raise PlanError("the port table is empty")
    names = [port.name for port in ports]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise PlanError(f"ports listed twice: {', '.join(repeated)}")
    return ports


def runs_of(ports):
    """Runs with their ports and edge, in plan order, after checking that they cover the table once."""
    by_name = {port.name: port for port in ports}
    planned = [name for _, members in RUNS for name in members]
    unknown = sorted(set(planned) - set(by_name))
    if unknown:
        raise PlanError(f"the run plan names ports that the table lacks: {', '.join(unknown)}")
    unplanned = [name for name in by_name if name not in planned]
    if unplanned:
        raise PlanError(f"ports in no run, so without a place on their edge: {', '.join(unplanned)}")

    runs = []
    for title, members in RUNS:
        edges = {by_name[name].edge for name in members}
        if len(edges) != 1:
            raise PlanError(f"run {title} spans the edges {', '.join(sorted(edges))} in the port table")
        buses = [name for name in members if by_name[name].is_bus()]
        runs.append({"title": title, "edge": edges.pop(), "ports": [by_name[name] for name in members],
                     "main": buses[0] if buses else None})
    return runs


def edge_extent(edge, die):
    x0, y0, x1, y1 = die
    return (y0, y1) if edge in ("W", "E") else (x0, x1)


def blocked(position, layer, keep_outs):
    """True where a pin wire on this track would overlap a keep-out band or come closer than the layer's spacing."""
    half_wire = PIN_WIDTH / 2
    clearance = SPACING[layer]
    for band_layer, first, band_pitch, width in keep_outs:
        if band_layer != layer:
            continue
        start = first + math.floor((position - first) / band_pitch) * band_pitch
        for band_low in (start - band_pitch, start, start + band_pitch):
            if position + half_wire > band_low - clearance + 1e-6 and \
                    position - half_wire < band_low + width + clearance - 1e-6:
                return True
    return False


def lay_out(edge_runs, layer, low, high, first_track, keep_outs):
    """Tracks of every pin from the first, each pin on the next free track; None if they pass the end of the edge."""
    offset, pitch = TRACKS[layer]
    slots = []
    track = first_track
    for number, run in enumerate(edge_runs):
        for index, port in enumerate(run["ports"]):
            for bit in port.bits():
                if slots:
                    track += GAP_TRACKS if number and not index and bit == port.bits()[0] else PITCH_TRACKS
                while blocked(low + offset + track * pitch, layer, keep_outs):
                    track += 1
                    if low + offset + track * pitch > high:
                        return None
                slots.append((bit, port, run, track))
    return slots


def plan_pins(ports, die, keep_outs=()):
    """Every pin with its place: each edge's runs as one group, whose main buses are centred on the edge."""
    x0, y0, x1, y1 = die
    if x1 <= x0 or y1 <= y0:
        raise PlanError(f"the die {die} is empty")
    runs = runs_of(ports)
    pins = []
    for edge in EDGE_LAYERS:
        edge_runs = [run for run in runs if run["edge"] == edge]
        if not edge_runs:
            continue
        layer = EDGE_LAYERS[edge]
        offset, pitch = TRACKS[layer]
        low, high = edge_extent(edge, die)
        middle = (low + high) / 2

        # Centre the main buses of the group on the edge. Steps over keep-outs move the centre, so try every
        # start within 200 tracks of the estimate and keep the nearest.
        def centre(slots):
            measured = [track for _, port, run, track in slots if run["main"] in (None, port.name)]
            return low + offset + (measured[0] + measured[-1]) / 2 * pitch

        estimate = lay_out(edge_runs, layer, low, math.inf, 0, ())
        guess = round((middle - centre(estimate)) / pitch)
        trials = [lay_out(edge_runs, layer, low, high, start, keep_outs) for start in range(guess - 200, guess + 201)]
        trials = [trial for trial in trials if trial]
        if not trials:
            raise PlanError(f"the {EDGE_NAMES[edge]} runs find too few free {layer} tracks between the keep-outs")
        slots = min(trials, key=lambda trial: (round(abs(centre(trial) - middle), 6), trial[0][3]))
        first = low + offset + slots[0][3] * pitch
        last = low + offset + slots[-1][3] * pitch
        if first < low + EDGE_MARGIN or last > high - EDGE_MARGIN:
            raise PlanError(f"the {EDGE_NAMES[edge]} runs need {last - first:.3f} um from {first:.3f} to {last:.3f}, "
                            f"more than the edge holds between {low + EDGE_MARGIN:.3f} and {high - EDGE_MARGIN:.3f}")

        for bit, port, run, track in slots:
            along = round(low + offset + track * pitch, 3)
            if edge == "W":
                x, y = x0 + PIN_DEPTH / 2, along
            elif edge == "E":
                x, y = x1 - PIN_DEPTH / 2, along
            elif edge == "S":
                x, y = along, y0 + PIN_DEPTH / 2
            else:
                x, y = along, y1 - PIN_DEPTH / 2
            pins.append(Pin(bit, port, run["title"], edge, layer, round(x, 3), y))
    return runs, pins


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def pin_size(edge):
    return (PIN_DEPTH, PIN_WIDTH) if edge in ("W", "E") else (PIN_WIDTH, PIN_DEPTH)


def write_tcl(pins, die, path):
    with open(path, "w") as handle:
        handle.write("# Pins of the tall outline\n")
        handle.write(f"# Written by flow/pin_plan.py from the interface specification's port table for the die "
                     f"{' '.join(number(value) for value in die)}\n\n")
        for pin in pins:
            width, height = pin_size(pin.edge)
            handle.write(f"place_pin -pin_name {{{pin.name}}} -layer {pin.layer} -location {{{number(pin.x)} "
                         f"{number(pin.y)}}} -pin_size {{{number(width)} {number(height)}}}\n")


def write_table(runs, pins):
    rows = []
    for run in runs:
        members = [pin for pin in pins if pin.run == run["title"]]
        along = "y" if run["edge"] in ("W", "E") else "x"
        first, last = members[0], members[-1]
        rows.append((EDGE_NAMES[run["edge"]], run["title"],
                     f"``{first.name}`` at {along} = {number(getattr(first, along))}",
                     f"``{last.name}`` at {along} = {number(getattr(last, along))}",
                     number(PITCH_TRACKS * TRACKS[first.layer][1])))
    header = ("Edge", "Run", "First pin (um)", "Last pin (um)", "Pitch (um)")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), border]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(border)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--interface", required=True, help="interface specification with the port table")
    parser.add_argument("--die", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", help="Tcl file of pin placements")
    parser.add_argument("--keep-out", nargs=4, action="append", default=[], metavar=("LAYER", "FIRST", "PITCH", "WIDTH"),
                        help="bands of a pin layer that no pin may overlap or come closer to than the layer's spacing, "
                             "such as supply straps: "
                             "WIDTH um wide, from FIRST um along the edge and every PITCH um")
    parser.add_argument("--table", action="store_true", help="print the run table of the interface specification")
    args = parser.parse_args()
    if not args.out and not args.table:
        parser.error("give --out, --table or both")
    keep_outs = []
    for layer, first, pitch, width in args.keep_out:
        try:
            keep_outs.append((layer, float(first), float(pitch), float(width)))
        except ValueError:
            parser.error(f"--keep-out {layer} {first} {pitch} {width}: FIRST, PITCH and WIDTH must be numbers")
        if layer not in TRACKS or keep_outs[-1][2] <= keep_outs[-1][3] or keep_outs[-1][3] <= 0:
            parser.error(f"--keep-out {layer} {first} {pitch} {width}: a pin layer ({', '.join(TRACKS)}) and bands "
                         "narrower than their pitch")

    try:
        ports = read_ports(args.interface)
        runs, pins = plan_pins(ports, args.die, keep_outs)
    except PlanError as error:
        print(f"pin_plan: error: {error}", file=sys.stderr)
        sys.exit(1)

    if args.out:
        write_tcl(pins, args.die, args.out)
        counts = ", ".join(f"{sum(pin.edge == edge for pin in pins)} {EDGE_NAMES[edge]}"
                           for edge in EDGE_LAYERS if any(pin.edge == edge for pin in pins))
        print(f"pin_plan: {len(pins)} pins ({counts}) written to {args.out}")
    if args.table:
        sys.stdout.write(write_table(runs, pins))


if __name__ == "__main__":
    main()
