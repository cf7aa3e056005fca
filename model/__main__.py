"""Case runner"""

import argparse
import sys

from .case import Case


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model",
                                     description="Run case folders through the reference model.")
    parser.add_argument("cases", nargs="+", help="case folders, such as tests/cases/workload")
    arguments = parser.parse_args(argv)
    failures = 0
    for directory in arguments.cases:
        case = Case.read(directory)
        block = case.run()
        matches = case.expect == case.expect_read and case.meta() == case.meta_read
        failures += not matches
        bins = [record.bins for record in block.ctus]
        print(f"{case.name}: {len(block.ctus)} CTUs in {block.rows} rows, {sum(bins)} bins "
              f"({min(bins)} to {max(bins)} a CTU), {len(case.expect)} output words, "
              f"expect.hex {'matches' if matches else 'DIFFERS'}")
        for substream in block.substreams:
            print(f"  lane {substream.lane} row {substream.row}: {len(substream.bins)} bins, "
                  f"{len(substream.data)} bytes")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
