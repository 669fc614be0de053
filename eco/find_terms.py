#!/usr/bin/env python3
# Halt cause nets of the routed netlist

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
STATUS_ADDRESS = 0x018
SEQUENTIAL = ("SDF", "DFF", "ICG", "TIE", "fakeram")


def base_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function:
                    pins[pin.group(1)] = function.group(1)
            if pins:
                functions[base_name(cell.group(1))] = pins
    return functions


def read_def(path, functions):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    placed = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M))
    masters = {instance: base_name(master) for instance, master in placed.items()}
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    instances = defaultdict(dict)
    drivers = {}
    loads = defaultdict(list)
    for entry in re.split(r"\n\s*-\s+", nets)[1:]:
        name = entry.split()[0]
        head = entry.split("+")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance == "PIN":
                continue
            master = masters[instance]
            instances[instance][pin] = name
            output = pin in functions.get(master, {}) or pin in ("QN", "Q") or (
                master.startswith("fakeram") and pin.startswith("rd_out"))
            if output:
                drivers[name] = (instance, pin)
            else:
                loads[name].append((instance, pin))
    return masters, instances, drivers, loads


class Netlist:
    def __init__(self, functions, masters, instances, drivers, loads):
        self.functions = functions
        self.masters = masters
        self.instances = instances
        self.drivers = drivers
        self.loads = loads
        self.values = {}

    def register(self, name):
        matches = [inst for inst in self.instances if inst.split("$")[0].replace("\\", "") == name]
        if len(matches) != 1:
            sys.exit(f"find_terms: register {name} matches {len(matches)} cells")
        return matches[0]

    def output(self, name, pin="QN"):
        return self.instances[self.register(name)][pin]

    def evaluate(self, net):
        if net in self.values:
            return self.values[net]
        self.values[net] = None
        driver = self.drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        master = self.masters[instance]
        function = self.functions.get(master, {}).get(pin)
        if function is None or master.startswith(SEQUENTIAL):
            return None
        inputs = {}
        for input_pin, input_net in self.instances[instance].items():
            if input_pin in self.functions[master]:
                continue
            value = self.evaluate(input_net)
            if value is None:
                return None
            inputs[input_pin] = value
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Z]\w*)\b", lambda match: f"inputs['{match.group(1)}']", expression)
        value = eval(expression) & MASK
        self.values[net] = value
        return value

    def randomize_leaves(self, net, generator):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None or self.masters[driver[0]].startswith(SEQUENTIAL):
                if self.values.get(current) is None:
                    self.values[current] = generator.getrandbits(WIDTH)
                continue
            master = self.masters[driver[0]]
            stack.extend(n for p, n in self.instances[driver[0]].items() if p not in self.functions[master])

    def leaves(self, net):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None or self.masters[driver[0]].startswith(SEQUENTIAL):
                found.add(driver[0] if driver else current)
                continue
            master = self.masters[driver[0]]
            stack.extend(n for p, n in self.instances[driver[0]].items() if p not in self.functions[master])
        return found


def select(condition, when_zero, when_one):
    return (condition & when_one) | (~condition & when_zero & MASK)


def equal(first, second):
    return MASK ^ ((first[0] ^ second[0]) | (first[1] ^ second[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    netlist = Netlist(functions, *read_def(args.def_file, functions))
    print(f"find_terms: {len(netlist.masters)} cells, {len(netlist.drivers)} driven nets")
    generator = random.Random(args.seed)
    state = {}

    # Give each register a random value, its QN the complement
    def register(name):
        if name not in state:
            state[name] = generator.getrandbits(WIDTH)
            netlist.values[netlist.output(name)] = MASK ^ state[name]
        return state[name]

    # Reference terms of the verdict unit, from its registers
    result_valid = register("checksum_checker.result_valid")
    slot = register("checksum_checker.result_slot")
    flag = register("checksum_checker.result_flag")
    unchecked = register("checksum_checker.result_unchecked")
    parity_hit = [register(f"verdict.parity_hit[{s}]") for s in (0, 1)]
    parity_done = [register(f"verdict.parity_done[{s}]") for s in (0, 1)]
    pass_good = [register(f"verdict.pass_good[{s}]") for s in (0, 1)]
    parity_valid = register("out_buffer.parity_error")
    parity_slot = register("out_buffer.left_slot")
    parity_pass = [register(f"out_buffer.left_pass[{b}]") for b in (0, 1)]
    replays = [[register(f"sequencer.replays[{2 * s + b}]") for b in (0, 1)] for s in (0, 1)]
    limit = [[register(f"sequencer.limit[{2 * s + b}]") for b in (0, 1)] for s in (0, 1)]
    halted = register("sequencer.halted")
    restart = register("regfile.restart_pulse")
    stage = register("core_reset_sync.stage[2]")
    for port in ("rst_n", "test_mode"):
        netlist.values[port] = generator.getrandbits(WIDTH)
    core_reset = select(netlist.values["test_mode"], stage, MASK ^ netlist.values["rst_n"])

    def pick(condition, pair):
        return [select(condition, pair[0][b], pair[1][b]) for b in (0, 1)]

    parity_match = parity_valid & equal(parity_pass, pick(parity_slot, replays))
    parity_on_result = parity_match & result_valid & (MASK ^ (parity_slot ^ slot))
    result_flagged = (flag & (MASK ^ unchecked)) | select(slot, parity_hit[0], parity_hit[1]) | parity_on_result
    result_at_limit = equal(pick(slot, replays), pick(slot, limit))
    parity_event = parity_match & (MASK ^ parity_on_result) & select(parity_slot, pass_good[0], pass_good[1]) \
        & (MASK ^ select(parity_slot, parity_done[0], parity_done[1]))
    parity_at_limit = equal(pick(parity_slot, replays), pick(parity_slot, limit))
    halt_request = (result_valid & result_flagged & result_at_limit) | (parity_event & parity_at_limit)
    wanted = {
        "result_flagged": result_flagged,
        "result_at_limit": result_at_limit,
        "parity_event": parity_event,
        "parity_at_limit": parity_at_limit,
        "core_reset_n": MASK ^ core_reset,
    }

    # Address decode of STATUS, with addresses drawn near it so that the decode is exercised
    address = []
    for bit in range(12):
        wanted_bit = (STATUS_ADDRESS >> bit) & 1
        value = 0
        for position in range(WIDTH):
            value |= (wanted_bit if generator.random() < 0.8 else generator.getrandbits(1)) << position
        state[f"apb_bridge.acc_addr[{bit}]"] = value
        netlist.values[netlist.output(f"apb_bridge.acc_addr[{bit}]")] = MASK ^ value
        address.append(value)
    status_select = MASK
    for bit in range(12):
        status_select &= address[bit] if (STATUS_ADDRESS >> bit) & 1 else MASK ^ address[bit]
    wanted["status_select_n"] = MASK ^ status_select

    # Find the nets by their function over the random states
    by_value = defaultdict(list)
    for role, value in wanted.items():
        by_value[value].append(role)
    found = defaultdict(list)
    for net in list(netlist.drivers):
        value = netlist.evaluate(net)
        if value is not None:
            for role in by_value.get(value, []):
                found[role].append(net)
    rows = []
    for role in wanted:
        if not found[role]:
            sys.exit(f"find_terms: no net computes {role}")
        for net in sorted(found[role]):
            rows.append((role, net, f"{len(netlist.loads[net])} loads"))

    # Register outputs that the patch reads
    for role, name in (("result_valid_n", "checksum_checker.result_valid"), ("halted_n", "sequencer.halted"),
                       ("restart_n", "regfile.restart_pulse")):
        rows.append((role, netlist.output(name), f"QN of {netlist.register(name)}"))

    # Check halted's next state against the terms
    halted_next_net = netlist.instances[netlist.register("sequencer.halted")]["D"]
    expected = (MASK ^ restart) & (MASK ^ core_reset) & (halted | halt_request)
    if netlist.evaluate(halted_next_net) != expected:
        sys.exit("find_terms: halted's next state is not ~restart & ~core_reset & (halted | halt_request)")
    print("find_terms: halted's next state matches its reference")

    # Read value of bits 5 and 6 ahead of the read data register's load selection
    control = {"apb_bridge.acc_valid": MASK, "apb_bridge.acc_write": 0, "regfile.signature_wait": 0}
    for name, value in control.items():
        netlist.values[netlist.output(name)] = MASK ^ value
    netlist.values[netlist.output("sig_store.rd_done")] = MASK ^ generator.getrandbits(WIDTH)
    netlist.values["rst_n"] = MASK
    netlist.values["test_mode"] = MASK

    # Draw word addresses over the register map, so that every register's bits reach the read value
    for bit in range(12):
        value = generator.getrandbits(WIDTH) if 2 <= bit <= 6 else 0
        netlist.values[netlist.output(f"apb_bridge.acc_addr[{bit}]")] = MASK ^ value
    netlist.values = {net: value for net, value in netlist.values.items()
                      if net not in netlist.drivers or netlist.masters[netlist.drivers[net][0]].startswith(SEQUENTIAL)}
    for bit in (5, 6):
        register_name = netlist.register(f"regfile.acc_rdata[{bit}]")
        data_net = netlist.instances[register_name]["D"]
        cell, _ = netlist.drivers[data_net]
        master = netlist.masters[cell]
        netlist.values[netlist.instances[register_name]["QN"]] = generator.getrandbits(WIDTH)
        netlist.randomize_leaves(data_net, generator)
        data_value = netlist.evaluate(data_net)
        if data_value is None:
            sys.exit(f"find_terms: bit {bit}: the next state of {register_name} depends on unset registers")
        choices = []
        for pin, net in netlist.instances[cell].items():
            if pin in functions[master]:
                continue
            leaves = " ".join(sorted(netlist.leaves(net)))
            if any(word in leaves for word in ("acc_valid", "acc_write", "signature_wait", "rd_done", "core_reset_sync")):
                continue
            if netlist.evaluate(net) == data_value:
                choices.append((pin, net))
        if len(choices) != 1:
            sys.exit(f"find_terms: bit {bit}: {len(choices)} inputs of {cell} carry the read value alone")
        pin, net = choices[0]
        rows.append((f"read_value_{bit}", net, f"into {cell} pin {pin}, ahead of the load selection of {register_name}"))
        rows.append((f"read_select_{bit}", f"{cell}/{pin}", f"{master} input that takes the read value"))

    with open(args.out, "w") as handle:
        handle.write(f"# Written by eco/find_terms.py from {args.def_file}\n")
        handle.write("# role\tnet or pin\tnote\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
            print("find_terms: " + "  ".join(row))
    print(f"find_terms: wrote {args.out}")


if __name__ == "__main__":
    main()
