#!/usr/bin/env python3
"""Slack of the flow's final timing against sign-off's, endpoint by endpoint"""

import argparse
import os
import re
import statistics
import sys

ENDPOINT_LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
CHECKS = (("setup", "max", "ss", "SS"), ("hold", "min", "ff", "FF"), ("setup", "max", "ff", "FF"), ("hold", "min", "ss", "SS"))


def read_flow_ends(path):
    """Endpoint slacks in ps of one final timing session, setup and hold apart."""
    ends = {"max": {}, "min": {}}
    side = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip()
            if line.startswith("max_delay/setup group"):
                side = "max"
            elif line.startswith("min_delay/hold group"):
                side = "min"
            match = ENDPOINT_LINE.match(line)
            if match:
                if side is None:
                    raise ValueError(f"{path}: endpoint before any group: {line[:80]}")
                slack = float(match.group(4))
                name = match.group(1)
                ends[side][name] = min(slack, ends[side].get(name, slack))
    if not ends["max"] or not ends["min"]:
        raise ValueError(f"{path}: no setup or no hold endpoints")
    return ends


def read_signoff_ends(path, side):
    """Endpoint slacks in ps of sign-off's timing of one mode and corner."""
    ends = {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                raise ValueError(f"{path}:{number}: unparsed slack line")
            if fields[1] != side or fields[2] not in ("setup", "hold"):
                continue
            slack = 1000.0 * float(fields[4])
            ends[fields[5]] = min(slack, ends.get(fields[5], slack))
    if not ends:
        raise ValueError(f"{path}: no {side} slacks")
    return ends


def compare(flow, signoff, count):
    worst = sorted(signoff.items(), key=lambda item: item[1])[:count]
    cutoff = max(flow.values())
    differences = []
    outside = 0
    for name, slack in worst:
        if name in flow:
            differences.append(flow[name] - slack)
        else:
            outside += 1
    return worst, differences, outside, cutoff


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-reports", required=True, help="folder of final_MODE_CORNER.ends.rpt")
    parser.add_argument("--signoff-timing", required=True, help="sign-off's timing folder, MODE/CORNER/sta.tsv")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    print(f"{'mode':6} {'check':6} {'corner':6} {'sign-off worst':>14} {'flow worst':>10} "
          f"{'mean diff':>9} {'min diff':>8} {'max diff':>8} {'outside':>7}  {args.label}")
    for mode in ("func", "shift"):
        for check, side, corner, signoff_corner in CHECKS:
            try:
                flow = read_flow_ends(os.path.join(args.flow_reports, f"final_{mode}_{corner}.ends.rpt"))[side]
                signoff = read_signoff_ends(os.path.join(args.signoff_timing, mode, signoff_corner, "sta.tsv"), side)
            except (OSError, ValueError) as error:
                print(f"correlate: {error}", file=sys.stderr)
                return 1
            worst, differences, outside, cutoff = compare(flow, signoff, args.count)
            if not differences:
                print(f"correlate: none of sign-off's {args.count} worst {mode} {check} endpoints is in the flow's list",
                      file=sys.stderr)
                return 1
            print(f"{mode:6} {check:6} {corner:6} {worst[0][1]:14.1f} {min(flow.values()):10.1f} "
                  f"{statistics.mean(differences):+9.2f} {min(differences):+8.2f} {max(differences):+8.2f} {outside:7d}")
    print("diff: the flow's slack minus sign-off's, in ps, over sign-off's worst endpoints; outside: endpoints "
          "past the flow's list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
