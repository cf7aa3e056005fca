#!/usr/bin/env python3
"""Layer RC of the kit update"""

import argparse
import re
import sys
from pathlib import Path

SCRIPT = "eco/layer_rc.py"
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
LAYER_RC = re.compile(rf"^set_layer_rc\s+-layer\s+(?P<layer>\S+)\s+-resistance\s+(?P<resistance>{NUMBER})"
                      rf"(?:\s+-capacitance\s+(?P<capacitance>{NUMBER}))?$")
VIA_RC = re.compile(rf"^set_layer_rc\s+-via\s+(?P<via>\S+)\s+-resistance\s+(?P<resistance>{NUMBER})$")
WIRE_RC = re.compile(rf"^set_wire_rc\s+-(?P<kind>signal|clock)\s+-resistance\s+(?P<resistance>{NUMBER})"
                     rf"\s+-capacitance\s+(?P<capacitance>{NUMBER})$")
SOURCE_KIT = re.compile(r"^source\s+\S*setRC\.tcl$")


class ParseError(Exception):
    pass


def scaled(text, factor):
    return f"{float(text) * factor:.6E}"


def kit_commands(path, layers, factor, counts):
    """The kit's commands, with the capacitance of the listed layers and of the wire averages raised."""
    commands = []
    for number, line in enumerate(path.read_text(encoding="utf-8").splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = LAYER_RC.match(text)
        if match:
            layer, capacitance = match.group("layer"), match.group("capacitance")
            if layer in layers and capacitance is not None:
                commands.append(f"set_layer_rc -layer {layer} -resistance {match.group('resistance')} "
                                f"-capacitance {scaled(capacitance, factor)}")
                counts["layers"].append(f"{layer} {capacitance} -> {scaled(capacitance, factor)}")
            else:
                commands.append(text)
            continue
        if VIA_RC.match(text):
            commands.append(text)
            continue
        # Raise the signal and clock averages too, because they stand for unrouted wires, which run
        # mostly on M2 to M5. The flow's own clock setting on M5 follows later and replaces the clock one.
        match = WIRE_RC.match(text)
        if match:
            capacitance = match.group("capacitance")
            commands.append(f"set_wire_rc -{match.group('kind')} -resistance {match.group('resistance')} "
                            f"-capacitance {scaled(capacitance, factor)}")
            counts["wires"].append(f"{match.group('kind')} {capacitance} -> {scaled(capacitance, factor)}")
            continue
        raise ParseError(f"{path}:{number}: cannot read {text!r}")
    missing = set(layers) - {entry.split()[0] for entry in counts["layers"]}
    if missing:
        raise ParseError(f"{path}: no capacitance of {' '.join(sorted(missing))}")
    return commands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=Path, required=True, help="the platform's setRC.tcl")
    parser.add_argument("--project", type=Path, required=True, help="the flow's own layer RC script")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    print(f"layer_rc: reading {args.kit} and {args.project}", flush=True)
    counts = {"layers": [], "wires": []}
    lines = [f"# Written by {SCRIPT} from {args.kit} and {args.project}",
             f"# Capacitance of {' '.join(args.layers)} and of the wire averages raised by a factor of {args.factor}"]

    # Put the kit's commands where the flow's script sources the kit, and keep the rest of it
    sourced = 0
    for number, line in enumerate(args.project.read_text(encoding="utf-8").splitlines(), 1):
        text = line.strip()
        if SOURCE_KIT.match(text):
            lines += kit_commands(args.kit, args.layers, args.factor, counts)
            sourced += 1
            continue
        layer = re.search(r"-layer\s+(\S+)", text)
        if text.startswith("set_layer_rc") and layer and layer.group(1) in args.layers and "-capacitance" in text:
            raise ParseError(f"{args.project}:{number}: the flow sets the capacitance of {layer.group(1)} itself")
        if text.startswith("set_wire_rc") and "-capacitance" in text:
            raise ParseError(f"{args.project}:{number}: the flow sets a wire capacitance itself")
        if text and not text.startswith("#") and not re.match(r"^set_(layer|wire)_rc\s", text):
            raise ParseError(f"{args.project}:{number}: cannot read {text!r}")
        lines.append(line)
    if sourced != 1:
        raise ParseError(f"{args.project}: sources the kit's layer RC {sourced} times, not once")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n", encoding="utf-8")
    for entry in counts["layers"]:
        print(f"layer_rc: {entry}", flush=True)
    for entry in counts["wires"]:
        print(f"layer_rc: wire average {entry}", flush=True)
    print(f"layer_rc: wrote {args.out}", flush=True)


if __name__ == "__main__":
    try:
        main()
    except (ParseError, OSError, ValueError) as error:
        sys.exit(f"layer_rc: FAIL {error}")
