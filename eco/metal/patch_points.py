#!/usr/bin/env python3
"""Patch points of the metal-only change in a routed netlist"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 2048
MASK = (1 << WIDTH) - 1
LANES = 4
SLICE_I = 2
SLICE_B = 0
KIND_CU = 0
PRED_INTER = 2
PRED_BI = 2

# Bits of the CU link word that the change reads (lane configuration and motion binarizer)
BIT_KIND = (125, 124)
BIT_SETTING = 94
BIT_PRED = (100, 99)
BIT_GENERAL_MERGE = 98
BIT_IDC = (77, 76)
BIT_AFFINE = 75
BIT_AFFINE_TYPE = 74
SLOT_LIST1_MVD = 36

SEQUENTIAL = ("DFF", "SDF", "ICG", "fake")


class PointError(Exception):
    pass


def read_liberty(paths):
    """Direction and function of every pin of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = block(text, match.end())
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block(body, pin.end())
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    if not cells:
        raise PointError("no cell in the Liberty files")
    return cells


def block(text, start):
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            raise PointError("Liberty group without its closing brace")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[start:index]


def read_netlist(path):
    """Instances with their master and pin connections, from a flat structural netlist."""
    text = Path(path).read_text(encoding="utf-8")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        instances[clean(name)] = (master, pins)
    if not instances:
        raise PointError(f"{path}: no instance")
    return instances


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            if master not in cells:
                raise PointError(f"{name}: no Liberty cell {master}")
            for pin, net in pins.items():
                direction = cells[master].get(pin, (None, None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.random = random.Random(1)
        self.states = {}
        self.values = {}

    def sequential(self, name):
        return self.instances[name][0].startswith(SEQUENTIAL)

    def find(self, prefix):
        found = [name for name in self.instances if name.startswith(prefix)]
        if len(found) != 1:
            raise PointError(f"{len(found)} instances named {prefix}*")
        return found[0]

    def state(self, name):
        if name not in self.states:
            self.states[name] = self.random.getrandbits(WIDTH)
        return self.states[name]

    def value(self, net, overrides=None, given=None):
        """Random-pattern value of a net, with the load pins in overrides reading the nets in given."""
        overrides = overrides or {}
        cache = self.values if not overrides else dict(given or {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                cache[current] = 0
            elif current in ("1'b1", "1'h1"):
                cache[current] = MASK
            elif current not in self.driver:
                cache[current] = self.state(("port", current))
            else:
                name, pin = self.driver[current]
                master, pins = self.instances[name]
                if self.sequential(name):
                    state = self.state(name)
                    cache[current] = (~state & MASK) if pin == "QN" else state
                else:
                    inputs = {}
                    missing = []
                    for input_pin, input_net in pins.items():
                        if self.cells[master].get(input_pin, (None,))[0] != "input":
                            continue
                        source = overrides.get((name, input_pin), input_net)
                        if source in cache:
                            inputs[input_pin] = cache[source]
                        else:
                            missing.append(source)
                    if missing:
                        stack.extend(missing)
                        continue
                    function = self.cells[master][pin][1]
                    if function is None:
                        raise PointError(f"{master}/{pin} has no function")
                    cache[current] = evaluate(function, inputs)
            stack.pop()
        return cache[net]

    def copies(self, net):
        """Nets with the same random-pattern value, reached through buffers and inverters either way."""
        target = self.value(net)
        found = {net}
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            neighbours = []
            if current in self.driver:
                name, _ = self.driver[current]
                neighbours.append(name)
            neighbours.extend(name for name, _ in self.loads[current])
            for name in neighbours:
                master, pins = self.instances[name]
                if self.sequential(name) or len(pins) != 2:
                    continue
                for pin, other in pins.items():
                    if other in seen:
                        continue
                    seen.add(other)
                    value = self.value(other)
                    if value in (target, ~target & MASK):
                        stack.append(other)
                        if value == target:
                            found.add(other)
        return sorted(found)

    def cone(self, nets):
        """Nets in the combinational fan-in of the given nets."""
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            if net not in self.driver:
                continue
            name, _ = self.driver[net]
            if self.sequential(name):
                continue
            master, pins = self.instances[name]
            stack.extend(net for pin, net in pins.items() if self.cells[master].get(pin, (None,))[0] == "input")
        return found

    def reach(self, name):
        """Register and clock-gate input pins in the combinational fan-out of an instance."""
        found = set()
        seen = set()
        stack = [name]
        while stack:
            current = stack.pop()
            master, pins = self.instances[current]
            for pin, net in pins.items():
                if self.cells[master].get(pin, (None,))[0] != "output":
                    continue
                for load, load_pin in self.loads[net]:
                    if (load, load_pin) in seen:
                        continue
                    seen.add((load, load_pin))
                    if self.sequential(load):
                        found.add(f"{load}/{load_pin}")
                    else:
                        stack.append(load)
        return found


def evaluate(function, inputs):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"inputs['\1']", expression)
    return eval(expression, {"inputs": inputs}) & MASK


def lane_points(netlist, lane, drop_load=False):
    """Nets and load pins that the change of one lane connects to."""
    prefix = f"gen_lanes[{lane}].u_lane."

    def state(name):
        return netlist.state(netlist.find(prefix + name))

    # The CU link word at the queue head, from the four entries and the read pointer
    pointer = [state(f"u_cu_queue.read_pointer[{bit}]") for bit in range(2)]

    def word(bit):
        entries = [state(f"u_cu_queue.gen_entry[{slot}].stored[{bit}]") for slot in range(4)]
        value = 0
        for slot, entry in enumerate(entries):
            select = MASK
            for index in range(2):
                select &= pointer[index] if slot >> index & 1 else ~pointer[index]
            value |= select & entry
        return value & MASK

    slice_type = [state(f"u_config.slice_type[{bit}]") for bit in range(2)]
    slice_b = ~slice_type[1] & ~slice_type[0] & MASK
    idc = [word(bit) & slice_b for bit in reversed(BIT_IDC)]
    bi = idc[1] & ~idc[0] & MASK

    # Registers and clock gates of the change
    settings_gate = netlist.find(prefix + "u_config.u_settings_gate.")
    active_gate = netlist.find(prefix + "u_binarizer.u_active_gate.")
    mask_register = netlist.find(prefix + f"u_binarizer.active_mask[{SLOT_LIST1_MVD}]")
    owed = [netlist.find(prefix + f"u_binarizer.mvds_owed[{bit}]") for bit in range(3)]
    owed_d = [netlist.instances[name][1]["D"] for name in owed]
    points = {
        "take_settings": netlist.instances[settings_gate][1]["ENA"],
        "lookup_take": netlist.instances[active_gate][1]["ENA"],
        "mask_register": mask_register,
        "mask_next": netlist.instances[mask_register][1]["D"],
    }

    # The setting's bit of the head word, near the queue's read multiplexer
    target = word(BIT_SETTING)
    candidates = set()
    for slot in range(4):
        register = netlist.find(prefix + f"u_cu_queue.gen_entry[{slot}].stored[{BIT_SETTING}]")
        frontier = [register]
        for _ in range(4):
            following = []
            for name in frontier:
                master, pins = netlist.instances[name]
                for pin, net in pins.items():
                    if netlist.cells[master].get(pin, (None,))[0] == "output":
                        candidates.add(net)
                        following.extend(load for load, _ in netlist.loads[net] if not netlist.sequential(load))
            frontier = following
    setting = sorted(net for net in candidates if netlist.value(net) == target)
    if not setting:
        raise PointError(f"lane {lane}: no net carries bit {BIT_SETTING} of the head word")
    points["setting"] = setting[0]

    # The PRED_BI decode in the fan-in of the MVD count, in both polarities
    cone = netlist.cone(owed_d)
    same = [net for net in sorted(cone) if netlist.value(net) == bi]
    inverse = [net for net in sorted(cone) if netlist.value(net) == ~bi & MASK]
    if not same or not inverse:
        raise PointError(f"lane {lane}: PRED_BI decode {len(same)} nets, its inverse {len(inverse)}")
    points["bi"] = same[0]
    points["bi_inverse"] = inverse[0]

    # Loads of the decode that reach only the MVD count take the changed decode. A load that also
    # reaches other registers must itself be a copy of the decode, whose loads are then sorted alike.
    owed_pins = {f"{name}/D" for name in owed}
    loads = []
    copies = set(same) | set(inverse)
    for net in sorted(copies):
        polarity = "same" if net in same else "inverse"
        for load, pin in sorted(netlist.loads[net]):
            if netlist.sequential(load):
                continue
            reached = netlist.reach(load)
            if reached <= owed_pins:
                loads.append((load, pin, polarity))
                continue
            if not reached & owed_pins:
                continue
            master, pins = netlist.instances[load]
            outputs = [out for p, out in pins.items() if netlist.cells[master].get(p, (None,))[0] == "output"]
            if not all(out in copies for out in outputs):
                raise PointError(f"lane {lane}: {load}/{pin} reaches the MVD count and {sorted(reached - owed_pins)[:3]}")
    if not loads:
        raise PointError(f"lane {lane}: no load of the PRED_BI decode reaches the MVD count alone")
    if drop_load:
        load, pin, polarity = loads.pop(0)
        print(f"patch points: lane {lane} cut without its load {load}/{pin} ({polarity}), to see the check fail", flush=True)
    points["count_loads"] = loads

    # Check the cut by simulation: with the setting set the MVD count must read no PRED_BI, as when
    # bit 77 of every entry is clear, and with it clear nothing may change. Random states alone seldom hold a
    # PRED_BI AMVP CU at the head of a B slice's queue (the flag changed lane 0's count in 3 of 65,536), so
    # every queue entry holds one in half of the states.
    flag = netlist.random.getrandbits(WIDTH)
    held = random.Random(lane).getrandbits(WIDTH)
    fields = {bit: KIND_CU >> index & 1 for index, bit in enumerate(reversed(BIT_KIND))}
    fields.update({bit: PRED_INTER >> index & 1 for index, bit in enumerate(reversed(BIT_PRED))})
    fields.update({bit: PRED_BI >> index & 1 for index, bit in enumerate(reversed(BIT_IDC))})
    fields[BIT_GENERAL_MERGE] = 0
    levels = {netlist.find(prefix + f"u_cu_queue.gen_entry[{slot}].stored[{bit}]"): level
              for slot in range(4) for bit, level in fields.items()}
    levels.update({netlist.find(prefix + f"u_config.slice_type[{bit}]"): SLICE_B >> bit & 1 for bit in range(2)})
    for name in levels:
        netlist.state(name)
    states = dict(netlist.states)
    for name, level in levels.items():
        states[name] = states[name] | held if level else states[name] & ~held & MASK

    changed = value_from(netlist, states, points["bi"]) & ~flag & MASK
    given = {"changed": changed, "changed_inverse": ~changed & MASK}
    overrides = {(load, pin): "changed" if polarity == "same" else "changed_inverse" for load, pin, polarity in loads}
    patched = [value_from(netlist, states, net, overrides, given) for net in owed_d]
    original = [value_from(netlist, states, net) for net in owed_d]
    forced = dict(states)
    for slot in range(4):
        name = netlist.find(prefix + f"u_cu_queue.gen_entry[{slot}].stored[{BIT_IDC[0]}]")
        forced[name] = states[name] & ~flag & MASK
    reference = [value_from(netlist, forced, net) for net in owed_d]
    effect = 0
    for bit in range(3):
        effect |= (reference[bit] ^ original[bit]) & flag
    if not effect:
        raise PointError(f"lane {lane}: the flag changes the MVD count in none of {WIDTH} states, so the cut is unchecked")
    for bit in range(3):
        if (patched[bit] ^ reference[bit]) & flag or (patched[bit] ^ original[bit]) & ~flag & MASK:
            raise PointError(f"lane {lane}: the cut gives a wrong MVD count, bit {bit}")
    print(f"patch points: lane {lane} cut of {len(loads)} loads checked on {WIDTH} states, in {effect.bit_count()} of "
          "which the flag changes the MVD count", flush=True)
    return points


def value_from(netlist, states, net, overrides=None, given=None):
    saved_states, saved_values = netlist.states, netlist.values
    netlist.states, netlist.values = states, {}
    try:
        return netlist.value(net, overrides, given)
    finally:
        netlist.states, netlist.values = saved_states, saved_values


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the routed netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell in it")
    parser.add_argument("--out", required=True, type=Path, help="Tcl file of the points")
    parser.add_argument("--test-drop-lane0-load", action="store_true",
                        help="for the check's own test: leave the first load out of lane 0's cut before it is simulated")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        print(f"patch points: {len(cells)} Liberty cells", flush=True)
        netlist = Netlist(read_netlist(args.netlist), cells)
        print(f"patch points: {len(netlist.instances)} instances in {args.netlist}", flush=True)
        lines = ["# Patch points of the metal-only change, written by eco/metal/patch_points.py", ""]
        for lane in range(LANES):
            points = lane_points(netlist, lane, args.test_drop_lane0_load and lane == 0)
            for key in ("take_settings", "setting", "lookup_take", "mask_register", "mask_next", "bi", "bi_inverse"):
                print(f"patch points: lane {lane} {key} {points[key]}", flush=True)
                lines.append(f"dict set ::metal_points {lane} {key} {tcl_word(points[key])}")
            # A copy behind a load of the cut carries the changed decode once the patch is in, so it is no tap
            behind = set()
            for load, _, _ in points["count_loads"]:
                master, pins = netlist.instances[load]
                behind |= {net for pin, net in pins.items() if netlist.cells[master].get(pin, (None,))[0] == "output"}
            stack = list(behind)
            while stack:
                for load, _ in netlist.loads[stack.pop()]:
                    master, pins = netlist.instances[load]
                    if netlist.sequential(load) or len(pins) != 2:
                        continue
                    for pin, net in pins.items():
                        if netlist.cells[master].get(pin, (None,))[0] == "output" and net not in behind:
                            behind.add(net)
                            stack.append(net)
            for key in ("take_settings", "setting", "lookup_take", "bi"):
                copies = [net for net in netlist.copies(points[key]) if net not in behind]
                if not copies:
                    raise PointError(f"lane {lane}: no copy of {key} stands apart from the cut")
                print(f"patch points: lane {lane} {key} copies {' '.join(copies)}", flush=True)
                lines.append(f"dict set ::metal_points {lane} {key}_copies [list {' '.join(tcl_word(c) for c in copies)}]")
            loads = " ".join("{" + " ".join(tcl_word(item) for item in load) + "}" for load in points["count_loads"])
            for load in points["count_loads"]:
                print(f"patch points: lane {lane} count load {load[0]}/{load[1]} ({load[2]})", flush=True)
            lines.append(f"dict set ::metal_points {lane} count_loads [list {loads}]")
        args.out.write_text("\n".join(lines) + "\n", encoding="utf-8")
    except (PointError, OSError) as error:
        print(f"patch points: FAIL {error}", flush=True)
        return 1
    print(f"patch points: {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    sys.exit(main())
