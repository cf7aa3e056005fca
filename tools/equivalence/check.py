#!/usr/bin/env python3
"""Equivalence check of a flow netlist against the RTL."""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

LIBRARY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
FLAVOURS = ("RVT", "LVT", "SLVT")
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64", "fakeram7_256x32")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$")
CLOCKS = ("core_clk", "out_clk")
SCAN_OUTPUTS = "scan_out"
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def say(text):
    print(f"equivalence: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def libraries():
    cells = [path for flavour in FLAVOURS for path in sorted(LIBRARY_DIR.glob(f"asap7sc7p5t_*_{flavour}_SS_nldm_2*.lib*"))]
    macros = [LIBRARY_DIR / f"{name}.lib" for name in MACROS]
    missing = [str(path) for path in macros if not path.is_file()]
    if len(cells) < 5 * len(FLAVOURS) or missing:
        fail(f"libraries missing under {LIBRARY_DIR}: {len(cells)} cell libraries, macros {missing}")
    return cells + macros


def without_scan_outputs(source, target):
    """Copy the netlist with the scan outputs turned into wires, since the RTL ties them low until stitching."""
    text = source.read_text()
    header = re.search(r"\bmodule\s+cabac\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"{source} has no module cabac")
    ports = [port.strip() for port in header.group(1).split(",")]
    if SCAN_OUTPUTS not in ports:
        fail(f"{source}: module cabac has no port {SCAN_OUTPUTS}")
    kept = ", ".join(port for port in ports if port != SCAN_OUTPUTS)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[7:0\]\s+){SCAN_OUTPUTS}\s*;", rf"\1wire\2{SCAN_OUTPUTS};", text, count=1, flags=re.M)
    if count != 1:
        fail(f"{source}: no declaration 'output [7:0] {SCAN_OUTPUTS};'")
    target.write_text(text)


def physical_only(netlist, known):
    masters = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", netlist.read_text(), re.M))
    return sorted(master for master in masters if PHYSICAL_ONLY.match(master) and master not in known)


def liberty_cells(paths):
    names = set()
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M))
    return names


def run(command, log, cwd):
    say(f"running {command[0]} {command[1] if len(command) > 1 else ''} (log {log})")
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate netlist of the flow")
    source.add_argument("--odb", help="layout database of the flow, whose netlist is written first")
    parser.add_argument("--stages", required=True, help="the --stages folder of the synthesis run behind the netlist")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/signoff_dev/equivalence")
    parser.add_argument("--wall", type=int, default=1800, help="time budget of the proof in seconds")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    # Check the inputs
    stages, design_file = Path(args.stages), Path(args.design)
    database = Path(args.odb) if args.odb else None
    for path, what in ((database, "layout database"), (design_file, "design file")):
        if path is not None and not path.is_file():
            fail(f"no {what} at {path}")
    if not stages.is_dir() or not any(stages.iterdir()):
        fail(f"no synthesis stages at {stages}")
    design = json.loads(design_file.read_text())
    root = design_file.resolve().parent
    sources = [root / name for name in design["files"]]
    absent = [str(path) for path in sources if not path.is_file()]
    if absent:
        fail(f"RTL files missing: {', '.join(absent)}")

    # Warn of RTL edited after the synthesis run, whose netlist then differs for that reason alone
    edited = [path.name for path in sources if path.stat().st_mtime > stages.stat().st_mtime]
    if edited:
        say(f"note: {', '.join(edited)} changed after the synthesis stages were written")

    # Lay out the real work folder with the inputs one level down
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    work = work.resolve()
    inputs = work / "inputs"
    shutil.rmtree(inputs, ignore_errors=True)
    for stale in ("report.json", "check.log"):
        (work / stale).unlink(missing_ok=True)
    inputs.mkdir()
    shutil.copytree(stages.resolve(), inputs / "stages")

    # Write the netlist of the database
    netlist = Path(args.netlist) if args.netlist else work / f"{database.stem}.v"
    if database:
        netlist.unlink(missing_ok=True)
        environment = dict(os.environ, NETLIST_ODB=str(database.resolve()), NETLIST_OUT=str(netlist))
        say(f"writing the netlist of {database}")
        with open(work / "netlist.log", "w") as log:
            code = subprocess.run(["laypnr", "-exit", "-no_init", str(Path(__file__).resolve().parent / "write_netlist.tcl")],
                                  env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
        if code != 0 or not netlist.is_file():
            fail(f"the netlist of {database} was not written; see {work / 'netlist.log'}")
    if not netlist.is_file():
        fail(f"no netlist at {netlist}")
    without_scan_outputs(netlist.resolve(), inputs / "netlist.v")
    say(f"netlist {netlist} copied without {SCAN_OUTPUTS}")

    # Write the reference from the RTL
    libs = libraries()
    command = ["gatesyn", "ref", "--top", design["top"]]
    for lib in libs:
        command += ["--lib", str(lib)]
    for folder in design.get("inc") or []:
        command += ["-I", str(root / folder)]
    command += ["--remove-port", SCAN_OUTPUTS, "--findings", str(inputs / "ref.findings"), "-o", str(inputs / "ref.v")]
    command += [str(path) for path in sources]
    if run(command, work / "reference.log", root) != 0 or not (inputs / "ref.v").is_file():
        fail(f"the reference was not written; see {work / 'reference.log'}")
    findings = (inputs / "ref.findings").read_text().splitlines() if (inputs / "ref.findings").is_file() else []
    loose = [line for line in findings if line.split()[:1] and line.split()[0] in LOOSE_FINDINGS]
    for line in loose:
        say(f"reference finding: {line}")
    if any(line.split()[0] == "stop" for line in findings if line.split()):
        fail("the reference writer stopped; see ref.findings")

    # Write the job
    ignored = physical_only(inputs / "netlist.v", liberty_cells(libs))
    job = [
        "input_paths:",
        "  - ['inputs/ref.v', 'inputs/ref.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['inputs/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: check.log",
    ]
    if ignored:
        job.append(f"ignored_cells: {quoted(ignored)}")
        say(f"physical-only cells left out: {', '.join(ignored)}")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # Prove
    start = time.time()
    code = run(["eqcheck", "--config", "job.yaml"], work / "eqcheck.out", work)
    tail = (work / "eqcheck.out").read_text().strip().splitlines()[-5:]
    for line in tail:
        say(f"  {line}")
    verdicts = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "netlist refused", 4: "job, library or reference refused",
                5: "could not run"}
    if code != 0:
        fail(f"{verdicts.get(code, 'exit ' + str(code))} after {time.time() - start:.0f} s; see {work}")
    say(f"PASS: {netlist} is equivalent to the RTL ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
