#!/usr/bin/env python3
# Four-state run of a netlist after reset

import argparse
import os
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tests", "xprop", "xprop_tb.sv")
GATE_MODELS = os.path.join(ROOT, "scripts", "gate_models.py")


def fail(reason):
    print(f"xprop: {reason}")
    print("xprop: FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Run the netlist from unknown state through reset and check its control outputs.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True, help="folder for the cell models and the log")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    # The simulator command comes from the make include of the tools
    command = shlex.split(os.environ.get("SIM_XPROP", ""))
    if not command:
        return fail("SIM_XPROP is not set; run through make xprop")
    if not os.path.isfile(args.netlist):
        return fail(f"no netlist {args.netlist}")
    os.makedirs(args.build, exist_ok=True)

    # Map the netlist's cells onto the kit's models
    cells = os.path.join(args.build, "cells.v")
    models = os.path.join(args.build, "models.list")
    step = subprocess.run([sys.executable, GATE_MODELS, "--netlist", args.netlist, "--out", cells, "--files", models,
                           "--own", *sorted(os.path.join(ROOT, "rtl", "models", name)
                                            for name in os.listdir(os.path.join(ROOT, "rtl", "models")))])
    if step.returncode != 0:
        return fail("the cell models could not be written")
    with open(models) as handle:
        files = [line.strip() for line in handle if line.strip()]

    # Simulate
    log = os.path.join(args.build, "xprop.log")
    print(f"xprop: simulating {args.netlist}, log in {log}")
    try:
        with open(log, "w") as handle:
            run = subprocess.run(command + files + [os.path.abspath(args.netlist), BENCH], stdout=handle,
                                 stderr=subprocess.STDOUT, timeout=args.timeout, cwd=args.build)
    except subprocess.TimeoutExpired:
        return fail(f"the simulation ran past {args.timeout} s")
    except OSError as error:
        return fail(f"the simulator did not start: {error}")
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    for line in lines:
        if line.startswith("xprop:"):
            print(line)

    # Judge by the exit code and the bench's last word
    verdicts = [line for line in lines if line in ("XPROP PASS", "XPROP FAIL")]
    if run.returncode != 0:
        return fail(f"the simulator exited with {run.returncode}; see {log}")
    if verdicts != ["XPROP PASS"]:
        return fail(f"the bench did not pass; see {log}")
    print("xprop: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
