#!/usr/bin/env python3
"""Writes a small placed layout that breaks the floorplan and scan targets."""

import json
from pathlib import Path

HERE = Path(__file__).resolve().parent
UNITS = 1000


def dbu(value):
    return int(round(value * UNITS))


# Two macros in the north row, three scan flops and a few logic cells
die = [0.0, 0.0, 100.0, 50.0]
core = [2.16, 2.16, 97.84, 47.79]
fifo = {"role": "byte_fifo", "lane": 0, "row": "north", "master": "fakeregfile_64x64",
        "instance": "gen_lanes[0].u_lane.u_byte_fifo.u_buffer.u_macro", "x": 60.48, "y": 19.776,
        "width": 8.36, "height": 28.0, "orient": "MY", "facing": "east"}
above = {"role": "above", "lane": 0, "row": "north", "master": "fakeram7_256x32",
         "instance": "u_above_store.u_bank0.u_macro", "x": 80.352, "y": 5.76,
         "width": 8.36, "height": 42.0, "orient": "R0", "facing": "west"}
plan = {
    "design": "cabac", "lanes": 1, "die": die, "core": core, "cell_area_um2": 600.0,
    "macro_area_um2": 585.2, "utilization_target": 0.53, "channel_um": 4.0, "row_halo_um": 1.08,
    "macros": [fifo, above], "channels": [[68.84, 19.776, 72.84, 47.776], [76.352, 5.76, 80.352, 47.76]],
    "east_pin_band": [10.0, 19.0],
}

# Break it: the byte FIFO faces west and stands west of the above-flag macro, a cell sits in
# its channel, cu_valid is on the east edge, the scan cells are SLVT, one chain of the eight is
# stitched and ends on a flop that samples the output clock through a gate, a lane 0 cell stands
# in the south half, the settings hold another die, and the flow routes up to M9
components = [
    ("gen_lanes\\[0\\].u_lane.u_byte_fifo.u_buffer.u_macro", "fakeregfile_64x64", "FIXED", 60.48, 19.776, "N"),
    ("u_above_store.u_bank0.u_macro", "fakeram7_256x32", "FIXED", 80.352, 5.76, "N"),
    ("flop_a", "SDFHx1_ASAP7_75t_SL", "PLACED", 20.0, 10.26, "N"),
    ("flop_b", "SDFHx1_ASAP7_75t_SL", "PLACED", 30.0, 10.26, "N"),
    ("clogging_buffer", "BUFx2_ASAP7_75t_SL", "PLACED", 57.0, 30.24, "N"),
    ("out_flop", "SDFHx1_ASAP7_75t_SL", "PLACED", 40.0, 10.26, "N"),
    ("reset_gate", "AND2x2_ASAP7_75t_SL", "PLACED", 35.0, 10.26, "N"),
    ("gen_lanes\\[0\\].u_lane.stray_buffer", "BUFx2_ASAP7_75t_R", "PLACED", 45.0, 10.26, "N"),
]

# Fill, decap and a tap, which the SLVT share must not count
components += [
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", "PLACED", 5.0, 40.5, "N"),
    ("FILLER_0_2", "FILLERxp5_ASAP7_75t_SL", "PLACED", 5.216, 40.5, "N"),
    ("DECAP_0_3", "DECAPx1_ASAP7_75t_R", "PLACED", 5.324, 40.5, "N"),
    ("TAP_0", "TAPCELL_ASAP7_75t_R", "FIXED", 6.0, 40.5, "N"),
]
pins = [
    ("core_clk", "INPUT", 40.0, 0.0), ("cu_valid", "INPUT", 100.0, 12.0), ("out_clk", "INPUT", 100.0, 15.0),
    ("scan_in[0]", "INPUT", 10.0, 0.0), ("scan_out[0]", "OUTPUT", 12.0, 0.0), ("scan_en", "INPUT", 14.0, 0.0),
]
nets = [
    ("core_clk", [("PIN", "core_clk"), ("flop_a", "CLK"), ("flop_b", "CLK")]),
    ("scan_en", [("PIN", "scan_en"), ("flop_a", "SE"), ("flop_b", "SE")]),
    ("scan_in\\[0\\]", [("PIN", "scan_in[0]"), ("flop_a", "SI")]),
    ("chain_0_1", [("flop_a", "QN"), ("flop_b", "SI"), ("clogging_buffer", "A")]),
    ("scan_out\\[0\\]", [("PIN", "scan_out[0]"), ("flop_b", "QN")]),
    ("out_clk", [("PIN", "out_clk"), ("out_flop", "CLK")]),
    ("crossing", [("out_flop", "QN"), ("reset_gate", "A")]),
    ("gated_crossing", [("reset_gate", "Y"), ("flop_b", "D")]),
    ("cu_valid", [("PIN", "cu_valid"), ("flop_a", "D"), ("out_flop", "D"), ("reset_gate", "B")]),
]

lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cabac ;",
         f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(die[2])} {dbu(die[3])} ) ;", "",
         f"COMPONENTS {len(components)} ;"]
for name, master, status, x, y, orient in components:
    lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
lines += ["END COMPONENTS", "", f"PINS {len(pins)} ;"]
for name, direction, x, y in pins:
    lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
    lines.append(f"      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
lines += ["END PINS", "", f"NETS {len(nets)} ;"]
for name, connections in nets:
    text = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
    lines.append(f"    - {name} {text} + USE SIGNAL ;")
lines += ["END NETS", "", "END DESIGN", ""]

(HERE / "placed.def").write_text("\n".join(lines))
(HERE / "floorplan.json").write_text(json.dumps(plan, indent=2) + "\n")
(HERE / "config.mk").write_text("export DIE_AREA = 0 0 100 60\nexport CORE_AREA = 2.16 2.16 97.84 47.79\n"
                                "export MIN_ROUTING_LAYER = M2\nexport MAX_ROUTING_LAYER = M9\n")
print(f"wrote {HERE}/placed.def, floorplan.json and config.mk")
