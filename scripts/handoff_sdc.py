#!/usr/bin/env python3
"""Hand-off constraints with plain port budgets."""

import argparse
import csv
import re
import sys

CORNER_NAMES = {"ss": "SS", "tt": "TT", "ff": "FF"}
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+)(?: (-max|-min))? (-?[0-9.]+) (.+)$")
BUDGET = re.compile(r"^\s*set (\w+) \[at_mean_arrival (\w+)\]\s*$")
PERIOD_BLOCK = re.compile(r"^if \{\[info exists ::env\(CLK_PERIOD_PS\)\]\} \{\s*$")
PERIOD_SET = re.compile(r"^\s*set (\w+) (\$::env\(CLK_PERIOD_PS\)|[0-9.]+)\s*$")
SCAN_ENABLE_HIGH = re.compile(r"^(\s*)set_case_analysis 1 \[get_ports scan_en\]\s*$")
SCAN_PATH_SELECTS = ('[get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]',
                     "[get_pins scan_out_gate_*/A]")


def read_arrivals(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} has no clocks")
    arrivals = {}
    for row in rows:
        arrivals[row["clock"]] = (row["reference_pin"], float(row["early_ps"]), float(row["late_ps"]))
    return arrivals


def plain_delays(command, side, budget, early, late):
    """(side, delay) pairs that equal a budget counted from the reference register."""
    # The timer takes the reference register's late arrival for -max delays and its early one
    # for -min, on inputs and outputs alike.
    sides = [side] if side else ["-max", "-min"]
    delays = []
    for each in sides:
        arrival = late if each == "-max" else early
        if command == "set_input_delay":
            delays.append((each, budget + arrival))
        else:
            delays.append((each, budget - arrival))
    return delays


def scan_enable_on_scan_path(indent):
    """Lines that hold scan_en high where it selects the scan path, instead of at its port."""
    return [
        f"{indent}# Hold scan_en at the scan flops' SE pins and at the scan_out gates alone. At its port it would",
        f"{indent}# also set the clock gates' SE pins, which turns the gates' conditional CLK to GCLK arc true, and",
        f"{indent}# OpenSTA then drops the unconditional arc, their only rising one, and clocks no gated register.",
    ] + [f"{indent}set_case_analysis 1 {pins}" for pins in SCAN_PATH_SELECTS]


def convert(lines, arrivals, corner, source, period_ps):
    budgets = {}
    out = []
    skip_block = False
    period_block = None
    for number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        if skip_block:
            if text.strip() == "}":
                skip_block = False
            continue
        # The core period that the build was made for replaces the choice between CLK_PERIOD_PS
        # and the default, so that the hand-off constraints need no environment.
        if period_block is not None:
            match = PERIOD_SET.match(text)
            if match:
                period_block.append(match.group(1))
            elif text not in ("}", "} else {"):
                raise ValueError(f"{source}:{number}: unexpected line in the CLK_PERIOD_PS block: {text}")
            if text == "}":
                if len(period_block) != 2 or len(set(period_block)) != 1:
                    raise ValueError(f"{source}:{number}: the CLK_PERIOD_PS block sets no single variable")
                out.append(f"set {period_block[0]} {period_ps:g}")
                period_block = None
            continue
        if PERIOD_BLOCK.match(text):
            period_block = []
            continue
        if text.startswith("if {[info exists ::clock_tree_built]"):
            out.append("set_propagated_clock [all_clocks]")
            skip_block = True
            continue
        if text.strip() == "source /opt/signoff/sdc.tcl":
            continue
        match = SCAN_ENABLE_HIGH.match(text)
        if match:
            out.extend(scan_enable_on_scan_path(match.group(1)))
            continue
        if re.search(r"set_case_analysis\s+1\b.*\bscan_en\b", text):
            raise ValueError(f"{source}:{number}: scan_en is held high in a form that cannot be moved to the "
                             f"scan path: {text}")
        match = BUDGET.match(text)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                raise ValueError(f"{source}:{number}: no arrival for clock {clock}")
            budgets[variable] = clock
            pin, early, late = arrivals[clock]
            out.append(f"# {clock} reaches {pin} at {early:.3f} ps early and {late:.3f} ps late")
            continue
        match = DELAY.match(text)
        if match:
            indent, command, variable, side, budget, rest = match.groups()
            if variable not in budgets:
                raise ValueError(f"{source}:{number}: ${variable} is no budget clock")
            clock = budgets[variable]
            _, early, late = arrivals[clock]
            for each, delay in plain_delays(command, side, float(budget), early, late):
                out.append(f"{indent}{command} -clock {clock} {each} {delay:.3f} {rest}")
            continue
        if re.search(r"at_mean_arrival|clock_tree_built|\bsource\b|\{\*\}", text):
            raise ValueError(f"{source}:{number}: cannot convert: {text}")
        if any(f"${variable}" in text for variable in budgets):
            raise ValueError(f"{source}:{number}: budget variable used outside a port delay: {text}")
        out.append(text)
    if period_block is not None:
        raise ValueError(f"{source}: the CLK_PERIOD_PS block does not end")
    if not budgets:
        raise ValueError(f"{source}: no budget clock found")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_NAMES))
    parser.add_argument("--period-ps", type=float, required=True,
                        help="the core clock period of the build, which stands for CLK_PERIOD_PS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.sdc) as handle:
            lines = handle.readlines()
        arrivals = read_arrivals(args.arrivals)
        body = convert(lines, arrivals, args.corner, args.sdc, args.period_ps)
    except (OSError, ValueError, KeyError) as error:
        print(f"handoff_sdc: FAIL: {error}")
        return 1

    title = body[0] if body and body[0].startswith("#") else "# Kelvin-ARU"
    header = [
        f"{title}, {CORNER_NAMES[args.corner]} corner",
        f"# Generated by scripts/handoff_sdc.py from {args.sdc} and the routed block's clock arrivals.",
        "# Port budgets are plain delays on the clocks, counted from the block's clock port.",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + body[1:]) + "\n")
    print(f"handoff_sdc: wrote {args.out} ({len(arrivals)} clocks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
