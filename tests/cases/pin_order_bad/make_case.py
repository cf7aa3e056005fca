#!/usr/bin/env python3
"""Writes the pins of the tall outline as planned, and a copy with two faults planted."""

import argparse
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "flow"))
import pin_plan  # noqa: E402

UNITS = 1000
DIE = [0.0, 0.0, 120.42, 240.84]


def dbu(value):
    return int(round(value * UNITS))


def write_def(path, pins):
    lines = [
        "# Written by tests/cases/pin_order_bad/make_case.py from the pin plan of the tall outline",
        "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN cabac ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( {dbu(DIE[0])} {dbu(DIE[1])} ) ( {dbu(DIE[2])} {dbu(DIE[3])} ) ;",
        "TRACKS X 12 DO 2508 STEP 48 LAYER M5 ;",
        "TRACKS Y 12 DO 5017 STEP 48 LAYER M4 ;",
        f"PINS {len(pins) + 1} ;",
        "    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER",
        "      + PORT",
        "        + LAYER M9 ( -800 -100000 ) ( 800 100000 )",
        "        + FIXED ( 60000 120420 ) N ;",
    ]
    for pin in pins:
        width, height = pin_plan.pin_size(pin.edge)
        direction = "OUTPUT" if pin.port.direction == "out" else "INPUT"
        lines += [
            f"    - {pin.name} + NET {pin.name} + DIRECTION {direction} + USE SIGNAL",
            "      + PORT",
            f"        + LAYER {pin.layer} ( {-dbu(width / 2)} {-dbu(height / 2)} ) ( {dbu(width / 2)} {dbu(height / 2)} )",
            f"        + FIXED ( {dbu(pin.x)} {dbu(pin.y)} ) N ;",
        ]
    lines += ["END PINS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    print(f"make_case: wrote {path}")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", default=str(HERE), help="folder of the two DEFs; default this case's own")
args = parser.parse_args()
out = Path(args.out)

ports = pin_plan.read_ports(ROOT / "doc/interface.rst")
runs, pins = pin_plan.plan_pins(ports, DIE)
write_def(out / "placed_clean.def", pins)

# Swap cu_data[40] and cu_data[41], and move cu_valid to the north end of the west edge, on its track
by_name = {pin.name: pin for pin in pins}
low, high = by_name["cu_data[40]"], by_name["cu_data[41]"]
low.y, high.y = high.y, low.y
by_name["cu_valid"].y = round(0.012 + 4800 * 0.048, 3)
write_def(out / "placed.def", pins)
