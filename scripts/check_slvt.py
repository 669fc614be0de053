#!/usr/bin/env python3
# SLVT share of cells

import argparse
import re
import sys
from collections import Counter

MAX_SHARE_PCT = 32.0
FLAVOR = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")
MACRO = re.compile(r"^fakeram")
# Taps and endcaps, fill and decap carry no logic, so they are counted out of the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATION = re.compile(r"^(input|output|inout|wire|assign|reg|supply0|supply1)\b")
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)


class ParseError(Exception):
    pass


def masters_from_def(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ParseError(f"{path} has no COMPONENTS section")
    masters = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise ParseError(f"unparsed component: {entry.strip()[:80]}")
        masters.append(match.group(2))
    if len(masters) != int(section.group(1)):
        raise ParseError(f"COMPONENTS says {section.group(1)}, {len(masters)} read")
    return masters


def masters_from_verilog(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = re.findall(r"^\s*module\s+\S+\s*\(.*?\)\s*;(.*?)^\s*endmodule", text, re.M | re.S)
    if len(modules) != 1:
        raise ParseError(f"{path} holds {len(modules)} modules, expected one flat module")
    masters = []
    for statement in modules[0].split(";"):
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ParseError(f"unparsed statement: {statement[:80]}")
        masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist or DEF.")
    parser.add_argument("design", help="flat Verilog netlist or DEF")
    parser.add_argument("--max-pct", type=float, default=MAX_SHARE_PCT)
    args = parser.parse_args()

    print(f"check_slvt: reading {args.design}")
    try:
        if args.design.endswith(".def"):
            masters = masters_from_def(args.design)
        else:
            masters = masters_from_verilog(args.design)
    except (OSError, ParseError) as error:
        print(f"check_slvt: {error}")
        print("check_slvt: FAIL")
        return 1

    # Sort instances by kind and flavour
    counts = Counter()
    physical = Counter()
    slvt = Counter()
    unknown = set()
    for master in masters:
        if MACRO.match(master):
            counts["macro"] += 1
        elif PHYSICAL.match(master):
            physical[PHYSICAL.match(master).group(1)] += 1
        elif FLAVOR.match(master):
            flavor = FLAVOR.match(master).group(1)
            counts[flavor] += 1
            if flavor == "SL":
                slvt[master] += 1
        else:
            unknown.add(master)
    if unknown:
        print(f"check_slvt: no flavour for {len(unknown)} masters: {', '.join(sorted(unknown)[:10])}")
        print("check_slvt: FAIL")
        return 1

    cells = counts["L"] + counts["SL"] + counts["R"]
    if cells == 0:
        print("check_slvt: no standard cells found")
        print("check_slvt: FAIL")
        return 1
    share = 100.0 * counts["SL"] / cells
    print(f"check_slvt: not counted: {counts['macro']} macros, {physical['TAPCELL']} tap and endcap, "
          f"{physical['FILLER']} fill and {physical['DECAP']} decap cells")
    print(f"check_slvt: {cells} standard cells: {counts['L']} LVT, {counts['SL']} SLVT, {counts['R']} RVT")
    for master, count in slvt.most_common(5):
        print(f"check_slvt:   {master} {count}")
    print(f"check_slvt: SLVT share {share:.2f}%, limit {args.max_pct:g}%")
    if share > args.max_pct:
        print("check_slvt: FAIL")
        return 1
    print("check_slvt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
