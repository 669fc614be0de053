#!/usr/bin/env python3
# Pin access top around the abstract

import argparse
import re
import sys

from check_abstract import read_abstract, signal_pins

BIT = re.compile(r"^(\w+)\[(\d+)\]$")
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
WIRE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class TopError(Exception):
    pass


def ports_of(pins):
    """The block's signal pins as top ports (name, direction, msb, lsb), with buses gathered."""
    buses = {}
    scalars = {}
    for name, pin in pins.items():
        direction = DIRECTIONS.get(pin["direction"])
        if direction is None:
            raise TopError(f"pin {name} has direction {pin['direction']}")
        bit = BIT.match(name)
        if bit:
            buses.setdefault(bit.group(1), {})[int(bit.group(2))] = direction
        else:
            scalars[name] = direction
    ports = []
    for name, bits in buses.items():
        if name in scalars:
            raise TopError(f"{name} is both a bus and a scalar pin")
        if sorted(bits) != list(range(len(bits))):
            raise TopError(f"bus {name} has gaps in bits {sorted(bits)}")
        if len(set(bits.values())) != 1:
            raise TopError(f"bus {name} mixes directions")
        ports.append((name, bits[0], len(bits) - 1, 0))
    ports += [(name, direction, None, None) for name, direction in scalars.items()]
    return sorted(ports)


def verilog(module, master, instance, ports):
    lines = [f"module {module} ("]
    lines += [f"  {name}," for name, _, _, _ in ports[:-1]] + [f"  {ports[-1][0]}", ");"]
    for name, direction, msb, lsb in ports:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {master} {instance} (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _, _ in ports))
    lines += ["  );", "endmodule", ""]
    return "\n".join(lines)


def read_abstract_pins(path):
    print(f"access_top: reading {path}")
    macro, problems = read_abstract(path)
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        raise TopError(f"{len(problems)} problems in the abstract")
    pins = signal_pins(macro["pins"])
    if not pins:
        raise TopError("the abstract has no signal pins")
    return macro, pins


def write_netlist(args):
    macro, pins = read_abstract_pins(args.lef)
    ports = ports_of(pins)
    with open(args.out, "w") as handle:
        handle.write(verilog(args.module, macro["name"], args.instance, ports))
    bits = sum(1 if msb is None else msb - lsb + 1 for _, _, msb, lsb in ports)
    print(f"access_top: wrote {args.out}, {len(ports)} ports, {bits} bits, one instance of {macro['name']}")
    return []


def read_technology(path):
    """Default wire width of each routing layer and the metal layers that each via joins, in um."""
    with open(path) as handle:
        text = re.sub(r'"[^"]*"', '""', handle.read())
    widths = {}
    vias = {}
    block = None
    layer_type = None
    via_layers = []
    for line in text.splitlines():
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if block is None:
            if ";" not in words and words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"):
                block = (words[0], words[1])
                layer_type, via_layers = None, []
            elif ";" not in words and words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                block = (words[0], words[0])
            continue
        kind, name = block
        if words[:2] == ["END", name]:
            if kind == "VIA":
                vias[name] = via_layers
            block = None
        elif kind == "LAYER" and words[0] == "TYPE":
            layer_type = words[1]
        elif kind == "LAYER" and words[0] == "WIDTH" and layer_type == "ROUTING" and name not in widths:
            widths[name] = float(words[1])
        elif kind == "VIA" and words[0] == "LAYER":
            via_layers.append(words[1])
    for via, layers in vias.items():
        vias[via] = [layer for layer in layers if layer in widths]
    return widths, vias


def def_sections(path):
    """Statements of the DEF's sections, each as a token list, with the distance unit."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise TopError(f"{path} has no UNITS DISTANCE MICRONS")
    sections = {}
    for section in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.M | re.S)
        if not match:
            raise TopError(f"{path} has no {section} section")
        statements = [chunk.split() for chunk in match.group(1).split(";")]
        sections[section] = [words for words in statements if words]
        for words in sections[section]:
            if words[0] != "-":
                raise TopError(f"{path}: unparsed statement in {section}: {' '.join(words[:8])}")
    return int(units.group(1)), sections


def points(words, start):
    """The numbers of one ( ... ) group from words[start], and the index after it."""
    if words[start] != "(":
        raise TopError(f"expected ( at {' '.join(words[start:start + 6])}")
    end = words.index(")", start)
    return words[start + 1:end], end + 1


def placement(words, index):
    """Origin and orientation after PLACED or FIXED at words[index]."""
    values, after = points(words, index + 1)
    return (int(values[0]), int(values[1])), words[after]


def read_components(statements):
    components = {}
    for words in statements:
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = placement(words, index)
        components[name] = {"master": master, "place": place}
    return components


def read_ports(statements):
    """Pin box of every top port, as (layer, x1, y1, x2, y2) in database units."""
    ports = {}
    for words in statements:
        name = words[1]
        layer = box = place = None
        index = 2
        while index < len(words):
            if words[index] == "LAYER":
                layer = words[index + 1]
                low, after = points(words, index + 2)
                high, after = points(words, after)
                box = [int(low[0]), int(low[1]), int(high[0]), int(high[1])]
                index = after
            elif words[index] in ("PLACED", "FIXED", "COVER"):
                place = placement(words, index)
                index += 1
            else:
                index += 1
        if layer is None or place is None:
            ports[name] = None
            continue
        (x, y), orient = place
        if orient != "N":
            raise TopError(f"port {name} is placed {orient}; only N is read")
        ports[name] = (layer, x + box[0], y + box[1], x + box[2], y + box[3])
    return ports


def read_net(words, widths, vias, dbu):
    """Connections and wire pieces of one net statement. A piece is ('rect', layer, box) or
    ('via', layers, point)."""
    name = words[1]
    connections = []
    index = 2

    # Read the connections, then walk the wiring point by point
    while index < len(words) and words[index] == "(":
        values, index = points(words, index)
        connections.append(tuple(values[:2]))
    pieces = []
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in WIRE_KEYWORDS:
            layer, last = words[index + 2], None
            index += 3
        elif word == "NEW":
            layer, last = words[index + 1], None
            index += 2
        elif word == "+":
            layer = None
            index += 2
        elif layer is None:
            index += 1
        elif word in ("TAPER", "VIRTUAL"):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "RECT":
            values, index = points(words, index + 1)
            dx1, dy1, dx2, dy2 = (int(value) for value in values)
            pieces.append(("rect", layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
        elif word == "(":
            values, index = points(words, index)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            half = round(widths[layer] * dbu / 2)
            extension = int(values[2]) if len(values) > 2 else half
            if last is not None:
                start, end = sorted([last, (x, y, extension)])
                if start[0] != end[0] and start[1] != end[1]:
                    raise TopError(f"net {name} has a diagonal segment on {layer}")
                if start[1] == end[1]:
                    box = (start[0] - start[2], start[1] - half, end[0] + end[2], start[1] + half)
                else:
                    box = (start[0] - half, start[1] - start[2], start[0] + half, end[1] + end[2])
                pieces.append(("rect", layer, box))
            last = (x, y, extension)
        elif word in vias:
            via_layers = vias[word]
            pieces.append(("via", via_layers, (last[0], last[1])))
            if layer in via_layers:
                layer = via_layers[1] if layer == via_layers[0] else via_layers[0]
            index += 1
            if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
        else:
            raise TopError(f"net {name}: unparsed wiring at {' '.join(words[index:index + 6])}")
    return name, connections, pieces


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def joined(first, second):
    if first[0] == "via" and second[0] == "via":
        return first[2] == second[2] and bool(set(first[1]) & set(second[1]))
    if first[0] == "via":
        first, second = second, first
    if second[0] == "via":
        x, y = second[2]
        return first[1] in second[1] and touches(first[2], (x, y, x, y))
    return first[1] == second[1] and touches(first[2], second[2])


def connected(pieces):
    """Whether the pieces form one body, with the two pins among them."""
    parent = list(range(len(pieces)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for one in range(len(pieces)):
        for other in range(one + 1, len(pieces)):
            if joined(pieces[one], pieces[other]):
                parent[root(one)] = root(other)
    return len({root(index) for index in range(len(pieces))}) == 1


def check_routes(args):
    """Problems of the routed top: nets without wire, pins not joined by it, pieces left apart."""
    # Read the views and the routed top
    _, pins = read_abstract_pins(args.lef)
    print(f"access_top: reading {args.tech_lef}")
    widths, vias = read_technology(args.tech_lef)
    print(f"access_top: reading {args.def_path}")
    dbu, sections = def_sections(args.def_path)
    components = read_components(sections["COMPONENTS"])
    ports = read_ports(sections["PINS"])
    block = components.get(args.instance)
    if block is None or block["place"] is None:
        raise TopError(f"instance {args.instance} is missing or not placed")
    (origin_x, origin_y), orient = block["place"]
    if orient != "N":
        raise TopError(f"instance {args.instance} is placed {orient}; only N is read")

    # Hold every net to its one port and its one block pin
    problems = []
    routed = joined_nets = 0
    seen = set()
    for words in sections["NETS"]:
        name, connections, pieces = read_net(words, widths, vias, dbu)
        pin_names = [pin for owner, pin in connections if owner == args.instance]
        port_names = [pin for owner, pin in connections if owner == "PIN"]
        if len(connections) != 2 or len(pin_names) != 1 or len(port_names) != 1:
            problems.append(f"net {name} joins {connections}, expected one port and one block pin")
            continue
        pin_name, port_name = pin_names[0], port_names[0]
        seen.add(pin_name)
        if pin_name not in pins:
            problems.append(f"net {name} reaches {pin_name}, which is no signal pin of the abstract")
            continue
        if not pieces:
            problems.append(f"net {name} has no wire")
            continue
        routed += 1
        port = ports.get(port_name)
        if port is None:
            problems.append(f"port {port_name} has no placed pin")
            continue
        # Join the port, the block pin and the wire
        (layer, x1, y1, x2, y2), = pins[pin_name]["shapes"]
        pin_box = tuple(round(value * dbu) for value in (x1, y1, x2, y2))
        pin_box = (pin_box[0] + origin_x, pin_box[1] + origin_y, pin_box[2] + origin_x, pin_box[3] + origin_y)
        ends = [("rect", port[0], port[1:]), ("rect", layer, pin_box)]
        if connected(ends + pieces):
            joined_nets += 1
        else:
            problems.append(f"net {name}: the wire does not join port {port_name} on {port[0]} "
                            f"to pin {pin_name} on {layer} in one piece")
    for name in sorted(set(pins) - seen):
        problems.append(f"block pin {name} has no net")
    print(f"access_top: {len(pins)} signal pins, {len(sections['NETS'])} nets, {routed} routed, "
          f"{joined_nets} joined port to pin")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the pin access top of an abstract, or check its routes.")
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist", help="write a top with one port for each signal pin")
    netlist.add_argument("--lef", required=True, help="abstract LEF of the block")
    netlist.add_argument("--module", default="kelvin_aru_access", help="name of the top module")
    netlist.add_argument("--instance", default="u_block", help="name of the block instance")
    netlist.add_argument("--out", required=True, help="Verilog netlist of the top")
    check = commands.add_parser("check", help="check that every net of the routed top joins its port to its pin")
    check.add_argument("--lef", required=True, help="abstract LEF of the block")
    check.add_argument("--tech-lef", required=True, help="technology LEF")
    check.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
    check.add_argument("--instance", default="u_block", help="name of the block instance")
    args = parser.parse_args()

    try:
        problems = write_netlist(args) if args.command == "netlist" else check_routes(args)
    except (TopError, OSError, ValueError, KeyError, IndexError, TypeError) as error:
        problems = [f"{type(error).__name__}: {error}"]
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        if len(problems) > 20:
            print(f"  ... and {len(problems) - 20} more")
        print(f"access_top: {args.command}: FAIL ({len(problems)})")
        return 1
    print(f"access_top: {args.command}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
