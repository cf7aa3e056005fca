#!/usr/bin/env python3
"""Macro clock gating check"""

import argparse
import fnmatch
import json
import os
import re
import shlex
import subprocess
import sys
import time

MONITOR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cabac_gating_monitor.sv")
REPORT_PREFIX = "gating:"
REPORT_LINE = re.compile(r"^gating: (\S+) pin (\w+) period_ps (\d+) cycles (\d+) accesses (\d+) edges (\d+)$")
PERIOD_TOLERANCE_PS = 1

# Macro clock pins of one lane and of the top, with the port that each clocks
LANE_PORTS = [
    ("u_bin_queue.u_buffer.u_macro.wclk", "bin buffer write"),
    ("u_bin_queue.u_buffer.u_macro.rclk", "bin buffer read"),
    ("u_context_store.u_bank_a.u_macro.wclk", "context bank A write"),
    ("u_context_store.u_bank_a.u_macro.rclk", "context bank A read"),
    ("u_context_store.u_bank_b.u_macro.wclk", "context bank B write"),
    ("u_context_store.u_bank_b.u_macro.rclk", "context bank B read"),
    ("u_snapshot.u_store.u_macro.clk", "snapshot"),
    ("u_byte_fifo.u_buffer.u_macro.wclk", "byte FIFO write"),
    ("u_byte_fifo.u_buffer.u_macro.rclk", "byte FIFO read"),
]
TOP_PORTS = [
    ("u_above_store.u_bank0.u_macro.clk", "above flags bank 0"),
    ("u_above_store.u_bank1.u_macro.clk", "above flags bank 1"),
]


class CheckError(Exception):
    pass


def lane_count(design):
    pattern = re.compile(r"^\s*module\s+%s\b" % re.escape(design["top"]), re.MULTILINE)
    for name in design["files"]:
        with open(name) as handle:
            text = handle.read()
        if pattern.search(text):
            found = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", text)
            if not found:
                raise CheckError("no LANES parameter in %s" % name)
            return int(found.group(1))
    raise CheckError("no file of the design holds module %s" % design["top"])


def expected_pins(lanes):
    pins = []
    for lane in range(lanes):
        pins += [("gen_lanes[%d].u_lane.%s" % (lane, pin), port) for pin, port in LANE_PORTS]
    return pins + TOP_PORTS


def open_gate(design_path, design, target, build_dir):
    """Write a copy of the design in which one clock gate's enable is tied high."""
    file_name, instance = target.split(":", 1)
    matches = [name for name in design["files"] if os.path.basename(name) == file_name]
    if len(matches) != 1:
        raise CheckError("%d files of %s are named %s" % (len(matches), design_path, file_name))
    with open(matches[0]) as handle:
        lines = handle.readlines()

    # Find the enable connection inside the gate's instance
    start = next((index for index, line in enumerate(lines) if re.search(r"\b%s\s*\(" % re.escape(instance), line)),
                 None)
    if start is None:
        raise CheckError("no instance %s in %s" % (instance, matches[0]))
    changed = None
    for index in range(start, len(lines)):
        if re.match(r"^\s*\.enable\s*\(", lines[index]):
            changed = index
            break
        if lines[index].strip().startswith(");"):
            break
    if changed is None:
        raise CheckError("instance %s in %s has no .enable connection" % (instance, matches[0]))
    lines[changed] = re.sub(r"\(.*\)", "(1'b1)", lines[changed], count=1)

    # Write the copy and a design file that lists it
    copy = os.path.abspath(os.path.join(build_dir, "rtl", file_name))
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.writelines(lines)
    design = dict(design)
    design["files"] = [copy if name == matches[0] else name for name in design["files"]]
    copy_design = os.path.join(build_dir, "design.json")
    with open(copy_design, "w") as handle:
        json.dump(design, handle, indent=2)
    print("check_gating: line %d of %s held open in %s: %s" % (changed + 1, matches[0], copy,
                                                                lines[changed].strip()), flush=True)
    return copy_design


def make_log_folders(design_path, bench_dir):
    """The bench runner names each log after its run's plusargs, so a run that names its cases folder writes its
    log below folders of that name, which must exist first."""
    with open(design_path) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    for run in runs:
        name = ",".join(word.lstrip("+") for word in shlex.split(run))
        path = os.path.join(bench_dir, name.replace("=", "_").replace(",", "__"))
        os.makedirs(os.path.dirname(path), exist_ok=True)


def run_bench(design_path, build_dir, models, threads, run):
    make_log_folders(design_path, os.path.join(build_dir, "bench"))
    command = [sys.executable, "tb/run_bench.py", "--design", design_path, "--build", os.path.join(build_dir, "bench"),
               "--threads", str(threads), "--models"] + models + ["--bench-files", MONITOR,
               "--report-line", REPORT_PREFIX, "--only", run]
    print("check_gating: building and running the %s run of %s" % (run, design_path), flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = [line.strip() for line in result.stdout.splitlines()]
    with open(os.path.join(build_dir, "bench.log"), "w") as log:
        log.write(result.stdout)
    if result.returncode != 0 or "1 passed, 0 failed" not in lines:
        for line in lines[-15:]:
            print("  " + line)
        raise CheckError("the %s run did not pass the bench (exit %d), see %s"
                         % (run, result.returncode, os.path.join(build_dir, "bench.log")))
    return [line for line in lines if line.startswith(REPORT_PREFIX)]


def parse_counts(lines):
    counts = {}
    for line in lines:
        found = REPORT_LINE.match(line)
        if not found:
            raise CheckError("unparsed monitor line: %s" % line)
        scope, pin = found.group(1), found.group(2)

        # Take off the bench and DUT instances and the monitor's own name
        parts = scope.split(".")
        if len(parts) < 4:
            raise CheckError("monitor scope %s is too short" % scope)
        name = ".".join(parts[2:-1] + ["u_macro", pin])
        if name in counts:
            raise CheckError("two monitors report %s" % name)
        counts[name] = {key: int(found.group(index + 3))
                        for index, key in enumerate(["period_ps", "cycles", "accesses", "edges"])}
    return counts


def clock_name(design, period_ps):
    for clock in design["clocks"]:
        if abs(round(clock["period_ns"] * 1000) - period_ps) <= PERIOD_TOLERANCE_PS:
            return clock["port"]
    return None


def required_pins(patterns, pins):
    required = []
    for pattern in patterns:
        matched = [name for name, _ in pins if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            raise CheckError("--require-edges %s matches no macro clock pin" % pattern)
        required += [name for name in matched if name not in required]
    return required


def judge(design, counts, pins, required):
    rows = []
    faults = []
    expected = [name for name, _ in pins]
    for name in sorted(set(counts) - set(expected)):
        faults.append(("unexpected", "%s is not a macro clock pin of the plan" % name))
    for name, port in pins:
        if name not in counts:
            faults.append(("missing", "%s has no monitor" % name))
            continue
        count = counts[name]
        clock = clock_name(design, count["period_ps"])
        if count["cycles"] == 0:
            verdict = "no clock"
            faults.append((verdict, "%s: its port clock never ran" % name))
        elif clock is None:
            verdict = "unknown clock"
            faults.append((verdict, "%s: port clock period %d ps matches no clock of the design"
                           % (name, count["period_ps"])))
        elif count["edges"] > count["accesses"]:
            verdict = "edges above accesses"
            faults.append((verdict, "%s: %d edges above %d accesses" % (name, count["edges"], count["accesses"])))
        elif count["edges"] < count["accesses"]:
            verdict = "edges below accesses"
            faults.append((verdict, "%s: %d edges below %d accesses" % (name, count["edges"], count["accesses"])))
        else:
            verdict = "pass"

        # A required pin whose gate never opens fails even with no access to miss
        if name in required and count["edges"] == 0:
            faults.append(("no edges on a required pin", "%s: no edges, but this run must open its gate" % name))
            if verdict == "pass":
                verdict = "never opened"
        rate = 100.0 * count["accesses"] / count["cycles"] if count["cycles"] else 0.0
        rows.append((name, port, clock or "-", count["cycles"], count["accesses"], count["edges"], rate, verdict))
    return rows, faults


def table_lines(rows):
    lines = ["%-58s %-9s %9s %9s %9s %8s  %s" % ("pin", "clock", "cycles", "accesses", "edges", "rate %", "result")]
    for name, _, clock, cycles, accesses, edges, rate, verdict in rows:
        lines.append("%-58s %-9s %9d %9d %9d %8.2f  %s" % (name, clock, cycles, accesses, edges, rate, verdict))
    cycles = sum(row[3] for row in rows)
    edges = sum(row[5] for row in rows)
    if cycles:
        lines.append("%d pins: %d macro clock edges in %d port clock cycles, %.2f%%"
                     % (len(rows), edges, cycles, 100.0 * edges / cycles))

    # Name the pins whose gate this run never opens
    for row in rows:
        if row[3] and not row[4]:
            lines.append("%s has no access on this run, so the opening of its gate is not exercised" % row[0])

    # Average each port over the lanes
    lines += ["", "%-22s %-9s %s" % ("port", "clock", "access rate % by lane, and mean")]
    for _, port in LANE_PORTS + TOP_PORTS:
        selected = [row for row in rows if row[1] == port]
        if not selected:
            continue
        rates = [row[6] for row in selected]
        lines.append("%-22s %-9s %s" % (port, selected[0][2], "  ".join("%6.2f" % rate for rate in rates)
                                        + ("  mean %6.2f" % (sum(rates) / len(rates)) if len(rates) > 1 else "")))
    return lines


def simulator_version():
    result = subprocess.run(["verilator", "--version"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.stdout.strip() or "an unknown Verilator"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design_cabac_lp.json")
    parser.add_argument("--build", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="simulation models of the macros and clock gates")
    parser.add_argument("--run", default="+figure", help="plusarg that selects one bench run of the design file")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--require-edges", action="append", default=[], metavar="PIN",
                        help="fail unless every pin that this pattern matches has an edge; may be repeated")
    parser.add_argument("--open-gate", metavar="FILE:INSTANCE",
                        help="tie the enable of this clock gate high in a copy of the design, to show a failure")
    options = parser.parse_args()

    start = time.monotonic()
    os.makedirs(options.build, exist_ok=True)
    table_path = os.path.join(options.build, "gating_table.txt")
    if os.path.exists(table_path):
        os.remove(table_path)
    try:
        with open(options.design) as handle:
            design = json.load(handle)
        design_path = options.design
        if options.open_gate:
            design_path = open_gate(options.design, design, options.open_gate, options.build)
        lanes = lane_count(design)
        pins = expected_pins(lanes)
        print("check_gating: %d lanes, %d macro clock pins expected" % (lanes, len(pins)), flush=True)
        required = required_pins(options.require_edges, pins)
        runs = [plusargs for plusargs in design["bench"]["plusargs"] if options.run in plusargs.split()]
        if len(runs) != 1:
            raise CheckError("%d bench runs of %s have %s" % (len(runs), options.design, options.run))
        counts = parse_counts(run_bench(design_path, options.build, options.models, options.threads, options.run))
        if not counts:
            raise CheckError("the monitor reported no pin")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print("check_gating: %s" % error)
        print("GATING FAIL: the check could not run")
        return 2

    # Compare edges with accesses and write the table
    rows, faults = judge(design, counts, pins, required)
    lines = table_lines(rows)
    with open(table_path, "w") as handle:
        handle.write("Macro clock gating on the bench run %s of %s%s\n"
                     % (runs[0], options.design, ", with gate %s held open" % options.open_gate
                        if options.open_gate else ""))
        handle.write("Simulated in %s, written by scripts/gating/check_gating.py\n\n" % simulator_version())
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("check_gating: table in %s" % table_path)
    print("check_gating: built and ran in %.1f s" % (time.monotonic() - start))

    # Show each pin whose gate must open
    for name in required:
        if name in counts:
            print("check_gating: required to open %s: %d edges, %d accesses"
                  % (name, counts[name]["edges"], counts[name]["accesses"]))

    for _, message in faults:
        print("check_gating: FAIL %s" % message)
    if faults:
        kinds = {}
        for kind, _ in faults:
            kinds[kind] = kinds.get(kind, 0) + 1
        for kind, number in sorted(kinds.items()):
            print("check_gating: FAIL %d of %d pins: %s" % (number, len(pins), kind))
        print("GATING FAIL")
        return 1
    print("check_gating: every one of the %d macro clock pins has exactly as many edges as accesses" % len(pins))
    if required:
        print("check_gating: %d required pin%s opened" % (len(required), "" if len(required) == 1 else "s"))
    print("GATING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
