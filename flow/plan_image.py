#!/usr/bin/env python3
"""Floorplan picture of a placed or routed layout."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl

LANE_COLORS = [0x2b6cc4, 0xe8871e, 0x2e9e44, 0x9b59b6]
OUT_CLK_COLOR = 0xd7263d
OTHER_COLOR = 0xa8a8a8
SPARE_COLOR = 0x202020
SPARE_USED_COLOR = 0xffd400
GATE_COLOR = 0xffd400
ADDED_COLOR = 0x111111
MOVED_COLOR = 0x00b4d8
CORE_COLOR = 0xf1f1f1
INK = 0x202020
TEXT_HEIGHT = 2.4

# Widest character of the font, for spacing the legend
TEXT_ADVANCE = 0.9 * TEXT_HEIGHT

# KLayout's scalable sans-serif font
TEXT_FONT = 2

ROLE_NAMES = {
    "bin": "bin buffer",
    "context_a": "context A",
    "context_b": "context B",
    "snapshot": "snapshot",
    "byte_fifo": "byte FIFO",
}

# Synthesis keeps the hierarchy names of registers, clock gates and tie cells only, so the rest of each
# lane's logic falls into the grey group. The byte FIFO's write pointer, its synchronizer and the side bits
# stay on core_clk.
OUT_CLK_NAMES = re.compile(
    r"^u_output_arbiter\."
    r"|^u_reset_control\.(out_|u_out_)"
    r"|^gen_lanes\[\d+\]\.u_lane\.u_byte_fifo\.(read_pointer|read_gray|landing|side_pending|slot_count"
    r"|slot_write|slot_read|gen_slot|u_write_pointer_sync)\b"
    r"|^clkbuf_.*_out_clk$")
LANE_NAMES = re.compile(r"^gen_lanes\[(\d+)\]\.")
PHYSICAL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE_NAMES = re.compile(r"^spare_")

# Spare cells are drawn larger than they are, so that each group shows at the picture's scale
SPARE_MARK_UM = 1.4


def tint(color, share):
    """Color mixed with white, keeping the given share of the color."""
    channels = [(color >> shift) & 255 for shift in (16, 8, 0)]
    mixed = [round(255 - (255 - channel) * share) for channel in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = tuple(map(float, size.groups()))
    return sizes


def read_def(path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    for name in ("produce_routing", "produce_special_routing", "produce_via_geometry", "produce_pins",
                 "produce_lef_pins", "produce_obstructions", "produce_blockages", "produce_labels",
                 "produce_lef_labels", "produce_fills", "produce_regions", "produce_placement_blockages"):
        setattr(config, name, False)
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.create_other_layers = True
    config.instance_property_name = "name"
    options.lefdef_config = config
    layout = db.Layout()

    # Quiet the reader, which warns once for every layer and purpose that the picture leaves out
    verbosity = tl.Logger.verbosity
    tl.Logger.set_verbosity(-1)
    layout.read(path, options)
    tl.Logger.set_verbosity(verbosity)
    return layout


def group_of(name, master):
    if PHYSICAL_MASTERS.match(master):
        return None
    if OUT_CLK_NAMES.search(name):
        return "out_clk"
    match = LANE_NAMES.match(name)
    if match:
        return f"lane {match.group(1)}"
    return "other"


def label(text, centre, upright):
    """Text centred on a point, turned to read upwards where it stands in a tall macro."""
    turn = db.Trans.R90 if upright else db.Trans.R0
    shape = db.DText(text, db.DTrans(turn, centre.to_v()))
    shape.size = TEXT_HEIGHT
    shape.font = TEXT_FONT
    shape.halign = db.Text.HAlignCenter
    shape.valign = db.Text.VAlignCenter
    return shape


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--plan", required=True, help="floorplan.json of the floorplan generator")
    parser.add_argument("--width", type=int, default=1100, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="PNG file to write")
    parser.add_argument("--spares", action="store_true", help="mark the spare cells apart from the logic")
    parser.add_argument("--used", help="spare cells that a change wired, one name a line, marked in red")
    parser.add_argument("--gates", help="master name pattern of the macro clock gates, each marked apart from the logic")
    parser.add_argument("--added", help="cells that a change added, one name first on a line, marked in black")
    parser.add_argument("--moved", help="cells that a change moved or resized, one name first on a line, marked apart")
    args = parser.parse_args()
    used = set()
    if args.used:
        used = {line.split()[0] for line in Path(args.used).read_text().splitlines() if line.strip()}
    changes = {}
    for kind, path in (("added", args.added), ("moved", args.moved)):
        if path:
            for line in Path(path).read_text().splitlines():
                if line.strip():
                    changes[line.split()[0].replace("\\", "")] = kind

    plan = json.loads(Path(args.plan).read_text())
    lanes = plan["lanes"]
    if lanes > len(LANE_COLORS):
        sys.exit(f"plan_image: {lanes} lanes and only {len(LANE_COLORS)} lane colors")
    roles = {macro["instance"]: macro for macro in plan["macros"]}
    macro_masters = {macro["master"] for macro in plan["macros"]}
    sizes = read_sizes(args.lef)

    print(f"plan_image: reading {args.def_file}", flush=True)
    source = read_def(args.def_file, args.lef)
    top = source.top_cell()
    dbu = source.dbu

    # Sort the cells into groups and find the macros
    groups = [f"lane {lane}" for lane in range(lanes)] + ["out_clk", "other"]
    boxes = {group: db.Region() for group in groups}
    counts = dict.fromkeys(groups, 0)
    spares = {"spare": db.Region(), "spare used": db.Region()}
    spare_counts = dict.fromkeys(spares, 0)
    gates = db.Region()
    gate_count = 0
    marks = {"added": db.Region(), "moved": db.Region()}
    mark_counts = dict.fromkeys(marks, 0)
    macros = []
    for instance in top.each_inst():
        name = instance.property("name")
        if name is None:
            continue
        name = name.replace("\\", "")
        master = instance.cell.name
        if master not in sizes:
            sys.exit(f"plan_image: no LEF size for {master} ({name})")
        width, height = sizes[master]
        box = db.Box(0, 0, round(width / dbu), round(height / dbu)).transformed(instance.trans)
        if master in macro_masters:
            if name not in roles:
                sys.exit(f"plan_image: macro {name} is not in the floorplan")
            macros.append((roles.pop(name), box.to_dtype(dbu)))
            continue
        if args.spares and SPARE_NAMES.match(name):
            kind = "spare used" if name in used else "spare"
            half = round(SPARE_MARK_UM / 2 / dbu)
            centre = box.center()
            spares[kind].insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
            spare_counts[kind] += 1
            continue
        if name in changes:
            kind = changes[name]
            half = round(SPARE_MARK_UM / 2 / dbu)
            centre = box.center()
            marks[kind].insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
            mark_counts[kind] += 1
        if args.gates and fnmatch.fnmatchcase(master, args.gates):
            half = round(SPARE_MARK_UM / 2 / dbu)
            centre = box.center()
            gates.insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
            gate_count += 1
            continue
        group = group_of(name, master)
        if group not in (None, *groups):
            sys.exit(f"plan_image: {name} belongs to {group}, beyond the plan's {lanes} lanes")
        if group:
            boxes[group].insert(box)
            counts[group] += 1
    if roles:
        sys.exit(f"plan_image: {len(roles)} macros of the floorplan are not in the DEF, such as {next(iter(roles))}")
    empty = [group for group in groups if not counts[group]]
    if empty:
        sys.exit(f"plan_image: no cells named for {', '.join(empty)}")
    print("plan_image: cells " + ", ".join(f"{group} {counts[group]}" for group in groups)
          + f", {len(macros)} macros", flush=True)
    if args.gates:
        if not gate_count:
            sys.exit(f"plan_image: no instance of {args.gates} to mark")
        print(f"plan_image: {gate_count} macro clock gates ({args.gates})", flush=True)
    for kind, path in (("added", args.added), ("moved", args.moved)):
        listed = sum(1 for value in changes.values() if value == kind)
        if path:
            print(f"plan_image: {mark_counts[kind]} of {listed} {kind} cells marked", flush=True)
            if mark_counts[kind] != listed:
                sys.exit(f"plan_image: {listed - mark_counts[kind]} {kind} cells of {path} are not in the DEF")
    if args.spares:
        print(f"plan_image: {spare_counts['spare']} spares, {spare_counts['spare used']} of them wired", flush=True)
        if used and spare_counts["spare used"] != len(used):
            sys.exit(f"plan_image: {len(used)} spares listed as used and {spare_counts['spare used']} found")

    # Draw into a layout of the picture's own, one layer a style
    layout = db.Layout()
    layout.dbu = dbu
    cell = layout.create_cell("plan")
    styles = {"core": (CORE_COLOR, CORE_COLOR, 0), "other": (OTHER_COLOR, OTHER_COLOR, 0),
              "out_clk": (OUT_CLK_COLOR, OUT_CLK_COLOR, 0)}
    for lane in range(lanes):
        styles[f"lane {lane}"] = (LANE_COLORS[lane], LANE_COLORS[lane], 0)
        styles[f"macro {lane}"] = (tint(LANE_COLORS[lane], 0.15), LANE_COLORS[lane], 2)
    styles["macro shared"] = (tint(INK, 0.08), INK, 2)
    styles["spare"] = (SPARE_COLOR, SPARE_COLOR, 0)
    styles["spare used"] = (SPARE_USED_COLOR, INK, 1)
    styles["gate"] = (GATE_COLOR, INK, 1)
    styles["added"] = (ADDED_COLOR, ADDED_COLOR, 0)
    styles["moved"] = (MOVED_COLOR, INK, 1)
    styles["die"] = (None, INK, 1)
    styles["text"] = (INK, INK, 0)
    layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(styles)}

    die = top.dbbox()
    cell.shapes(layers["die"]).insert(die)
    cell.shapes(layers["core"]).insert(db.DBox(*plan["core"]))
    for group, region in boxes.items():
        cell.shapes(layers[group]).insert(region.merged())
    for kind, region in spares.items():
        cell.shapes(layers[kind]).insert(region.merged())
    cell.shapes(layers["gate"]).insert(gates)
    for kind, region in marks.items():
        cell.shapes(layers[kind]).insert(region.merged())

    # Outline and name the macros, each lane's in its color and the shared above-flag banks in grey
    for macro, box in macros:
        if macro["role"] == "above":
            style, text = "macro shared", f"above bank {macro['lane']}"
        else:
            style, text = f"macro {macro['lane']}", f"L{macro['lane']} {ROLE_NAMES[macro['role']]}"
        cell.shapes(layers[style]).insert(box)
        cell.shapes(layers["text"]).insert(label(text, box.center(), box.width() < box.height()))

    # Add the legend under the die
    legend = [(f"lane {lane}", f"lane {lane}") for lane in range(lanes)]
    legend += [("out_clk", "out_clk domain"), ("other", "other cells"), ("macro shared", "SRAM macro")]
    if args.spares:
        legend += [("spare", "spare cell")] + ([("spare used", "spare used")] if used else [])
    if args.gates:
        legend += [("gate", "macro clock gate")]
    if args.added:
        legend += [("added", "cell the change added")]
    if args.moved and mark_counts["moved"]:
        legend += [("moved", "cell the change moved or resized")]
    swatch = 3.0
    legend_top = die.bottom - 3.0
    x = die.left
    for style, text in legend:
        # Start a second row where the first would run past the die
        if x + swatch + 1.2 + len(text) * TEXT_ADVANCE > die.right:
            x = die.left
            legend_top -= swatch + 2.0
        box = db.DBox(x, legend_top - swatch, x + swatch, legend_top)
        cell.shapes(layers[style]).insert(box)
        words = label(text, db.DPoint(x + swatch + 1.2, box.center().y), False)
        words.halign = db.Text.HAlignLeft
        cell.shapes(layers["text"]).insert(words)
        x += swatch + 1.2 + len(text) * TEXT_ADVANCE + 8.0

    # Render in KLayout's viewer
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", str(TEXT_FONT))
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", f"#{INK:06x}")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name, (fill, frame, width) in styles.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0"
        node.name = name
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = fill
            node.dither_pattern = 0
        node.frame_color = frame
        node.width = width
        view.insert_layer(view.end_layers(), node)

    area = db.DBox(die.left - 2, legend_top - swatch - 2, die.right + 2, die.top + 2)
    height = round(args.width * area.height() / area.width())
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, area, False)
    print(f"plan_image: {args.out}, {args.width} x {height}")


if __name__ == "__main__":
    main()
