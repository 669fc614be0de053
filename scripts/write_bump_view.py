#!/usr/bin/env python3
# Bump view

import argparse
import csv
import os
import re
import sys

HEADER = ["x_um", "y_um", "net", "pad_um"]
PITCH_UM = 50.0
FIRST_UM = 25.0
NETS = ("VDD", "VSS")
GRID_TOLERANCE_UM = 0.001


def read_die(path):
    with open(path) as handle:
        for line in handle:
            units = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                dbu = int(units.group(1))
            die = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if die:
                return tuple(int(v) / dbu for v in die.groups())
    raise ValueError(f"{path} has no DIEAREA")


def read_bumps(path):
    """Rows of the bump table, each checked against the lattice and the net order."""
    bumps = []
    problems = []
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != HEADER:
        return [], [f"{path}: header {rows[0] if rows else 'missing'}, expected {','.join(HEADER)}"]
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER):
            problems.append(f"{path}:{number}: {len(row)} fields")
            continue
        try:
            x, y, pad = float(row[0]), float(row[1]), float(row[3])
        except ValueError:
            problems.append(f"{path}:{number}: unparsed number in {row}")
            continue
        net = row[2]
        column = (x - FIRST_UM) / PITCH_UM
        line = (y - FIRST_UM) / PITCH_UM
        if abs(column - round(column)) > GRID_TOLERANCE_UM or abs(line - round(line)) > GRID_TOLERANCE_UM:
            problems.append(f"{path}:{number}: ({x}, {y}) is off the {PITCH_UM:g} um lattice")
            continue
        column, line = round(column), round(line)
        expected = NETS[(column + line) % 2]
        if net != expected:
            problems.append(f"{path}:{number}: bump at column {column}, row {line} is {net}, expected {expected}")
        if pad <= 0 or pad >= PITCH_UM:
            problems.append(f"{path}:{number}: pad of {pad} um")
        bumps.append({"name": f"{net}_C{column}R{line}", "net": net, "x": x, "y": y, "pad": pad,
                      "column": column, "row": line})
    names = [bump["name"] for bump in bumps]
    for name in sorted({n for n in names if names.count(n) > 1}):
        problems.append(f"{path}: bump {name} is listed more than once")
    return bumps, problems


def main():
    parser = argparse.ArgumentParser(description="Write the bump view from the bump table.")
    parser.add_argument("--bumps", default="flow/bumps.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF whose die the bumps lie on")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"write_bump_view: reading {args.bumps} and the die of {args.def_path}")
    try:
        die = read_die(args.def_path)
        bumps, problems = read_bumps(args.bumps)
    except (OSError, ValueError) as error:
        print(f"write_bump_view: {error}")
        print("write_bump_view: FAIL")
        return 1

    # Check that each pad lies inside the die and that every lattice site inside it has a bump
    x1, y1, x2, y2 = die
    for bump in bumps:
        half = bump["pad"] / 2.0
        if bump["x"] - half < x1 or bump["y"] - half < y1 or bump["x"] + half > x2 or bump["y"] + half > y2:
            problems.append(f"{bump['name']} pad at ({bump['x']}, {bump['y']}) leaves the die")
    sites = {(bump["column"], bump["row"]) for bump in bumps}
    columns = int((x2 - x1 - FIRST_UM) // PITCH_UM) + 1
    rows = int((y2 - y1 - FIRST_UM) // PITCH_UM) + 1
    for column in range(columns):
        for line in range(rows):
            if (column, line) not in sites:
                problems.append(f"no bump at column {column}, row {line}, whose centre is inside the die")
    if not bumps:
        problems.append("the bump table is empty")
    for net in NETS:
        print(f"write_bump_view: {sum(b['net'] == net for b in bumps)} bumps on {net}")
    if problems:
        for problem in problems:
            print(f"write_bump_view: {problem}")
        print("write_bump_view: FAIL")
        return 1

    # Write the view
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"# Kelvin-ARU bump view, written by scripts/write_bump_view.py from {args.bumps}\n")
        handle.write("# Lengths in um. x and y are bump centres from the die's southwest corner.\n")
        handle.write("# BUMP name net x y pad, where pad is the side of the square pad on M9.\n")
        handle.write("DESIGN kelvin_aru\n")
        handle.write(f"DIE {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}\n")
        handle.write(f"PITCH {PITCH_UM:.3f}\n")
        for bump in sorted(bumps, key=lambda b: (b["row"], b["column"])):
            handle.write(f"BUMP {bump['name']} {bump['net']} {bump['x']:.3f} {bump['y']:.3f} {bump['pad']:.3f}\n")
        handle.write("END\n")
    print(f"write_bump_view: wrote {len(bumps)} bumps into {args.out}")
    print("write_bump_view: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
