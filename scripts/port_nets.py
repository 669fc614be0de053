#!/usr/bin/env python3
# Port nets of a layout

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import lef_paths, plain, read_def, read_lefs  # noqa: E402

GROUPS = (
    ("upstream", ("up_",)),
    ("downstream", ("dn_",)),
    ("dma", ("dma_",)),
    ("apb", ("apb_", "pclk", "presetn")),
    ("events", ("evt_",)),
    ("scan", ("scan_", "test_mode")),
    ("clk and rst_n", ("clk", "rst_n")),
)
COLUMNS = ["port", "group", "direction", "cells", "distance_um", "wire_um", "cap_ff"]


def port_group(name):
    for group, prefixes in GROUPS:
        if any(name == prefix or (prefix.endswith("_") and name.startswith(prefix)) for prefix in prefixes):
            return group
    raise ValueError(f"port {name} belongs to no group")


def cell_box(component, masters):
    master = masters.get(component["master"])
    if master is None or component["x"] is None:
        raise ValueError(f"{component['master']} has no size or the cell is not placed")
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def distance_to_box(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return dx + dy


def port_cells(design, masters, max_cells=None):
    """Each signal port with its centre, direction and the cells on its net."""
    for name, pin in sorted(design["pins"].items()):
        if pin["special"] or pin["net"] in ("VDD", "VSS"):
            continue
        if not pin["shapes"]:
            raise ValueError(f"port {name} has no pin shape")
        _, x1, y1, x2, y2 = pin["shapes"][0]
        net = pin["net"]
        cells = [component for component, _ in design["nets"].get(net, []) if component != "PIN"]
        if max_cells is not None and len(cells) > max_cells:
            yield name, pin, ((x1 + x2) / 2, (y1 + y2) / 2), None
            continue
        boxes = [(cell, cell_box(design["components"][cell], masters)) for cell in cells]
        yield name, pin, ((x1 + x2) / 2, (y1 + y2) / 2), boxes


def read_wire_lengths(path, nets):
    """Routed wire length of the named nets, in um, from the DEF's segments."""
    wanted = set(nets)
    lengths = {}
    units = None
    with open(path) as handle:
        in_nets = False
        name = None
        total = 0.0
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                name = name if name in wanted else None
                total = 0.0
            if name is not None:
                body = re.sub(r"RECT \([^)]*\)", "", stripped)
                for segment in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
                    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
                    previous = None
                    for px, py in points:
                        if previous is None:
                            if "*" in (px, py):
                                raise ValueError(f"net {name}: a segment starts with '*'")
                            previous = (int(px), int(py))
                            continue
                        point = (previous[0] if px == "*" else int(px), previous[1] if py == "*" else int(py))
                        total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                        previous = point
                if stripped.endswith(";"):
                    lengths[name] = total / units
                    name = None
    return lengths


def read_spef_caps(path, nets):
    """Total capacitance of the named nets, in fF, from a SPEF's D_NET lines."""
    wanted = {name: plain(name) for name in nets}
    by_spef_name = {}
    mapping = {}
    cap_scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*") and not line.startswith("*D_NET") and re.match(r"^\*\d+ ", line):
                index, name = line.split(None, 1)
                mapping[index] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                by_spef_name[mapping.get(key, key.replace("\\", ""))] = float(cap)
    if cap_scale is None:
        raise ValueError(f"{path}: no *C_UNIT line")
    caps = {}
    for name, bare in wanted.items():
        if bare not in by_spef_name:
            raise ValueError(f"{path}: no D_NET for {name}")
        caps[name] = by_spef_name[bare] * cap_scale
    return caps


def percentile(values, share):
    ordered = sorted(values)
    rank = max(1, math.ceil(share * len(ordered)))
    return ordered[rank - 1]


def main():
    parser = argparse.ArgumentParser(description="Measure the net between each port and its cells.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", action="append")
    parser.add_argument("--out", required=True, help="TSV of every signal port")
    parser.add_argument("--summary", help="TSV of the worst and 99th percentile of each group")
    args = parser.parse_args()

    print(f"port_nets: reading {args.def_path}")
    masters = read_lefs(args.lef or lef_paths(None))
    design = read_def(args.def_path)
    rows = []
    for name, pin, (x, y), boxes in port_cells(design, masters):
        if not boxes:
            print(f"port_nets: port {name} has no cell on its net and is left out")
            continue
        distance = max(distance_to_box(x, y, box) for _, box in boxes)
        rows.append({"port": name, "group": port_group(name), "direction": pin["direction"].lower(),
                     "cells": len(boxes), "distance_um": distance, "net": pin["net"]})
    print(f"port_nets: {len(rows)} signal ports")

    lengths = read_wire_lengths(args.def_path, [row["net"] for row in rows])
    print(f"port_nets: reading {args.spef}")
    caps = read_spef_caps(args.spef, [row["net"] for row in rows])
    for row in rows:
        if row["net"] not in lengths:
            raise ValueError(f"net {row['net']} of port {row['port']} has no routing in the DEF")
        row["wire_um"] = lengths[row["net"]]
        row["cap_ff"] = caps[row["net"]]

    with open(args.out, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join([row["port"], row["group"], row["direction"], str(row["cells"]),
                                    f"{row['distance_um']:.3f}", f"{row['wire_um']:.3f}",
                                    f"{row['cap_ff']:.3f}"]) + "\n")
    print(f"port_nets: wrote {args.out}")

    lines = ["group\tports\tworst_wire_um\tp99_wire_um\tworst_cap_ff\tp99_cap_ff\tworst_distance_um\tworst_port"]
    for group, _ in GROUPS:
        members = [row for row in rows if row["group"] == group]
        if not members:
            raise ValueError(f"group {group} has no port")
        worst = max(members, key=lambda row: row["cap_ff"])
        lines.append("\t".join([
            group, str(len(members)),
            f"{max(row['wire_um'] for row in members):.2f}", f"{percentile([row['wire_um'] for row in members], 0.99):.2f}",
            f"{worst['cap_ff']:.2f}", f"{percentile([row['cap_ff'] for row in members], 0.99):.2f}",
            f"{max(row['distance_um'] for row in members):.2f}", worst["port"]]))
    for line in lines:
        print("port_nets: " + line)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"port_nets: wrote {args.summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
