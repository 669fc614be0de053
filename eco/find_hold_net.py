#!/usr/bin/env python3
# Admission term of the routed netlist

import argparse
import random
import sys

from find_terms import MASK, WIDTH, Netlist, read_def, read_functions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    netlist = Netlist(functions, *read_def(args.def_file, functions))
    print(f"find_hold_net: {len(netlist.masters)} cells, {len(netlist.drivers)} driven nets")
    generator = random.Random(args.seed)

    # Give the admission registers random values, each QN the complement
    state = {}
    for name in ("sequencer.midchunk", "sequencer.replay_queue_count[0]", "sequencer.replay_queue_count[1]"):
        state[name] = generator.getrandbits(WIDTH)
        netlist.values[netlist.output(name)] = MASK ^ state[name]

    # The term midchunk | replay_queue_count == 0, which admits a normal beat while a replay waits
    idle_queue = MASK ^ (state["sequencer.replay_queue_count[0]"] | state["sequencer.replay_queue_count[1]"])
    wanted = state["sequencer.midchunk"] | idle_queue
    found = [net for net in list(netlist.drivers) if netlist.evaluate(net) == wanted]
    if len(found) != 1:
        sys.exit(f"find_hold_net: {len(found)} nets compute midchunk | replay_queue_count == 0: {found}")
    net = found[0]
    loads = netlist.loads[net]
    print(f"find_hold_net: {net} with {len(loads)} loads: "
          + ", ".join(f"{instance}/{pin}" for instance, pin in loads))
    with open(args.out, "w") as out:
        out.write("# role\tnet\tloads\n")
        out.write(f"admit_or_idle\t{net}\t{len(loads)}\n")


if __name__ == "__main__":
    main()
