#!/usr/bin/env python3
"""Setup and hold ends that moved between two sign-off runs, with the change's cones apart"""

import argparse
import json
import sys
from pathlib import Path

CHECKS = (("SS", "max", "setup"), ("FF", "min", "hold"))


class MoveError(Exception):
    pass


def read_slacks(folder, corner, side, check):
    """Slack of each end in one mode and corner, from sign-off's timing table."""
    path = Path(folder) / "timing" / "func" / corner / "sta.tsv"
    if not path.is_file():
        raise MoveError(f"no timing table {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1:3] != [side, check]:
            continue
        if len(fields) != 7:
            raise MoveError(f"{path}:{number}: expected 7 fields, found {len(fields)}")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise MoveError(f"{path}:{number}: slack {fields[4]!r} is not a number") from None
        slacks[fields[5]] = (slack, fields[6])
    if not slacks:
        raise MoveError(f"{path} holds no {check} slack")
    return slacks


def changed_registers(patch_path):
    """Instances whose next state the change gave a new cone, and the new registers."""
    patch = json.loads(Path(patch_path).read_text())
    names = set()
    for point in patch["points"]:
        if point["status"] in ("changed", "new"):
            names.add(point["name"].rsplit("/", 1)[0])
    for cell in patch["add"]:
        if cell["register"]:
            names.add(cell["name"])
    if not names:
        raise MoveError(f"{patch_path} names no changed point")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sign-off output folder of the base level")
    parser.add_argument("--after", required=True, help="sign-off output folder of the change")
    parser.add_argument("--patch", required=True, help="the netlist patch, whose points name the changed cones")
    parser.add_argument("--moved", type=float, default=2.0, help="ps of change that counts as a move")
    parser.add_argument("--path", action="append", default=[],
                        help="END=START of a setup path whose slack both runs must report")
    parser.add_argument("--out", help="JSON file for the figures")
    args = parser.parse_args()

    try:
        changed = changed_registers(args.patch)
        figures = {}
        for corner, side, check in CHECKS:
            before = read_slacks(args.before, corner, side, check)
            after = read_slacks(args.after, corner, side, check)
            print(f"slack_moves: {check} at {corner}: {len(before)} ends before, {len(after)} after")

            def is_changed(end):
                return end.rsplit("/", 1)[0] in changed

            worst = {}
            for label, table in (("before", before), ("after", after)):
                end = min(table, key=lambda name: table[name][0])
                worst[label] = (table[end][0], end)
                print(f"slack_moves: {check} at {corner}, worst {label}: {table[end][0]:+.1f} ps at {end}")
            cone_ends = [end for end in after if is_changed(end)]
            if cone_ends:
                end = min(cone_ends, key=lambda name: after[name][0])
                print(f"slack_moves: {check} at {corner}, worst end of a changed cone: {after[end][0]:+.1f} ps at {end}"
                      f" ({len(cone_ends)} ends)")
            moves = []
            for end in sorted(set(before) & set(after)):
                delta = after[end][0] - before[end][0]
                if abs(delta) >= args.moved:
                    moves.append((delta, end))
            kept = [move for move in moves if not is_changed(move[1])]
            print(f"slack_moves: {check} at {corner}: {len(moves)} common ends moved by {args.moved} ps or more, "
                  f"{len(moves) - len(kept)} of them in changed cones")
            for delta, end in sorted(kept)[:10]:
                print(f"slack_moves:   {end}: {before[end][0]:+.1f} -> {after[end][0]:+.1f} ps ({delta:+.1f})")
            only_before = sorted(set(before) - set(after))
            only_after = sorted(set(after) - set(before))
            print(f"slack_moves: {check} at {corner}: {len(only_before)} ends only before, {len(only_after)} only after")
            figures[f"{check}_{corner}"] = {
                "worst_before_ps": round(worst["before"][0], 1), "worst_before_end": worst["before"][1],
                "worst_after_ps": round(worst["after"][0], 1), "worst_after_end": worst["after"][1],
                "changed_cone_worst_ps": round(min(after[end][0] for end in cone_ends), 1) if cone_ends else None,
                "moved_ends": len(moves), "moved_ends_outside_cones": len(kept)}
            for text in args.path if check == "setup" else []:
                if "=" not in text:
                    raise MoveError(f"--path {text!r} is not END=START")
                end, start = text.split("=", 1)
                for label, table in (("before", before), ("after", after)):
                    if end not in table:
                        raise MoveError(f"{check} at {corner}: no end {end} {label}")
                found = {label: table[end] for label, table in (("before", before), ("after", after))}
                for label, (slack, first) in found.items():
                    if first != start:
                        print(f"slack_moves: {check} at {corner}: {end} starts at {first} {label}, not {start}")
                print(f"slack_moves: {check} at {corner}, path {start} -> {end}: {found['before'][0]:+.1f} -> "
                      f"{found['after'][0]:+.1f} ps")
                figures[f"{check}_{corner}"][f"path {end}"] = [round(found["before"][0], 1),
                                                               round(found["after"][0], 1)]
    except MoveError as error:
        print(f"slack_moves: FAIL {error}")
        sys.exit(1)
    if args.out:
        Path(args.out).write_text(json.dumps(figures, indent=2) + "\n")
        print(f"slack_moves: figures in {args.out}")


if __name__ == "__main__":
    main()
