#!/usr/bin/env python3
"""Power that a timing model reads back, against the block's own figures"""

import argparse
import re
import sys
import tomllib


def find(path, pattern):
    with open(path) as handle:
        for line in handle:
            match = re.match(pattern, line.strip())
            if match:
                return match
    sys.exit(f"compare_model_power: {path} holds no line like {pattern}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model-log", required=True, help="the model's timing session")
    parser.add_argument("--totals", required=True, help="the block's power run of this corner")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--leakage-only", action="store_true")
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    args = parser.parse_args()

    model = find(args.model_log, r"^time_model: power of \S+ internal ([\d.]+) leakage ([\d.]+) mW$")
    block = find(args.totals, r"^power_groups: corner (\w+) internal ([\d.]+) switching ([\d.]+) leakage ([\d.]+) mW$")
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle)["power"]["macro_mw"]
    fixed = 0.0
    with open(args.totals) as handle:
        for line in handle:
            match = re.match(r"^power_groups: macro (\S+) (\d+)$", line.strip())
            if match:
                fixed += macro_mw[match.group(1)] * int(match.group(2))
    dynamic = 0.0 if args.leakage_only else float(block.group(2)) + float(block.group(3)) + fixed
    pairs = [("dynamic", float(model.group(1)), dynamic), ("leakage", float(model.group(2)), float(block.group(4)))]
    failed = 0
    for name, read, expected in pairs:
        off = abs(read - expected) / expected * 100 if expected else abs(read)
        verdict = "ok" if off <= args.tolerance_pct else "FAIL"
        failed += verdict != "ok"
        print(f"compare_model_power: {block.group(1)} {name}: model {read:.3f} mW, block {expected:.3f} mW, "
              f"{off:.2f}% {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
