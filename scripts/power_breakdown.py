#!/usr/bin/env python3
"""Workload power by group, before and after the power recovery ECO"""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

import hold_buffers
import unit_map

REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
HOLD_BUFFER = re.compile(r"^hold\d+$")
PORT_CELL = re.compile(r"^(input|output)\d+$|^port_buf_")
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
FLAVOR_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PARTS = ("internal", "switching", "leakage")


def say(message):
    print(message, flush=True)


def read_power(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "clock_pin_internal_w"]:
            sys.exit(f"power_breakdown: {path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: {path}:{number}: unparsed line")
            try:
                rows[fields[0]] = (fields[1], *(1e3 * float(value) for value in fields[2:]))
            except ValueError:
                sys.exit(f"power_breakdown: {path}:{number}: unparsed number")
    if not rows:
        sys.exit(f"power_breakdown: {path} holds no instance")
    return rows


def hold_kinds(def_path):
    # What each hold buffer delays: a scan input, a functional pin or a port
    masters, nets = hold_buffers.read_def(def_path)
    loads = defaultdict(list)
    for pins in nets.values():
        drivers = [inst for inst, pin in pins if inst != "PIN" and pin in ("Y", "QN", "Q", "GCLK")]
        for driver in drivers:
            loads[driver].extend((inst, pin) for inst, pin in pins if inst != driver)
    kinds = {}

    def reach(inst, depth=0):
        if inst in kinds:
            return kinds[inst]
        if depth > 64:
            sys.exit(f"power_breakdown: hold buffer chain through {inst} is too deep")
        found = set()
        for sink, pin in loads.get(inst, []):
            if sink != "PIN" and HOLD_BUFFER.match(sink):
                found |= reach(sink, depth + 1)
            elif sink != "PIN" and pin == "SI":
                found.add("scan")
            else:
                found.add("functional")
        kinds[inst] = found
        return found

    for inst in masters:
        if HOLD_BUFFER.match(inst):
            reach(inst)
    return {inst: "scan" if found == {"scan"} else "functional" for inst, found in kinds.items()}


def group_of(name, cell, clock_cells, holds, units):
    if cell.startswith("fakeram"):
        return "Macros (their views)"
    if name in clock_cells:
        return "Clock gates" if CLOCK_GATE.match(cell) else "Clock tree buffers"
    if REGISTER.match(cell):
        return "Registers"
    if HOLD_BUFFER.match(name):
        return "Scan hold buffers" if holds.get(name) == "scan" else "Functional hold buffers"
    if PORT_CELL.match(name):
        return "Port buffers"
    unit = units.get(name) or "unassigned"
    return f"Logic: {unit_map.TITLES.get(unit, unit)}"


def breakdown(rows, clock_cells, holds, units, fixed):
    groups = defaultdict(lambda: [0.0, 0.0, 0.0])
    flavors = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    clock_pins = 0.0
    for name, (cell, internal, switching, leakage, clock_pin) in rows.items():
        if internal == switching == leakage == 0.0:
            continue
        group = group_of(name, cell, clock_cells, holds, units)
        if group == "Registers":
            clock_pins += clock_pin
            internal -= clock_pin
        for index, value in enumerate((internal, switching, leakage)):
            groups[group][index] += value
        match = FLAVOR.search(cell)
        if match:
            flavor = flavors[FLAVOR_NAMES[match.group(1)]]
            flavor[0] += internal + (clock_pin if group == "Registers" else 0.0)
            flavor[1] += switching
            flavor[2] += leakage
            flavor[3] += 1
    groups["Register clock pins"][0] += clock_pins
    groups["Macros (fixed figures)"][0] += fixed
    return groups, flavors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True, help="the locked limits, for the macros' fixed figures")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock-cells", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--report-before", required=True)
    parser.add_argument("--report-after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the groups' members
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle)["power"]["macro_mw"]
    with open(args.clock_cells) as handle:
        clock_cells = {line.strip() for line in handle if line.strip()}
    if not clock_cells:
        sys.exit(f"power_breakdown: {args.clock_cells} names no cell")
    say(f"power_breakdown: {len(clock_cells)} clock network cells")
    holds = hold_kinds(args.def_path)
    say(f"power_breakdown: {len(holds)} hold buffers, {sum(kind == 'scan' for kind in holds.values())} on scan inputs")
    _, design, assignment = unit_map.load(def_path=args.def_path, lefs=args.lef)
    units = dict(zip(design.names, assignment.labels))

    # Group each run's instances
    tables = []
    for power_path, report_path in ((args.before, args.report_before), (args.after, args.report_after)):
        rows = read_power(power_path)
        macros = [cell for cell, *_ in rows.values() if cell.startswith("fakeram")]
        fixed = sum(macro_mw[cell] for cell in macros)
        groups, flavors = breakdown(rows, clock_cells, holds, units, fixed)
        with open(report_path) as handle:
            figures = json.load(handle)["figures"]
        total = sum(sum(parts) for parts in groups.values())
        if abs(total - figures["power_mw"]) > 0.01:
            sys.exit(f"power_breakdown: {power_path} sums to {total:.3f} mW, the run's figure is "
                     f"{figures['power_mw']:.3f} mW")
        tables.append((groups, flavors, figures))
        say(f"power_breakdown: {power_path}: {total:.3f} mW, as the run's figure")

    # Write the tables
    (before, before_flavors, before_figures), (after, after_flavors, after_figures) = tables
    names = sorted(set(before) | set(after), key=lambda name: -sum(before.get(name, (0, 0, 0))))
    with open(args.out, "w") as out:
        out.write("Group | before: internal, switching, leakage, total (mW) | after: total (mW) | change (mW)\n")
        for name in names:
            old = before.get(name, [0.0, 0.0, 0.0])
            new = after.get(name, [0.0, 0.0, 0.0])
            out.write(f"{name} | {old[0]:.3f}, {old[1]:.3f}, {old[2]:.3f}, {sum(old):.3f} | "
                      f"{sum(new):.3f} | {sum(new) - sum(old):+.3f}\n")
        for figure in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
            out.write(f"{figure} | {before_figures[figure]:.3f} | {after_figures[figure]:.3f} | "
                      f"{after_figures[figure] - before_figures[figure]:+.3f}\n")
        out.write("Flavour | before: cells, internal, switching, leakage (mW) | after: cells, internal, switching, "
                  "leakage (mW)\n")
        for flavor in ("LVT", "SLVT", "RVT"):
            old = before_flavors.get(flavor, [0.0, 0.0, 0.0, 0])
            new = after_flavors.get(flavor, [0.0, 0.0, 0.0, 0])
            out.write(f"{flavor} | {old[3]}, {old[0]:.3f}, {old[1]:.3f}, {old[2]:.3f} | "
                      f"{new[3]}, {new[0]:.3f}, {new[1]:.3f}, {new[2]:.3f}\n")
    say(f"power_breakdown: {before_figures['power_mw']:.3f} -> {after_figures['power_mw']:.3f} mW, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
