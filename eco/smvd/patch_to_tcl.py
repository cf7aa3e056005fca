#!/usr/bin/env python3
"""Netlist patch as a Tcl dict, for the layout tool, which reads no JSON"""

import argparse
import json
import sys


def word(value):
    text = "" if value is None else str(value)
    if any(character in text for character in "{}\\\n"):
        sys.exit(f"patch_to_tcl: {text!r} cannot stand in braces")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.patch, encoding="utf-8") as handle:
        patch = json.load(handle)

    lines = ["dict create \\"]
    lines.append(" remove {" + " ".join(word(name) for name in patch["remove"]) + "} \\")
    lines.append(" nets {" + " ".join(word(name) for name in patch["nets"]) + "} \\")
    cells = []
    for cell in patch["add"]:
        connections = " ".join(f"{word(pin)} {word(net)}" for pin, net in cell["connections"].items())
        cells.append("{" + " ".join([
            "name", word(cell["name"]), "master", word(cell["master"]), "register", "1" if cell["register"] else "0",
            "clock_gate", word(cell.get("clock_gate")), "connections", "{" + connections + "}"]) + "}")
    lines.append(" add {" + " ".join(cells) + "} \\")
    changes = [" ".join(["{instance", word(change["instance"]), "pin", word(change["pin"]), "net",
                         word(change["net"]) + "}"]) for change in patch["connect"]]
    lines.append(" connect {" + " ".join(changes) + "}")
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"patch_to_tcl: {len(patch['add'])} cells, {len(patch['remove'])} removals, "
          f"{len(patch['connect'])} pins moved, written to {args.out}")


if __name__ == "__main__":
    main()
