#!/usr/bin/env python3
"""Four-state reset check"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time

CONTROL_OUTPUTS = ["cu_ready", "bin_ready", "bs_tvalid", "bs_tlast", "bs_tkeep", "bs_tid"]
MASK_32 = 0xFFFFFFFF
MIN_RESET_CYCLES = 16

# The specification's reset table puts a domain's reset on the fourth or fifth edge of its own clock
MIN_OUT_RESET_EDGES = 5


class CheckError(Exception):
    pass


def read_hex(path, width):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            value = int(line, 16)
            if value >> width:
                raise CheckError("%s line %d is wider than %d bits" % (path, number, width))
            values.append(value)
    return values


def expand_fillers(entries):
    """Return (dep, word) for every bin word, with the filler directives written out."""
    words = []
    for entry in entries:
        dep = entry >> 64
        word = entry & ((1 << 64) - 1)
        if (word >> 60) & 3 != 3:
            words.append((dep, word))
            continue
        lane = word >> 62
        count = (word >> 32) & 0xFFFF
        state = word & MASK_32
        if count == 0 or state == 0:
            raise CheckError("malformed filler directive %024x" % entry)
        for _ in range(count):
            fields = []
            for _ in range(5):
                state ^= (state << 13) & MASK_32
                state ^= state >> 17
                state ^= (state << 5) & MASK_32
                context = 64 + (state & 0xFF)
                value = int(((state >> 8) & 0xFF) < ((context & 63) << 2))
                fields.append(((context & 0x1FF) << 1) | value)
            expanded = lane << 62
            for index, field in enumerate(fields):
                expanded |= field << (12 * index)
            words.append((dep, expanded))
    return words


def read_case(folder, lanes):
    meta = read_hex(os.path.join(folder, "meta.hex"), 32)
    cu_words = read_hex(os.path.join(folder, "cu.hex"), 128)
    bin_entries = read_hex(os.path.join(folder, "bin.hex"), 96)
    expected = read_hex(os.path.join(folder, "expect.hex"), 80)
    if len(meta) < 6:
        raise CheckError("%s/meta.hex has %d lines, not 6" % (folder, len(meta)))
    if meta[0] != lanes:
        raise CheckError("%s was written for %d lanes and the RTL has %d" % (folder, meta[0], lanes))
    if (meta[1], meta[2], meta[3]) != (len(cu_words), len(bin_entries), len(expected)):
        raise CheckError("%s/meta.hex counts disagree with its files" % folder)
    bin_words = expand_fillers(bin_entries)
    if len(bin_words) != meta[5]:
        raise CheckError("%s expands to %d bin words, meta.hex says %d" % (folder, len(bin_words), meta[5]))
    return cu_words, bin_words, expected


def lane_count(top_file):
    with open(top_file) as handle:
        found = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", handle.read())
    if not found:
        raise CheckError("no LANES parameter in %s" % top_file)
    return int(found.group(1))


def break_reset(source, text, build_dir):
    """Copy an RTL file without the first line that holds the given text."""
    with open(source) as handle:
        lines = handle.readlines()
    for index, line in enumerate(lines):
        if text in line:
            copy = os.path.join(build_dir, "broken", os.path.basename(source))
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            with open(copy, "w") as handle:
                handle.writelines(lines[:index] + lines[index + 1:])
            print("four state: %s line %d removed in %s: %s" % (source, index + 1, copy, line.strip()), flush=True)
            return copy
    raise CheckError("no line of %s holds %r" % (source, text))


def run_simulator(template, files, top, build_dir, plusargs, timeout, threads):
    file_list = os.path.join(build_dir, "files.f")
    with open(file_list, "w") as handle:
        for name in files:
            handle.write("%s\n" % name)
    command = shlex.split(template.format(files=file_list, top=top, timescale="1ns/1ps")) + plusargs
    log_path = os.path.join(build_dir, "simulation.log")

    # Hold the simulator to the last few allowed CPUs, because it otherwise takes every core
    cpus = sorted(os.sched_getaffinity(0))[-threads:]
    print("four state: simulating on CPUs %s, log in %s" % (",".join(map(str, cpus)), log_path), flush=True)
    start = time.monotonic()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   preexec_fn=lambda: os.sched_setaffinity(0, cpus))
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip())
                if line.startswith("four state:"):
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
    print("four state: simulated in %.1f s" % seconds, flush=True)
    return lines


def compare_stream(received_path, expected, lanes):
    """Compare the words taken on the bitstream with the case's, lane by lane, in the bytes that keep marks."""
    faults = []
    taken = {lane: [] for lane in range(lanes)}
    with open(received_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or set("".join(fields[:3])) - set("01") or set(fields[3].lower()) - set("0123456789abcdef"):
                faults.append("received word %d is not known: %s" % (number, line.strip()))
                continue
            last, lane, keep, data = int(fields[0], 2), int(fields[1], 2), int(fields[2], 2), int(fields[3], 16)
            if lane >= lanes:
                faults.append("received word %d names lane %d" % (number, lane))
                continue
            taken[lane].append((last, keep, data))
    wanted = {lane: [] for lane in range(lanes)}
    for word in expected:
        wanted[(word >> 72) & 3].append(((word >> 74) & 1, (word >> 64) & 0xFF, word & ((1 << 64) - 1)))
    for lane in range(lanes):
        if len(taken[lane]) != len(wanted[lane]):
            faults.append("lane %d sent %d words, the case has %d" % (lane, len(taken[lane]), len(wanted[lane])))
        for index, (got, want) in enumerate(zip(taken[lane], wanted[lane])):
            mask = 0
            for byte in range(8):
                if (want[1] >> byte) & 1:
                    mask |= 0xFF << (8 * byte)
            if got[0] != want[0] or got[1] != want[1] or (got[2] ^ want[2]) & mask:
                faults.append("lane %d word %d is last %d keep %02x data %016x, the case has last %d keep %02x data %016x"
                              % (lane, index, got[0], got[1], got[2], want[0], want[1], want[2]))
                break
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="+", required=True, help="simulation models of the macros and clock gate")
    parser.add_argument("--bench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "reset_unknowns_tb.sv"))
    parser.add_argument("--case", default="tests/cases/short_b", help="case streamed after the idle cycles")
    parser.add_argument("--simulator", required=True,
                        help="command of the four-state simulator, with {files}, {top} and {timescale}")
    parser.add_argument("--build", required=True)
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--idle-cycles", type=int, default=400)
    parser.add_argument("--stream-cycles", type=int, default=20000)
    parser.add_argument("--remove-line", metavar="FILE:TEXT",
                        help="simulate a copy of FILE without the first line that holds TEXT")
    parser.add_argument("--timeout", type=float, default=900.0)
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()

    build_dir = os.path.abspath(options.build)
    if os.path.isdir(build_dir):
        shutil.rmtree(build_dir)
    os.makedirs(build_dir)

    try:
        with open(options.design) as handle:
            design = json.load(handle)
        rtl = list(design["files"])
        top_file = next((name for name in rtl if os.path.basename(name) == design["top"] + ".sv"), None)
        if top_file is None:
            raise CheckError("design.json lists no %s.sv" % design["top"])
        lanes = lane_count(top_file)
        cu_words, bin_words, expected = read_case(options.case, lanes)
        print("four state: %d RTL files, LANES %d, case %s with %d CU words, %d bin words and %d output words"
              % (len(rtl), lanes, options.case, len(cu_words), len(bin_words), len(expected)), flush=True)

        if options.remove_line:
            source, text = options.remove_line.split(":", 1)
            if source not in rtl:
                raise CheckError("%s is not among the RTL files" % source)
            copy = break_reset(source, text, build_dir)
            rtl = [copy if name == source else name for name in rtl]

        cu_path = os.path.join(build_dir, "cu.hex")
        with open(cu_path, "w") as handle:
            handle.writelines("%032x\n" % word for word in cu_words)
        bin_path = os.path.join(build_dir, "bins.hex")
        with open(bin_path, "w") as handle:
            handle.writelines("%08x%016x\n" % (dep, word) for dep, word in bin_words)
        received_path = os.path.join(build_dir, "received.txt")

        files = [os.path.abspath(name) for name in list(options.models) + rtl + [options.bench]]
        plusargs = ["+cu=%s" % cu_path, "+bins=%s" % bin_path, "+received=%s" % received_path,
                    "+cu_count=%d" % len(cu_words), "+bin_count=%d" % len(bin_words),
                    "+expected=%d" % len(expected), "+reset_cycles=%d" % options.reset_cycles,
                    "+idle_cycles=%d" % options.idle_cycles, "+stream_cycles=%d" % options.stream_cycles]
        lines = run_simulator(options.simulator, files, "reset_unknowns_tb", build_dir, plusargs,
                              options.timeout, options.threads)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("four state: %s" % error)
        print("FOUR STATE FAIL")
        return 1

    # Judge the run from the bench's own lines
    faults = []
    if "four state: registers start unknown" not in lines:
        faults.append("the bench did not see the registers start unknown")
    if "four state: done" not in lines:
        faults.append("the bench did not reach its end")
    unknown = {}
    for line in lines:
        found = re.match(r"four state: (\w+) unknown at (\d+) edges, the last at (.+)$", line)
        if found:
            unknown[found.group(1)] = (int(found.group(2)), found.group(3))
    checked = [re.match(r"four state: checked (\d+) core_clk and (\d+) out_clk edges", line) for line in lines]
    checked = [match for match in checked if match]
    if not checked or min(int(checked[0].group(1)), int(checked[0].group(2))) < options.idle_cycles:
        faults.append("fewer edges were checked than the idle cycles")
    held = [re.match(r"four state: both resets held for (\d+) core_clk and (\d+) out_clk edges", line)
            for line in lines]
    held = [match for match in held if match]
    if not held:
        faults.append("the bench gave no length of the reset")
    elif int(held[0].group(1)) < MIN_RESET_CYCLES or int(held[0].group(2)) < MIN_OUT_RESET_EDGES:
        faults.append("both resets were held for only %s core_clk and %s out_clk edges, against %d and %d"
                      % (held[0].group(1), held[0].group(2), MIN_RESET_CYCLES, MIN_OUT_RESET_EDGES))
    if "four state: at the release core_reset = 1, out_reset = 1" not in lines:
        faults.append("a domain was not in reset when the reset pins were released")
    in_reset = [re.match(r"four state: (\d+) edges with a handshake not low in reset", line) for line in lines]
    in_reset = [match for match in in_reset if match]
    if not in_reset:
        faults.append("the bench gave no count of handshakes in reset")
    elif int(in_reset[0].group(1)):
        faults.append("a handshake was not low at %s edges while a reset was asserted" % in_reset[0].group(1))
    print("%-10s  %-15s  %s" % ("output", "unknown edges", "last unknown"))
    for name in CONTROL_OUTPUTS:
        count, last = unknown.get(name, (0, "-"))
        print("%-10s  %-15d  %s" % (name, count, last))
        if count:
            faults.append("%s is unknown at %d edges after release, the last at %s" % (name, count, last))
    stream_faults = compare_stream(received_path, expected, lanes) if os.path.exists(received_path) \
        else ["no record of the received words"]
    if not stream_faults:
        print("four state: all %d words of %s arrived as the case gives them" % (len(expected), options.case))
    faults += stream_faults

    for fault in faults:
        print("FAIL %s" % fault)
    if faults:
        print("FOUR STATE FAIL")
        return 1
    print("FOUR STATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
