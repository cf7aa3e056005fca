#!/usr/bin/env python3
"""Clock gates in front of the macro clock pins of a gate-level netlist."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# Clock pin and its port enable for each macro master
MACRO_PORTS = {
    "fakeregfile_128x64": {"wclk": "wen_in", "rclk": "ren_in"},
    "fakeregfile_64x64": {"wclk": "wen_in", "rclk": "ren_in"},
    "fakeram_256x64": {"clk": "ce_in"},
    "fakeram7_256x32": {"clk": "ce_in"},
}

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)


class ParseError(Exception):
    pass


def read_netlist(path):
    """Instances with their master and single-bit connections, and each net's pins."""
    text = open(path, encoding="utf-8").read()
    start = text.find(");")
    if start < 0 or "endmodule" not in text:
        raise ParseError(f"{path}: no module header or endmodule")
    body = text[start + 2:text.rfind("endmodule")]
    instances = {}
    nets = defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise ParseError(f"{path}: cannot read statement {statement[:80]!r}")
        master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net and not net.startswith("{"):
                connections[pin] = net
                nets[net].append((name, pin))
        instances[name] = (master, connections)
    return instances, nets


def source_port(instances, nets, net, limit=64):
    """The net reached by walking back through buffers and inverters, the cells passed and the inversions."""
    passed = 0
    inverted = False
    while passed < limit:
        drivers = [name for name, pin in nets.get(net, [])
                   if instances[name][0].startswith(BUFFERS + INVERTERS) and pin == "Y"]
        if not drivers:
            return net, passed, inverted
        master, connections = instances[drivers[0]]
        inverted ^= master.startswith(INVERTERS)
        net = connections.get("A")
        passed += 1
    return net, passed, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog")
    parser.add_argument("--gate", default="ICGx8DC_*", help="master pattern that every macro clock gate must match")
    parser.add_argument("--expect", type=int, required=True, help="macro clock pins that the design has")
    parser.add_argument("--test-enable", default="scan_en", help="port that every gate's test enable must reach")
    args = parser.parse_args()

    try:
        instances, nets = read_netlist(args.netlist)
    except (OSError, ParseError) as error:
        print(f"check_macro_gates: FAIL {error}")
        return 2
    print(f"check_macro_gates: {len(instances)} instances in {args.netlist}", flush=True)

    failures = []
    pins = 0
    for name, (master, connections) in sorted(instances.items()):
        if master not in MACRO_PORTS:
            continue
        for clock_pin, enable_pin in MACRO_PORTS[master].items():
            pins += 1
            where = f"{name}.{clock_pin}"
            net = connections.get(clock_pin)
            if net is None:
                failures.append(f"{where}: not connected")
                continue
            others = [(other, pin) for other, pin in nets[net] if other != name]
            gates = [other for other, pin in others if pin == "GCLK"]
            if len(gates) != 1:
                driver = next((f"{instances[o][0]} {o}.{p}" for o, p in others), "nothing")
                failures.append(f"{where}: driven by {driver}, not by a clock gate")
                continue
            gate = gates[0]
            gate_master, gate_pins = instances[gate]
            if not fnmatch.fnmatchcase(gate_master, args.gate):
                failures.append(f"{where}: gate {gate} is {gate_master}, not {args.gate}")
            if len(others) != 1:
                failures.append(f"{where}: the gated net {net} has {len(others) - 1} other pins")
            if "CLK" not in gate_pins:
                failures.append(f"{where}: gate {gate} has no clock")
            test_net, passed, inverted = source_port(instances, nets, gate_pins.get("SE", ""))
            if test_net != args.test_enable or inverted:
                failures.append(f"{where}: gate {gate} test enable comes from {'not ' if inverted else ''}"
                                f"{test_net or 'nothing'}, not {args.test_enable}")
            enable_net = gate_pins.get("ENA")
            shared = "shares" if enable_net == connections.get(enable_pin) else "does not share"
            print(f"check_macro_gates: {where:58s} {gate_master} {gate}, enable {shared} the net of "
                  f"{enable_pin}, {args.test_enable} through {passed} cells")

    if pins != args.expect:
        failures.append(f"{pins} macro clock pins found, {args.expect} expected")
    for failure in failures:
        print(f"check_macro_gates: FAIL {failure}")
    if failures:
        print(f"MACRO GATES FAIL {len(failures)} faults on {pins} pins")
        return 1
    print(f"MACRO GATES PASS {pins} macro clock pins, each on a gate of its own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
