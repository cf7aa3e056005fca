#!/usr/bin/env python3
"""Floorplan generator for the cabac block."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# Placement grids of the ASAP7 platform (um)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH = 0.048
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_COLUMN_OFFSET = 0.032
MACRO_X_GRID = 0.432

# Floorplan targets
UTILIZATION = 0.53
ASPECT = 2.0
CORE_MARGIN = 2.16
CHANNEL = 4.0
ROW_HALO = 1.08
MIN_ROW_FOR_TAPS = 14.0

ROLES = {
    "bin": ("fakeregfile_128x64", "gen_lanes[{lane}].u_lane.u_bin_queue.u_buffer.u_macro"),
    "context_a": ("fakeregfile_128x64", "gen_lanes[{lane}].u_lane.u_context_store.u_bank_a.u_macro"),
    "context_b": ("fakeregfile_128x64", "gen_lanes[{lane}].u_lane.u_context_store.u_bank_b.u_macro"),
    "snapshot": ("fakeram_256x64", "gen_lanes[{lane}].u_lane.u_snapshot.u_store.u_macro"),
    "byte_fifo": ("fakeregfile_64x64", "gen_lanes[{lane}].u_lane.u_byte_fifo.u_buffer.u_macro"),
    "above": ("fakeram7_256x32", "u_above_store.u_bank{lane}.u_macro"),
}


def read_lef_macro(path):
    text = Path(path).read_text()
    name = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    # find the edge that holds the signal pins
    pin_x = []
    for block in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", text, re.S):
        if "USE SIGNAL" in block.group(2) or "USE CLOCK" in block.group(2):
            for rect in re.finditer(r"RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+[\d.]+", block.group(2)):
                pin_x.append((float(rect.group(1)) + float(rect.group(2))) / 2)
    if not pin_x:
        sys.exit(f"floorplan: no signal pins found in {path}")
    if max(pin_x) < width / 2:
        pin_edge = "west"
    elif min(pin_x) > width / 2:
        pin_edge = "east"
    else:
        sys.exit(f"floorplan: {name} has signal pins on both vertical edges")
    return name, {"width": width, "height": height, "pin_edge": pin_edge, "pin_x": sum(pin_x) / len(pin_x)}


def read_cell_area(path):
    text = Path(path).read_text()
    match = re.search(r"^area\s+([\d.]+)", text, re.M)
    if not match:
        sys.exit(f"floorplan: no area line in {path}")
    return float(match.group(1))


def count_lanes(netlist):
    lanes = set()
    with open(netlist) as handle:
        for line in handle:
            match = re.search(r"gen_lanes\[(\d+)\]\.u_lane\.u_context_store\.u_bank_a\.u_macro", line)
            if match:
                lanes.add(int(match.group(1)))
    if not lanes:
        sys.exit(f"floorplan: no lane context macros found in {netlist}")
    return max(lanes) + 1


def snap(value, grid, mode="nearest"):
    steps = value / grid
    if mode == "up":
        steps = math.ceil(steps - 1e-9)
    elif mode == "down":
        steps = math.floor(steps + 1e-9)
    else:
        steps = round(steps)
    return round(steps * grid, 4)


def row_plan(lanes):
    """Macros of each row from west to east, each with the side its pins face."""
    if lanes % 4:
        sys.exit(f"floorplan: each macro row takes an even number of lanes, so {lanes} lanes have no plan")
    half = lanes // 2
    rows = {}
    for row, bank, row_lanes in (("north", 0, range(half)), ("south", 1, range(half, lanes))):
        order = [("above", bank)]
        order += [("bin", lane) for lane in row_lanes]
        for lane in row_lanes:
            order += [("context_a", lane), ("context_b", lane)]
        order += [("snapshot", lane) for lane in row_lanes]
        order += [("byte_fifo", lane) for lane in row_lanes]
        # Alternate the pin sides from a west-facing above-flag macro. Neighbors then stand back to back
        # in pairs with no gap, and each logic gap is shared by the two macros that face it.
        rows[row] = [(role, lane, "west" if index % 2 == 0 else "east") for index, (role, lane) in enumerate(order)]
    return rows


def gap_weights(items):
    """Weight of the logic gap before each macro and after the last; 0 where two backs abut."""
    weights = [3.0]
    for before, after in zip(items, items[1:]):
        if before[2] == "west" and after[2] == "east":
            weights.append(0.0)
        elif before[0] == "context_a" and after[0] == "context_b":
            weights.append(2.0)
        else:
            weights.append(1.0)
    weights.append(1.0 if items[-1][2] == "east" else 0.0)
    return weights


def orientation(pin_edge, facing):
    return "R0" if pin_edge == facing else "MY"


def pin_column_shift(master, orient, left):
    """Shift that puts the pin column PIN_COLUMN_OFFSET past an M5 track.

    With the column on a track, the router drops a via onto every pin of the column, and the
    register files' pins (0.144 um apart) then left over 2,000 violations at their edges.
    """
    pin_x = master["pin_x"] if orient == "R0" else master["width"] - master["pin_x"]
    column = left + pin_x - M5_OFFSET
    return round((PIN_COLUMN_OFFSET - column) % M5_PITCH, 4)


def build(args):
    macros = dict(read_lef_macro(path) for path in args.lef)
    lanes = args.lanes or count_lanes(args.netlist)
    rows = row_plan(lanes)

    macro_area = 0.0
    for items in rows.values():
        for role, *_ in items:
            master = macros[ROLES[role][0]]
            macro_area += master["width"] * master["height"]

    # Size the core from cells and macros, or take the frozen outline
    cell_area = args.cell_area if args.cell_area else read_cell_area(args.area_report)
    if args.die:
        die = list(args.die)
        core = list(args.core)
        if die[0] or die[1] or not all(die[i] < core[i] < core[i + 2] < die[i + 2] for i in (0, 1)):
            sys.exit(f"floorplan: the core {core} does not lie inside the die {die} at the origin")
    else:
        # the die is 2:1, so the core is ASPECT * (height + 2 margins) - 2 margins wide
        core_area = (macro_area + cell_area) / UTILIZATION
        a, b = ASPECT, 2 * CORE_MARGIN * (ASPECT - 1)
        core_height = (-b + math.sqrt(b * b + 4 * a * core_area)) / (2 * a)
        die_height = snap(core_height + 2 * CORE_MARGIN, ROW_HEIGHT)
        die = [0.0, 0.0, round(ASPECT * die_height, 4), die_height]
        core = [CORE_MARGIN, CORE_MARGIN, snap(die[2] - CORE_MARGIN, SITE_WIDTH, "down"),
                snap(die[3] - CORE_MARGIN, ROW_HEIGHT, "down")]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    placed = []
    channels = []
    row_extent = {}
    for row, items in rows.items():
        widths = [macros[ROLES[item[0]][0]]["width"] + CHANNEL for item in items]
        weights = gap_weights(items)
        gaps = [index for index, weight in enumerate(weights) if weight > 0]
        free = core_width - sum(widths) - MACRO_X_GRID * len(items)
        # each gap must leave a row long enough for taps
        minimum = MIN_ROW_FOR_TAPS - CHANNEL + 2 * ROW_HALO
        if free < minimum * len(gaps):
            sys.exit(f"floorplan: the {row} row needs {core_width - free + minimum * len(gaps):.1f} um, "
                     f"the core is {core_width:.1f} um wide")
        spare = free - minimum * len(gaps)
        print(f"floorplan: {row} row of {len(items)} macros and {len(gaps)} logic gaps needs "
              f"{core_width - spare:.1f} um, the core is {core_width:.1f} um wide")
        total_weight = sum(weights[index] for index in gaps)
        gap_width = [minimum + spare * weight / total_weight if weight > 0 else 0.0 for weight in weights]

        x = core[0] + gap_width[0]
        lowest, highest = core[3], core[1]
        for index, (role, lane, facing) in enumerate(items):
            master_name, path = ROLES[role]
            master = macros[master_name]
            orient = orientation(master["pin_edge"], facing)
            if facing == "west":
                x += CHANNEL
            # start on the site grid, then move the pin column off the M5 tracks
            left = snap(x, MACRO_X_GRID, "up")
            if index == len(items) - 1 and facing == "west":
                left = snap(core[2] - master["width"], MACRO_X_GRID, "down")
            left = round(left + pin_column_shift(master, orient, left), 4)
            if left + master["width"] > core[2]:
                left = round(left - M5_PITCH, 4)
            if row == "north":
                bottom = snap(core[3] - master["height"], M4_PITCH, "down")
            else:
                bottom = snap(core[1], M4_PITCH, "up")
            top = round(bottom + master["height"], 4)
            right = round(left + master["width"], 4)
            if facing == "west":
                channel = [left - CHANNEL, bottom, left, top]
            else:
                channel = [right, bottom, right + CHANNEL, top]
            channels.append([round(value, 4) for value in channel])
            placed.append({
                "role": role, "lane": lane, "row": row, "master": master_name,
                "instance": path.format(lane=lane), "x": left, "y": bottom,
                "width": master["width"], "height": master["height"],
                "orient": orient, "facing": facing,
            })
            lowest = min(lowest, bottom)
            highest = max(highest, top)
            x = right + (CHANNEL if facing == "east" else 0.0) + gap_width[index + 1]
        last, before = placed[-1], placed[-2]
        if x > core[2] + 1e-6 or (last["facing"] == "west" and before["x"] + before["width"] > last["x"] - CHANNEL):
            sys.exit(f"floorplan: the {row} row overruns the east core edge")
        row_extent[row] = [lowest, highest]

    # Give the middle band between the macro rows to the east pins
    middle = [row_extent["south"][1], row_extent["north"][0]]
    if middle[1] - middle[0] < 10.0:
        sys.exit(f"floorplan: the band between the macro rows is only {middle[1] - middle[0]:.1f} um tall")

    return {
        "design": "cabac",
        "lanes": lanes,
        "die": die,
        "core": core,
        "cell_area_um2": cell_area,
        "macro_area_um2": round(macro_area, 3),
        "utilization_target": UTILIZATION,
        "utilization_planned": round((macro_area + cell_area) / (core_width * core_height), 4),
        "channel_um": CHANNEL,
        "row_halo_um": ROW_HALO,
        "macros": placed,
        "channels": channels,
        "pin_sides": {
            "west": ["cu_*", "bin_*"],
            "east": ["bs_*", "out_clk", "out_rst_n"],
            "south": ["core_clk", "core_rst_n", "scan_*", "test_mode"],
        },
        "east_pin_band": middle,
    }


def band_plan():
    """Macros of one lane's row from west to east, each with the side its pins face.

    The bin buffer faces the west gap, context bank A stands back to back with it facing the bin loop's gap,
    bank B faces that gap from the east, the snapshot stands back to back with bank B, and the byte FIFO faces
    the snapshot's gap with its back on the east core edge.
    """
    return [("bin", "west"), ("context_a", "east"), ("context_b", "west"), ("snapshot", "east"), ("byte_fifo", "west")]


def build_bands(args):
    macros = dict(read_lef_macro(path) for path in args.lef)
    lanes = args.lanes or count_lanes(args.netlist)
    if lanes != 4:
        sys.exit(f"floorplan: the band arrangement stacks four lanes with the above-flag macros across the middle "
                 f"boundary, so {lanes} lanes have no plan")
    if not args.die:
        sys.exit("floorplan: the band arrangement takes a fixed die and core")
    die, core = list(args.die), list(args.core)
    if die[0] or die[1] or not all(die[i] < core[i] < core[i + 2] < die[i + 2] for i in (0, 1)):
        sys.exit(f"floorplan: the core {core} does not lie inside the die {die} at the origin")
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    band_height = core_height / lanes
    cell_area = args.cell_area if args.cell_area else read_cell_area(args.area_report)

    # Row sum: macros, channels, three logic gaps and the grid allowance across the core
    row = band_plan()
    items = [(role, None, facing) for role, facing in row]
    widths = [macros[ROLES[role][0]]["width"] + CHANNEL for role, _ in row]
    weights = gap_weights(items)
    gaps = [index for index, weight in enumerate(weights) if weight > 0]
    minimum = MIN_ROW_FOR_TAPS - CHANNEL + 2 * ROW_HALO
    free = core_width - sum(widths) - MACRO_X_GRID * len(items)
    needed = sum(widths) + MACRO_X_GRID * len(items) + minimum * len(gaps)
    print(f"floorplan: a lane's row of {len(items)} macros "
          f"({sum(macros[ROLES[role][0]]['width'] for role, _ in row):.2f} um), {len(items)} channels of {CHANNEL:g} um, "
          f"{len(gaps)} logic gaps of at least {minimum:.2f} um and {len(items)} x {MACRO_X_GRID:g} um of grid "
          f"allowance needs {needed:.2f} um, the core is {core_width:.2f} um wide")
    if free < minimum * len(gaps):
        sys.exit(f"floorplan: a lane's row needs {needed:.2f} um, the core is {core_width:.2f} um wide")
    spare = free - minimum * len(gaps)
    total_weight = sum(weights[index] for index in gaps)
    gap_width = [minimum + spare * weight / total_weight if weight > 0 else 0.0 for weight in weights]

    # West edges of the row, the same in every band
    lefts = []
    x = core[0] + gap_width[0]
    for index, (role, facing) in enumerate(row):
        master = macros[ROLES[role][0]]
        orient = orientation(master["pin_edge"], facing)
        if facing == "west":
            x += CHANNEL
        left = snap(x, MACRO_X_GRID, "up")
        if index == len(row) - 1 and facing == "west":
            left = snap(core[2] - master["width"], MACRO_X_GRID, "down")
        left = round(left + pin_column_shift(master, orient, left), 4)
        if left + master["width"] > core[2]:
            left = round(left - M5_PITCH, 4)
        lefts.append(left)
        x = left + master["width"] + (CHANNEL if facing == "east" else 0.0) + gap_width[index + 1]
    for index in range(1, len(row)):
        before = macros[ROLES[row[index - 1][0]][0]]["width"] + lefts[index - 1]
        room = CHANNEL if row[index][1] == "west" or row[index - 1][1] == "east" else 0.0
        if lefts[index] < before + room - 1e-6:
            sys.exit(f"floorplan: the {row[index][0]} macro overlaps the one before it or its channel")

    placed = []
    channels = []
    bands = []

    def place(role, lane, facing, left, bottom, band_name):
        master_name, path = ROLES[role]
        master = macros[master_name]
        orient = orientation(master["pin_edge"], facing)
        if role == "above":
            # stand on the grid under the row macro, with this master's own pin column off the tracks
            grid = snap(left, MACRO_X_GRID, "down")
            left = round(grid + pin_column_shift(master, orient, grid), 4)
        top = round(bottom + master["height"], 4)
        right = round(left + master["width"], 4)
        channel = [left - CHANNEL, bottom, left, top] if facing == "west" else [right, bottom, right + CHANNEL, top]
        channels.append([round(value, 4) for value in channel])
        placed.append({
            "role": role, "lane": lane, "row": band_name, "master": master_name,
            "instance": path.format(lane=lane), "x": left, "y": bottom,
            "width": master["width"], "height": master["height"],
            "orient": orient, "facing": facing,
        })

    # A band a lane, north to south; each row stands on its band's outer edge, and the outer lanes' rows
    # on the core edges or, in the inner variant, beside the middle lanes' rows
    inner = args.arrangement == "bands-inner"
    for lane in range(lanes):
        band_top = core[3] - lane * band_height
        band_bottom = band_top - band_height
        name = f"lane{lane}"
        if lane == 0:
            flush = "south" if inner else "north"
        elif lane == lanes - 1:
            flush = "north" if inner else "south"
        else:
            flush = "north" if lane < lanes // 2 else "south"
        bands.append({"lane": lane, "name": name, "bottom": round(band_bottom, 4), "top": round(band_top, 4),
                      "flush": flush})
        for (role, facing), left in zip(row, lefts):
            height = macros[ROLES[role][0]]["height"]
            if flush == "north":
                edge = band_top - (2 * ROW_HALO if inner and lane == 1 else 0.0)
                bottom = snap(edge - height, M4_PITCH, "down")
            else:
                edge = band_bottom + (2 * ROW_HALO if inner and lane == lanes - 2 else 0.0)
                bottom = snap(edge, M4_PITCH, "up")
            place(role, lane, facing, left, bottom, name)

    # Above-flag macros in columns across the middle boundary: bank 0 between the middle lanes' bin buffers,
    # facing west, and bank 1 between their context banks A, facing east
    middle = [entry for entry in placed if entry["lane"] in (lanes // 2 - 1, lanes // 2)]
    for bank, role, facing in ((0, "bin", "west"), (1, "context_a", "east")):
        upper, lower = sorted((entry for entry in middle if entry["role"] == role), key=lambda entry: -entry["y"])
        height = macros[ROLES["above"][0]]["height"]
        room = upper["y"] - (lower["y"] + lower["height"])
        if room - height < 2 * 2 * ROW_HALO - 1e-6:
            sys.exit(f"floorplan: the column of above-flag bank {bank} has {room:.2f} um for a {height:g} um macro "
                     f"and two {2 * ROW_HALO:g} um halo gaps")
        bottom = snap(lower["y"] + lower["height"] + (room - height) / 2, M4_PITCH, "down")
        column = upper["height"] + height + lower["height"] + 3 * 2 * ROW_HALO
        print(f"floorplan: above-flag bank {bank} column needs {column:.2f} um of the middle bands' "
              f"{2 * band_height:.2f} um, halo gaps {bottom - lower['y'] - lower['height']:.2f} and "
              f"{upper['y'] - bottom - height:.2f} um")
        place("above", bank, facing, upper["x"], bottom, f"lane{lanes // 2 - 1}-lane{lanes // 2}")

    macro_area = sum(entry["width"] * entry["height"] for entry in placed)
    # Back-to-back macros abut; macros of different rows keep two halos apart
    def apart(a, b):
        halo = 0.0 if a["row"] == b["row"] else 2 * ROW_HALO
        return not (a["x"] < b["x"] + b["width"] + halo - 1e-6 and b["x"] < a["x"] + a["width"] + halo - 1e-6
                    and a["y"] < b["y"] + b["height"] + halo - 1e-6 and b["y"] < a["y"] + a["height"] + halo - 1e-6)

    clashes = [(a["instance"], b["instance"]) for i, a in enumerate(placed) for b in placed[i + 1:] if not apart(a, b)]
    if clashes:
        sys.exit(f"floorplan: macros overlap or stand closer than two halos: {clashes[:3]}")
    for entry in placed:
        if entry["x"] < core[0] - 1e-6 or entry["x"] + entry["width"] > core[2] + 1e-6 \
                or entry["y"] < core[1] - 1e-6 or entry["y"] + entry["height"] > core[3] + 1e-6:
            sys.exit(f"floorplan: {entry['instance']} leaves the core")

    # East pins between the middle lanes' byte FIFOs
    fifos = sorted((entry for entry in middle if entry["role"] == "byte_fifo"), key=lambda entry: entry["y"])
    east_band = [round(fifos[0]["y"] + fifos[0]["height"], 4), round(fifos[1]["y"], 4)]

    return {
        "design": "cabac",
        "arrangement": args.arrangement,
        "lanes": lanes,
        "die": die,
        "core": core,
        "cell_area_um2": cell_area,
        "macro_area_um2": round(macro_area, 3),
        "utilization_target": UTILIZATION,
        "utilization_planned": round((macro_area + cell_area) / (core_width * core_height), 4),
        "channel_um": CHANNEL,
        "row_halo_um": ROW_HALO,
        "row_sum_um": round(needed, 3),
        "gap_widths_um": [round(width, 3) for width in gap_width if width > 0],
        "bands": bands,
        "macros": placed,
        "channels": channels,
        "pin_sides": {
            "west": ["cu_*", "bin_*"],
            "east": ["bs_*", "out_clk", "out_rst_n"],
            "south": ["core_clk", "core_rst_n", "scan_*", "test_mode"],
        },
        "east_pin_band": east_band,
    }


def write_tcl(plan, path):
    lines = [
        "# Generated by flow/floorplan.py",
        f"set floorplan_die {{{' '.join(f'{v:g}' for v in plan['die'])}}}",
        f"set floorplan_core {{{' '.join(f'{v:g}' for v in plan['core'])}}}",
        "set floorplan_macros {",
    ]
    for macro in plan["macros"]:
        lines.append(f"  {{{macro['master']} {{{macro['instance']}}} {macro['x']:g} {macro['y']:g} {macro['orient']}}}")
    lines.append("}")
    lines.append("set floorplan_channels {")
    for box in plan["channels"]:
        lines.append(f"  {{{' '.join(f'{v:g}' for v in box)}}}")
    lines.append("}")
    lines.append(f"set floorplan_east_pin_band {{{plan['east_pin_band'][0]:g} {plan['east_pin_band'][1]:g}}}")
    if "bands" in plan:
        lines.append("set floorplan_bands {")
        for band in plan["bands"]:
            lines.append(f"  {{{band['name']} {band['bottom']:g} {band['top']:g}}}")
        lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--netlist", help="synthesized netlist, for the lane count")
    parser.add_argument("--lanes", type=int, help="lane count, in place of the netlist")
    parser.add_argument("--area-report", help="synthesis area report")
    parser.add_argument("--cell-area", type=float, help="cell area in um2, in place of the report")
    parser.add_argument("--die", type=float, nargs=4, metavar="UM", help="frozen die: x0 y0 x1 y1")
    parser.add_argument("--core", type=float, nargs=4, metavar="UM", help="frozen core: x0 y0 x1 y1")
    parser.add_argument("--arrangement", choices=("rows", "bands", "bands-inner"), default="rows",
                        help="two macro rows in a 2:1 die, or a band a lane north to south in a 1:2 die with the outer "
                             "lanes' rows on the core edges (bands) or beside the middle lanes' rows (bands-inner)")
    parser.add_argument("--out", required=True, help="folder for floorplan.json and floorplan.tcl")
    args = parser.parse_args()
    if not (args.area_report or args.cell_area):
        parser.error("give --cell-area or --area-report")
    if bool(args.die) != bool(args.core):
        parser.error("give --die and --core together")
    if not (args.lanes or args.netlist):
        parser.error("give --lanes or --netlist")

    plan = build_bands(args) if args.arrangement.startswith("bands") else build(args)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=2) + "\n")
    write_tcl(plan, out / "floorplan.tcl")

    die, core = plan["die"], plan["core"]
    print(f"floorplan: {plan['lanes']} lanes, {'frozen' if args.die else 'derived'} die {die[2]:g} x {die[3]:g} um "
          f"({die[2] * die[3]:.1f} um2), core {' '.join(f'{v:g}' for v in core)}")
    print(f"floorplan: macros {plan['macro_area_um2']:.0f} um2, cells {plan['cell_area_um2']:.0f} um2, "
          f"planned utilization {plan['utilization_planned']:.3f}")
    for macro in plan["macros"]:
        print(f"  {macro['row']:5} {macro['instance']:55} {macro['x']:8.3f} {macro['y']:8.3f} {macro['orient']}")


if __name__ == "__main__":
    main()
