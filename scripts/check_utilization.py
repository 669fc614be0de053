#!/usr/bin/env python3
# Starting and final utilization

import argparse
import os
import re
import sys

TARGET_PCT = 52.0
# The target is given in whole percent, so the starting figure must round to it.
TARGET_SPREAD_PCT = 0.5
PHYSICAL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
MACRO = re.compile(r"^fakeram")


class ParseError(Exception):
    pass


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_128x64.lef"]
    return [os.path.join(platform, name) for name in names]


def read_sizes(paths):
    """Area of each master and height of each site, from LEF SIZE lines."""
    sizes = {}
    sites = {}
    for path in paths:
        master = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SITE"] and len(words) == 2:
                    site = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = float(words[1]) * float(words[3])
                    master = None
                elif words[:1] == ["SIZE"] and site:
                    sites[site] = float(words[3])
                    site = None
    return sizes, sites


def read_def(path, sizes, sites):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not (units and die and section and rows):
        raise ParseError(f"{path} lacks UNITS, DIEAREA, COMPONENTS or ROW lines")
    dbu = int(units.group(1))

    # Take the core as the box around every row
    unknown = {r[0] for r in rows} - set(sites)
    if unknown:
        raise ParseError(f"no LEF size for the sites {', '.join(sorted(unknown))}")
    left = min(int(r[1]) for r in rows) / dbu
    bottom = min(int(r[2]) for r in rows) / dbu
    right = max(int(r[1]) + int(r[3]) * int(r[5]) for r in rows) / dbu
    top = max(int(r[2]) / dbu + sites[r[0]] for r in rows)

    # Sum areas by kind
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    count = 0
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise ParseError(f"unparsed component: {entry.strip()[:80]}")
        master = match.group(2)
        if master not in sizes:
            raise ParseError(f"no LEF size for {master}")
        kind = ("fill" if PHYSICAL.match(master) else "taps" if TAP.match(master)
                else "macros" if MACRO.match(master) else "cells")
        areas[kind] += sizes[master]
        count += 1
    if count != int(section.group(1)):
        raise ParseError(f"COMPONENTS says {section.group(1)}, {count} read")

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    routed = bool(nets and re.search(r"\+ ROUTED M\d", nets.group(1)))
    return {
        "die": tuple(int(v) / dbu for v in die.groups()),
        "core": (left, bottom, right, top),
        "core_area": (right - left) * (top - bottom),
        "areas": areas,
        "routed": routed,
    }


def utilization(design):
    areas = design["areas"]
    return 100.0 * (areas["cells"] + areas["taps"] + areas["macros"]) / design["core_area"]


def describe(name, design):
    areas = design["areas"]
    x1, y1, x2, y2 = design["die"]
    print(f"check_utilization: {name}: die {x2 - x1:.3f} x {y2 - y1:.3f} um, core {design['core_area']:.1f} um2")
    print(f"check_utilization: {name}: cells {areas['cells']:.1f}, taps {areas['taps']:.1f}, "
          f"macros {areas['macros']:.1f} um2 (fill and decap {areas['fill']:.1f} um2 not counted)")
    print(f"check_utilization: {name}: utilization {utilization(design):.2f}%")


def main():
    parser = argparse.ArgumentParser(description="Utilization at the start of placement and in the routed layout.")
    parser.add_argument("--start", required=True, help="DEF with the synthesized cells, scan flops and taps, before placement")
    parser.add_argument("--final", help="routed DEF")
    parser.add_argument("--target-pct", type=float, default=TARGET_PCT)
    parser.add_argument("--start-as-synthesized", action="store_true",
                        help="report the starting utilization without holding it to the target, for a layout "
                             "whose netlist sets it on the frozen outline (a speed grade)")
    parser.add_argument("--at-least", action="store_true",
                        help="hold the starting utilization to at least the target, not to the target within "
                             f"{TARGET_SPREAD_PCT} points (the compact derivative)")
    parser.add_argument("--lef", action="append", help="LEF views; default: the platform's cells and macros")
    args = parser.parse_args()

    problems = []
    try:
        sizes, sites = read_sizes(args.lef or default_lefs())
        print(f"check_utilization: reading {args.start}")
        start = read_def(args.start, sizes, sites)
        final = None
        if args.final:
            print(f"check_utilization: reading {args.final}")
            final = read_def(args.final, sizes, sites)
    except (OSError, ParseError) as error:
        print(f"check_utilization: {error}")
        print("check_utilization: FAIL")
        return 1

    # Hold the start to the target, unless the netlist sets it
    describe("start", start)
    spread = utilization(start) - args.target_pct
    if args.start_as_synthesized:
        print(f"check_utilization: note: the starting utilization is not held to {args.target_pct:g}%: "
              f"the netlist sets it on the frozen outline ({spread:+.2f} points)")
    elif args.at_least:
        if spread < 0.0:
            problems.append(f"starting utilization {utilization(start):.2f}% is under {args.target_pct:g}%")
        else:
            print(f"check_utilization: starting utilization {utilization(start):.2f}% is at least {args.target_pct:g}%")
    elif abs(spread) > TARGET_SPREAD_PCT:
        problems.append(f"starting utilization {utilization(start):.2f}% is {spread:+.2f} points from {args.target_pct:g}%")

    # Report the routed figure on the same outline
    if final:
        describe("final", final)
        growth = 100.0 * (final["areas"]["cells"] / start["areas"]["cells"] - 1.0)
        print(f"check_utilization: cell area grew {growth:.1f}% from start to final")
        if not final["routed"]:
            problems.append(f"{args.final} has no routed wires")
        if final["die"] != start["die"] or any(abs(a - b) > 1e-6 for a, b in zip(final["core"], start["core"])):
            problems.append(f"the final outline {final['die']} or core differs from the start {start['die']}")

    for problem in problems:
        print(f"check_utilization: {problem}")
    if problems:
        print("check_utilization: FAIL")
        return 1
    print("check_utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
