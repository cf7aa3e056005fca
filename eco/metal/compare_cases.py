#!/usr/bin/env python3
"""Case folder comparison"""

import argparse
import filecmp
import os
import sys


def folders(root):
    return sorted(name for name in os.listdir(root) if os.path.isdir(os.path.join(root, name)))


def differences(first, second):
    """Files that are missing on one side or differ byte for byte, as relative paths."""
    found = []
    for folder, _, files in os.walk(first):
        relative = os.path.relpath(folder, first)
        for name in files:
            path = os.path.normpath(os.path.join(relative, name))
            other = os.path.join(second, path)
            if not os.path.isfile(other) or not filecmp.cmp(os.path.join(first, path), other, shallow=False):
                found.append(path)
    for folder, _, files in os.walk(second):
        relative = os.path.relpath(folder, second)
        for name in files:
            path = os.path.normpath(os.path.join(relative, name))
            if not os.path.isfile(os.path.join(first, path)):
                found.append(path)
    return sorted(set(found))


def listed(paths):
    return f"{', '.join(paths)} {'differs' if len(paths) == 1 else 'differ'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="the released case folders")
    parser.add_argument("--patched", required=True, help="the patched copy of the case folders")
    parser.add_argument("--clear", required=True, help="every case written with mvd_l1_zero_flag clear")
    parser.add_argument("--flag-cases", nargs="+", required=True, help="folders that hold the flag's cases")
    options = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}", flush=True)

    released = folders(options.released)
    generated = [name for name in released if os.path.isfile(os.path.join(options.released, name, "meta.hex"))]
    for name in options.flag_cases:
        if name not in generated:
            fail(f"{name}: no such case folder in {options.released}")

    # Check the patched copy folder by folder
    if folders(options.patched) != released:
        fail(f"the patched copy holds {folders(options.patched)}, the released cases {released}")
    for name in sorted(os.listdir(options.released)):
        path = os.path.join(options.released, name)
        copy = os.path.join(options.patched, name)
        if os.path.isfile(path) and not (os.path.isfile(copy) and filecmp.cmp(path, copy, shallow=False)):
            fail(f"{name} differs from the released file")
    for name in released:
        changed = differences(os.path.join(options.released, name), os.path.join(options.patched, name))
        if name in options.flag_cases:
            if not changed:
                fail(f"{name}: the patched folder equals the released one, so it holds no flag case")
            elif "cu.hex" not in changed:
                fail(f"{name}: the patched folder keeps the released CU link words")
            else:
                print(f"patched {name}: {listed(changed)} from the released folder", flush=True)
        elif changed:
            fail(f"{name}: {listed(changed)} from the released folder, which the patch must keep")
        else:
            print(f"patched {name}: identical to the released folder", flush=True)

    # Check every case written with the flag clear against the released one
    written = folders(options.clear)
    for name in generated:
        if name not in written:
            fail(f"{name}: not written with the flag clear")
            continue
        changed = differences(os.path.join(options.released, name), os.path.join(options.clear, name))
        if changed:
            fail(f"{name}: written with the flag clear, {listed(changed)} from the released folder")
        else:
            print(f"clear {name}: identical to the released folder", flush=True)
    for name in written:
        if name not in generated:
            fail(f"{name}: written with the flag clear, but not a released case")

    if failures:
        print(f"compare_cases: {len(failures)} failures")
        return 1
    print(f"compare_cases: {len(options.flag_cases)} folders hold the flag's cases, the other "
          f"{len(released) - len(options.flag_cases)} are the released ones, and all {len(generated)} cases written "
          "with the flag clear are the released bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
