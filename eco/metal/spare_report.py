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
METAL = re.compile(r"^M(\d+)$")
VIA_NAMES = (re.compile(r"^VIA(\d)(\d)"), re.compile(r"^M(\d+)_M(\d+)"), re.compile(r"^via(\d+)_(\d+)_"))


class ReportError(Exception):
    pass


def read_def(path):
    """Components, net connections, routing statements and via layers of a DEF."""
    lines = Path(path).read_text(encoding="utf-8").splitlines()
    components = {}
    nets = {}
    vias = {}
    section = None
    entry = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS") and section is None:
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
        elif section == "VIAS":
            vias[entry[1]] = via_metals(entry, path)
        entry = []
    if not components or not nets:
        raise ReportError(f"{path}: no COMPONENTS or NETS section")
    return components, nets, vias


def via_metals(words, path):
    """Metal layers of one VIAS entry, from its LAYERS or its RECT shapes."""
    names = []
    for index, word in enumerate(words):
        if word == "LAYERS":
            names.extend(words[index + 1:index + 4])
        elif word in ("RECT", "POLYGON"):
            names.append(words[index + 1])
    metals = {int(METAL.match(name).group(1)) for name in names if METAL.match(name)}
    if not metals:
        raise ReportError(f"{path}: via {words[1]} has no metal layer")
    return metals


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


def metal_levels(statement, vias):
    """Metal layers that a routing statement reaches, with the landings of its vias."""
    levels = set()
    for word in statement.split():
        match = METAL.match(word)
        if match:
            levels.add(int(match.group(1)))
        elif word in vias:
            levels.update(vias[word])
        elif word.upper().startswith("VIA") or re.match(r"^M\d+_M\d+", word):
            match = next((pattern.match(word) for pattern in VIA_NAMES if pattern.match(word)), None)
            if match is None:
                raise ReportError(f"via {word} is neither in the VIAS section nor named by its layers")
            levels.update(int(group) for group in match.groups())
    if not levels:
        raise ReportError(f"routing statement without a metal layer: {statement[:60]!r}")
    return levels


def pin_nets(nets):
    """Net on each pin, by instance."""
    by_instance = defaultdict(dict)
    for name, (pins, _) in nets.items():
        for instance, pin in pins:
            by_instance[instance][pin] = name
    return by_instance


def upper_wiring(components, nets, vias, top_layer):
    """Groups whose own nets, the tie net and the spare flop's scan output, have wiring above top_layer.

    The flop's scan input is left out: it is the previous flop's output net, which a change that uses the spare
    does not rewire.
    """
    by_instance = pin_nets(nets)
    groups = sorted({name.rsplit("_", 1)[0] for name in components if SPARE.match(name)})
    upper = {}
    for group in groups:
        own = [f"{group}_low", by_instance.get(f"{group}_ff", {}).get("QN")]
        for net in own:
            if net is None or net not in nets:
                continue
            pins, statements = nets[net]
            if net.endswith("_low") and len(pins) > 1 and not statements:
                raise ReportError(f"tie net {net} has no routing")
            highest = max((max(metal_levels(statement, vias)) for statement in statements), default=0)
            if highest > top_layer:
                upper.setdefault(group, []).append((net, highest))
    return groups, upper


def report_upper(components, nets, vias, spares, used, top_layer, expect_none, failures):
    """List the groups wired above the change's top layer, and count the spares left outside them."""
    groups, upper = upper_wiring(components, nets, vias, top_layer)
    left = Counter(name.rsplit("_", 1)[0] for name in spares if name not in used)
    tied = sum(1 for wires in upper.values() if any(net.endswith("_low") for net, _ in wires))
    print(f"spare report: wiring on M{top_layer + 1} or above in {len(upper)} of {len(groups)} groups ({tied} by the "
          f"tie net, {len(upper) - tied} by the spare flop's scan output alone), {sum(left[group] for group in upper)} "
          f"spares left in them")
    for group, wires in sorted(upper.items()):
        print(f"spare report: on M{top_layer + 1} or above: {group} ({left[group]} left): "
              + ", ".join(f"{net} M{highest}" for net, highest in wires))
    usable = sum(number for group, number in left.items() if group not in upper)
    print(f"spare report: {usable} spares left in groups wired on M{top_layer} and below, "
          f"for a change that keeps M{top_layer + 1} and above")
    if expect_none and upper:
        failures.append(f"{len(upper)} groups have wiring on M{top_layer + 1} or above, such as {min(upper)}")


def spare_use(components, nets):
    """Spares by group, with the lane that uses each one, or None."""
    by_instance = pin_nets(nets)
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
    parser.add_argument("--top-layer", type=int, default=5, help="the highest metal layer that a change may rewire")
    parser.add_argument("--expect-no-upper", action="store_true",
                        help="fail when a group has wiring above the top layer")
    args = parser.parse_args()

    failures = []
    try:
        base_components, base_nets, base_vias = read_def(args.base)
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
            report_upper(base_components, base_nets, base_vias, spares, set(), args.top_layer, args.expect_no_upper,
                         failures)
            raise SystemExit(finish(failures))

        # Spares that the change wired, by type and lane
        eco_components, eco_nets, eco_vias = read_def(args.eco)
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

        # Groups that a change kept below the top layer can still use
        report_upper(eco_components, eco_nets, eco_vias, after, used, args.top_layer, args.expect_no_upper, failures)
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
