#!/usr/bin/env python3
"""Pair miter: reset in the first cycle, registers of both copies start equal, outputs compared after it."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("miter")
parser.add_argument("out")
parser.add_argument("--reset", default="\\in_rst")
arguments = parser.parse_args()

text = open(arguments.miter).read()

# Collect every register's output, keyed by its name without the copy prefix
registers = {}
for match in re.finditer(r"\n  cell \$(?:dff|sdff|dffe|sdffe|adff) (\S+)\n(.*?)\n  end", text, re.S):
    name, body = match.group(1), match.group(2)
    output = re.search(r"connect \\Q (.+)", body).group(1).strip()
    width = int(re.search(r"parameter \\WIDTH (\d+)", body).group(1))
    key = re.sub(r"\b(gold|gate)\.", "COPY.", name)
    copy = "gold" if "gold." in name else "gate"
    registers.setdefault(key, {})[copy] = (output, width)

pairs = [(key, value) for key, value in sorted(registers.items()) if len(value) == 2]
unpaired = [key for key, value in registers.items() if len(value) != 2]
if unpaired or not pairs:
    print(f"pair_init: {len(unpaired)} registers without a counterpart", file=sys.stderr)
    sys.exit(1)

# Add the assumptions before the module's end
cells = ["  wire $pair_first", "  cell $initstate $pair_initstate", "    connect \\Y $pair_first", "  end",
         "  cell $assume $pair_reset", f"    connect \\A {arguments.reset}", "    connect \\EN $pair_first", "  end"]
for number, (key, value) in enumerate(pairs):
    gold, width = value["gold"]
    gate, _ = value["gate"]
    cells += [f"  wire $pair_same_{number}",
              f"  cell $eqx $pair_compare_{number}",
              "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
              f"    parameter \\A_WIDTH {width}", f"    parameter \\B_WIDTH {width}", "    parameter \\Y_WIDTH 1",
              f"    connect \\A {gold}", f"    connect \\B {gate}", f"    connect \\Y $pair_same_{number}", "  end",
              f"  cell $assume $pair_start_{number}",
              f"    connect \\A $pair_same_{number}", "    connect \\EN $pair_first", "  end"]

# Compare the outputs from the cycle after the first reset edge
checks = re.findall(r"cell \$assert \S+\n    connect \\A \S+\n    connect \\EN 1'1", text)
if len(checks) != 1:
    print(f"pair_init: {len(checks)} miter assertions, expected one", file=sys.stderr)
    sys.exit(1)
text = text.replace(checks[0], checks[0].replace("connect \\EN 1'1", "connect \\EN $pair_settled"))
cells += ["  wire $pair_settled", "  cell $not $pair_after_first", "    parameter \\A_WIDTH 1", "    parameter \\Y_WIDTH 1",
          "    parameter \\A_SIGNED 0", "    connect \\A $pair_first", "    connect \\Y $pair_settled", "  end"]

# Declare the new wires at the top of the module, since a connection must follow its wire
wires = [line for line in cells if line.startswith("  wire ")]
cells = [line for line in cells if not line.startswith("  wire ")]
header = re.search(r"\nmodule \\miter\n", text)
text = text[:header.end()] + "\n".join(wires) + "\n" + text[header.end():]
head, tail = text.rsplit("\nend", 1)
open(arguments.out, "w").write(head + "\n" + "\n".join(cells) + "\nend" + tail)
print(f"pair_init: {len(pairs)} register pairs start equal, reset held in the first cycle")
