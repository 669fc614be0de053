#!/usr/bin/env python3
# Patch cell table from the patch netlist

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    ports = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.replace(" ", "").split(","):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit("patch_cells: the patch netlist has assign statements, which the table can't carry")

    # Rename internal wires under the prefix; port bits keep their names
    def signal(name):
        name = name.strip()
        if name in ports:
            return name
        if re.fullmatch(r"_\d+_", name):
            return f"{args.prefix}n{name.strip('_')}"
        sys.exit(f"patch_cells: unparsed signal '{name}'")

    rows = []
    for master, instance, body in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = re.findall(r"\.(\w+)\(([^()]*)\)", body)
        connections = [f"{pin}={signal(net)}" for pin, net in pins if net.strip()]
        rows.append(f"{args.prefix}c{instance.strip('_')}\t{master}\t" + " ".join(connections))
    cells = len(re.findall(r"_ASAP7_75t_", text))
    if len(rows) != cells:
        sys.exit(f"patch_cells: read {len(rows)} of {cells} cells")
    with open(args.out, "w") as out:
        out.write("# cell\tmaster\tpins\n")
        out.write("\n".join(rows) + "\n")
    print(f"patch_cells: {len(rows)} cells written to {args.out}")


if __name__ == "__main__":
    main()
