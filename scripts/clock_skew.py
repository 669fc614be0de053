#!/usr/bin/env python3
# Clock insertion and skew limits

import argparse
import re
import sys

MAX_INSERTION_PS = 350.0
MAX_SKEW_PS = 80.0
SRAM_PINS = 14
SINK = re.compile(r"^sink (register|sram) (none|-?\d+(?:\.\d+)?) (\S+)$")
END = re.compile(r"^end (\d+) sinks$")


class ReportError(Exception):
    pass


def read_report(path):
    """Arrivals by pin from the router's report, refusing any line it cannot read."""
    header = {}
    sinks = []
    ended = None
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    for number, line in enumerate(lines, start=1):
        if ended is not None:
            raise ReportError(f"{path}:{number}: text after the end line")
        words = line.split(" ", 1)
        if words[0] in ("clock", "corner", "parasitics") and len(words) == 2:
            header[words[0]] = words[1]
        elif SINK.match(line):
            kind, arrival, pin = SINK.match(line).groups()
            sinks.append((kind, None if arrival == "none" else float(arrival), pin))
        elif END.match(line):
            ended = int(END.match(line).group(1))
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line[:80]}")
    if ended is None:
        raise ReportError(f"{path} has no end line, so the run stopped early")
    if ended != len(sinks):
        raise ReportError(f"{path} ends with {ended} sinks, {len(sinks)} listed")
    for key in ("clock", "corner", "parasitics"):
        if key not in header:
            raise ReportError(f"{path} has no {key} line")
    return header, sinks


def main():
    parser = argparse.ArgumentParser(description="Hold the clock arrivals to the insertion and skew limits.")
    parser.add_argument("report", help="arrival report of scripts/clock_skew.tcl")
    parser.add_argument("--max-insertion-ps", type=float, default=MAX_INSERTION_PS)
    parser.add_argument("--max-skew-ps", type=float, default=MAX_SKEW_PS)
    parser.add_argument("--srams", type=int, default=SRAM_PINS, help="SRAM clock pins expected")
    args = parser.parse_args()

    print(f"clock_skew: reading {args.report}")
    try:
        header, sinks = read_report(args.report)
    except (OSError, ReportError) as error:
        print(f"clock_skew: {error}")
        print("clock_skew: FAIL")
        return 1
    print(f"clock_skew: clock {header['clock']} at {header['corner']}, parasitics {header['parasitics']}")

    problems = []
    srams = [s for s in sinks if s[0] == "sram"]
    registers = [s for s in sinks if s[0] == "register"]
    print(f"clock_skew: {len(registers)} register and {len(srams)} SRAM clock pins")
    if len(srams) != args.srams:
        problems.append(f"{len(srams)} SRAM clock pins, expected {args.srams}")
    if not registers:
        problems.append("no register clock pins")
    unclocked = [pin for _, arrival, pin in sinks if arrival is None]
    if unclocked:
        problems.append(f"{len(unclocked)} pins get no rising edge of {header['clock']}, such as {', '.join(unclocked[:3])}")

    # Find the extremes over every clocked pin
    timed = sorted((arrival, kind, pin) for kind, arrival, pin in sinks if arrival is not None)
    if timed:
        low, high = timed[0], timed[-1]
        skew = high[0] - low[0]
        for kind, group in (("register", registers), ("SRAM", srams)):
            arrivals = [arrival for _, arrival, _ in group if arrival is not None]
            if arrivals:
                print(f"clock_skew: {kind} pins {min(arrivals):.1f} to {max(arrivals):.1f} ps")
        print(f"clock_skew: earliest {low[0]:.1f} ps at {low[2]} ({low[1]})")
        print(f"clock_skew: latest {high[0]:.1f} ps at {high[2]} ({high[1]})")
        print(f"clock_skew: insertion {high[0]:.1f} ps, limit {args.max_insertion_ps:g} ps")
        print(f"clock_skew: skew {skew:.1f} ps, limit {args.max_skew_ps:g} ps")
        if high[0] > args.max_insertion_ps:
            problems.append(f"insertion {high[0]:.1f} ps exceeds {args.max_insertion_ps:g} ps")
        if skew > args.max_skew_ps:
            problems.append(f"skew {skew:.1f} ps exceeds {args.max_skew_ps:g} ps")

    for problem in problems:
        print(f"clock_skew: {problem}")
    if problems:
        print("clock_skew: FAIL")
        return 1
    print("clock_skew: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
