#!/usr/bin/env python3
"""Writes the broken layout of floorplan_bad with eight spare groups, and a plan just under the speed grade's bound."""

import json
from pathlib import Path

HERE = Path(__file__).resolve().parent
CASES = HERE.parent
UNITS = 1000

# The plan of floorplan_level_bad with less synthesized cell area: (1,853.0 + 585.2) / 4,365.88 um2 of core
# gives 0.558, under the level's bound of 0.560, and eight groups of 1.225 um2 take it to 0.561
CELL_AREA = 1853.0
GROUPS = 8

# A group as flow/spare_cells.tcl makes it: role and master
GROUP = [
    ("tie", "TIELOx1_ASAP7_75t_R"), ("ff", "SDFHx1_ASAP7_75t_R"), ("inv0", "INVx1_ASAP7_75t_R"),
    ("inv1", "INVx1_ASAP7_75t_R"), ("nand2", "NAND2x1_ASAP7_75t_R"), ("nor2", "NOR2x1_ASAP7_75t_R"),
    ("aoi21", "AOI21x1_ASAP7_75t_R"), ("oai21", "OAI21x1_ASAP7_75t_R"), ("xor2", "XOR2x1_ASAP7_75t_R"),
    ("buf0", "BUFx2_ASAP7_75t_R"), ("buf1", "BUFx2_ASAP7_75t_R"),
]

# Put each group on a row of its own west of the macros, one cell a 2 um step
lines = []
for index in range(GROUPS):
    region = "core" if index < GROUPS // 2 else f"lane{index % 4}"
    y = 21.6 + 2.16 * index
    for step, (role, master) in enumerate(GROUP):
        x = 10.0 + 2.0 * step
        lines.append(f"    - spare_{region}_{index:03d}_{role} {master} + PLACED ( {round(x * UNITS)} {round(y * UNITS)} ) N ;")

text = (CASES / "floorplan_bad/placed.def").read_text()
count = int(text.split("COMPONENTS ", 1)[1].split()[0])
text = text.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count + len(lines)} ;")
text = text.replace("END COMPONENTS", "\n".join(lines) + "\nEND COMPONENTS")
(HERE / "placed.def").write_text("# Written by make_case.py\n" + text)

plan = json.loads((CASES / "floorplan_level_bad/floorplan.json").read_text())
plan["cell_area_um2"] = CELL_AREA
(HERE / "floorplan.json").write_text(json.dumps(plan, indent=2) + "\n")
print(f"wrote {HERE}/placed.def with {len(lines)} spare cells, and floorplan.json")
