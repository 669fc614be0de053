#!/usr/bin/env python3
"""Endpoint timing of an ECO layout against its start"""

import argparse
import math
import sys


def read_endpoints(path):
    endpoints = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("slack", "arrival"):
                sys.exit(f"compare_slacks: {path}:{number}: unparsed line")
            try:
                endpoints[fields[0]] = (fields[1], float(fields[2]))
            except ValueError:
                sys.exit(f"compare_slacks: {path}:{number}: unparsed number")
    if not endpoints:
        sys.exit(f"compare_slacks: {path} holds no endpoint")
    return endpoints


def patch_endpoints(table):
    # The data pins of the registers that the patch rewires
    names = set()
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(fields) != 4:
                continue
            names.add(fields[1] + "/D")
    if not names:
        sys.exit(f"compare_slacks: {table} names no register")
    return names


def read_paths(path):
    # Each chosen endpoint's worst path on the ECO layout, and whether it passes a patch net
    paths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("patch", "outside"):
                sys.exit(f"compare_slacks: {path}:{number}: unparsed line")
            paths[fields[0]] = (fields[1], fields[2])
    return paths


def loss_of(kind, delay, before, after):
    # Slack lost, or for a port the data arrival moved the wrong way
    if kind == "slack":
        return before - after
    return after - before if delay == "max" else before - after


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", required=True, help="mode and corner, such as func_ss")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--patch", required=True, help="the patch table")
    parser.add_argument("--limit-ps", type=float, default=1.0)
    parser.add_argument("--patch-slack-ps", type=float, required=True,
                        help="the least slack that a patch endpoint may keep")
    parser.add_argument("--candidates", required=True, help="endpoints that lost more than the limit")
    parser.add_argument("--paths", help="their worst paths, marked; without it, only the candidates are written")
    parser.add_argument("--strict", action="store_true", help="no loss over the limit outside the patch")
    parser.add_argument("--floor-ps", type=float,
                        help="the least slack that every endpoint may keep; a loss outside the patch then stands "
                             "where the endpoint keeps it, and a port's arrival is left to the port budgets")
    parser.add_argument("--out")
    args = parser.parse_args()

    delay = "max" if args.session.endswith("_ss") else "min"
    before = read_endpoints(args.before)
    after = read_endpoints(args.after)
    patch = patch_endpoints(args.patch)

    # Compare every endpoint timed on both layouts
    problems = []
    for name in sorted(set(before) ^ set(after)):
        # A spare register's data input is tied, and untimed, until a patch uses it
        if name in patch and name in after:
            continue
        problems.append(f"{name} is timed on one layout only")
    losses = []
    for name in sorted(set(before) & set(after)):
        kind, old = before[name]
        if after[name][0] != kind:
            sys.exit(f"compare_slacks: {name} is read as {kind} before and {after[name][0]} after")
        if name not in patch:
            losses.append((loss_of(kind, delay, old, after[name][1]), name))
    losses.sort(reverse=True)
    over = [(loss, name) for loss, name in losses if loss > args.limit_ps]
    with open(args.candidates, "w") as out:
        for loss, name in over:
            out.write(f"{name}\n")
    if args.paths is None:
        print(f"compare_slacks: {args.session}: {len(over)} endpoints lost more than {args.limit_ps} ps, "
              f"written to {args.candidates}")
        return 0

    # Endpoints whose worst path passes a patch net are the patch's own; others must keep their slack
    # A loss outside the patch stands where the endpoint keeps the start's worst slack of the session
    # and the limit over it, since the layout's worst figures then do not move; with --strict it
    # never stands.
    paths = read_paths(args.paths)
    through_patch = []
    far = []
    start_worst = min(value for kind, value in before.values() if kind == "slack")
    for loss, name in over:
        if name not in paths:
            problems.append(f"{name} lost {loss:.3f} ps and its path was not reported")
        elif paths[name][0] == "outside":
            kind, value = after[name]
            if args.floor_ps is not None and not args.strict and (kind != "slack" or value >= args.floor_ps):
                far.append((loss, name, value))
            elif not args.strict and kind == "slack" and value >= start_worst + args.limit_ps:
                far.append((loss, name, value))
            else:
                problems.append(f"{name} lost {loss:.3f} ps on a path outside the patch")
        else:
            through_patch.append((loss, name, paths[name][1]))

    # Every endpoint keeps the floor, where one is given
    if args.floor_ps is not None:
        for name, (kind, value) in sorted(after.items()):
            if kind == "slack" and value < args.floor_ps:
                problems.append(f"{name} keeps {value:.3f} ps, under the floor of {args.floor_ps} ps")

    # The patch endpoints keep their own bound
    patch_rows = []
    for name in sorted(patch):
        if name not in after:
            problems.append(f"patch endpoint {name} is not timed")
            continue
        slack = after[name][1]
        patch_rows.append((name, before.get(name, ("slack", math.nan))[1], slack))
        if slack < args.patch_slack_ps:
            problems.append(f"patch endpoint {name} keeps {slack:.3f} ps, under {args.patch_slack_ps} ps")

    outside = [(loss, name) for loss, name in losses
               if not any(name == entry[1] for entry in through_patch)]
    worst_outside = outside[0] if outside else (0.0, "none")
    with open(args.out, "w") as out:
        out.write(f"session {args.session}\n")
        out.write(f"endpoints compared {len(losses)}, limit {args.limit_ps} ps\n")
        out.write(f"worst loss outside the patch {worst_outside[0]:.3f} ps at {worst_outside[1]}\n")
        out.write(f"endpoints over the limit through patch nets {len(through_patch)}\n")
        for loss, name, nets in through_patch[:20]:
            out.write(f"through_patch\t{name}\t{loss:.3f}\t{nets}\n")
        kept = f"the floor {args.floor_ps} ps" if args.floor_ps is not None else f"the start's worst slack {start_worst:.3f} ps"
        out.write(f"endpoints over the limit outside the patch, above {kept}: {len(far)}\n")
        for loss, name, value in far:
            out.write(f"outside_far\t{name}\t{loss:.3f}\t{value:.3f}\n")
        for name, old, new in patch_rows:
            out.write(f"patch\t{name}\t{old:.3f}\t{new:.3f}\n")
        for problem in problems:
            out.write(f"problem {problem}\n")

    print(f"compare_slacks: {args.session}: {len(losses)} endpoints, worst loss outside the patch "
          f"{worst_outside[0]:.3f} ps at {worst_outside[1]}")
    if through_patch:
        loss, name, nets = through_patch[0]
        print(f"compare_slacks: {args.session}: {len(through_patch)} endpoints lost more than "
              f"{args.limit_ps} ps through patch nets, worst {loss:.3f} ps at {name} ({nets})")
    if far:
        loss, name, value = far[0]
        kept = (f"the floor {args.floor_ps} ps, ports left to their budgets" if args.floor_ps is not None
                else f"at least the start's worst slack {start_worst:.3f} ps and the limit")
        print(f"compare_slacks: {args.session}: {len(far)} endpoints lost more than {args.limit_ps} ps outside "
              f"the patch and keep {kept}, worst {loss:.3f} ps at {name} (now {value:.3f})")
    worst_patch = min(patch_rows, key=lambda row: row[2])
    print(f"compare_slacks: {args.session}: worst patch endpoint {worst_patch[0]} "
          f"{worst_patch[1]:.1f} -> {worst_patch[2]:.1f} ps")
    if problems:
        for problem in problems[:20]:
            print(f"compare_slacks: {args.session}: {problem}")
        print(f"compare_slacks: {args.session}: FAIL, {len(problems)} problems")
        return 1
    print(f"compare_slacks: {args.session}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
