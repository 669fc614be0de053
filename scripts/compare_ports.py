#!/usr/bin/env python3
# Port slacks of the timing model against the flat block

import argparse
import math
import sys
from pathlib import Path

HEADER = ["port", "setup_ps", "hold_ps"]
GROUPS = (("upstream", ("up_",)), ("downstream", ("dn_",)), ("dma", ("dma_",)), ("events", ("evt_",)),
          ("apb", ("apb_",)), ("scan", ("scan_",)), ("rest", ("",)))
MODE_GROUPS = {"func": ("upstream", "downstream", "dma", "events", "apb", "rest"),
               "shift": ("upstream", "downstream", "dma", "events", "apb", "scan", "rest")}
# The slack of a clock port on the flat block is that of every path its clock launches inside,
# which the model does not hold, so neither side's clock ports are compared.
CLOCK_PORTS = ("clk", "pclk")
# The resets are bounded by set_max_delay -ignore_clock_latency in the block. The model's arcs
# already subtract the block's clock latency, so that bound cannot be read through them, and the
# block's sign-off judges it.
UNCOMPARED_PORTS = ("rst_n", "presetn")
# In scan shift every chain must be timed at both ends, in the model and in the block alike.
CHAIN_PORTS = ("scan_in[", "scan_out[")

# The model's ports are driven through their lumped pin capacitance, where the flat block's
# drivers see the routed net, and its tables are interpolated in slew. On the parasitics that the
# model was written from, these moved the worst slack of most groups by up to 2.5 ps at SS, so
# twice that is allowed.
TOLERANCE_PS = 5.0
# A group whose model hold slack exceeds the block's by more than this would hide a hold miss.
HOLD_OPTIMISM_PS = 1.0
# Slacks are in ps and the longest period is 10 ns, so a larger figure is a unit error.
LARGEST_PS = 1.0e5


class PortError(Exception):
    pass


def read_ports(path):
    """Setup and hold slack by port, None where the port has no path of that kind."""
    path = Path(path)
    if not path.is_file():
        raise PortError(f"{path}: no such file")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise PortError(f"{path}:1: header is not {' '.join(HEADER)}")
    ports = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0]:
            raise PortError(f"{path}:{number}: unparsed line: {line[:80]}")
        values = []
        for field in fields[1:]:
            if field == "-":
                values.append(None)
                continue
            try:
                value = float(field)
            except ValueError:
                raise PortError(f"{path}:{number}: unparsed slack '{field}'") from None
            if not math.isfinite(value) or abs(value) > LARGEST_PS:
                raise PortError(f"{path}:{number}: slack {field} ps is out of range")
            values.append(value)
        if fields[0] in ports:
            raise PortError(f"{path}:{number}: port {fields[0]} is listed twice")
        ports[fields[0]] = tuple(values)
    if not ports:
        raise PortError(f"{path} lists no ports")
    return ports


def group_of(port, names):
    for name, prefixes in GROUPS:
        if name in names and any(port.startswith(prefix) for prefix in prefixes):
            return name
    return "rest"


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def text(value, sign=False):
    if value is None:
        return "-"
    return f"{value:+.1f}" if sign else f"{value:.1f}"


def compare(model, block, mode, tolerance, hold_optimism):
    """Rows of the group table and the problems found."""
    problems = []
    names = MODE_GROUPS[mode]
    only_model = sorted(set(model) - set(block) - set(CLOCK_PORTS))
    only_block = sorted(set(block) - set(model) - set(CLOCK_PORTS))
    if only_model or only_block:
        problems.append(f"port lists differ: {len(only_model)} only in the model ({' '.join(only_model[:3])}), "
                        f"{len(only_block)} only in the block ({' '.join(only_block[:3])})")

    members = {name: [] for name in names}
    for port in sorted(set(model) & set(block)):
        if port not in CLOCK_PORTS and port not in UNCOMPARED_PORTS:
            members[group_of(port, names)].append(port)
    print(f"compare_ports: not compared: {', '.join(UNCOMPARED_PORTS)}, bounded by a maximum delay "
          f"that ignores the clock latency")

    rows = []
    for name in names:
        ports = members[name]
        if not ports:
            problems.append(f"{name}: no ports")
            rows.append((name, 0, None, None, None, None, None, None, "FAIL"))
            continue
        failed = False

        # Find chain ends that either side leaves untimed
        if mode == "shift" and name == "scan":
            chain = [port for port in ports if port.startswith(CHAIN_PORTS)]
            untimed = [port for port in chain if None in model[port] + block[port]]
            if not chain:
                problems.append("scan: no scan_in or scan_out ports")
                failed = True
            elif untimed:
                problems.append(f"scan: {len(untimed)} of {len(chain)} chain ports lack a setup or hold path in the "
                                f"model or the block, such as {', '.join(untimed[:3])}")
                failed = True

        # Find paths that only one side has
        for index, kind in ((0, "setup"), (1, "hold")):
            lost = [port for port in ports if block[port][index] is not None and model[port][index] is None]
            extra = [port for port in ports if model[port][index] is not None and block[port][index] is None]
            if lost:
                problems.append(f"{name}: the model has no {kind} path at {len(lost)} ports that the block times, "
                                f"such as {', '.join(lost[:3])}")
                failed = True
            if extra:
                problems.append(f"{name}: the model has a {kind} path at {len(extra)} ports that the block does not "
                                f"time, such as {', '.join(extra[:3])}")
                failed = True

        # Compare the worst slack of each kind over the ports that both sides time
        both = {index: [port for port in ports if None not in (model[port][index], block[port][index])]
                for index in (0, 1)}
        model_setup = worst(model[port][0] for port in both[0])
        block_setup = worst(block[port][0] for port in both[0])
        model_hold = worst(model[port][1] for port in both[1])
        block_hold = worst(block[port][1] for port in both[1])
        setup_difference = None if None in (model_setup, block_setup) else model_setup - block_setup
        hold_difference = None if None in (model_hold, block_hold) else model_hold - block_hold
        if hold_difference is not None and hold_difference > hold_optimism:
            problems.append(f"{name}: model hold slack {model_hold:.1f} ps is {hold_difference:.1f} ps more "
                            f"optimistic than the block's {block_hold:.1f} ps")
            failed = True
        for kind, difference in (("setup", setup_difference), ("hold", hold_difference)):
            if difference is not None and abs(difference) > tolerance:
                problems.append(f"{name}: {kind} differs by {difference:+.1f} ps, beyond {tolerance:g} ps")
                failed = True
        rows.append((name, len(ports), model_setup, block_setup, setup_difference, model_hold, block_hold,
                     hold_difference, "FAIL" if failed else "PASS"))

        # Show the port that differs most, which the group's worst slack can hide
        for index, kind in ((0, "setup"), (1, "hold")):
            spread = [(model[port][index] - block[port][index], port) for port in ports
                      if None not in (model[port][index], block[port][index])]
            if spread:
                difference, port = max(spread, key=lambda entry: abs(entry[0]))
                print(f"compare_ports: {name} {kind}: largest port difference {difference:+.1f} ps at {port}")
    return rows, problems


def table(rows):
    head = ("group", "ports", "model_setup_ps", "block_setup_ps", "setup_diff_ps", "model_hold_ps",
            "block_hold_ps", "hold_diff_ps", "verdict")
    lines = ["\t".join(head)]
    for name, count, model_setup, block_setup, setup_difference, model_hold, block_hold, hold_difference, \
            verdict in rows:
        lines.append("\t".join((name, str(count), text(model_setup), text(block_setup),
                                text(setup_difference, True), text(model_hold), text(block_hold),
                                text(hold_difference, True), verdict)))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Compare the model's port slacks with the flat block's.")
    parser.add_argument("--model", required=True, help="port slacks of the model at the top level")
    parser.add_argument("--block", required=True, help="port slacks of the flat block")
    parser.add_argument("--mode", required=True, choices=sorted(MODE_GROUPS))
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    parser.add_argument("--hold-optimism-ps", type=float, default=HOLD_OPTIMISM_PS)
    parser.add_argument("--out", help="group table to write, tab-separated")
    args = parser.parse_args()

    print(f"compare_ports: model {args.model}")
    print(f"compare_ports: block {args.block}")
    try:
        model = read_ports(args.model)
        block = read_ports(args.block)
    except PortError as error:
        print(f"compare_ports: {error}")
        print("compare_ports: FAIL")
        return 1
    print(f"compare_ports: {len(model)} model ports, {len(block)} block ports, mode {args.mode}, "
          f"tolerance {args.tolerance_ps:g} ps, hold optimism {args.hold_optimism_ps:g} ps")

    rows, problems = compare(model, block, args.mode, args.tolerance_ps, args.hold_optimism_ps)
    result = table(rows)
    sys.stdout.write(result)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(result)
        print(f"compare_ports: wrote {args.out}")
    for problem in problems:
        print(f"compare_ports: {problem}")
    if problems:
        print("compare_ports: FAIL")
        return 1
    print("compare_ports: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
