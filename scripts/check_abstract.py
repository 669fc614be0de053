#!/usr/bin/env python3
# Abstract view check

import argparse
import os
import re
import sys
from collections import defaultdict

from check_floorplan import CORNER_PIN_REACH, EDGE_PORTS, check_pins, inside, pin_edge, read_def, read_settings
from write_bump_view import FIRST_UM, NETS, PITCH_UM

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUPPLY_LAYER = "M9"
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}
EPSILON = 0.0005


class Unparsed(Exception):
    pass


def numbers(words, count, path, number):
    try:
        values = [float(word) for word in words[:count]]
    except ValueError:
        values = []
    if len(values) != count:
        raise Unparsed(f"{path}:{number}: expected {count} numbers in {' '.join(words)}")
    return values


def read_abstract(path):
    """The one macro of an abstract LEF, with each pin's shapes as (layer, x1, y1, x2, y2).

    Every line must be a statement that an abstract holds. Anything else is reported."""
    macro = None
    problems = []
    block = ["library"]
    pin = None
    layer = None
    closed = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, start=1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        statement = words[:-1] if words[-1] == ";" else words
        keyword = statement[0]
        context = block[-1]
        try:
            if closed:
                raise Unparsed(f"{path}:{number}: text after END LIBRARY")

            # Read the library statements
            if context == "library":
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                    pass
                elif words == ["UNITS"]:
                    block.append("units")
                elif keyword == "MACRO" and len(words) == 2:
                    if macro is not None:
                        raise Unparsed(f"{path}:{number}: a second macro {words[1]}")
                    macro = {"name": words[1], "class": None, "size": None, "origin": (0.0, 0.0),
                             "pins": {}, "obstructions": []}
                    block.append("macro")
                elif words == ["END", "LIBRARY"]:
                    closed = True
                else:
                    raise Unparsed(f"{path}:{number}: unparsed line: {line.strip()}")

            elif context == "units":
                if keyword == "DATABASE" and len(statement) == 3 and statement[1] == "MICRONS":
                    numbers(statement[2:], 1, path, number)
                elif words == ["END", "UNITS"]:
                    block.pop()
                else:
                    raise Unparsed(f"{path}:{number}: unparsed line: {line.strip()}")

            # Read the macro statements
            elif context == "macro":
                if keyword == "CLASS" and words[-1] == ";":
                    macro["class"] = " ".join(statement[1:])
                elif keyword == "SIZE" and len(statement) == 4 and statement[2] == "BY":
                    macro["size"] = tuple(numbers([statement[1], statement[3]], 2, path, number))
                elif keyword == "ORIGIN" and len(statement) == 3:
                    macro["origin"] = tuple(numbers(statement[1:], 2, path, number))
                elif keyword in ("FOREIGN", "SYMMETRY", "SITE") and words[-1] == ";":
                    pass
                elif keyword == "PIN" and len(words) == 2:
                    if words[1] in macro["pins"]:
                        raise Unparsed(f"{path}:{number}: pin {words[1]} is given twice")
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "line": number}
                    macro["pins"][words[1]] = pin
                    block.append("pin")
                elif words == ["OBS"]:
                    layer = None
                    block.append("obs")
                elif words == ["END", macro["name"]]:
                    block.pop()
                else:
                    raise Unparsed(f"{path}:{number}: unparsed line: {line.strip()}")

            elif context == "pin":
                if keyword in ("DIRECTION", "USE") and len(statement) == 2 and words[-1] == ";":
                    pin[keyword.lower()] = statement[1]
                elif keyword == "SHAPE" and words[-1] == ";":
                    pass
                elif words == ["PORT"]:
                    layer = None
                    block.append("port")
                elif words == ["END", pin["name"]]:
                    pin = None
                    block.pop()
                else:
                    raise Unparsed(f"{path}:{number}: unparsed line: {line.strip()}")

            # Collect the shapes of a pin port or of the obstructions
            elif context in ("port", "obs"):
                if keyword == "LAYER" and len(statement) == 2 and words[-1] == ";":
                    layer = statement[1]
                elif keyword == "RECT" and len(statement) == 5 and words[-1] == ";":
                    if layer is None:
                        raise Unparsed(f"{path}:{number}: RECT before any LAYER")
                    x1, y1, x2, y2 = numbers(statement[1:], 4, path, number)
                    shape = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    (pin["shapes"] if context == "port" else macro["obstructions"]).append(shape)
                elif words == ["END"]:
                    block.pop()
                else:
                    raise Unparsed(f"{path}:{number}: unparsed line: {line.strip()}")
        except Unparsed as error:
            problems.append(str(error))
    if macro is None:
        problems.append(f"{path}: no MACRO")
    elif macro["size"] is None:
        problems.append(f"{path}: macro {macro['name']} has no SIZE")
    if not closed:
        problems.append(f"{path}: ends inside {block[-1]}, before END LIBRARY")
    return macro, problems


def read_bump_view(path):
    view = {"design": None, "die": None, "pitch": None, "bumps": []}
    problems = []
    ended = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, start=1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            if ended:
                raise Unparsed(f"{path}:{number}: text after END")
            if words[0] == "DESIGN" and len(words) == 2 and view["design"] is None:
                view["design"] = words[1]
            elif words[0] == "DIE" and len(words) == 5 and view["die"] is None:
                view["die"] = tuple(numbers(words[1:], 4, path, number))
            elif words[0] == "PITCH" and len(words) == 2 and view["pitch"] is None:
                view["pitch"] = numbers(words[1:], 1, path, number)[0]
            elif words[0] == "BUMP" and len(words) == 6:
                x, y, pad = numbers(words[3:], 3, path, number)
                if not re.fullmatch(rf"{re.escape(words[2])}_C\d+R\d+", words[1]):
                    raise Unparsed(f"{path}:{number}: bump name {words[1]} does not carry its net {words[2]}")
                view["bumps"].append({"name": words[1], "net": words[2], "x": x, "y": y, "pad": pad})
            elif words == ["END"]:
                ended = True
            else:
                raise Unparsed(f"{path}:{number}: unparsed line: {line.strip()}")
        except Unparsed as error:
            problems.append(str(error))
    for key in ("design", "die", "pitch"):
        if view[key] is None:
            problems.append(f"{path}: no {key.upper()} record")
    if not ended:
        problems.append(f"{path}: no END record")
    names = [bump["name"] for bump in view["bumps"]]
    for name in sorted({name for name in names if names.count(name) > 1}):
        problems.append(f"{path}: bump {name} is listed more than once")
    return view, problems


def read_design_name(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^DESIGN (\S+) ;", line)
            if match:
                return match.group(1)
            if line.startswith("COMPONENTS"):
                break
    return None


def macro_box(macro):
    x, y = macro["origin"]
    width, height = macro["size"]
    return (-x, -y, width - x, height - y)


def rounded(box):
    return tuple(round(value, 3) for value in box)


def shape_key(shape):
    return (shape[0],) + rounded(shape[1:])


def signal_pins(pins):
    return {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def pad_box(bump):
    half = bump["pad"] / 2.0
    return (bump["x"] - half, bump["y"] - half, bump["x"] + half, bump["y"] + half)


def check_outline(macro, view, design, design_name):
    problems = []
    box = macro_box(macro)
    if macro["class"] != "BLOCK":
        problems.append(f"macro {macro['name']} is of class {macro['class']}, not BLOCK")
    if macro["name"] != design_name or view["design"] != design_name:
        problems.append(f"names differ: macro {macro['name']}, bump view {view['design']}, DEF {design_name}")
    for source, die in (("bump view DIE", view["die"]), ("DEF DIEAREA", design["die"])):
        if any(abs(a - b) > EPSILON for a, b in zip(box, die)):
            problems.append(f"LEF outline {rounded(box)} differs from the {source} {rounded(die)}")
    summary = f"{macro['name']} {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um"
    if not problems:
        summary += ", as in the bump view and the DEF"
    return summary, problems


def check_ports(macro, design):
    problems = []
    pins = signal_pins(macro["pins"])
    ports = {name: port for name, port in design["pins"].items()
             if not port["special"] and port["net"] not in SUPPLY_USE}
    if not ports:
        problems.append("the DEF has no signal ports")
    if not pins:
        problems.append("the abstract has no signal pins")
    for name, port in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            problems.append(f"port {name} has no pin in the abstract")
            continue
        if pin["direction"] != port["direction"]:
            problems.append(f"pin {name} is {pin['direction']}, the DEF port is {port['direction']}")
        if sorted(map(shape_key, pin["shapes"])) != sorted(map(shape_key, port["shapes"])):
            problems.append(f"pin {name} shapes {[shape_key(s) for s in pin['shapes']]} differ from the DEF's "
                            f"{[shape_key(s) for s in port['shapes']]}")
    for name in sorted(set(pins) - set(ports)):
        problems.append(f"pin {name} of the abstract is no signal port of the DEF")
    summary = f"{len(ports)} signal ports of the DEF, {len(pins)} signal pins in the abstract"
    return summary, problems


def check_edges(macro, settings):
    die = macro_box(macro)
    pins = signal_pins(macro["pins"])
    problems = []
    if not pins:
        problems.append("the abstract has no signal pins")

    # Hold the pins to the floorplan's rules, as for the DEF
    view = {"die": die, "pins": {name: {"net": name, "special": False, "shapes": pin["shapes"]}
                                 for name, pin in pins.items()}}
    problems.extend(check_pins(view, settings))

    # Add what the floorplan's check takes for granted
    corner_pins = settings["corner_pins"].split()
    layers = {"west": settings["horizontal_pin_layer"], "east": settings["horizontal_pin_layer"],
              "south": settings["vertical_pin_layer"], "north": settings["vertical_pin_layer"]}
    counts = defaultdict(int)
    for name, pin in sorted(pins.items()):
        if len(pin["shapes"]) != 1:
            problems.append(f"pin {name} has {len(pin['shapes'])} shapes, expected one")
            continue
        shape = pin["shapes"][0]
        edges = pin_edge(shape, die)
        if not inside(shape[1:], die, EPSILON):
            problems.append(f"pin {name} at {rounded(shape[1:])} reaches outside the die")
        if name in corner_pins:
            counts["corner"] += 1
            if not any(shape[0] == layers[edge] for edge in edges if edge in ("south", "west")):
                problems.append(f"corner pin {name} is on {shape[0]} at the {'/'.join(edges) or 'inside'} edge")
        elif edges:
            counts[edges[0]] += 1
    for name in corner_pins:
        if name not in pins:
            problems.append(f"corner pin {name} is missing")
    summary = f"{len(pins)} pins, " + ", ".join(f"{edge} {counts[edge]}" for edge, _ in EDGE_PORTS) + \
              f", {counts['corner']} at the southwest corner (reach {CORNER_PIN_REACH:g} um)"
    return summary, problems


def check_supply(macro, view):
    problems = []
    bumps = view["bumps"]
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if not bumps:
        problems.append("the bump view has no bumps")
    if sorted(supplies) != sorted(SUPPLY_USE):
        problems.append(f"supply pins {sorted(supplies)}, expected {sorted(SUPPLY_USE)}")
    for name, pin in sorted(supplies.items()):
        if SUPPLY_USE.get(name) != pin["use"]:
            problems.append(f"supply pin {name} has USE {pin['use']}")
        if not pin["shapes"]:
            problems.append(f"supply pin {name} has no shapes")
        for shape in pin["shapes"]:
            if shape[0] != SUPPLY_LAYER:
                problems.append(f"{name} shape {rounded(shape[1:])} is on {shape[0]}, not {SUPPLY_LAYER}")
    for bump in bumps:
        if bump["net"] not in SUPPLY_USE:
            problems.append(f"bump {bump['name']} is on net {bump['net']}")

    # Hold the view to the bump lattice, so that a site dropped with its shapes is seen too
    x1, y1, x2, y2 = view["die"]
    sites = {}
    for column in range(int((x2 - x1 - FIRST_UM) // PITCH_UM) + 1):
        for row in range(int((y2 - y1 - FIRST_UM) // PITCH_UM) + 1):
            net = NETS[(column + row) % 2]
            sites[f"{net}_C{column}R{row}"] = (x1 + FIRST_UM + column * PITCH_UM, y1 + FIRST_UM + row * PITCH_UM)
    listed = {bump["name"]: (bump["x"], bump["y"]) for bump in bumps}
    if abs(view["pitch"] - PITCH_UM) > EPSILON:
        problems.append(f"bump view pitch {view['pitch']:.3f} um, expected {PITCH_UM:.3f}")
    for name, centre in sorted(sites.items()):
        if name not in listed:
            problems.append(f"lattice site {name} at ({centre[0]:.3f}, {centre[1]:.3f}) has no bump")
        elif any(abs(a - b) > EPSILON for a, b in zip(listed[name], centre)):
            problems.append(f"bump {name} is at {listed[name]}, off its lattice site {centre}")
    for name in sorted(set(listed) - set(sites)):
        problems.append(f"bump {name} is on no lattice site of the die")

    # Match the pads and the M9 shapes of every pin, bump by bump
    top_shapes = [(name, shape) for name, pin in macro["pins"].items() for shape in pin["shapes"]
                  if shape[0] == SUPPLY_LAYER]
    held = []
    for bump in bumps:
        pad = pad_box(bump)
        own = 0
        for name, shape in top_shapes:
            if not overlaps(shape[1:], pad):
                continue
            if name != bump["net"]:
                problems.append(f"pad of {bump['name']} holds a shape of {name} at {rounded(shape[1:])}")
            elif inside(shape[1:], pad, EPSILON):
                own += 1
        if own == 0:
            problems.append(f"bump {bump['name']} at ({bump['x']:.3f}, {bump['y']:.3f}) has no {bump['net']} shape")
        held.append(own)
    for name, shape in top_shapes:
        if name in supplies and not any(bump["net"] == name and inside(shape[1:], pad_box(bump), EPSILON)
                                        for bump in bumps):
            problems.append(f"{name} shape {rounded(shape[1:])} lies in no {name} pad")
    shapes = sum(len(pin["shapes"]) for pin in supplies.values())
    nets = ", ".join(f"{sum(b['net'] == net for b in bumps)} {net}" for net in SUPPLY_USE)
    spread = ""
    if held:
        low, high = min(held), max(held)
        spread = f", {low} shapes a pad" if low == high else f", {low} to {high} shapes a pad"
    summary = f"{shapes} supply shapes on {len(bumps)} bumps ({nets}){spread}"
    return summary, problems


def main():
    parser = argparse.ArgumentParser(description="Hold the abstract LEF to the DEF's ports and the bump view.")
    parser.add_argument("--lef", required=True, help="abstract LEF")
    parser.add_argument("--bumps", required=True, help="bump view")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the final layout")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    args = parser.parse_args()

    # Read the inputs
    problems = []
    macro = view = design = design_name = settings = None
    try:
        settings = read_settings(args.settings)
        print(f"check_abstract: reading {args.lef}")
        macro, found = read_abstract(args.lef)
        problems += found
        if macro:
            print(f"check_abstract: macro {macro['name']}, {len(macro['pins'])} pins, "
                  f"{len(macro['obstructions'])} obstruction shapes")
        print(f"check_abstract: reading {args.bumps}")
        view, found = read_bump_view(args.bumps)
        problems += found
        print(f"check_abstract: {len(view['bumps'])} bumps")
        print(f"check_abstract: reading {args.def_path}")
        design_name = read_design_name(args.def_path)
        design = read_def(args.def_path)
        print(f"check_abstract: design {design_name}, {len(design['pins'])} ports")
    except Exception as error:
        problems.append(f"{type(error).__name__}: {error}")
    readable = not problems and None not in (macro, view, design, settings)
    if readable:
        print("check_abstract: read: ok")
    else:
        print(f"check_abstract: read: FAIL ({len(problems)})")
        for problem in problems[:20]:
            print(f"  {problem}")

    # Run the checks
    checks = {
        "outline": lambda: check_outline(macro, view, design, design_name),
        "ports": lambda: check_ports(macro, design),
        "edges": lambda: check_edges(macro, settings),
        "supply": lambda: check_supply(macro, view),
    }
    failed = [] if readable else ["read"]
    for name, check in checks.items():
        if not readable:
            print(f"check_abstract: {name}: FAIL, not run on unreadable inputs")
            failed.append(name)
            continue
        try:
            summary, problems = check()
        except Exception as error:
            summary, problems = "could not run", [f"{type(error).__name__}: {error}"]
        if problems:
            print(f"check_abstract: {name}: FAIL ({len(problems)}), {summary}")
            for problem in problems[:20]:
                print(f"  {problem}")
            if len(problems) > 20:
                print(f"  ... and {len(problems) - 20} more")
            failed.append(name)
        else:
            print(f"check_abstract: {name}: ok, {summary}")

    if failed:
        print(f"check_abstract: FAIL ({', '.join(failed)})")
        return 1
    print("check_abstract: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
