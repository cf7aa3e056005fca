#!/usr/bin/env python3
"""Writes a layout of four lanes' motion cells and three spare groups, none of them within 20 um of lane 3."""

from pathlib import Path

HERE = Path(__file__).resolve().parent
UNITS = 1000

# A group as flow/spare_cells.tcl makes it: role and master
GROUP = [
    ("tie", "TIELOx1_ASAP7_75t_R"), ("ff", "SDFHx1_ASAP7_75t_R"), ("inv0", "INVx1_ASAP7_75t_R"),
    ("inv1", "INVx1_ASAP7_75t_R"), ("nand2", "NAND2x1_ASAP7_75t_R"), ("nor2", "NOR2x1_ASAP7_75t_R"),
    ("aoi21", "AOI21x1_ASAP7_75t_R"), ("oai21", "OAI21x1_ASAP7_75t_R"), ("xor2", "XOR2x1_ASAP7_75t_R"),
    ("buf0", "BUFx2_ASAP7_75t_R"), ("buf1", "BUFx2_ASAP7_75t_R"),
]

# Ten motion registers of each lane in a row from its x, the lanes 50 um apart and lane 3 90 um past lane 2
LANE_X = [10.0, 60.0, 110.0, 200.0]
# One group 10 um above each of lanes 0 to 2: core, lane 1's own, and lane 2's own
GROUPS = [("core", 0, 12.0), ("lane1", 1, 62.0), ("lane2", 2, 112.0)]


def place(name, master, x, y):
    return f"    - {name} {master} + PLACED ( {round(x * UNITS)} {round(y * UNITS)} ) N ;"


lines = []
for lane, x in enumerate(LANE_X):
    for index in range(10):
        part = "binarizer" if index < 8 else "config"
        lines.append(place(f"gen_lanes\\[{lane}\\].u_lane.u_{part}.state\\[{index}\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R",
                           x + index, 10.8))
for region, index, x in GROUPS:
    for step, (role, master) in enumerate(GROUP):
        lines.append(place(f"spare_{region}_{index:03d}_{role}", master, x + 0.5 * step, 20.52))

text = "\n".join([
    "# Written by make_case.py",
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN cabac ;",
    f"UNITS DISTANCE MICRONS {UNITS} ;",
    f"DIEAREA ( 0 0 ) ( {240 * UNITS} {40 * UNITS} ) ;",
    "",
    f"COMPONENTS {len(lines)} ;",
    *lines,
    "END COMPONENTS",
    "",
    "END DESIGN",
    "",
])
(HERE / "placed.def").write_text(text)
print(f"wrote {HERE}/placed.def with {len(lines)} components")
