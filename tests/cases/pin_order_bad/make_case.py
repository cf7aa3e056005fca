#!/usr/bin/env python3
"""Writes the pins of the tall outline as planned, and a copy with three faults planted."""

import argparse
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "flow"))
import pin_plan  # noqa: E402

UNITS = 1000
DIE = [0.0, 0.0, 120.42, 240.84]
CORE = [2.16, 2.16, 118.26, 238.68]

# M5 strap pairs of the core grid, 0.12 um wide and 0.072 um apart, every 5.4 um from 0.3 um inside the core
STRAP_PAIRS = [(CORE[0] + 0.3 + index * 5.4, CORE[0] + 0.3 + 0.192 + index * 5.4) for index in range(21)]
KEEP_OUT = ("M5", CORE[0] + 0.24, 5.4, 0.312)


def dbu(value):
    return int(round(value * UNITS))


def write_def(path, pins, straps):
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
    lines += ["END PINS", f"SPECIALNETS {len(straps)} ;"]
    for net, wires in straps.items():
        lines.append(f"    - {net} ( * {net} )")
        for number, (x, bottom, top) in enumerate(wires):
            lines.append(f"      {'+ ROUTED' if not number else 'NEW'} M5 120 + SHAPE STRIPE ( {dbu(x)} {dbu(bottom)} ) "
                         f"( * {dbu(top)} )")
        lines[-1] += " ;"
    lines += ["END SPECIALNETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    print(f"make_case: wrote {path}")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", default=str(HERE), help="folder of the two DEFs; default this case's own")
args = parser.parse_args()
out = Path(args.out)

ports = pin_plan.read_ports(ROOT / "doc/interface.rst")
runs, pins = pin_plan.plan_pins(ports, DIE, [KEEP_OUT])
straps = {"VDD": [(vdd, CORE[1], CORE[3]) for vdd, _ in STRAP_PAIRS],
          "VSS": [(vss, CORE[1], CORE[3]) for _, vss in STRAP_PAIRS]}
write_def(out / "placed_clean.def", pins, straps)

# Swap cu_data[40] and cu_data[41], move cu_valid to the north end of the west edge on its track, and run a short
# VSS strap up from the south edge over core_clk
by_name = {pin.name: pin for pin in pins}
low, high = by_name["cu_data[40]"], by_name["cu_data[41]"]
low.y, high.y = high.y, low.y
by_name["cu_valid"].y = round(0.012 + 4800 * 0.048, 3)
straps["VSS"].append((by_name["core_clk"].x, CORE[1], 20.0))
write_def(out / "placed.def", pins, straps)
