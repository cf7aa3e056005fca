#!/usr/bin/env python3
"""Spare cells of a layout, and what a metal-only change used and rewired"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_(core|lane\d)_(\d+)_([a-z]+\d*)$")
USE = re.compile(r"^eco_lane(\d)_")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SCAN_PINS = {"CLK", "SE", "SI", "QN"}


class ReportError(Exception):
    pass


def read_def(path):
    """Components, net connections and routing statements of a DEF."""
    lines = Path(path).read_text(encoding="utf-8").splitlines()
    components = {}
    nets = {}
    section = None
    entry = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            if entry:
                raise ReportError(f"{path}:{number}: {section} ends inside an entry")
            section = None
            continue
        if section is None:
            continue
        entry.extend(words)
        if words[-1] != ";":
            continue
        if entry[0] != "-":
            raise ReportError(f"{path}:{number}: expected an entry, found {' '.join(entry[:4])!r}")
        if section == "COMPONENTS":
            place = entry.index("PLACED") if "PLACED" in entry else entry.index("FIXED") if "FIXED" in entry else None
            location = tuple(entry[place + 2:place + 4] + entry[place + 5:place + 6]) if place else None
            components[entry[1]] = (entry[2], location)
        elif section == "NETS":
            nets[entry[1]] = net_entry(entry, path)
        entry = []
    if not components or not nets:
        raise ReportError(f"{path}: no COMPONENTS or NETS section")
    return components, nets


def net_entry(words, path):
    """Pins and routing statements of one NETS entry."""
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    statements = []
    current = None
    for word in words[index:]:
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            if current:
                statements.append(current)
            current = []
        elif word in ("+", ";") and current is not None:
            statements.append(current)
            current = None
        elif current is not None:
            current.append(word)
    return pins, [" ".join(statement) for statement in statements if statement]


def layer_keys(statement):
    """Layers that a routing statement holds: its wire's layer, or its via's name."""
    words = statement.split()
    keys = set()
    has_wire = statement.count("(") > 1 or "RECT" in words
    if has_wire:
        keys.add(words[0])
    for word in words[1:]:
        if word.upper().startswith("VIA") or re.match(r"^M\d_M\d", word):
            keys.add(f"via {word}")
    if not keys:
        keys.add(words[0])
    return keys


def spare_use(components, nets):
    """Spares by group, with the lane that uses each one, or None."""
    by_instance = defaultdict(dict)
    for name, (pins, _) in nets.items():
        for instance, pin in pins:
            by_instance[instance][pin] = name
    spares = {}
    for name, (master, _) in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        role = match.group(3)
        if role == "tie":
            continue
        pins = by_instance.get(name, {})
        lanes = {int(USE.match(net).group(1)) for pin, net in pins.items() if USE.match(net)}
        tied = [pin for pin, net in pins.items() if net.startswith("spare_") and net.endswith("_low")]
        wired = [pin for pin, net in pins.items() if pin not in SCAN_PINS and not (net.startswith("spare_") and net.endswith("_low"))]
        if len(lanes) > 1:
            raise ReportError(f"spare {name} is wired to the change of lanes {sorted(lanes)}")
        spares[name] = (master, match.group(1), role, lanes.pop() if lanes else None, tied, wired)
    if not spares:
        raise ReportError("no spare cell")
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, required=True, help="the base layout's DEF")
    parser.add_argument("--eco", type=Path, help="the changed layout's DEF")
    args = parser.parse_args()

    failures = []
    try:
        base_components, base_nets = read_def(args.base)
        spares = spare_use(base_components, base_nets)

        # Cells of the base, logic and spares apart
        physical = sum(1 for master, _ in base_components.values() if master.startswith(PHYSICAL))
        ties = sum(1 for name in base_components if SPARE.match(name) and name.endswith("_tie"))
        logic = len(base_components) - physical - len(spares) - ties
        groups = {(spare[1], SPARE.match(name).group(2)) for name, spare in spares.items()}
        print(f"spare report: base {args.base}")
        print(f"spare report: placed cells {logic + len(spares) + ties}: logic {logic}, spares {len(spares)} "
              f"and their {ties} tie cells in {len(groups)} groups ({physical} taps, fill and decap apart)")
        for region in sorted({spare[1] for spare in spares.values()}):
            count = Counter(spare[0] for spare in spares.values() if spare[1] == region)
            print(f"spare report: {region}: " + ", ".join(f"{master} {number}" for master, number in sorted(count.items())))
        already = [name for name, spare in spares.items() if spare[5]]
        if already:
            failures.append(f"{len(already)} spares of the base are wired already, such as {already[0]}")
        if args.eco is None:
            raise SystemExit(finish(failures))

        # Spares that the change wired, by type and lane
        eco_components, eco_nets = read_def(args.eco)
        after = spare_use(eco_components, eco_nets)
        used = {name: spare for name, spare in after.items() if spare[5]}
        print(f"spare report: change {args.eco}")
        table = Counter((spare[3], spare[0]) for spare in used.values())
        for lane in sorted({key[0] for key in table}, key=lambda lane: -1 if lane is None else lane):
            row = ", ".join(f"{master} {number}" for master, number in
                            sorted((master, number) for (owner, master), number in table.items() if owner == lane))
            print(f"spare report: used by lane {lane}: {row}")
        left = Counter(spare[0] for name, spare in after.items() if name not in used)
        print(f"spare report: {len(used)} spares used, {sum(left.values())} left: "
              + ", ".join(f"{master} {number}" for master, number in sorted(left.items())))
        for name, spare in sorted(used.items()):
            if spare[3] is None:
                failures.append(f"spare {name} is wired but not to a lane's change")
            if spare[4]:
                failures.append(f"spare {name} is used with {', '.join(spare[4])} still tied")
            if spare[2] != "ff" and "Y" not in spare[5]:
                failures.append(f"spare {name} is used with its output open")
        if not used:
            failures.append("the change uses no spare")

        # Cells must stay as the base has them
        if set(eco_components) != set(base_components):
            added = sorted(set(eco_components) - set(base_components))
            removed = sorted(set(base_components) - set(eco_components))
            failures.append(f"{len(added)} cells added, {len(removed)} removed")
        changed = [name for name in base_components if name in eco_components and base_components[name] != eco_components[name]]
        if changed:
            failures.append(f"{len(changed)} cells resized or moved, such as {changed[0]}")

        # Routing statements that differ, by layer
        removed = Counter()
        added = Counter()
        nets_changed = 0
        for name in sorted(set(base_nets) | set(eco_nets)):
            before = Counter(base_nets.get(name, ((), []))[1])
            now = Counter(eco_nets.get(name, ((), []))[1])
            if before == now:
                continue
            nets_changed += 1
            for statement in (before - now).elements():
                removed.update(layer_keys(statement))
            for statement in (now - before).elements():
                added.update(layer_keys(statement))
        print(f"spare report: {nets_changed} nets with other wiring")
        for layer in sorted(set(removed) | set(added)):
            print(f"spare report: layer {layer}: {removed[layer]} statements removed, {added[layer]} added")
        print("spare report: layers changed: " + " ".join(sorted(set(removed) | set(added))))
    except (ReportError, OSError) as error:
        print(f"spare report: FAIL cannot run: {error}")
        return 1
    return finish(failures)


def finish(failures):
    for failure in failures:
        print(f"spare report: FAIL {failure}")
    print("spare report: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
