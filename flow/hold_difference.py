#!/usr/bin/env python3
"""Hold slack of the flow's estimates against sign-off's, end by end."""

import argparse
import re
import statistics
import sys
from pathlib import Path

END_LINE = re.compile(r"^(\S+) \(\S+\)\s+-?\d+\.\d+\s+-?\d+\.\d+\s+(-?\d+\.\d+) \((MET|VIOLATED)\)\s*$")


class ReportError(Exception):
    pass


def read_signoff(path):
    """Sign-off's hold slack of each end, in ps."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] == ["slack", "min", "hold"]:
            if len(fields) != 7:
                raise ReportError(f"{path}: unparsed slack row: {line}")
            slacks[fields[5]] = min(slacks.get(fields[5], 1e9), float(fields[4]) * 1000)
    if not slacks:
        raise ReportError(f"{path}: no hold slack rows")
    return slacks


def read_ends(path):
    """Hold slack of each end from an end report, in ps."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    slacks = {}
    for line in path.read_text().splitlines():
        match = END_LINE.match(line)
        if match:
            pin, slack = match.group(1), float(match.group(2))
            slacks[pin] = min(slacks.get(pin, 1e9), slack)
        elif re.search(r"\((MET|VIOLATED)\)\s*$", line):
            raise ReportError(f"{path}: unparsed end line: {line}")
    if not slacks:
        raise ReportError(f"{path}: no end slack")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's FF timing facts (sta.tsv)")
    parser.add_argument("--estimate", nargs=2, action="append", metavar=("NAME", "REPORT"), required=True)
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    signoff = read_signoff(options.signoff)
    print(f"hold difference: {len(signoff)} sign-off ends from {options.signoff}")
    estimates = {}
    for name, report in options.estimate:
        estimates[name] = read_ends(Path(report))
        print(f"hold difference: {len(estimates[name])} ends of {name} from {report}")

    # Compare the worst sign-off ends, and fail on any that an estimate lacks
    worst = sorted(signoff, key=signoff.get)[:options.count]
    for name, slacks in estimates.items():
        missing = [pin for pin in worst if pin not in slacks]
        if missing:
            raise ReportError(f"{name} lacks {len(missing)} of the {len(worst)} worst ends, first {missing[0]}")

    lines = [f"Ten worst sign-off ends, hold slack in ps (estimate minus sign-off in parentheses)"]
    lines.append(f"{'end':<64} {'sign-off':>8} " + " ".join(f"{name:>16}" for name in estimates))
    for pin in worst[:10]:
        cells = [f"{estimates[name][pin]:7.1f} ({estimates[name][pin] - signoff[pin]:+5.1f})" for name in estimates]
        lines.append(f"{pin:<64} {signoff[pin]:8.1f} " + " ".join(f"{cell:>16}" for cell in cells))

    lines.append("")
    lines.append(f"Estimate minus sign-off over the {len(worst)} worst sign-off ends, in ps")
    lines.append(f"{'estimate':<16} {'mean':>6} {'median':>6} {'p10':>6} {'p90':>6} {'min':>6} {'max':>6} "
                 f"{'worst est':>9} {'worst s-o':>9}")
    for name, slacks in estimates.items():
        differences = [slacks[pin] - signoff[pin] for pin in worst]
        lines.append(f"{name:<16} {statistics.mean(differences):6.1f} {statistics.median(differences):6.1f} "
                     f"{percentile(differences, 0.1):6.1f} {percentile(differences, 0.9):6.1f} "
                     f"{min(differences):6.1f} {max(differences):6.1f} {min(slacks.values()):9.1f} "
                     f"{min(signoff.values()):9.1f}")

    # Show the link port registers apart, since their references move with the session's corners
    lines.append("")
    lines.append("Link port registers, worst end of each, in ps")
    for label, pattern in (("bin link", "u_bin_channel.pin_"), ("CU link", "u_cu_channel.pin_")):
        pins = [pin for pin in signoff if pattern in pin]
        if not pins:
            raise ReportError(f"no {label} port register among the sign-off ends")
        pin = min(pins, key=signoff.get)
        cells = [f"{name} {estimates[name].get(pin, float('nan')):.1f}" for name in estimates]
        lines.append(f"{label:<9} {pin}: sign-off {signoff[pin]:.1f}, " + ", ".join(cells))
        for name, slacks in estimates.items():
            found = [slacks[pin] - signoff[pin] for pin in pins if pin in slacks]
            lines.append(f"          {name}: mean difference {statistics.mean(found):+.1f} over {len(found)} ends")
    options.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"hold difference: FAIL {error}", file=sys.stderr)
        sys.exit(1)
