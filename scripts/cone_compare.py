#!/usr/bin/env python3
"""Register cone comparison"""

import argparse
import collections
import glob
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
ADDER = re.compile(r"^(FA|HA)")


def read_directions(patterns):
    directions = collections.defaultdict(dict)
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith(".gz") else open
            cell = None
            pin = None
            with opener(path, "rt") as handle:
                for line in handle:
                    found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if found:
                        cell = found.group(1)
                        continue
                    found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if found:
                        pin = found.group(1)
                        continue
                    found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                    if found and cell and pin:
                        directions[cell][pin] = found.group(1)
    return directions


def read_netlist(path, directions):
    text = open(path).read()
    driver = {}
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell not in directions:
            sys.exit(f"{path}: cell {cell} of {name} is in no Liberty file")
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body) if net}
        cells[name.strip()] = (cell, pins)
        for pin, net in pins.items():
            if directions[cell].get(pin) == "output":
                driver[net] = (name.strip(), pin)
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        driver[left] = ("assign", right)
    return cells, driver


def register_name(instance):
    return re.sub(r"\$.*$", "", instance.lstrip("\\"))


def cone_supports(cells, driver, directions, register):
    """Map every gate in the register's input cone to the registers and ports that it reads."""
    start = next((name for name in cells if register_name(name) == register), None)
    if start is None:
        return None
    supports = {}

    def of_net(net):
        entry = driver.get(net)
        if entry is None:
            return frozenset() if net.startswith("1'b") else frozenset(["port " + net])
        name, pin = entry
        if name == "assign":
            return of_net(pin)
        if FLOP.match(cells[name][0]):
            return frozenset([register_name(name)])
        return of_gate(name)

    def of_gate(name):
        if name in supports:
            return supports[name]
        supports[name] = frozenset()
        cell, pins = cells[name]
        found = frozenset()
        for pin, net in pins.items():
            if directions[cell].get(pin) == "input":
                found |= of_net(net)
        supports[name] = found
        return found

    of_net(cells[start][1]["D"])
    return supports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty file patterns")
    parser.add_argument("--netlist", action="append", required=True, help="LABEL=PATH; the first is the reference")
    parser.add_argument("--register", action="append", required=True)
    options = parser.parse_args()

    # read the pin directions and the netlists
    directions = read_directions(options.liberty)
    if not directions:
        sys.exit("no Liberty cells read")
    designs = {}
    for item in options.netlist:
        label, path = item.split("=", 1)
        print(f"reading {label}: {path}", flush=True)
        designs[label] = read_netlist(path, directions)

    # compare the adder cells of each cone by the registers that they read
    labels = list(designs)
    reference = labels[0]
    print("\nregister | " + " | ".join(f"{label} gates, adders, adders as {reference}" for label in labels))
    for register in options.register:
        row = []
        base = None
        for label in labels:
            cells, driver = designs[label]
            supports = cone_supports(cells, driver, directions, register)
            if supports is None:
                sys.exit(f"{register} not found in {label}")
            adders = collections.Counter(
                support for name, support in supports.items() if ADDER.match(cells[name][0]))
            if base is None:
                base = adders
            shared = sum((adders & base).values())
            row.append(f"{len(supports)}, {sum(adders.values())}, {shared}")
        print(f"{register} | " + " | ".join(row))


if __name__ == "__main__":
    main()
