#!/usr/bin/env python3
# Spare cell table and check

import argparse
import re
import sys

from check_floorplan import Netlist, lef_paths, plain, read_chains, read_def, read_lefs

SPARE_NAME = re.compile(r"^(spare_\d+)_(\w+)$")


def read_group(path):
    """Roles and cells of a group, from the spare settings' spare_group_cells list."""
    text = open(path).read()
    match = re.search(r"set spare_group_cells \{(.*?)\n\}", text, re.S)
    if not match:
        raise ValueError(f"{path} has no spare_group_cells list")
    words = match.group(1).split()
    if not words or len(words) % 2:
        raise ValueError(f"{path}: spare_group_cells is not a list of role and cell pairs")
    return dict(zip(words[0::2], words[1::2]))


def read_used(path):
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: unparsed line")
            used[fields[0]] = fields[3]
    return used


def check(design, masters, group, chains, pclk_chain, used=None):
    used = used or {}
    netlist = Netlist(design, masters)
    problems = []
    rows = []
    groups = {}
    for name, component in design["components"].items():
        match = SPARE_NAME.match(plain(name))
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = name
    if not groups:
        return ["no spare cells in the layout"], rows

    place = {}
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            place[flop] = (chain["index"], chain["clock"], position)

    for prefix in sorted(groups):
        members = groups[prefix]
        missing = sorted(set(group) - set(members))
        extra = sorted(set(members) - set(group))
        if missing:
            problems.append(f"{prefix} lacks {', '.join(missing)}")
        if extra:
            problems.append(f"{prefix} has cells outside the group list: {', '.join(extra)}")
        tie = members.get("tie")
        tie_net = netlist.pin_net.get((tie, "L")) if tie else None
        if tie and not tie_net:
            problems.append(f"{prefix}: its tie cell drives no net")
        for role in group:
            name = members.get(role)
            if name is None:
                continue
            component = design["components"][name]
            if component["master"] != group[role]:
                problems.append(f"{name} is {component['master']}, not {group[role]}")
            if component["x"] is None or component.get("status") not in (None, "PLACED", "FIXED"):
                problems.append(f"{name} is not placed")
                continue
            chain = ""
            if role == "tie":
                loads = [load for load in netlist.loads.get(tie_net, []) if load[0] != "PIN"]
                outside = [f"{c}/{p}" for c, p in loads if not SPARE_NAME.match(plain(c))
                           or SPARE_NAME.match(plain(c)).group(1) != prefix]
                if outside:
                    problems.append(f"{prefix}: its tie net reaches {', '.join(outside[:3])}")
            elif group[role].startswith("SDFH"):
                on_tie = netlist.pin_net.get((name, "D")) == tie_net
                if plain(name) in used and on_tie:
                    problems.append(f"{name} is listed as used, and its D is still on the tie net")
                elif plain(name) not in used and not on_tie:
                    problems.append(f"{name}: D is not on the group's tie net")
                clock = netlist.pin_net.get((name, "CLK"))
                if not clock or clock == tie_net or not netlist.driver.get(clock):
                    problems.append(f"{name}: its clock pin has no driven net")
                else:
                    _, root, inversions = netlist.back_through_buffers(clock)
                    if root != ("PIN", "clk") or inversions % 2:
                        problems.append(f"{name}: its clock pin on {clock} does not trace to clk through the tree")
                enable = netlist.pin_net.get((name, "SE"))
                if not enable or not netlist.driver.get(enable):
                    problems.append(f"{name}: its scan enable has no driven net")
                flop = plain(name)
                if flop not in place:
                    problems.append(f"{name} is on no scan chain")
                else:
                    index, clock_name, position = place[flop]
                    if index == pclk_chain or clock_name != "clk":
                        problems.append(f"{name} is on chain {index} ({clock_name}), not on a core chain")
                    chain = f"{index}:{position}"
            else:
                tied = [pin for pin in netlist.inputs(name) if netlist.pin_net.get((name, pin)) == tie_net]
                output_nets = [netlist.pin_net.get((name, pin)) for pin, data in masters[component["master"]]["pins"].items()
                               if data["direction"] == "OUTPUT"]
                if plain(name) in used:
                    if tied or not all(output_nets):
                        problems.append(f"{name} is listed as used, and has a tied input or an open output")
                else:
                    for pin in netlist.inputs(name):
                        if pin not in tied:
                            problems.append(f"{name}: input {pin} is not on the group's tie net")
                    if any(output_nets):
                        problems.append(f"{name}: its output drives a net")
            rows.append((plain(name), component["master"], component["x"], component["y"], prefix, chain,
                         used.get(plain(name), "")))
    for name in sorted(set(used) - {row[0] for row in rows}):
        problems.append(f"{name} is listed as used and is no spare cell of the layout")
    return problems, rows


def main():
    parser = argparse.ArgumentParser(description="Write and check the table of spare cells.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--chains", required=True, help="ordered scan chains")
    parser.add_argument("--spares", default="flow/grades/spares.tcl", help="spare settings with the group list")
    parser.add_argument("--pclk-chain", type=int, default=15)
    parser.add_argument("--lef", action="append", help="LEF views; default: the platform's cells and macros")
    parser.add_argument("--used", help="table of the spare cells that a revision uses")
    parser.add_argument("--out", help="table to write")
    args = parser.parse_args()

    try:
        group = read_group(args.spares)
        masters = read_lefs(args.lef or lef_paths(None))
        design = read_def(args.def_path)
        chains = read_chains(args.chains)
        used = read_used(args.used) if args.used else {}
    except (OSError, ValueError) as error:
        print(f"spare_table: {error}")
        print("spare_table: FAIL")
        return 1

    problems, rows = check(design, masters, group, chains, args.pclk_chain, used)
    groups = len({row[4] for row in rows})
    flops = sum(1 for row in rows if row[1].startswith("SDFH"))
    cells = sum(1 for name, component in design["components"].items()
                if not re.match(r"^(FILLER|TAPCELL|fakeram)", component["master"]))
    print(f"spare_table: {len(rows)} spare cells in {groups} groups, {flops} of them flops, {len(used)} used; "
          f"{100.0 * len(rows) / max(cells, 1):.2f}% of {cells} cells")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f"# Spare cells of {args.def_path}, written by scripts/spare_table.py\n")
            handle.write("# instance\tcell\tx_um\ty_um\tgroup\tchain:position (flops)\tuse\n")
            for row in rows:
                handle.write(f"{row[0]}\t{row[1]}\t{row[2]:.3f}\t{row[3]:.3f}\t{row[4]}\t{row[5]}\t{row[6]}\n")
        print(f"spare_table: wrote {args.out}")
    for problem in problems[:40]:
        print(f"spare_table: {problem}")
    if problems:
        print(f"spare_table: FAIL ({len(problems)} problems)")
        return 1
    print("spare_table: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
