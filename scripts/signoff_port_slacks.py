#!/usr/bin/env python3
"""Worst setup and hold slack of each port from the sign-off run's timing facts."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--facts", required=True, help="sta.tsv of one mode and corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = {}
    worst = {}
    try:
        with open(args.facts) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port":
                    if len(fields) < 3:
                        raise ValueError(f"{args.facts}:{number}: short port line")
                    ports[fields[1]] = fields[2]
                elif fields[0] == "slack" and fields[2] in ("setup", "hold"):
                    if len(fields) != 7:
                        raise ValueError(f"{args.facts}:{number}: expected 7 fields in a slack line")
                    kind, slack, endpoint, startpoint = fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]
                    for name in (endpoint, startpoint):
                        key = (name, kind)
                        if key not in worst or slack < worst[key]:
                            worst[key] = slack
    except (OSError, ValueError) as error:
        print(f"signoff_port_slacks: FAIL: {error}")
        return 1
    if not ports:
        print(f"signoff_port_slacks: FAIL: {args.facts} lists no port")
        return 1

    with open(args.out, "w") as handle:
        handle.write("port\tsetup_ps\thold_ps\n")
        for port in sorted(ports):
            values = []
            for kind in ("setup", "hold"):
                slack = worst.get((port, kind))
                values.append("-" if slack is None else f"{slack:.3f}")
            handle.write(f"{port}\t{values[0]}\t{values[1]}\n")
    print(f"signoff_port_slacks: wrote {len(ports)} ports to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
