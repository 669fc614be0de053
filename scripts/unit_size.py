#!/usr/bin/env python3
# Synthesized size by unit

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter

import unit_map
from unit_map import InputError, say

AREA_TOLERANCE = 0.01


def read_liberty(paths):
    areas = {}
    flops = set()
    gates = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                header = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if header:
                    cell = header.group(1)
                    continue
                if cell is None:
                    continue
                area = re.match(r"\s*area\s*:\s*([\d.eE+-]+)\s*;?\s*$", line)
                if area and cell not in areas:
                    areas[cell] = float(area.group(1))
                elif re.match(r"\s*ff\s*\(", line):
                    flops.add(cell)
                elif "clock_gating_integrated_cell" in line:
                    gates.add(cell)
        say(f"unit_size: read {path}")
    if not areas:
        raise InputError("the Liberty files give no cell area")
    return areas, flops, gates


def read_cell_usage(path):
    usage = {}
    total = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if len(words) == 3 and re.match(r"^\d+$", words[0]) and re.match(r"^[\d.]+$", words[1]):
                if words[2] == "cells":
                    total = (int(words[0]), float(words[1]))
                else:
                    usage[words[2]] = (int(words[0]), float(words[1]))
    if total is None or not usage:
        raise InputError(f"{path}: no cell usage table")
    return usage, total


def read_counts(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                counts[words[0]] = words[1]
    for key in ("cells", "flops", "macros", "cell_area_um2"):
        if key not in counts:
            raise InputError(f"{path}: no {key}")
    return counts


def tally(design, assignment, masters, areas, flops, gates):
    rows = {}
    for cell, master_name in enumerate(design.masters):
        label = assignment.labels[cell]
        row = rows.setdefault(label, Counter())
        if masters[master_name].kind == "BLOCK":
            row["macros"] += 1
            continue
        if master_name not in areas:
            raise InputError(f"no Liberty area for {master_name}")
        row["cells"] += 1
        row["area"] += areas[master_name]
        row["flops"] += master_name in flops
        row["gates"] += master_name in gates
    return rows


def check_totals(design, masters, rows, usage, total, counts, areas):
    problems = []
    types = Counter(design.masters)
    for master, (count, area) in usage.items():
        if types[master] != count:
            problems.append(f"{master}: {types[master]} in the netlist, {count} in the cell usage")
        if master in areas and abs(count * areas[master] - area) > AREA_TOLERANCE:
            problems.append(f"{master}: Liberty area {count * areas[master]:.3f}, cell usage {area:.3f}")
    for master in types:
        if master not in usage:
            problems.append(f"{master}: in the netlist, not in the cell usage")

    cells = sum(row["cells"] for row in rows.values())
    macros = sum(row["macros"] for row in rows.values())
    flop_count = sum(row["flops"] for row in rows.values())
    area = sum(row["area"] for row in rows.values())
    expected = [("cells", cells, int(counts["cells"])), ("flops", flop_count, int(counts["flops"])),
                ("macros", macros, int(counts["macros"])), ("all instances", cells + macros, total[0])]
    for what, found, wanted in expected:
        if found != wanted:
            problems.append(f"{what}: {found} by unit, {wanted} from synthesis")
    if abs(area - float(counts["cell_area_um2"])) > 0.05 + AREA_TOLERANCE:
        problems.append(f"standard-cell area: {area:.1f} um2 by unit, {counts['cell_area_um2']} from synthesis")
    if problems:
        raise InputError("totals differ from synthesis:\n  " + "\n  ".join(problems))
    say(f"unit_size: totals match synthesis: {cells} cells, {flop_count} flops, {macros} macros, {area:.1f} um2")


def table(rows):
    header = ["Unit", "Cells", "Share", "Flops", "Clock gates", "Area (um2)", "Macros"]
    cells = sum(row["cells"] for row in rows.values())
    lines = []
    for key, title in unit_map.UNITS + unit_map.CATEGORIES:
        if key not in rows:
            continue
        row = rows[key]
        lines.append([title, f"{row['cells']:,}", f"{100 * row['cells'] / cells:.1f} %", f"{row['flops']:,}",
                      str(row["gates"]), f"{row['area']:,.1f}", str(row["macros"] or "")])
    total = Counter()
    for row in rows.values():
        total.update(row)
    lines.append(["Total", f"{total['cells']:,}", "100.0 %", f"{total['flops']:,}", str(total["gates"]),
                  f"{total['area']:,.1f}", str(total["macros"])])
    widths = [max(len(line[i]) for line in [header] + lines) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        return "  ".join(value.ljust(widths[0]) if i == 0 else value.rjust(widths[i])
                         for i, value in enumerate(line)).rstrip()

    body = [rule, format_line(header), rule]
    body += [format_line(line) for line in lines]
    body += [rule]
    return body


def note(stats, rows):
    waves = stats["load waves"]
    text = (
        f"Flops, clock gates and SRAM macros keep the hierarchical names of synthesis, so "
        f"{stats['named']:,} instances are placed in their unit by name. "
        f"The other {stats['from loads'] + stats['from drivers']:,} cells have no unit in their names. "
        f"Each takes the unit that most of its loads belong to, counting flops, macros, output ports and cells "
        f"labelled before it, and the labels are spread back from the registers in {waves} waves until "
        f"nothing changes. "
        f"Of these cells, {stats['load mixed']:,} drive loads of more than one unit, and the "
        f"{stats['load ties']:,} equal votes among them go to the unit higher in the table. ")
    if stats["from drivers"]:
        text += (f"A further {stats['from drivers']:,} cells that reach no labelled load take the unit "
                 f"of their drivers. ")
    else:
        text += "Every cell reaches a labelled load, so none is labelled from its drivers. "
    if "scan" in rows:
        text += ("The scan row holds the buffers that drive the scan outputs, which stay tied low until the "
                 "layout flow stitches the chains. ")
    text += ("The areas are Liberty areas of the slow corner and leave out the macros. The buffers, tie cells and "
             "clock tree that the layout flow adds are not in this netlist and are not counted.")
    return text


def wrap(text, width=100):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Tabulate the synthesized netlist by design unit.")
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or glob patterns, for areas")
    parser.add_argument("--cells", required=True, help="synthesis cell usage (cells.txt)")
    parser.add_argument("--counts", required=True, help="synthesis totals (counts.txt)")
    parser.add_argument("--out", required=True, help="RST table to write")
    args = parser.parse_args()

    try:
        liberty = []
        for pattern in args.liberty:
            found = sorted(glob.glob(pattern))
            if not found:
                raise InputError(f"{pattern}: no Liberty file")
            liberty += found
        usage, total = read_cell_usage(args.cells)
        counts = read_counts(args.counts)
        areas, flops, gates = read_liberty(liberty)
        masters, design, assignment = unit_map.load(netlist=args.netlist, lefs=args.lef)
        if assignment.unlabelled():
            raise InputError(f"{len(assignment.unlabelled())} cells have no unit")
        rows = tally(design, assignment, masters, areas, flops, gates)
        check_totals(design, masters, rows, usage, total, counts, areas)
    except (InputError, OSError, ValueError, EOFError) as error:
        print(f"unit_size: error: {error}", file=sys.stderr)
        return 1

    source = os.path.relpath(args.netlist) if not os.path.isabs(args.netlist) else args.netlist
    lines = [f".. Generated by scripts/unit_size.py from {source}; do not edit.", ""]
    lines += table(rows)
    lines += [""] + wrap(note(assignment.stats, rows)) + [""]
    text = "\n".join(lines)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    say(f"unit_size: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
