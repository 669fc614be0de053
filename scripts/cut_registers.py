#!/usr/bin/env python3
"""Register input cuts"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def name_matches(key, pattern):
    # Only * is a wildcard, so that bus brackets match themselves
    expression = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.fullmatch(expression, key) is not None


def register_key(name):
    # Strip the escape and the synthesis suffix, so that both netlists give one key a register
    name = name.lstrip("\\")
    return re.sub(r"\$_\w+_$", "", name)


def cut(text, patterns, pin):
    cuts = []

    # Reconnect the pin of each matching register to a new input
    def replace(match):
        indent, cell, name, body = match.groups()
        key = register_key(name)
        if not any(name_matches(key, pattern) for pattern in patterns):
            return match.group(0)
        port = f"cut_{len(cuts)}"
        body, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({port})", body)
        if count != 1:
            sys.exit(f"cut_registers: {name} has {count} {pin} pins")
        cuts.append((key, port))
        return f"{indent}{cell} {name} ({body});"

    found = sorted((register_key(m.group(3)), m.start()) for m in INSTANCE.finditer(text)
                     if any(name_matches(register_key(m.group(3)), p) for p in patterns))
    order = {key: index for index, (key, _) in enumerate(found)}
    text = INSTANCE.sub(replace, text)

    # Number the cuts by register name, so that both netlists agree
    renamed = {}
    for key, port in cuts:
        renamed[port] = f"cut_{order[key]}"
    text = re.sub(r"\bcut_(\d+)\b", lambda m: "cut_tmp_" + renamed[m.group(0)][4:], text)
    text = text.replace("cut_tmp_", "cut_")

    # Add the inputs to the module
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("cut_registers: no module header found")
    ports = [f"cut_{index}" for index in range(len(cuts))]
    names = header.group(1).rstrip() + "".join(f", {port}" for port in ports)
    declarations = "".join(f"\n  input {port};" for port in ports)
    text = text[:header.start(1)] + names + ");" + declarations + text[header.end(0):]
    return text, [(key, order[key]) for key, _ in cuts]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", default="D")
    parser.add_argument("--register", action="append", required=True,
                        help="register name without the synthesis suffix; * is allowed")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    text, cuts = cut(text, args.register, args.pin)
    if not cuts:
        sys.exit("cut_registers: no register matches")
    for pattern in args.register:
        if not any(name_matches(key, pattern) for key, _ in cuts):
            sys.exit(f"cut_registers: {pattern} matches no register")
    with open(args.out, "w") as netlist:
        netlist.write(text)
    for key, index in sorted(cuts, key=lambda item: item[1]):
        print(f"cut_registers: {key} {args.pin} -> cut_{index}")
    print(f"cut_registers: {len(cuts)} registers cut, written to {args.out}")


if __name__ == "__main__":
    main()
