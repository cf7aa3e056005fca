#!/usr/bin/env python3
"""Pin placement of a routed DEF, written as fixed pins for another level in the same outline."""

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin_copy: no PINS section in {path}")
    pins = []
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            sys.exit(f"pin_copy: pin {name.group(1)} has no layer shape or placement")
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        if place.group(3) not in ("N", "S", "FN", "FS") or x0 != -x1 or y0 != -y1:
            sys.exit(f"pin_copy: pin {name.group(1)} is turned or off centre, which this script does not copy")
        pins.append((name.group(1), layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units,
                     (x1 - x0) / units, (y1 - y0) / units))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = read_pins(args.def_path)
    if not pins:
        sys.exit("pin_copy: no signal pins read")
    with open(args.out, "w") as handle:
        handle.write("# Pins of the 857 MHz design's routed layout\n")
        handle.write("# Written by flow/pin_copy.py (make flow-pin-copy) from the routed DEF of cabac\n\n")
        for name, layer, x, y, width, height in sorted(pins):
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:g} {y:g}}} "
                         f"-pin_size {{{width:g} {height:g}}}\n")
    print(f"pin_copy: {len(pins)} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
