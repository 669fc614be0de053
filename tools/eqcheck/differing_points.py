#!/usr/bin/env python3
"""Registers that an equivalence report finds different"""

import argparse
import json
import re
import sys


def register(point):
    # A compare point is REGISTER$SUFFIX:data; keep the register's RTL name
    name = point.rsplit(":", 1)[0]
    return re.sub(r"\$_\w+_$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", action="append", required=True, help="a register that must differ")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    if report.get("verdict") != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
        sys.exit(f"differing_points: expected a difference, the verdict is {report.get('verdict')}")
    found = set()
    for difference in report["comparison"]["differences"]:
        for side in ("golden", "candidate"):
            if not difference[side].endswith(":data"):
                sys.exit(f"differing_points: a difference at {difference[side]}, not at a register's data")
            found.add(register(difference[side]))
    expected = set(args.expect)
    for name in sorted(found - expected):
        print(f"differing_points: {name} differs and is not listed")
    for name in sorted(expected - found):
        print(f"differing_points: {name} is listed and was not reported different")
    if found != expected:
        sys.exit(1)
    print(f"differing_points: exactly the {len(expected)} listed registers differ")


if __name__ == "__main__":
    main()
