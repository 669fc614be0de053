#!/usr/bin/env python3
# Peak memory of each sign-off run

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Peak memory of each sign-off run.")
    parser.add_argument("--runs", required=True, help="log of the labelled runs")
    parser.add_argument("--samples", required=True, help="epoch second and used MB, one sample a line")
    args = parser.parse_args()

    starts, ends, largest = {}, {}, {}
    with open(args.runs) as handle:
        for line in handle:
            match = re.match(r"^(\S+) (start|end) (\d+)$", line.strip())
            if match:
                (starts if match.group(2) == "start" else ends)[match.group(1)] = int(match.group(3))
                continue
            match = re.match(r"^(\S+): largest process peak (\d+) KB, ([\d.]+) s, exit (\d+)$", line.strip())
            if match:
                largest[match.group(1)] = (int(match.group(2)), float(match.group(3)), int(match.group(4)))
    samples = []
    with open(args.samples) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0].isdigit() and words[1].isdigit():
                samples.append((int(words[0]), int(words[1])))
    if not starts or not samples:
        print("memory_peaks: no labelled runs or no samples")
        return 1
    status = 0
    for label in sorted(starts, key=starts.get):
        if label not in ends or label not in largest:
            print(f"memory_peaks: {label}: no end or no time record")
            status = 1
            continue
        inside = [used for when, used in samples if starts[label] <= when <= ends[label]]
        peak = f"{max(inside) / 1024:.1f} GB" if inside else "no sample"
        size, seconds, code = largest[label]
        print(f"memory_peaks: {label}: {seconds / 60:.1f} min, exit {code}, largest process {size / 1048576:.1f} GB, "
              f"machine peak {peak} over {len(inside)} samples")
    return status


if __name__ == "__main__":
    sys.exit(main())
