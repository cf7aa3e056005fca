#!/usr/bin/env python3
"""Timing models against the routed layout"""

import argparse
import re
import sys

FIGURES = ["bs_tvalid_clock_to_output_late", "bs_tvalid_clock_to_output_early", "bin_data_setup", "bin_data_hold"]
SOURCES = ["model", "model_plain", "layout"]


def read_figures(paths):
    figures = {}
    for path in paths:
        with open(path) as log:
            for line in log:
                if not line.startswith("views-figure"):
                    continue
                match = re.fullmatch(r"views-figure (\w+) (\w+) (\w+) (-?[0-9]+\.[0-9]+)\s*", line)
                if not match:
                    raise SystemExit(f"views: unreadable line in {path}: {line.strip()}")
                corner, source, name, value = match.groups()
                key = (corner, source, name)
                if key in figures:
                    raise SystemExit(f"views: {path} gives {' '.join(key)} twice")
                figures[key] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="logs of the model and layout probes")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"], help="slowest first")
    parser.add_argument("--sdc", required=True, help="functional constraints, for the clock periods")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest model error in ps")
    args = parser.parse_args()

    figures = read_figures(args.logs)
    with open(args.sdc) as sdc:
        periods = dict(re.findall(r"^create_clock -name (\w+) -period ([0-9.]+)", sdc.read(), re.M))
    if not {"core_clk", "out_clk"} <= periods.keys():
        raise SystemExit(f"views: no period of core_clk or out_clk in {args.sdc}")
    core_period = float(periods["core_clk"])
    out_period = float(periods["out_clk"])
    failures = []

    def fail(text):
        failures.append(text)
        print(f"views-check FAIL {text}")

    # Tabulate every figure
    print(f"{'corner':6} {'figure':32} {'model':>9} {'no derate':>9} {'layout':>9} {'error':>7}")
    for corner in args.corners:
        for name in FIGURES:
            values = [figures.get((corner, source, name)) for source in SOURCES]
            if None in values:
                missing = [source for source, value in zip(SOURCES, values) if value is None]
                fail(f"{corner} {name}: no figure from {', '.join(missing)}")
                continue
            model, plain, layout = values
            error = model - layout
            print(f"{corner:6} {name:32} {model:9.2f} {plain:9.2f} {layout:9.2f} {error:+7.2f}")
            if abs(error) > args.tolerance:
                fail(f"{corner} {name}: the model is {error:+.2f} ps off the layout, over {args.tolerance} ps")

    # Check that the figures are plausible for each corner and ordered between them
    for corner in args.corners:
        late = figures.get((corner, "model", FIGURES[0]))
        early = figures.get((corner, "model", FIGURES[1]))
        setup = figures.get((corner, "model", FIGURES[2]))
        hold = figures.get((corner, "model", FIGURES[3]))
        if None in (late, early, setup, hold):
            continue
        if not 0 < early <= late < out_period:
            fail(f"{corner} clock-to-output {early:.2f} to {late:.2f} ps is outside 0 to {out_period} ps")
        if not -core_period < setup < core_period or not -core_period < hold < core_period:
            fail(f"{corner} bin_data setup {setup:.2f} ps or hold {hold:.2f} ps is beyond a core period")
        if setup + hold <= 0:
            fail(f"{corner} bin_data setup and hold leave no window ({setup + hold:.2f} ps)")
    for slow, fast in zip(args.corners, args.corners[1:]):
        for name in FIGURES[:2]:
            slow_value = figures.get((slow, "model", name))
            fast_value = figures.get((fast, "model", name))
            if slow_value is not None and fast_value is not None and not fast_value < slow_value:
                fail(f"{name}: the {fast} model ({fast_value:.2f} ps) is not faster than the {slow} ({slow_value:.2f} ps)")

    if failures:
        print(f"views: {len(failures)} failures")
        return 1
    print(f"views: each model is within {args.tolerance} ps of the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
