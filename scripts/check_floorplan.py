#!/usr/bin/env python3
"""Floorplan and scan check of the placed cabac block."""

import argparse
import gzip
import json
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
LEVEL = "cabac"

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT = 2.0
BAND_ASPECT = 0.5
CHANNEL = 4.0
LOGIC_REACH = 20.0
LANE_HALF_SHARE = 0.90
BAND_ORDER = ["bin", "context_a", "context_b", "snapshot", "byte_fifo"]
ABOVE_COLUMNS = {0: "bin", 1: "context_a"}
MACRO_X_GRID = 0.432
# A gap narrower than a tapped row of logic between two halos joins the macros on both sides into one column
MIN_ROW_FOR_TAPS = 14.0
BAND_COLUMN = 3
ROLE_ORDER = {"above": 0, "bin": 1, "context_a": 2, "context_b": 2, "snapshot": 3, "byte_fifo": 4}
SLVT_SHARE = 0.28
CHAINS = 8
CORE_CHAINS = 7
BALANCE = 0.10
PIN_SIDES = {
    "west": ["cu_*", "bin_*"],
    "east": ["bs_*", "out_clk", "out_rst_n"],
    "south": ["core_clk", "core_rst_n", "scan_*", "test_mode"],
}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_ONLY_LAYERS = ["M8", "M9"]


class Report:
    def __init__(self, pending=()):
        self.failures = 0
        self.pending = set(pending)
        self.failing_keys = set()
        self.seen_keys = set()

    def check(self, ok, text, key=None):
        if key:
            self.seen_keys.add(key)
        if not ok and key in self.pending:
            self.failing_keys.add(key)
            print(f"check_floorplan: OPEN {text} (listed as {key} in signoff/pending)", flush=True)
            return ok
        print(f"check_floorplan: {'pass' if ok else 'FAIL'} {text}", flush=True)
        if not ok:
            self.failures += 1
        return ok

    def close_pending(self):
        # A listed item under which nothing fails is stale, as in the sign-off command's own list
        for key in sorted(self.pending & self.seen_keys - self.failing_keys):
            self.check(False, f"nothing fails under the pending row {key}: remove the row")


def read_pending(path):
    """Keys of the project's own open items: rows whose key has no colon."""
    keys = []
    if path and Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#") and ":" not in words[0]:
                keys.append(words[0])
    return keys


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Sizes, pin directions and signal pin boxes of each LEF macro."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = block.group(1), block.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            macro_class = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                boxes = [tuple(map(float, rect.groups())) for rect in
                         re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "boxes": boxes,
                }
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": macro_class.group(1) if macro_class else "CORE",
                "subclass": macro_class.group(2) if macro_class else None,
                "pins": pins,
            }
    return masters


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*(?=-|\Z)", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in statements(text, "PINS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\w+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        pins[name] = {
            "net": net.group(1) if net else name,
            "direction": direction.group(1) if direction else "INPUT",
            "special": "+ SPECIAL" in statement,
            "layers": layers,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }

    nets = {}
    net_layers = {}
    for statement in statements(text, "NETS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        head = statement.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        net_layers[name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", statement))

    special_layers = defaultdict(set)
    for statement in statements(text, "SPECIALNETS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        special_layers[name] |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)", statement))
    return {"units": units, "die": die, "components": components, "pins": pins, "nets": nets,
            "net_layers": net_layers, "special_layers": special_layers}


def expand(value, settings):
    """Value with $(NAME) and ${NAME} replaced; make's functions stay as they are."""
    for _ in range(16):
        expanded = re.sub(r"\$[({](\w+)[)}]", lambda match: settings.get(match.group(1), ""), value)
        if expanded == value:
            break
        value = expanded
    return value


def condition_holds(line, settings):
    words = line.split(None, 1)
    if words[0] in ("ifdef", "ifndef"):
        defined = bool(settings.get(words[1].strip()))
        return defined if words[0] == "ifdef" else not defined
    match = re.match(r"\((.*),(.*)\)$", words[1].strip())
    if not match:
        raise ValueError(f"unread condition: {line}")
    same = expand(match.group(1), settings).strip() == expand(match.group(2), settings).strip()
    return same if words[0] == "ifeq" else not same


def read_config(path, overrides=None, settings=None):
    """Flow settings as make reads them, through conditions and includes, with overrides as on make's
    command line. Values stay as written but for immediate assignments."""
    overrides = dict(overrides or {})
    settings = dict(overrides) if settings is None else settings
    path = Path(path)
    folder = str(path.resolve().parent)
    # the flow finds its own folder from the file that make is reading
    here = re.compile(r"\$\(abspath \$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)\)|\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)")
    active = []
    for line in re.sub(r"\\\n\s*", " ", path.read_text()).splitlines():
        line = here.sub(folder, re.split(r"(?<!\\)#", line, maxsplit=1)[0]).rstrip()
        word = line.split(None, 1)[0] if line.strip() else ""
        if word in ("ifeq", "ifneq", "ifdef", "ifndef"):
            active.append(all(active) and condition_holds(line.strip(), settings))
            continue
        if word == "else":
            if not active:
                raise ValueError(f"{path}: else without a condition")
            active[-1] = not active[-1] and all(active[:-1])
            continue
        if word == "endif":
            if not active:
                raise ValueError(f"{path}: endif without a condition")
            active.pop()
            continue
        if not all(active) or not word:
            continue
        if word in ("include", "-include"):
            for name in expand(line.split(None, 1)[1], settings).split():
                included = Path(name) if Path(name).is_absolute() else path.parent / name
                if included.is_file():
                    read_config(included, overrides, settings)
                elif word == "include":
                    raise FileNotFoundError(f"{path} includes {included}, which does not exist")
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*([:?+]?)=\s*(.*)", line)
        if not match or match.group(1) in overrides:
            continue
        name, kind, value = match.group(1), match.group(2), match.group(3).strip()
        if kind == "?" and name in settings:
            continue
        if kind == ":":
            value = expand(value, settings)
        if kind == "+" and settings.get(name):
            value = f"{settings[name]} {value}"
        settings[name] = value
    if active:
        raise ValueError(f"{path}: a condition has no endif")
    return settings


def oriented_box(master, x, y, orient):
    width, height = master["width"], master["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def pin_side(master, orient):
    """The vertical edge that holds the macro's signal pins once placed."""
    centres = [(box[0] + box[2]) / 2 for pin in master["pins"].values() if pin["use"] in ("SIGNAL", "CLOCK")
               for box in pin["boxes"]]
    if not centres:
        return None
    west = max(centres) < master["width"] / 2
    east = min(centres) > master["width"] / 2
    if not (west or east):
        return None
    mirrored = orient in ("FN", "S")
    if west != mirrored:
        return "west"
    return "east"


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def banded(plan):
    return str(plan.get("arrangement", "rows")).startswith("bands")


def check_outline(report, design, plan, settings):
    die = design["die"]
    report.check(all(abs(a - b) < 1e-3 for a, b in zip(die, plan["die"])),
                 f"die {die[2]:.3f} x {die[3]:.3f} um is the floorplan's {plan['die'][2]:.3f} x {plan['die'][3]:.3f}")
    # the outline is frozen in the flow's settings, not derived afresh on each run
    for name, box in (("DIE_AREA", die), ("CORE_AREA", plan["core"])):
        try:
            frozen = [float(value) for value in settings.get(name, "").split()]
        except ValueError:
            frozen = []
        report.check(len(frozen) == 4 and all(abs(a - b) < 1e-3 for a, b in zip(frozen, box)),
                     f"{name} in the settings is {' '.join(f'{v:g}' for v in frozen) or 'unset'}, "
                     f"the floorplan's is {' '.join(f'{v:g}' for v in box)}")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    target = BAND_ASPECT if banded(plan) else ASPECT
    report.check(abs(aspect - target) < 0.01, f"outline aspect {aspect:.3f}, target {target:.1f}")


def check_utilization(report, design, plan, masters, settings, allowance=None):
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Spare cells stand in the layout from the start, beside the synthesized cells
    spares = 0.0
    spare_count = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if name.startswith("spare_") and master is not None:
            spares += master["width"] * master["height"]
            spare_count += 1
    if spare_count:
        print(f"check_floorplan: note {spare_count} spare cells, {spares:.1f} um2, counted in the starting utilization")
    if banded(plan) and plan.get("cell_area_um2") is not None:
        logic = (plan["cell_area_um2"] + plan["macro_area_um2"]) / core_area
        print(f"check_floorplan: note starting utilization {logic:.3f} without spares (synthesized cells and macros "
              f"over the core)")
    if plan.get("cell_area_um2") is None:
        report.check(False, "starting utilization: the floorplan holds no synthesized cell area")
    elif allowance is None:
        start = (plan["cell_area_um2"] + spares + plan["macro_area_um2"]) / core_area
        report.check(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"starting utilization {start:.3f} (synthesized cells{', spares' if spare_count else ''} and macros over the core), "
                     f"target {UTILIZATION:.2f}")
    else:
        # a level in the fixed outline is bounded by the density that placement may reach
        start = (plan["cell_area_um2"] + spares + plan["macro_area_um2"]) / core_area
        try:
            density = float(settings.get("PLACE_DENSITY", ""))
        except ValueError:
            density = None
        if density is None:
            report.check(False, f"starting utilization {start:.3f}: PLACE_DENSITY in the settings is "
                         f"{settings.get('PLACE_DENSITY') or 'unset'}, not a number")
        else:
            bound = density - allowance
            report.check(start <= bound + 1e-9,
                         f"starting utilization {start:.3f} (synthesized cells{', spares' if spare_count else ''} and macros over the core), "
                         f"at most {bound:.3f}: PLACE_DENSITY {density:.2f} less {allowance:.3f} for taps, "
                         f"tree and repair")
    placed = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            continue
        placed += master["width"] * master["height"]
    print(f"check_floorplan: note placed utilization {placed / core_area:.3f} (cells, taps and macros over the core)")


def check_macros(report, design, plan, masters):
    core = plan["core"]
    halo = plan["row_halo_um"]
    components = design["components"]
    macros = {unescape(name): component for name, component in components.items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}
    report.check(len(macros) == len(plan["macros"]), f"{len(macros)} macros placed, the floorplan holds {len(plan['macros'])}")

    cells = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["x"] is None:
            continue
        cells.append(oriented_box(master, component["x"], component["y"], component["orient"]))

    boxes = {}
    for entry in plan["macros"]:
        name = entry["instance"]
        component = macros.get(name)
        if not report.check(component is not None, f"{name} is in the layout"):
            continue
        master = masters[component["master"]]
        box = oriented_box(master, component["x"], component["y"], component["orient"])
        boxes[name] = box
        report.check(component["status"] == "FIXED" and abs(component["x"] - entry["x"]) < 0.05
                     and abs(component["y"] - entry["y"]) < 0.05,
                     f"{name} fixed at the floorplan's ({entry['x']:.3f}, {entry['y']:.3f})")
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        report.check(inside, f"{name} inside the core")
        if banded(plan):
            check_band_edge(report, plan, entry, box)
        else:
            if entry["row"] == "north":
                flush = core[3] - box[3]
            else:
                flush = box[1] - core[1]
            report.check(0 <= flush <= halo, f"{name} flush with the {entry['row']} core edge ({flush:.3f} um)")

        # the pins face the logic: a clear channel, then cells
        side = pin_side(master, component["orient"])
        report.check(side == entry["facing"], f"{name} pins face {side}, the floorplan says {entry['facing']}")
        if side == "east":
            channel = [box[2], box[1], box[2] + CHANNEL, box[3]]
            reach = [box[2], box[1], box[2] + CHANNEL + LOGIC_REACH, box[3]]
        else:
            channel = [box[0] - CHANNEL, box[1], box[0], box[3]]
            reach = [box[0] - CHANNEL - LOGIC_REACH, box[1], box[0], box[3]]
        in_core = channel[0] >= core[0] - 1e-6 and channel[2] <= core[2] + 1e-6
        report.check(in_core, f"{name} pin channel of {CHANNEL:g} um lies inside the core")
        clogged = sum(1 for cell in cells if overlaps(cell, channel))
        report.check(clogged == 0, f"{name} pin channel free of cells ({clogged} inside)")
        nearby = sum(1 for cell in cells if overlaps(cell, reach) and not overlaps(cell, channel))
        report.check(nearby > 0, f"{name} pins face logic ({nearby} cells within {LOGIC_REACH:g} um of the channel)")
        keepout = [box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01]
        crowding = sum(1 for cell in cells if overlaps(cell, keepout))
        report.check(crowding == 0, f"{name} keep-out of {halo:g} um free of cells ({crowding} inside)")

    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.check(not clashes, f"macros overlap nowhere {clashes[:3] if clashes else ''}")
    if banded(plan):
        check_band_columns(report, plan, boxes)
        return boxes
    edges = sorted({box[0] for box in boxes.values()} | {box[2] for box in boxes.values()})
    tallest = 0
    for left, right in zip(edges, edges[1:]):
        middle = (left + right) / 2
        tallest = max(tallest, sum(1 for box in boxes.values() if box[0] < middle < box[2]))
    report.check(tallest <= 2, f"no column holds more than two macros (most {tallest})")
    return boxes


def check_lanes(report, design, plan, masters):
    """Each lane's macros in one row, and its logic in that row's half of the core."""
    rows = defaultdict(set)
    for entry in plan["macros"]:
        if entry["role"] != "above":
            rows[entry["lane"]].add(entry["row"])
    for row in sorted({entry["row"] for entry in plan["macros"]}):
        order = [entry["role"] for entry in sorted(plan["macros"], key=lambda entry: entry["x"]) if entry["row"] == row]
        ranks = [ROLE_ORDER.get(role, -1) for role in order]
        report.check(min(ranks) >= 0 and ranks == sorted(ranks),
                     f"{row} row runs west to east in data-flow order ({', '.join(order)})")
    middle = (plan["core"][1] + plan["core"][3]) / 2
    placed = defaultdict(list)
    for name, component in design["components"].items():
        match = re.match(r"gen_lanes\[(\d+)\]\.", unescape(name))
        master = masters.get(component["master"])
        if match and master and master["class"] != "BLOCK" and component["y"] is not None:
            placed[int(match.group(1))].append(component["y"] + master["height"] / 2 > middle)
    for lane in range(plan["lanes"]):
        if not report.check(len(rows[lane]) == 1, f"lane {lane} macros stand in one row ({', '.join(sorted(rows[lane])) or 'none'})"):
            continue
        row = next(iter(rows[lane]))
        cells = placed[lane]
        inside = sum(1 for north in cells if north == (row == "north"))
        share = inside / len(cells) if cells else 0.0
        report.check(share >= LANE_HALF_SHARE, f"lane {lane} logic in the {row} half ({inside} of {len(cells)} named cells, "
                     f"{100 * share:.1f}%, at least {100 * LANE_HALF_SHARE:.0f}%)", key="floorplan-lane-halves")


def band_by_lane(plan, lane):
    return next((band for band in plan.get("bands", []) if band.get("lane") == lane), None)


def middle_lanes(plan):
    return plan["lanes"] // 2 - 1, plan["lanes"] // 2


def logic_gap(plan):
    """The least logic gap beside a channel: a row for taps between the channel and the next macro's halo."""
    return MIN_ROW_FOR_TAPS - CHANNEL + 2 * plan["row_halo_um"]


def check_band_edge(report, plan, entry, box):
    name = entry["instance"]
    halo = plan["row_halo_um"]
    if entry["role"] == "above":
        upper, lower = (band_by_lane(plan, lane) for lane in middle_lanes(plan))
        if upper is None or lower is None:
            report.check(False, f"{name} has no two middle bands to stand across")
            return
        boundary = upper["bottom"]
        report.check(box[1] < boundary < box[3] and abs(lower["top"] - boundary) < 1e-3,
                     f"{name} stands across the boundary of bands {upper['name']} and {lower['name']} at "
                     f"{boundary:.3f} um ({box[1]:.3f} to {box[3]:.3f})")
        return
    band = band_by_lane(plan, entry["lane"])
    if band is None or band.get("flush") not in ("north", "south"):
        report.check(False, f"{name} has no band with a north or south edge to stand on")
        return
    flush = band["top"] - box[3] if band["flush"] == "north" else box[1] - band["bottom"]
    report.check(0 <= flush <= halo, f"{name} flush with the {band['flush']} edge of band {band['name']} ({flush:.3f} um)")


def check_band_columns(report, plan, boxes):
    """Macros stacked with less than a logic gap between them form one column."""
    gap = logic_gap(plan)
    roles = {entry["instance"]: entry["role"] for entry in plan["macros"]}
    edges = sorted({box[0] for box in boxes.values()} | {box[2] for box in boxes.values()})
    columns = set()
    for left, right in zip(edges, edges[1:]):
        middle = (left + right) / 2
        stack = sorted((box[1], box[3], name) for name, box in boxes.items() if box[0] < middle < box[2])
        column = []
        for bottom, top, name in stack:
            if column and bottom - boxes[column[-1]][3] >= gap:
                columns.add(tuple(column))
                column = []
            column.append(name)
        if column:
            columns.add(tuple(column))
    tallest = max((len(column) for column in columns), default=0)
    report.check(tallest <= BAND_COLUMN, f"no column holds more than {BAND_COLUMN} macros (most {tallest}, "
                 f"macros less than {gap:.2f} um apart counted as one column)")
    full = [column for column in columns if len(column) == BAND_COLUMN]
    plain = [column for column in full if not any(roles.get(name) == "above" for name in column)]
    report.check(not plain, f"every column of {BAND_COLUMN} macros holds an above-flag macro ({len(full)} such columns) "
                 f"{[list(column) for column in plain][:2] if plain else ''}")


def check_row_sums(report, plan, boxes):
    """Macros, channels, logic gaps and grid allowance of each lane's row against the core width."""
    core = plan["core"]
    width = core[2] - core[0]
    gap = logic_gap(plan)
    needs = []
    for band in plan.get("bands", []):
        row = sorted(((boxes[entry["instance"]], entry["facing"]) for entry in plan["macros"]
                      if entry["row"] == band["name"] and entry["instance"] in boxes), key=lambda item: item[0][0])
        if not row:
            report.check(False, f"band {band['name']} has no macro row")
            continue
        gaps = []
        for index in range(len(row) + 1):
            before = row[index - 1] if index else None
            after = row[index] if index < len(row) else None
            if before and after and before[1] == "west" and after[1] == "east":
                continue
            if (before is None and after[1] != "west") or (after is None and before[1] != "east"):
                continue
            left = core[0] if before is None else before[0][2] + (CHANNEL if before[1] == "east" else 0.0)
            right = core[2] if after is None else after[0][0] - (CHANNEL if after[1] == "west" else 0.0)
            gaps.append(right - left)
        macros = sum(box[2] - box[0] for box, _ in row)
        need = macros + len(row) * (CHANNEL + MACRO_X_GRID) + len(gaps) * gap
        needs.append(need)
        report.check(need <= width + 1e-6,
                     f"lane {band['lane']} row of {len(row)} macros ({macros:.2f} um), {len(row)} channels of {CHANNEL:g} um, "
                     f"{len(gaps)} logic gaps of at least {gap:.2f} um and {len(row)} x {MACRO_X_GRID:g} um of grid "
                     f"allowance needs {need:.2f} um of the core's {width:.2f} um")
        report.check(bool(gaps) and min(gaps) >= gap - 1e-6,
                     f"lane {band['lane']} logic gaps {', '.join(f'{value:.2f}' for value in gaps)} um, "
                     f"at least {gap:.2f} um")
    planned = plan.get("row_sum_um")
    report.check(planned is not None and bool(needs) and abs(planned - max(needs)) < 0.01,
                 f"the floorplan's row sum {planned if planned is not None else 'unset'} um is the layout's "
                 f"{max(needs, default=0):.2f} um")


def check_bands(report, design, plan, masters, boxes):
    """Each lane's macros in a row across its own band in data-flow order, and its logic in that band."""
    core = plan["core"]
    bands = sorted(plan.get("bands", []), key=lambda band: -band["top"])
    tiled = [band["lane"] for band in bands] == list(range(plan["lanes"])) and bool(bands) \
        and abs(bands[0]["top"] - core[3]) < 1e-3 and abs(bands[-1]["bottom"] - core[1]) < 1e-3 \
        and all(abs(upper["bottom"] - lower["top"]) < 1e-3 for upper, lower in zip(bands, bands[1:]))
    report.check(tiled, f"bands {', '.join(band['name'] for band in bands)} tile the core north to south")

    def centre_band(box):
        middle = (box[1] + box[3]) / 2
        return next((band for band in bands if band["bottom"] <= middle < band["top"]), None)

    for band in bands:
        lane = band["lane"]
        own = [entry for entry in plan["macros"] if entry["role"] != "above" and entry["lane"] == lane]
        outside = [entry["role"] for entry in own if entry["instance"] not in boxes
                   or entry["row"] != band["name"]
                   or boxes[entry["instance"]][1] < band["bottom"] - 1e-6
                   or boxes[entry["instance"]][3] > band["top"] + 1e-6]
        report.check(bool(own) and not outside, f"lane {lane} macros stand in band {band['name']} "
                     f"({band['bottom']:.2f} to {band['top']:.2f} um){' but ' + ', '.join(outside) if outside else ''}")
        row = sorted((boxes[entry["instance"]][0], entry["role"], entry["lane"]) for entry in plan["macros"]
                     if entry["role"] != "above" and entry["instance"] in boxes
                     and centre_band(boxes[entry["instance"]]) is band)
        order = [role if other == lane else f"{role} of lane {other}" for _, role, other in row]
        report.check([role for _, role, _ in row] == BAND_ORDER and all(other == lane for _, _, other in row),
                     f"{band['name']} row runs west to east in data-flow order ({', '.join(order) or 'none'})")

    # Above-flag columns between the middle lanes' macros
    upper_lane, lower_lane = middle_lanes(plan)
    halo = plan["row_halo_um"]
    for entry in plan["macros"]:
        if entry["role"] != "above" or entry["instance"] not in boxes:
            continue
        partner = ABOVE_COLUMNS.get(entry["lane"])
        ends = [next((boxes.get(other["instance"]) for other in plan["macros"]
                      if other["role"] == partner and other["lane"] == lane), None) for lane in (upper_lane, lower_lane)]
        box = boxes[entry["instance"]]
        if partner is None or not all(ends):
            report.check(False, f"{entry['instance']} has no {partner or 'partner'} macros of lanes {upper_lane} and "
                         f"{lower_lane} above and below it")
            continue
        above, below = ends[0][1] - box[3], box[1] - ends[1][3]
        aligned = all(abs(box[0] - end[0]) <= MACRO_X_GRID for end in ends)
        report.check(aligned and min(above, below) >= 2 * halo - 1e-6,
                     f"{entry['instance']} stands in the column of the {partner} macros of lanes {upper_lane} and "
                     f"{lower_lane} (x {box[0]:.3f} against {ends[0][0]:.3f} and {ends[1][0]:.3f}, gaps {above:.3f} and "
                     f"{below:.3f} um, at least {2 * halo:.2f})")

    # Lane logic by its cell centres, and where the rest stands across the rows
    middle = (plan["core"][1] + plan["core"][3]) / 2
    spans = {}
    for lane in range(plan["lanes"]):
        ends = {entry["role"]: boxes.get(entry["instance"]) for entry in plan["macros"]
                if entry["lane"] == lane and entry["role"] in ("bin", "snapshot")}
        if ends.get("bin") and ends.get("snapshot"):
            spans[lane] = [ends["bin"][0] - CHANNEL, ends["snapshot"][2] + CHANNEL]
    placed = defaultdict(Counter)
    for name, component in design["components"].items():
        match = re.match(r"gen_lanes\[(\d+)\]\.", unescape(name))
        master = masters.get(component["master"])
        if not match or not master or master["class"] == "BLOCK" or component["y"] is None:
            continue
        box = oriented_box(master, component["x"], component["y"], component["orient"])
        band = centre_band(box)
        lane = int(match.group(1))
        north = (box[1] + box[3]) / 2 > middle
        if north == (lane < plan["lanes"] // 2):
            placed[lane]["half"] += 1
        span = spans.get(lane)
        if band is not None and band["lane"] == lane:
            placed[lane]["inside"] += 1
        elif span is None:
            placed[lane]["rows"] += 1
        elif (box[0] + box[2]) / 2 < span[0]:
            placed[lane]["west gap"] += 1
        elif (box[0] + box[2]) / 2 > span[1]:
            placed[lane]["east gap"] += 1
        else:
            placed[lane]["row middle"] += 1
    # A lane pair shares its two bands: the placer draws the outer lane's coder towards the link stage and the
    # above-flag column in the middle, so each lane is held to its pair's half, as in the two-row floorplan
    for band in bands:
        lane = band["lane"]
        counts = placed[lane]
        total = sum(counts[zone] for zone in ("inside", "west gap", "row middle", "east gap", "rows"))
        share = counts["inside"] / total if total else 0.0
        away = ", ".join(f"{counts[zone]} in the {zone}" for zone in ("west gap", "row middle", "east gap", "rows")
                         if counts[zone])
        print(f"check_floorplan: note lane {lane} logic in band {band['name']}: {counts['inside']} of {total} named cells, "
              f"{100 * share:.1f}%{'; outside: ' + away if away else ''}")
        half = counts["half"] / total if total else 0.0
        name = "north" if lane < plan["lanes"] // 2 else "south"
        report.check(half >= LANE_HALF_SHARE, f"lane {lane} logic in the {name} half ({counts['half']} of {total} named "
                     f"cells, {100 * half:.1f}%, at least {100 * LANE_HALF_SHARE:.0f}%)", key="floorplan-lane-halves")


def check_east_domains(report, design, plan, masters, boxes):
    """The gap between each band's snapshot channel and byte FIFO holds the FIFO's write and read sides."""
    clock_of = design["clock_of"]
    for band in sorted(plan.get("bands", []), key=lambda band: -band["top"]):
        ends = {entry["role"]: boxes.get(entry["instance"]) for entry in plan["macros"]
                if entry["lane"] == band["lane"] and entry["role"] in ("snapshot", "byte_fifo")}
        if ends.get("snapshot") is None or ends.get("byte_fifo") is None:
            report.check(False, f"band {band['name']} has no snapshot and byte FIFO around its east gap")
            continue
        gap = [ends["snapshot"][2] + CHANNEL, band["bottom"], ends["byte_fifo"][0], band["top"]]
        counts = Counter()
        for name, component in design["components"].items():
            master = masters.get(component["master"])
            if master is None or component["x"] is None or not re.match(r"(SDF|DFF|DHL|DLL)", component["master"]):
                continue
            box = oriented_box(master, component["x"], component["y"], component["orient"])
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if gap[0] <= x < gap[2] and gap[1] <= y < gap[3]:
                counts[clock_of(name) or "no clock"] += 1
        others = ", ".join(f"{clock} {count}" for clock, count in sorted(counts.items()) if clock not in ("core_clk", "out_clk"))
        report.check(counts["core_clk"] > 0 and counts["out_clk"] > 0,
                     f"band {band['name']} east gap ({gap[0]:.2f} to {gap[2]:.2f} um) holds flops of both clocks "
                     f"(core_clk {counts['core_clk']}, out_clk {counts['out_clk']}{', ' + others if others else ''})")


def check_pins(report, design, plan):
    die = design["die"]
    band = plan.get("east_pin_band")
    sides = PIN_SIDES
    if banded(plan):
        sides = plan.get("pin_sides") or {}
        report.check(sides == PIN_SIDES, f"the floorplan's pin sides are the specification's "
                     f"({', '.join(f'{side} {len(patterns)} groups' for side, patterns in sides.items()) or 'none'})")
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        port = unescape(name)
        wanted = [side for side, patterns in sides.items() if any(re.fullmatch(p.replace("*", ".*"), port) for p in patterns)]
        if not report.check(len(wanted) == 1, f"port {port} belongs to one interface"):
            continue
        if pin["x"] is None:
            report.check(False, f"port {port} is placed")
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1],
                     "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        if distances[side] > 1.0:
            side = "inside"
        ok = side == wanted[0]
        if ok and side == "east" and band:
            ok = band[0] - 1e-3 <= pin["y"] <= band[1] + 1e-3
        if not ok:
            report.check(False, f"port {port} is on the {side} edge at ({pin['x']:.2f}, {pin['y']:.2f}), wanted {wanted[0]}")
    signal_pins = [pin for pin in design["pins"].values() if not pin["special"]]
    print(f"check_floorplan: note {len(signal_pins)} signal ports checked against their edges")
    report.check(bool(signal_pins), "the layout has signal ports")


def check_layers(report, design, settings):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    report.check(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1],
                 f"flow routes signals on {low} to {high}, allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    wrong = [unescape(name) for name, pin in design["pins"].items()
             if not pin["special"] and set(pin["layers"]) - set(SIGNAL_LAYERS)]
    report.check(not wrong, f"signal ports only on M1 to M7 {wrong[:5] if wrong else ''}")
    high_nets = [name for name, layers in design["net_layers"].items() if layers & set(POWER_ONLY_LAYERS)]
    report.check(not high_nets, f"no signal wiring on M8 or M9 {high_nets[:5] if high_nets else ''}")
    special_high = [name for name, layers in design["special_layers"].items()
                    if layers & set(POWER_ONLY_LAYERS) and name not in ("VDD", "VSS")]
    report.check(not special_high, f"M8 and M9 carry VDD and VSS only {special_high[:5] if special_high else ''}")
    supply_pins = {pin["net"]: pin["layers"] for pin in design["pins"].values() if pin["special"]}
    for net in ("VDD", "VSS"):
        layers = set(supply_pins.get(net, []))
        report.check(bool(layers) and layers <= set(POWER_ONLY_LAYERS), f"{net} block pins on {sorted(layers)}, wanted M8 and M9")


def check_flavours(report, design, masters):
    counts = Counter()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK":
            continue
        # leave out fill, decap and taps, which would halve the share on a routed layout
        if master["subclass"] in ("SPACER", "WELLTAP"):
            continue
        counts[component["master"].rsplit("_", 1)[-1]] += 1
    total = sum(counts.values())
    share = counts["SL"] / total if total else 1.0
    report.check(total > 0 and share <= SLVT_SHARE, f"SLVT {counts['SL']} of {total} cells ({100 * share:.1f}%, without fill "
                 f"and taps), limit {100 * SLVT_SHARE:.0f}%")


def single_input(master):
    """The input pin of a buffer or inverter, else None."""
    if master is None or "CLK" in master["pins"]:
        return None
    inputs = [name for name, info in master["pins"].items()
              if info["direction"] == "INPUT" and info["use"] in ("SIGNAL", "CLOCK")]
    outputs = [name for name, info in master["pins"].items() if info["direction"] == "OUTPUT"]
    return inputs[0] if len(inputs) == 1 and len(outputs) == 1 else None


def check_scan(report, design, masters):
    components = design["components"]
    pin_net = {}
    drivers = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_net[("PIN", pin)] = net
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            pin_net[(inst, pin)] = net
            master = masters.get(components.get(inst, {}).get("master"))
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    design["pin_net"] = pin_net

    def output_net(inst):
        master = masters.get(components[inst]["master"])
        for name, info in master["pins"].items():
            if info["direction"] == "OUTPUT":
                return pin_net.get((inst, name))
        return None

    def sinks(net):
        """Pins that a net reaches through buffers and inverters."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst != "PIN" and single_input(masters.get(components[inst]["master"])) == pin:
                    queue.append(output_net(inst))
                else:
                    found.append((inst, pin))
        return found

    def source(net):
        """The cell or port that drives a net, behind buffers and inverters."""
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            pin = single_input(masters.get(components[driver[0]]["master"]))
            if pin is None:
                return driver
            net = pin_net.get((driver[0], pin))
        return None

    def clock_of(inst):
        pin = "CLK"
        for _ in range(64):
            driver = source(pin_net.get((inst, pin)))
            if driver is None:
                return None
            if driver[0] == "PIN":
                return unescape(driver[1])
            inst = driver[0]
            if "CLK" not in masters.get(components[inst]["master"], {"pins": {}})["pins"]:
                return None
        return None

    def samples_other_clock(inst):
        """Data from a flop of another clock within four cells, as at a synchronizer."""
        queue, visited = [(pin_net.get((inst, "D")), 0)], 0
        while queue and visited < 64:
            net, depth = queue.pop(0)
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                continue
            visited += 1
            if driver[0] in clocks and clocks[driver[0]] not in (None, clocks[inst]):
                return True
            master = masters.get(components[driver[0]]["master"], {"pins": {}})
            if "CLK" in master["pins"] or depth >= 4:
                continue
            for name, info in master["pins"].items():
                if info["direction"] == "INPUT" and info["use"] in ("SIGNAL", "CLOCK"):
                    queue.append((pin_net.get((driver[0], name)), depth + 1))
        return False

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    sequential = [name for name, component in components.items() if re.match(r"(DFF|DHL|DLL)", component["master"])]
    others = [unescape(name) for name in sequential if not components[name]["master"].startswith("DFFASRHQN")]
    report.check(not others, f"every flop without an asynchronous reset is a scan flop {others[:3] if others else ''}")
    report.check(bool(scan_flops), f"{len(scan_flops)} scan flops")

    clocks = {name: clock_of(name) for name in scan_flops}
    design["clock_of"] = clock_of
    chained = set()
    lengths = {}
    for chain in range(CHAINS):
        members = []
        ended = False
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        while net is not None and len(members) <= len(scan_flops):
            reached = sinks(net)
            if members and ("PIN", f"scan_out[{chain}]") in reached:
                ended = True
                break
            successors = [inst for inst, pin in reached if pin == "SI" and inst in scan_flops]
            if len(successors) != 1:
                break
            members.append(successors[0])
            net = pin_net.get((successors[0], "QN"))
        if not report.check(ended, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] ({len(members)} flops)"):
            continue
        lengths[chain] = len(members)
        chained |= set(members)
        wanted = "out_clk" if chain == CHAINS - 1 else "core_clk"
        wrong = [unescape(inst) for inst in members if clocks[inst] != wanted]
        report.check(not wrong, f"chain {chain} holds {wanted} flops only {wrong[:3] if wrong else ''}")

        # no chain ends on a flop that samples the other clock
        last = members[-1]
        first_stage = "first_stage" in last or samples_other_clock(last)
        report.check(not first_stage, f"chain {chain} does not end on a synchronizer's first stage ({unescape(last)})")

    missing = scan_flops - chained
    report.check(not missing, f"every scan flop is in a chain ({len(missing)} left out)")
    core = [lengths[chain] for chain in range(CORE_CHAINS) if chain in lengths]
    if len(core) == CORE_CHAINS:
        spread = (max(core) - min(core)) / (sum(core) / len(core))
        report.check(spread <= BALANCE, f"core_clk chains balanced within {100 * BALANCE:.0f}% "
                     f"(lengths {min(core)} to {max(core)}, spread {100 * spread:.1f}%)")
    else:
        report.check(False, "all seven core_clk chains are stitched")


def newest_def(level):
    results = ROOT / f"build/{level}/results/asap7/cabac/base"
    candidates = [results / "3_place.def", results / "3_3_place_gp.def"]
    present = [path for path in candidates if path.is_file()]
    if not present:
        return None
    return max(present, key=lambda path: path.stat().st_mtime)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="placed DEF; default the newest placed stage of the flow")
    parser.add_argument("--plan", help="floorplan data; default the level's own")
    parser.add_argument("--config", default=str(ROOT / "flow/config.mk"))
    parser.add_argument("--level", help="flow level: FLOW_LEVEL in the settings, and the build folder of the default DEF and "
                        "floorplan; default cabac")
    parser.add_argument("--density-allowance", type=float,
                        help="share of the core kept below PLACE_DENSITY for taps, tree and repair; with it the "
                             f"starting utilization is bounded by PLACE_DENSITY less this, not the {UTILIZATION:.2f} target")
    parser.add_argument("--lef", nargs="*", help="LEF files; default the platform's technology, cells and macros")
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"), help="open items; empty for none")
    args = parser.parse_args()
    if args.density_allowance is not None and not 0 <= args.density_allowance < 1:
        parser.error("--density-allowance must lie between 0 and 1")

    level = args.level or LEVEL
    plan_path = args.plan or str(ROOT / f"build/{level}/floorplan/floorplan.json")
    def_path = Path(args.def_path) if args.def_path else newest_def(level)
    for label, path in (("DEF", def_path), ("floorplan", plan_path), ("settings", args.config)):
        if path is None or not Path(path).is_file():
            print(f"check_floorplan: FAIL no {label} file {path or ''}")
            sys.exit(1)
    lefs = args.lef or ([str(PLATFORM / "lef/asap7_tech_1x_201209.lef")]
                        + [str(PLATFORM / f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
                        + [str(PLATFORM / f"lef/{name}.lef") for name in
                           ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64", "fakeram7_256x32")])

    print(f"check_floorplan: reading {def_path}", flush=True)
    masters = read_lef(lefs)
    design = read_def(def_path)
    plan = json.loads(Path(plan_path).read_text())
    try:
        settings = read_config(args.config, {"FLOW_LEVEL": args.level} if args.level else None)
    except (OSError, ValueError) as error:
        print(f"check_floorplan: FAIL settings: {error}")
        sys.exit(1)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    report = Report(read_pending(args.pending))
    report.check(not unknown, f"every master has a LEF view {unknown[:5] if unknown else ''}")

    check_outline(report, design, plan, settings)
    check_utilization(report, design, plan, masters, settings, args.density_allowance)
    boxes = check_macros(report, design, plan, masters)
    if banded(plan):
        check_row_sums(report, plan, boxes)
        check_bands(report, design, plan, masters, boxes)
    else:
        check_lanes(report, design, plan, masters)
    check_pins(report, design, plan)
    check_layers(report, design, settings)
    check_flavours(report, design, masters)
    check_scan(report, design, masters)
    if banded(plan):
        check_east_domains(report, design, plan, masters, boxes)
    report.close_pending()

    if report.failures:
        print(f"check_floorplan: FAIL, {report.failures} faults")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
