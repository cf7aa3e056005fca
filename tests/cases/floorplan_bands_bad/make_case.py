#!/usr/bin/env python3
"""Writes a small placed layout of the band floorplan, clean and broken."""

import copy
import json
import math
from pathlib import Path

HERE = Path(__file__).resolve().parent
UNITS = 1000

MASTERS = {
    "fakeregfile_128x64": (8.36, 33.6),
    "fakeram_256x64": (16.72, 42.0),
    "fakeregfile_64x64": (8.36, 28.0),
    "fakeram7_256x32": (8.36, 42.0),
}
ROW = [
    ("bin", "fakeregfile_128x64", "gen_lanes[{lane}].u_lane.u_bin_queue.u_buffer.u_macro", 22.064, "R0", "west"),
    ("context_a", "fakeregfile_128x64", "gen_lanes[{lane}].u_lane.u_context_store.u_bank_a.u_macro", 30.672, "MY", "east"),
    ("context_b", "fakeregfile_128x64", "gen_lanes[{lane}].u_lane.u_context_store.u_bank_b.u_macro", 61.808, "R0", "west"),
    ("snapshot", "fakeram_256x64", "gen_lanes[{lane}].u_lane.u_snapshot.u_store.u_macro", 70.456, "MY", "east"),
    ("byte_fifo", "fakeregfile_64x64", "gen_lanes[{lane}].u_lane.u_byte_fifo.u_buffer.u_macro", 109.76, "R0", "west"),
]
DEF_ORIENT = {"R0": "N", "MY": "FN"}


def dbu(value):
    return int(round(value * UNITS))


def snap(value, grid, direction):
    steps = value / grid
    return round((math.floor(steps + 1e-9) if direction == "down" else math.ceil(steps - 1e-9)) * grid, 4)


# Plan: the tall outline's die, core, bands and macro places
die = [0.0, 0.0, 120.42, 240.84]
core = [2.16, 2.16, 118.26, 238.68]
height = (core[3] - core[1]) / 4
bands = []
macros = []
for lane in range(4):
    top = round(core[3] - lane * height, 4)
    bottom = round(top - height, 4)
    flush = "north" if lane < 2 else "south"
    bands.append({"lane": lane, "name": f"lane{lane}", "bottom": bottom, "top": top, "flush": flush})
    for role, master, path, x, orient, facing in ROW:
        width, tall = MASTERS[master]
        y = snap(top - tall, 0.048, "down") if flush == "north" else snap(bottom, 0.048, "up")
        macros.append({"role": role, "lane": lane, "row": f"lane{lane}", "master": master,
                       "instance": path.format(lane=lane), "x": x, "y": y, "width": width, "height": tall,
                       "orient": orient, "facing": facing})
for bank, x, orient, facing in ((0, 22.064, "R0", "west"), (1, 30.672, "MY", "east")):
    macros.append({"role": "above", "lane": bank, "row": "lane1-lane2", "master": "fakeram7_256x32",
                   "instance": f"u_above_store.u_bank{bank}.u_macro", "x": x, "y": 99.408, "width": 8.36,
                   "height": 42.0, "orient": orient, "facing": facing})
plan = {
    "design": "cabac", "arrangement": "bands", "lanes": 4, "die": die, "core": core, "cell_area_um2": 6771.9,
    "macro_area_um2": round(sum(entry["width"] * entry["height"] for entry in macros), 3),
    "utilization_target": 0.53, "channel_um": 4.0, "row_halo_um": 1.08, "row_sum_um": 108.8,
    "bands": bands, "macros": macros,
    "pin_sides": {"west": ["cu_*", "bin_*"], "east": ["bs_*", "out_clk", "out_rst_n"],
                  "south": ["core_clk", "core_rst_n", "scan_*", "test_mode"]},
    "east_pin_band": [89.296, 151.536],
}

# Logic: in each band a cell in the west gap and in the bin loop's gap, and the byte FIFO's write (core_clk)
# and read (out_clk) flops in the east gap, with a cell beside each above-flag macro and three more core flops
row_y = {0: 220.0, 1: 165.0, 2: 75.0, 3: 15.0}
cells = []
for lane, y in row_y.items():
    cells += [
        (f"gen_lanes\\[{lane}\\].u_lane.u_bin_queue.west_buffer", "BUFx2_ASAP7_75t_R", 10.0, y),
        (f"gen_lanes\\[{lane}\\].u_lane.u_coder.loop_buffer", "BUFx2_ASAP7_75t_R", 50.0, y),
        (f"gen_lanes\\[{lane}\\].u_lane.u_byte_fifo.write_flop", "SDFHx1_ASAP7_75t_R", 95.0, y),
        (f"gen_lanes\\[{lane}\\].u_lane.u_byte_fifo.read_flop", "SDFHx1_ASAP7_75t_R", 100.0, y),
    ]
for lane in range(3):
    cells.append((f"gen_lanes\\[{lane}\\].u_lane.u_coder.state_flop", "SDFHx1_ASAP7_75t_R", 47.0, row_y[lane]))
cells += [("u_link_input.stage_buffer", "BUFx2_ASAP7_75t_R", 10.0, 120.0),
          ("u_above_store.port_buffer", "BUFx2_ASAP7_75t_R", 50.0, 120.0)]

# Seven one-flop core chains and one chain of the four read flops
core_flops = [f"gen_lanes\\[{lane}\\].u_lane.u_byte_fifo.write_flop" for lane in range(4)] \
    + [f"gen_lanes\\[{lane}\\].u_lane.u_coder.state_flop" for lane in range(3)]
read_flops = [f"gen_lanes\\[{lane}\\].u_lane.u_byte_fifo.read_flop" for lane in range(4)]
nets = [("core_clk", [("PIN", "core_clk")] + [(flop, "CLK") for flop in core_flops]),
        ("out_clk", [("PIN", "out_clk")] + [(flop, "CLK") for flop in read_flops]),
        ("scan_en", [("PIN", "scan_en")] + [(flop, "SE") for flop in core_flops + read_flops])]
for chain, flop in enumerate(core_flops):
    nets += [(f"scan_in\\[{chain}\\]", [("PIN", f"scan_in[{chain}]"), (flop, "SI")]),
             (f"scan_out\\[{chain}\\]", [(flop, "QN"), ("PIN", f"scan_out[{chain}]")])]
nets.append(("scan_in\\[7\\]", [("PIN", "scan_in[7]"), (read_flops[0], "SI")]))
for index in range(3):
    nets.append((f"read_hop_{index}", [(read_flops[index], "QN"), (read_flops[index + 1], "SI")]))
nets.append(("scan_out\\[7\\]", [(read_flops[3], "QN"), ("PIN", "scan_out[7]")]))

pins = [("cu_valid", "INPUT", 0.0, 121.0), ("bin_valid", "INPUT", 0.0, 118.0), ("bs_tvalid", "OUTPUT", 120.42, 121.0),
        ("out_clk", "INPUT", 120.42, 118.0), ("out_rst_n", "INPUT", 120.42, 115.0), ("core_clk", "INPUT", 60.0, 0.0),
        ("core_rst_n", "INPUT", 62.0, 0.0), ("scan_en", "INPUT", 64.0, 0.0), ("test_mode", "INPUT", 66.0, 0.0)]
for chain in range(8):
    pins += [(f"scan_in[{chain}]", "INPUT", 20.0 + 2 * chain, 0.0), (f"scan_out[{chain}]", "OUTPUT", 80.0 + 2 * chain, 0.0)]


def write_def(path, plan, cells):
    components = [(entry["instance"].replace("[", "\\[").replace("]", "\\]"), entry["master"], "FIXED", entry["x"],
                   entry["y"], DEF_ORIENT[entry["orient"]]) for entry in plan["macros"]]
    components += [(name, master, "PLACED", x, y, "N") for name, master, x, y in cells]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cabac ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(die[2])} {dbu(die[3])} ) ;", "",
             f"COMPONENTS {len(components)} ;"]
    for name, master, status, x, y, orient in components:
        lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines += ["END COMPONENTS", "", f"PINS {len(pins) + 2} ;"]
    for name, direction, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append(f"      + PORT + LAYER M9 ( -800 -100000 ) ( 800 100000 ) + FIXED ( {dbu(60.0)} {dbu(120.0)} ) N ;")
    lines += ["END PINS", "", f"NETS {len(nets)} ;"]
    for name, connections in nets:
        lines.append(f"    - {name} {' '.join(f'( {inst} {pin} )' for inst, pin in connections)} + USE SIGNAL ;")
    lines += ["END NETS", "", "END DESIGN", ""]
    path.write_text("\n".join(lines))


def entry(plan, lane, role):
    return next(item for item in plan["macros"] if item["lane"] == lane and item["role"] == role)


# Break it: lanes 1 and 2 swap their byte FIFOs, lane 0's bin buffer and context bank A swap places, lane 3's
# bin buffer stands under lane 2's to make a column of four, lane 3's bank B leaves a narrow bin loop gap, two
# lane 3 cells stand in band lane1, lane 0's read flop leaves the east gap, and the plan raises the cell area
# past the bound, gives the row sum of four logic gaps (118.8 um) and puts out_clk on the south edge
broken = copy.deepcopy(plan)
upper, lower = entry(broken, 1, "byte_fifo"), entry(broken, 2, "byte_fifo")
upper["y"], lower["y"] = lower["y"], upper["y"]
upper["row"], lower["row"] = "lane2", "lane1"
bin_entry, context = entry(broken, 0, "bin"), entry(broken, 0, "context_a")
for key in ("x", "orient", "facing"):
    bin_entry[key], context[key] = context[key], bin_entry[key]
entry(broken, 3, "bin")["y"] = round(entry(broken, 2, "bin")["y"] - 2.16 - 33.6, 4)
entry(broken, 3, "context_b")["x"] = 55.0
broken["cell_area_um2"] = 7600.0
broken["row_sum_um"] = 118.8
broken["pin_sides"] = {"west": ["cu_*", "bin_*"], "east": ["bs_*", "out_rst_n"],
                       "south": ["core_clk", "core_rst_n", "scan_*", "test_mode", "out_clk"]}
broken_cells = [(name, master, 50.0 if name.endswith("[0\\].u_lane.u_byte_fifo.read_flop") else x, y)
                for name, master, x, y in cells]
broken_cells += [("gen_lanes\\[3\\].u_lane.u_config.stray_buffer_0", "BUFx2_ASAP7_75t_R", 50.0, 170.0),
                 ("gen_lanes\\[3\\].u_lane.u_config.stray_buffer_1", "BUFx2_ASAP7_75t_R", 50.0, 172.0)]

write_def(HERE / "placed_clean.def", plan, cells)
write_def(HERE / "placed.def", broken, broken_cells)
(HERE / "floorplan_clean.json").write_text(json.dumps(plan, indent=2) + "\n")
(HERE / "floorplan.json").write_text(json.dumps(broken, indent=2) + "\n")
(HERE / "config.mk").write_text("export DIE_AREA = 0 0 120.42 240.84\nexport CORE_AREA = 2.16 2.16 118.26 238.68\n"
                                "export MIN_ROUTING_LAYER = M2\nexport MAX_ROUTING_LAYER = M7\nexport PLACE_DENSITY = 0.65\n")
print(f"wrote {HERE}/placed_clean.def, placed.def, floorplan_clean.json, floorplan.json and config.mk")
