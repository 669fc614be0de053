#!/usr/bin/env python3
"""Hold buffer count by the paths they delay"""

import argparse
import re
import sys
from collections import Counter, defaultdict

HOLD_MASTER = re.compile(r"^HB\dxp67_")
SCAN_PINS = {"SI"}


def read_def(path):
    masters = {}
    nets = {}
    section = None
    text = []
    with open(path) as stream:
        for line in stream:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word == "COMPONENTS":
                section = "components"
                continue
            if word == "NETS":
                section = "nets"
                continue
            if word == "END":
                if section == "nets" and text:
                    raise ValueError(f"{path}: net statement without ';' before END")
                section = None
                continue
            if section is None:
                continue
            text.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            statement = " ".join(text)
            text = []
            if section == "components":
                match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
                if not match:
                    raise ValueError(f"{path}: unparsed component: {statement[:80]}")
                masters[match.group(1)] = match.group(2)
            else:
                match = re.match(r"-\s+(\S+)", statement)
                if not match:
                    raise ValueError(f"{path}: unparsed net: {statement[:80]}")
                head = statement.split("+", 1)[0]
                nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if not masters or not nets:
        raise ValueError(f"{path}: no COMPONENTS or NETS section")
    return masters, nets


def classify(masters, nets):
    loads = defaultdict(list)
    for pins in nets.values():
        drivers = [(inst, pin) for inst, pin in pins if inst != "PIN" and pin in ("Y", "QN", "Q", "GCLK")]
        sinks = [(inst, pin) for inst, pin in pins if (inst, pin) not in drivers]
        for driver, _ in drivers:
            loads[driver].extend(sinks)

    # Follow each hold buffer's output through further hold buffers to the pins it delays
    memo = {}

    def reach(inst, depth=0):
        if inst in memo:
            return memo[inst]
        if depth > 64:
            raise ValueError(f"hold buffer chain through {inst} is too deep")
        kinds = set()
        for sink, pin in loads.get(inst, []):
            if sink == "PIN":
                kinds.add("port")
            elif HOLD_MASTER.match(masters.get(sink, "")):
                kinds |= reach(sink, depth + 1)
            elif pin in SCAN_PINS:
                kinds.add("scan")
            else:
                kinds.add("functional")
        memo[inst] = kinds or {"unloaded"}
        return memo[inst]

    counts = Counter()
    for inst, master in masters.items():
        if HOLD_MASTER.match(master):
            kinds = reach(inst)
            counts["+".join(sorted(kinds))] += 1
    return counts


def scan_causes(masters, nets):
    """Hold buffers on scan inputs, by what launches the shift path that they delay."""
    driver_of = {}
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst != "PIN" and pin in ("Y", "QN", "Q", "GCLK"):
                driver_of[net] = (inst, pin)
            elif inst == "PIN" and net not in driver_of:
                driver_of.setdefault(net, ("PIN", pin))
    causes = Counter()
    for (inst, pin), net in pin_net.items():
        if pin != "SI" or inst == "PIN":
            continue
        buffers = 0
        source = None
        for _ in range(64):
            driver = driver_of.get(net)
            if driver is None:
                break
            name, _pin = driver
            master = masters.get(name, "")
            if name != "PIN" and (HOLD_MASTER.match(master) or master.startswith("BUF")):
                buffers += bool(HOLD_MASTER.match(master))
                net = pin_net.get((name, "A"))
                continue
            source = driver
            break
        if not buffers:
            continue
        if source is None or source[0] == "PIN":
            cause = "chain head, from scan_in"
        elif pin_net.get((source[0], "CLK")) == pin_net.get((inst, "CLK")):
            cause = "same clock leaf"
        else:
            cause = "clock leaf change"
        causes[cause] += buffers
    return causes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    print(f"hold_buffers: reading {args.def_file}", file=sys.stderr)
    try:
        masters, nets = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"hold_buffers: {error}", file=sys.stderr)
        return 1
    counts = classify(masters, nets)
    total = sum(counts.values())
    print(f"hold_buffers total {total}")
    for kind, count in sorted(counts.items()):
        print(f"hold_buffers {kind} {count}")
    for cause, count in sorted(scan_causes(masters, nets).items()):
        print(f"hold_buffers scan input, {cause}: {count}")
    if "unloaded" in counts:
        print("hold_buffers: some hold buffers drive nothing", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
