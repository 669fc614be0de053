#!/usr/bin/env python3
"""Netlist port removal"""

import re
import sys


def drop_port(text, port):
    # Take the port out of the module header
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("drop_port: no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    if names.count(port) != 1:
        sys.exit(f"drop_port: port {port} is not in the header exactly once")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    # Turn its declaration into a wire, so that its driver stays connected
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text)
    if count != 1:
        sys.exit(f"drop_port: found {count} output declarations of {port}")
    return text


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_port.py PORT NETLIST OUTPUT")
    port, source, target = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as netlist:
        netlist.write(drop_port(text, port))
    print(f"drop_port: {port} removed from {source}, written to {target}")


if __name__ == "__main__":
    main()
