#!/usr/bin/env python3
"""Leakage and workload power of the block, written into its timing model"""

import argparse
import os
import re
import sys
import tomllib


def read_totals(path, corner):
    pattern = re.compile(r"^power_groups: corner (\w+) internal ([\d.]+) switching ([\d.]+) leakage ([\d.]+) mW$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                if match.group(1) != corner.upper():
                    sys.exit(f"model_power: {path} is for corner {match.group(1)}, not {corner.upper()}")
                return tuple(float(value) for value in match.groups()[1:])
    sys.exit(f"model_power: {path} holds no totals line")


def read_macros(path):
    pattern = re.compile(r"^power_groups: macro (\S+) (\d+)$")
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                counts[match.group(1)] = int(match.group(2))
    if not counts:
        sys.exit(f"model_power: {path} lists no macro")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="the timing model, rewritten in place")
    parser.add_argument("--totals", required=True, help="the power run's log of this corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limits", required=True, help="the locked limits, for the SRAMs' fixed figures")
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--clock-mhz", type=float, default=1000.0)
    parser.add_argument("--leakage-only", action="store_true", help="a test mode's view, with no workload")
    args = parser.parse_args()

    internal, switching, leakage = read_totals(args.totals, args.corner)
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle)["power"]["macro_mw"]
    fixed_mw = sum(macro_mw[name] * count for name, count in read_macros(args.totals).items())
    with open(args.model) as handle:
        text = handle.read()
    if "cell_leakage_power" in text or "internal_power" in text:
        sys.exit(f"model_power: {args.model} already holds power")
    units = re.search(r"leakage_power_unit\s*:\s*1pW;", text)
    load = re.search(r"capacitive_load_unit\s*\(1,fF\);", text)
    volts = re.search(r"voltage_unit\s*:\s*\"1V\";", text)
    if not (units and load and volts):
        sys.exit(f"model_power: {args.model} does not state its units in pW, fF and V")

    # Add the leakage to the cell
    cell = re.search(r'^(  cell \("kelvin_aru"\) \{\n)', text, re.M)
    if not cell:
        sys.exit(f"model_power: {args.model} holds no cell kelvin_aru")
    leakage_pw = leakage * 1e9
    text = text[:cell.end()] + f"    cell_leakage_power : {leakage_pw:.1f};\n" + text[cell.end():]

    # Put the workload's dynamic energy on the clock pin, half on each edge, in fJ
    dynamic_mw = internal + switching + fixed_mw
    energy_fj = dynamic_mw * 1e-3 / (args.clock_mhz * 1e6) * 1e15 / 2
    if not args.leakage_only:
        pin = re.search(r'^    pin\("%s"\) \{\n      direction : input;\n      clock : true;\n' % re.escape(args.clock_pin),
                        text, re.M)
        if not pin:
            sys.exit(f"model_power: {args.model} holds no clock pin {args.clock_pin}")
        group = ("      internal_power() {\n"
                 f"        rise_power(scalar) {{\n          values(\"{energy_fj:.1f}\");\n        }}\n"
                 f"        fall_power(scalar) {{\n          values(\"{energy_fj:.1f}\");\n        }}\n"
                 "      }\n")
        text = text[:pin.end()] + group + text[pin.end():]
    with open(args.model + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.model + ".new", args.model)
    what = "leakage" if args.leakage_only else f"leakage and {2 * energy_fj:.0f} fJ a cycle on {args.clock_pin}"
    print(f"model_power: {args.model}: {what}; leakage {leakage:.3f} mW, dynamic {dynamic_mw:.3f} mW at {args.corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
