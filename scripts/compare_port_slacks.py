#!/usr/bin/env python3
"""Compare the port slacks of two timing sessions."""

import argparse
import csv
import sys


def read_slacks(path):
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["port", "setup_ps", "hold_ps"]:
            raise ValueError(f"{path}: unexpected header {header}")
        slacks = {}
        for number, row in enumerate(reader, 2):
            if len(row) != 3:
                raise ValueError(f"{path}:{number}: expected 3 fields, got {len(row)}")
            port, setup, hold = row
            values = []
            for text in (setup, hold):
                if text == "-":
                    values.append(None)
                else:
                    values.append(float(text))
            slacks[port] = tuple(values)
    if not slacks:
        raise ValueError(f"{path}: no ports")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="slacks with the block's own constraints")
    parser.add_argument("--candidate", required=True, help="slacks with the hand-off constraints")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference in ps")
    parser.add_argument("--label", default="")
    parser.add_argument("--bound", action="store_true",
                        help="the reference lists some path of each port, not always its worst: fail only "
                             "where the candidate is more optimistic, and judge only ports that both time")
    args = parser.parse_args()

    label = f"{args.label}: " if args.label else ""
    try:
        reference = read_slacks(args.reference)
        candidate = read_slacks(args.candidate)
    except (OSError, ValueError) as error:
        print(f"compare_port_slacks: {label}FAIL: {error}")
        return 1

    problems = []
    if set(candidate) - set(reference) or (not args.bound and set(reference) != set(candidate)):
        missing = sorted(set(reference) ^ set(candidate))
        problems.append(f"port lists differ: {' '.join(missing[:10])}")
    timed = 0
    close = 0
    unjudged = []
    worst = 0.0
    for port in sorted(set(reference) & set(candidate)):
        for kind, ours, theirs in zip(("setup", "hold"), reference[port], candidate[port]):
            if (ours is None) != (theirs is None):
                if args.bound:
                    unjudged.append(f"{port} {kind}")
                else:
                    problems.append(f"{port} {kind}: timed in one session only ({ours} against {theirs})")
                continue
            if ours is None:
                continue
            timed += 1
            difference = theirs - ours
            if abs(difference) <= args.tolerance:
                close += 1
            if args.bound:
                worst = max(worst, difference)
                if difference > args.tolerance:
                    problems.append(f"{port} {kind}: {theirs:.3f} ps, more optimistic than {ours:.3f} ps")
            else:
                worst = max(worst, abs(difference))
                if abs(difference) > args.tolerance:
                    problems.append(f"{port} {kind}: {theirs:.3f} ps against {ours:.3f} ps")
    if timed == 0:
        problems.append("no timed port")

    if args.bound:
        print(f"compare_port_slacks: {label}{timed} slacks timed by both, {close} within {args.tolerance} ps, "
              f"largest optimism {worst:.3f} ps, {len(unjudged)} timed by one side only")
        for item in unjudged[:5]:
            print(f"compare_port_slacks: {label}not judged: {item}")
    else:
        print(f"compare_port_slacks: {label}{len(reference)} ports, {timed} slacks, largest difference {worst:.3f} ps")
    for problem in problems[:20]:
        print(f"compare_port_slacks: {label}{problem}")
    if problems:
        print(f"compare_port_slacks: {label}FAIL ({len(problems)} problems)")
        return 1
    print(f"compare_port_slacks: {label}PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
