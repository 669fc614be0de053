#!/usr/bin/env python3
"""Endpoint slack of the power recovery ECO against its floors"""

import argparse
import sys

BINS = [0, 35, 50, 75, 100, 150, 200, 300, 500, 1000]


def read_endpoints(path):
    endpoints = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("slack", "arrival"):
                sys.exit(f"check_floors: {path}:{number}: unparsed line")
            try:
                endpoints[fields[0]] = (fields[1], float(fields[2]))
            except ValueError:
                sys.exit(f"check_floors: {path}:{number}: unparsed number")
    if not endpoints:
        sys.exit(f"check_floors: {path} holds no endpoint")
    return endpoints


def histogram(values):
    counts = [0] * (len(BINS) + 1)
    for value in values:
        slot = sum(1 for edge in BINS if value >= edge)
        counts[slot] += 1
    return counts


def bin_names():
    names = [f"< {BINS[0]}"]
    names += [f"{low} to {high}" for low, high in zip(BINS, BINS[1:])]
    names.append(f">= {BINS[-1]}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", required=True, help="mode and corner, such as func_ss")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--floor-ps", type=float, required=True,
                        help="no endpoint may fall under this, nor under its own slack before if that was lower")
    parser.add_argument("--tolerance-ps", type=float, default=0.01)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    delay = "max" if args.session.endswith("_ss") else "min"
    before = read_endpoints(args.before)
    after = read_endpoints(args.after)

    # Hold every register and macro endpoint to its floor
    problems = [f"{name} is timed on one layout only" for name in sorted(set(before) ^ set(after))]
    losses = []
    moved = []
    for name in sorted(set(before) & set(after)):
        kind, old = before[name]
        if after[name][0] != kind:
            sys.exit(f"check_floors: {name} is read as {kind} before and {after[name][0]} after")
        new = after[name][1]
        if kind == "arrival":
            moved.append((new - old if delay == "max" else old - new, name))
            continue
        losses.append((old - new, name, old, new))
        bound = min(args.floor_ps, old) - args.tolerance_ps
        if new < bound:
            problems.append(f"{name} falls to {new:.3f} ps from {old:.3f} ps, under {bound + args.tolerance_ps:.3f} ps")

    # Summarize the distribution and the worst moves
    losses.sort(reverse=True)
    moved.sort(reverse=True)
    old_slacks = [row[2] for row in losses]
    new_slacks = [row[3] for row in losses]
    with open(args.out, "w") as out:
        out.write(f"session {args.session}, floor {args.floor_ps} ps, {len(losses)} endpoints, "
                  f"{len(moved)} port arrivals\n")
        out.write(f"worst slack before {min(old_slacks):.3f} ps, after {min(new_slacks):.3f} ps\n")
        if losses:
            loss, name, old, new = losses[0]
            out.write(f"largest loss {loss:.3f} ps at {name} ({old:.3f} -> {new:.3f})\n")
        if moved:
            out.write(f"largest port arrival move against timing {moved[0][0]:.3f} ps at {moved[0][1]}\n")
        out.write("slack (ps)\tbefore\tafter\n")
        for name, first, second in zip(bin_names(), histogram(old_slacks), histogram(new_slacks)):
            out.write(f"{name}\t{first}\t{second}\n")
        for problem in problems:
            out.write(f"problem {problem}\n")

    print(f"check_floors: {args.session}: {len(losses)} endpoints, worst {min(old_slacks):.3f} -> "
          f"{min(new_slacks):.3f} ps, floor {args.floor_ps} ps")
    if problems:
        for problem in problems[:20]:
            print(f"check_floors: {args.session}: {problem}")
        print(f"check_floors: {args.session}: FAIL, {len(problems)} problems")
        return 1
    print(f"check_floors: {args.session}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
