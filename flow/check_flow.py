#!/usr/bin/env python3
"""Verdict on the placement checks of CI."""

import argparse
import re
import sys
from pathlib import Path

SDC_FAULT = re.compile(r"not found|no match|matches no|no objects|unknown|error|warning", re.I)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the check session")
    parser.add_argument("--dir", required=True, help="folder of its reports")
    parser.add_argument("--macros", type=int, default=17, help="macros the floorplan holds")
    args = parser.parse_args()

    failures = []
    log_path = Path(args.log)
    if not log_path.is_file():
        sys.exit(f"check: {log_path} is missing")
    lines = log_path.read_text(errors="replace").splitlines()

    # Constraints that match nothing show as messages while the SDC is read
    try:
        begin = next(i for i, line in enumerate(lines) if line.startswith("CHECK-BEGIN sdc"))
        end = next(i for i, line in enumerate(lines) if line.startswith("CHECK-END sdc"))
    except StopIteration:
        failures.append("the constraints were not read to the end")
    else:
        for line in lines[begin + 1:end]:
            if "generated-by:" in line:
                continue
            if SDC_FAULT.search(line):
                failures.append(f"constraint: {line.strip()}")
        print(f"check: constraints read, {end - begin - 1} messages")

    done = {}
    for line in lines:
        match = re.match(r"CHECK-DONE (\w+)(.*)", line)
        if match:
            done[match.group(1)] = match.group(2).split()
        if line.startswith("CHECK-MACRO") or line.startswith("CHECK-SUPPLY"):
            failures.append(line.split(" ", 1)[1])

    # Unconstrained endpoints
    report = Path(args.dir) / "unconstrained.rpt"
    if "setup" not in done or not report.is_file():
        failures.append("the endpoint check did not run")
    else:
        findings = [line for line in report.read_text().splitlines() if line.strip()]
        for line in findings[:20]:
            failures.append(f"unconstrained: {line.strip()}")
        print(f"check: unconstrained endpoints, {len(findings)} report lines")
    clock_report = Path(args.dir) / "clocks.rpt"
    if clock_report.is_file():
        for line in clock_report.read_text().splitlines()[:20]:
            if line.strip():
                failures.append(f"clocks: {line.strip()}")

    # Macros
    if "macros" not in done:
        failures.append("the macro check did not run")
    else:
        fields = done["macros"]
        count, illegal = int(fields[0]), int(fields[2])
        print(f"check: {count} macros, {illegal} illegal")
        if count != args.macros:
            failures.append(f"{count} macros placed, the floorplan holds {args.macros}")

    # Supplies
    if "supply" not in done:
        failures.append("the supply check did not run")
    else:
        print(f"check: supply faults {done['supply'][1]}")

    for failure in failures:
        print(f"check: FAIL {failure}")
    if failures:
        print(f"check: {len(failures)} faults")
        sys.exit(1)
    print("check: placement checks pass")


if __name__ == "__main__":
    main()
