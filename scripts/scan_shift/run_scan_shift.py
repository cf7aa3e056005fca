#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time

CLOCK_OF_CHAIN = {chain: "core_clk" for chain in range(7)}
CLOCK_OF_CHAIN[7] = "out_clk"
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
ASYNCHRONOUS_FLOP = re.compile(r"^DFFASRHQNx\d+_ASAP7_75t_[A-Z]+$")
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
MARGIN_CYCLES = 64
SNAPSHOT_MARGIN = 16
SHOWN_MISMATCHES = 5


class CheckError(Exception):
    pass


def escape(name):
    return name if PLAIN_NAME.match(name) else "\\" + name + " "


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in "01":
                raise CheckError("%s line %d is not 'chain position clock stored_inverted instance': %r"
                                 % (path, number, line.rstrip()))
            chain, position, clock, inverted, instance = int(fields[0]), int(fields[1]), fields[2], fields[3], fields[4]
            members = chains.setdefault(chain, [])
            if position != len(members):
                raise CheckError("%s line %d: chain %d has position %d where %d is next"
                                 % (path, number, chain, position, len(members)))
            members.append((instance, clock, int(inverted)))
    if sorted(chains) != sorted(CLOCK_OF_CHAIN):
        raise CheckError("%s lists chains %s, not 0 to 7" % (path, sorted(chains)))
    for chain, members in chains.items():
        clocks = {clock for _, clock, _ in members}
        if clocks != {CLOCK_OF_CHAIN[chain]}:
            raise CheckError("chain %d is on %s, where the specification puts it on %s"
                             % (chain, ", ".join(sorted(clocks)), CLOCK_OF_CHAIN[chain]))
    return chains


def read_instances(path):
    with open(path) as handle:
        text = handle.read()
    modules = MODULE.findall(text)
    if modules != ["cabac"]:
        raise CheckError("%s holds modules %s, not one flat cabac" % (path, modules[:5]))
    instances = {}
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[unescape(name)] = master
    return text, instances


def check_membership(chains, instances):
    listed = {}
    for chain, members in chains.items():
        for position, (instance, _, _) in enumerate(members):
            if instance in listed:
                raise CheckError("%s stands in chain %d and chain %d" % (instance, listed[instance][0], chain))
            listed[instance] = (chain, position)
            master = instances.get(instance)
            if master is None:
                raise CheckError("chain %d position %d: %s is not in the netlist" % (chain, position, instance))
            if not SCAN_FLOP.match(master):
                raise CheckError("chain %d position %d: %s is a %s, not a scan flop"
                                 % (chain, position, instance, master))
    unlisted = sorted(name for name, master in instances.items() if SCAN_FLOP.match(master) and name not in listed)
    if unlisted:
        raise CheckError("%d scan flops are in no chain, the first %s" % (len(unlisted), unlisted[0]))
    others = sorted((name, master) for name, master in instances.items()
                    if SEQUENTIAL.match(master) and not SCAN_FLOP.match(master))
    return others


def instance_text(text, name):
    match = re.search(r"^\s*\w+\s+%s\s*\(" % re.escape(escape(name).rstrip()), text, re.M)
    if not match:
        raise CheckError("cannot find instance %s in the netlist" % name)
    end = text.index(");", match.end())
    return match.start(), end + 2


def scan_input_net(text, name):
    start, end = instance_text(text, name)
    found = re.search(r"\.SI\((\\\S+ |[^()\s]+)\)", text[start:end])
    if not found:
        raise CheckError("%s has no SI connection" % name)
    return found.group(1)


def bypass_flop(text, chains, chain, position):
    """Feed the flop after chain:position from that flop's own scan input, so the chain skips it."""
    members = chains[chain]
    if not 0 <= position < len(members) - 1:
        raise CheckError("chain %d has no flop after position %d to reconnect" % (chain, position))
    skipped = members[position][0]
    follower = members[position + 1][0]
    source = scan_input_net(text, skipped)
    start, end = instance_text(text, follower)
    statement = text[start:end]
    edited = re.sub(r"\.SI\((\\\S+ |[^()\s]+)\)", lambda _: ".SI(%s)" % source, statement, count=1)
    print("scan shift: breaking chain %d, %s now takes its scan input from %s, bypassing %s"
          % (chain, follower, source.strip(), skipped), flush=True)
    return text[:start] + edited + text[end:]


def write_cell_models(instances, libraries, model_files, build_dir, text):
    provided = set()
    for path in model_files:
        with open(path) as handle:
            provided.update(MODULE.findall(handle.read()))
    masters = sorted({master for master in instances.values()} - provided)
    cells_path = os.path.join(build_dir, "cells.v")
    commands = ["read_liberty -ignore_miss_func %s" % path for path in libraries]
    commands.append("select -none")
    commands.append("select -add " + " ".join(masters))
    commands.append("write_verilog -noattr -selected %s" % cells_path)
    script_path = os.path.join(build_dir, "cells.ys")
    with open(script_path, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    log_path = os.path.join(build_dir, "cells.log")
    print("scan shift: modelling %d cell types from %d Liberty files" % (len(masters), len(libraries)), flush=True)
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-q", "-s", script_path], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(cells_path):
        raise CheckError("cell models failed, see %s" % log_path)
    with open(cells_path) as handle:
        modelled = set(MODULE.findall(handle.read()))

    # Give physical-only cells an empty module, and refuse any other cell without a model
    missing = sorted(set(masters) - modelled)
    empty = []
    for master in missing:
        connected = re.search(r"^\s*%s\s+\S+\s*\(\s*\.[A-Za-z]" % re.escape(master), text, re.M)
        if connected:
            raise CheckError("no simulation model for %s, which has connections" % master)
        empty.append(master)
    with open(cells_path, "a") as handle:
        for master in empty:
            handle.write("\nmodule %s;\nendmodule\n" % master)
    if empty:
        print("scan shift: empty models for the unconnected cells %s" % ", ".join(empty), flush=True)
    return cells_path


def write_probe(chains, build_dir):
    lines = ["task automatic dump_flops(int handle);"]
    for chain in sorted(chains):
        for instance, _, _ in chains[chain]:
            lines.append('  $fwrite(handle, "%%b", dut.%s.QN);' % escape(instance))
        lines.append('  $fwrite(handle, "\\n");')
    lines.append("endtask")
    with open(os.path.join(build_dir, "scan_probe.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_patterns(cycles, seed, build_dir):
    generator = random.Random(seed)
    patterns = [generator.getrandbits(8) for _ in range(cycles)]
    path = os.path.join(build_dir, "patterns.hex")
    with open(path, "w") as handle:
        for value in patterns:
            handle.write("%02x\n" % value)
    return path, patterns


def run_simulator(template, files, build_dir, plusargs, timeout, threads):
    file_list = os.path.join(build_dir, "files.f")
    with open(file_list, "w") as handle:
        handle.write("+incdir+%s\n" % build_dir)
        for name in files:
            handle.write("%s\n" % name)
    command = shlex.split(template.format(files=file_list, top="scan_shift_tb", timescale="1ns/1ps")) + plusargs
    log_path = os.path.join(build_dir, "simulation.log")

    # Hold the simulator to the last few allowed CPUs, because it otherwise takes every core
    cpus = sorted(os.sched_getaffinity(0))[-threads:]
    print("scan shift: simulating on CPUs %s, log in %s" % (",".join(map(str, cpus)), log_path), flush=True)
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   preexec_fn=lambda: os.sched_setaffinity(0, cpus))
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("scan shift:"):
                    print("  " + line.rstrip(), flush=True)
            process.wait()
        finally:
            watchdog.cancel()
            if process.poll() is None:
                process.kill()
                process.wait()
    seconds = time.monotonic() - start
    if seconds >= timeout:
        raise CheckError("the simulation ran past %.0f s" % timeout)
    if process.returncode != 0:
        raise CheckError("the simulator exited with %d after %.0f s, see %s" % (process.returncode, seconds, log_path))
    print("scan shift: simulated in %.1f s" % seconds, flush=True)


def read_outputs(path, cycles):
    with open(path) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles + 1 or any(len(row) != 8 or set(row) - set("01xz") for row in rows):
        raise CheckError("%s holds %d rows of scan_out, not %d of 8 bits" % (path, len(rows), cycles + 1))
    return rows


def chain_stream(rows, chain):
    """Return scan_out[chain] over the samples as known bits and an unknown mask, bit k for sample k."""
    known = 0
    unknown = 0
    for sample, row in enumerate(rows):
        value = row[7 - chain]
        if value == "1":
            known |= 1 << sample
        elif value != "0":
            unknown |= 1 << sample
    return known, unknown


def measure_length(known, unknown, stream_in, samples):
    """Find the delays at which scan_out repeats scan_in over a window of at least MARGIN_CYCLES samples."""
    matches = []
    full = (1 << samples) - 1
    for delay in range(1, samples - MARGIN_CYCLES + 1):
        window = full & ~((1 << delay) - 1)
        shifted = (stream_in << delay) & window
        if unknown & window:
            continue
        difference = (known ^ shifted) & window
        if difference == 0:
            matches.append((delay, False))
        elif difference == window:
            matches.append((delay, True))
    return matches


def check_chain(chain, members, rows, flop_row, patterns, snapshot):
    length = len(members)
    samples = len(rows)
    output_inverted = members[-1][2] == 0
    stream_in = 0
    for cycle, value in enumerate(patterns):
        if (value >> chain) & 1:
            stream_in |= 1 << cycle
    known, unknown = chain_stream(rows, chain)

    # Compare every sample after the chain has filled, bit by bit
    stream_faults = []
    for sample in range(length, samples):
        expected = ((stream_in >> (sample - length)) & 1) ^ int(output_inverted)
        if (unknown >> sample) & 1:
            stream_faults.append("scan_out[%d] unknown at cycle %d" % (chain, sample))
        elif ((known >> sample) & 1) != expected:
            stream_faults.append("scan_out[%d] is %d at cycle %d, %d expected"
                                 % (chain, (known >> sample) & 1, sample, expected))

    # Read each flop's output at the snapshot against its listed position and polarity
    flop_faults = []
    if len(flop_row) != length or set(flop_row) - set("01xz"):
        flop_faults.append("the flop dump holds %d values for chain %d, not %d" % (len(flop_row), chain, length))
    else:
        for position, (instance, _, inverted) in enumerate(members):
            stored = ((stream_in >> (snapshot - 1 - position)) & 1) ^ inverted
            expected = "%d" % (1 - stored)
            if flop_row[position] != expected:
                flop_faults.append("position %d (%s) shows QN %s at cycle %d, %s expected"
                                   % (position, instance, flop_row[position], snapshot, expected))

    matches = measure_length(known, unknown, stream_in, samples)
    return length, output_inverted, samples - length, matches, stream_faults, flop_faults


def show_faults(chain, faults, kind):
    for fault in faults[:SHOWN_MISMATCHES]:
        print("  FAIL chain %d: %s" % (chain, fault))
    if len(faults) > SHOWN_MISMATCHES:
        print("  FAIL chain %d: %d %s in all" % (chain, len(faults), kind))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the placed design")
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
    parser.add_argument("--libraries", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--models", nargs="+", required=True, help="simulation models of the macros and clock gate")
    parser.add_argument("--bench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv"))
    parser.add_argument("--simulator", required=True,
                        help="command of the four-state simulator, with {files}, {top} and {timescale}")
    parser.add_argument("--build", required=True)
    parser.add_argument("--bypass", metavar="CHAIN:POSITION",
                        help="simulate a copy of the netlist in which the chain skips this flop")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=1800.0)
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()

    build_dir = os.path.abspath(options.build)
    if os.path.isdir(build_dir):
        shutil.rmtree(build_dir)
    os.makedirs(build_dir)

    try:
        chains = read_chains(options.chains)
        total = sum(len(members) for members in chains.values())
        print("scan shift: %d flops in %d chains from %s" % (total, len(chains), options.chains), flush=True)
        text, instances = read_instances(options.netlist)
        others = check_membership(chains, instances)
        print("scan shift: %d cells in the netlist, every scan flop in exactly one chain" % len(instances), flush=True)
        print("scan shift: %d sequential cells outside the chains" % len(others), flush=True)
        for name, master in others:
            print("  outside the chains: %s (%s)" % (name, master))

        # Allow only the reset synchronizers' asynchronous flops outside the chains, which have no scan twin
        unscanned = [name for name, master in others if not ASYNCHRONOUS_FLOP.match(master)]
        if unscanned:
            raise CheckError("%d sequential cells without an asynchronous reset are in no chain, the first %s"
                             % (len(unscanned), unscanned[0]))

        # Break a copy of the netlist if asked
        netlist = os.path.abspath(options.netlist)
        if options.bypass:
            chain, position = (int(field) for field in options.bypass.split(":"))
            if chain not in chains:
                raise CheckError("no chain %d to break" % chain)
            text = bypass_flop(text, chains, chain, position)
            netlist = os.path.join(build_dir, "cabac_broken.v")
            with open(netlist, "w") as handle:
                handle.write(text)

        # Write the cell models, flop probes and patterns
        cells = write_cell_models(instances, options.libraries, options.models, build_dir, text)
        write_probe(chains, build_dir)
        longest = max(len(members) for members in chains.values())
        cycles = 2 * longest + MARGIN_CYCLES
        snapshot = longest + SNAPSHOT_MARGIN
        pattern_path, patterns = write_patterns(cycles, options.seed, build_dir)
        print("scan shift: %d shift cycles at 10 ns on both clocks, flops read at cycle %d, seed %d"
              % (cycles, snapshot, options.seed), flush=True)

        # Shift, then read back scan_out and the flop dump
        outputs_path = os.path.join(build_dir, "outputs.txt")
        flops_path = os.path.join(build_dir, "flops.txt")
        files = [cells] + [os.path.abspath(path) for path in options.models] + [netlist, os.path.abspath(options.bench)]
        plusargs = ["+patterns=%s" % pattern_path, "+outputs=%s" % outputs_path, "+flops=%s" % flops_path,
                    "+cycles=%d" % cycles, "+snapshot=%d" % snapshot]
        run_simulator(options.simulator, files, build_dir, plusargs, options.timeout, options.threads)

        rows = read_outputs(outputs_path, cycles)
        with open(flops_path) as handle:
            flop_rows = [line.strip() for line in handle]
        if len(flop_rows) != len(chains):
            raise CheckError("%s holds %d chains of flop values, not %d" % (flops_path, len(flop_rows), len(chains)))
    except (CheckError, OSError, ValueError) as error:
        print("scan shift: %s" % error)
        print("SCAN SHIFT FAIL")
        return 1

    # Judge and report each chain
    print("%-5s  %-8s  %6s  %8s  %8s  %8s  %s" % ("chain", "clock", "length", "measured", "inverted", "compared", "result"))
    failed = 0
    for chain in sorted(chains):
        members = chains[chain]
        length, inverted, compared, matches, stream_faults, flop_faults = check_chain(
            chain, members, rows, flop_rows[chain], patterns, snapshot)
        length_faults = []
        if len(matches) == 1:
            measured = "%d" % matches[0][0]
            measured_inverted = matches[0][1]
            if matches[0][0] != length or measured_inverted != inverted:
                length_faults.append("scan_out[%d] repeats scan_in after %d cycles%s, the list gives %d%s"
                                     % (chain, matches[0][0], ", inverted" if measured_inverted else "",
                                        length, ", inverted" if inverted else ""))
        else:
            measured = "none" if not matches else "several"
            length_faults.append("scan_out[%d] repeats scan_in at %s delay"
                                 % (chain, "no" if not matches else "more than one"))
        faulty = length_faults or stream_faults or flop_faults
        print("%-5d  %-8s  %6d  %8s  %8s  %8d  %s" % (chain, CLOCK_OF_CHAIN[chain], length, measured,
                                                      "yes" if inverted else "no", compared,
                                                      "FAIL" if faulty else "pass"))
        if faulty:
            failed += 1
            show_faults(chain, length_faults, "length faults")
            show_faults(chain, stream_faults, "scan_out mismatches")
            show_faults(chain, flop_faults, "flop mismatches")

    if failed:
        print("SCAN SHIFT FAIL: %d of %d chains" % (failed, len(chains)))
        return 1
    print("SCAN SHIFT PASS: %d chains, %d flops" % (len(chains), sum(len(members) for members in chains.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
