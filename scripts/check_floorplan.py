#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import csv
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

MACRO_CHANNEL_MIN = 8.0
DMA_BAND_MIN = 14.0
CORNER_PIN_REACH = 10.0
# Placement adds port buffers, the scan_en tree and repair buffers to the floorplan's 52%.
PLACED_UTILIZATION_SPREAD = 0.03
SYNC_TRACE_DEPTH = 4
# The tree builder gives each clock port its first cell, so before the tree a clock port's net
# reaches its registers and is not judged.
CLOCK_PORTS = ("clk", "pclk")
METAL = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_SIGNAL_LAYER = "M7"
EDGE_PORTS = [
    ("west", ["up_*"]),
    ("east", ["dn_*"]),
    ("south", ["dma_*"]),
    ("north", ["apb_*", "pclk", "presetn", "evt_*", "scan_*", "test_mode"]),
]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, name, problems):
        try:
            problems = list(problems)
        except Exception as error:
            problems = [f"the check could not run: {type(error).__name__}: {error}"]
        if problems:
            print(f"check_floorplan: {name}: FAIL ({len(problems)})")
            for problem in problems[:20]:
                print(f"  {problem}")
            if len(problems) > 20:
                print(f"  ... and {len(problems) - 20} more")
            self.items.append(name)
        else:
            print(f"check_floorplan: {name}: ok")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    masters = {}
    current = None
    pin = None
    in_obs = False
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = current
                    pin = None
                    in_obs = False
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not in_obs:
                    current["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    current["pins"][words[1]] = pin
                elif words[0] == "OBS":
                    in_obs = True
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "RECT" and pin is not None:
                    pin["rects"].append(tuple(float(w) for w in words[1:5]))
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in current["pins"]:
                        pin = None
                    elif words[1] == current["name"]:
                        current = None
                elif words[0] == "END":
                    in_obs = False
    return masters


def read_def(path):
    design = {
        "die": None,
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
        "blockages": [],
        "special_layers": defaultdict(set),
        "net_layers": defaultdict(set),
    }
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / units for v in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        component = {"master": master, "status": None, "x": None, "y": None, "orient": None}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / units,
                             y=int(place.group(3)) / units, orient=place.group(4),
                             raw=(int(place.group(2)), int(place.group(3))))
        design["components"][name] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        direction = re.search(r"DIRECTION (\S+)", rest)
        shapes = []
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", rest):
            layer = port.group(1)
            x1, y1, x2, y2, px, py = (int(v) for v in port.groups()[1:7])
            shapes.append((layer, (px + x1) / units, (py + y1) / units, (px + x2) / units, (py + y2) / units))
        key = name
        if key in design["pins"]:
            design["pins"][key]["shapes"].extend(shapes)
        else:
            design["pins"][key] = {"net": net, "direction": direction.group(1) if direction else "",
                                   "special": "+ SPECIAL" in rest, "shapes": shapes}

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
            if match:
                box = tuple(int(v) / units for v in match.groups()[1:])
                design["blockages"].append({"soft": "SOFT" in match.group(1), "box": box})

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)", entry)
            if match:
                for layer in re.findall(r"(?:ROUTED|NEW) (M\d|Pad) ", entry):
                    design["special_layers"][match.group(1)].add(layer)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        design["nets"][name] = [(a, b) for a, b in connections if not re.fullmatch(r"-?\d+|\*", a)]
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d|Pad) ", rest):
            design["net_layers"][name].add(layer)
    return design


def plain(name):
    return name.replace("\\", "")


def layer_index(name):
    return METAL.index(name)


class Netlist:
    """Connectivity of the placed design, by pin directions from the LEF views."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in design["nets"].items():
            for component, pin in connections:
                if component == "PIN":
                    direction = design["pins"].get(pin, {}).get("direction", "")
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pin_net[(component, pin)] = net
                master = masters.get(design["components"].get(component, {}).get("master", ""))
                direction = master["pins"].get(pin, {}).get("direction", "") if master else ""
                if direction == "OUTPUT":
                    self.driver[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))

    def master(self, component):
        return self.design["components"][component]["master"]

    def inputs(self, component):
        master = self.masters[self.master(component)]
        return [pin for pin, data in master["pins"].items()
                if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND")]

    def is_buffer(self, component):
        return re.match(r"(BUF|HB|INV)", self.master(component)) is not None

    def inverts(self, component):
        return self.master(component).startswith("INV")

    def back_through_buffers(self, net):
        """Follow a net back through buffers and inverters to its first other driver.

        Repair may put inverter pairs on any net, so the count of inversions is returned too."""
        inversions = 0
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not self.is_buffer(driver[0]):
                return net, driver, inversions
            inversions += self.inverts(driver[0])
            net = self.pin_net.get((driver[0], "A"))
        return net, None, inversions

    def forward_through_buffers(self, net):
        """Every pin reached from a net through buffers and inverters, with its inversions."""
        reached = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if load[0] != "PIN" and self.is_buffer(load[0]) and load[1] == "A":
                    frontier.append((self.pin_net.get((load[0], "Y")), inversions + self.inverts(load[0])))
                else:
                    reached.append((load, inversions))
        return reached

    def clock_port(self, component):
        net = self.pin_net.get((component, "CLK"))
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = self.master(driver[0])
            if master.startswith("ICG"):
                net = self.pin_net.get((driver[0], "CLK"))
            elif re.match(r"(BUF|HB|INV)", master):
                inputs = self.inputs(driver[0])
                net = self.pin_net.get((driver[0], inputs[0]))
            else:
                return None
        return None

    def flops_feeding(self, net, depth):
        driver = self.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return set()
        if self.master(driver[0]).startswith("SDFH"):
            return {driver[0]}
        if depth == 0:
            return set()
        found = set()
        for pin in self.inputs(driver[0]):
            found |= self.flops_feeding(self.pin_net.get((driver[0], pin)), depth - 1)
        return found


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def macro_box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(masters, component):
    """Edge of a placed macro that holds its signal pins."""
    master = masters[component["master"]]
    width = master["size"][0]
    xs = [rect[0] for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    west = sum(1 for x in xs if x < width / 2)
    side = "west" if west >= len(xs) / 2 else "east"
    if component["orient"] in ("MY", "FN", "FS", "R180"):
        side = "east" if side == "west" else "west"
    return side


def inside(inner, outer, slack=1e-6):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def check_outline(design):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    if width <= height:
        yield f"die {width:.3f} x {height:.3f} um has its long side north-south"
    if abs(width / height - 1.5) > 0.002:
        yield f"die {width:.3f} x {height:.3f} um is not 3:2"


def check_utilization(design, masters, settings):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            yield f"no LEF view of {component['master']}"
            return
        if master["class"].startswith("CORE SPACER"):
            continue
        area += master["size"][0] * master["size"][1]
    target = float(settings["utilization"])
    utilization = area / core_area
    print(f"check_floorplan: utilization {100 * utilization:.2f}% of a {core_area:.1f} um2 core, target {100 * target:.0f}%")
    if abs(utilization - target) > PLACED_UTILIZATION_SPREAD:
        yield f"placed utilization {100 * utilization:.2f}% is more than {100 * PLACED_UTILIZATION_SPREAD:.0f} points from {100 * target:.0f}%"


def macro_roles(design, masters, settings):
    roles = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or not master["class"].startswith("BLOCK"):
            continue
        if component["master"] == settings["hold_master"]:
            roles[name] = "hold"
        elif fnmatch.fnmatchcase(name, settings["signature_pattern"]):
            roles[name] = "signature"
        elif fnmatch.fnmatchcase(name, settings["staging_pattern"]):
            roles[name] = "staging"
        else:
            roles[name] = "unknown"
    return roles


def check_macros(design, masters, settings):
    roles = macro_roles(design, masters, settings)
    counts = defaultdict(int)
    for role in roles.values():
        counts[role] += 1
    if (counts["hold"], counts["staging"], counts["signature"], counts["unknown"]) != (4, 8, 2, 0):
        yield f"macros by role {dict(counts)}, expected 4 hold, 8 staging and 2 signature"
    die = design["die"]
    core = core_box(design)
    grid = float(settings.get("macro_y_grid", "0.048"))
    boxes = {name: macro_box(design, masters, name) for name in roles}
    for name, role in roles.items():
        component = design["components"][name]
        box = boxes[name]
        if component["status"] not in ("FIXED", "FIRM"):
            yield f"{name} is {component['status']}, not fixed"
        if component["orient"] not in ("N", "FN"):
            yield f"{name} has orientation {component['orient']}, only R0 (N) and MY (FN) keep pins on a vertical edge"
        if not inside(box, die):
            yield f"{name} lies outside the die"
        raw_y = component["raw"][1]
        if raw_y % round(grid * design["units"]):
            yield f"{name} at y {component['y']:.3f} is off the {grid} um M4 track grid"
        if role in ("hold", "signature") and core[3] - box[3] > grid + 1e-6:
            yield f"{name} is {core[3] - box[3]:.3f} um below the north edge, not flush"
        centre = (box[0] + box[2]) / 2
        middle = (core[0] + core[2]) / 2
        if role == "hold" and centre > middle:
            yield f"hold macro {name} is not in the west half"
        if role == "signature" and centre < middle:
            yield f"signature macro {name} is not in the east half"
        if role == "staging" and box[1] - core[1] < DMA_BAND_MIN - 1e-6:
            yield f"staging macro {name} leaves {box[1] - core[1]:.3f} um below it, under {DMA_BAND_MIN} um for the DMA band"
    staging = [boxes[n] for n, r in roles.items() if r == "staging"]
    if staging:
        left = min(b[0] for b in staging)
        right = max(b[2] for b in staging)
        span = core[2] - core[0]
        if abs((left + right) / 2 - (core[0] + core[2]) / 2) > 0.1 * span:
            yield "staging macros are not centred east-west"
        rows = sorted({round(b[1], 3) for b in staging})
        if len(rows) != 2 or any(sum(1 for b in staging if round(b[1], 3) == y) != 4 for y in rows):
            yield f"staging macros stand in rows at {rows}, expected two rows of four"
    names = list(roles)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            p, q = boxes[a], boxes[b]
            if p[0] < q[2] - 1e-6 and q[0] < p[2] - 1e-6 and p[1] < q[3] - 1e-6 and q[1] < p[3] - 1e-6:
                yield f"{a} overlaps {b}"


def facing_channels(design, masters, settings):
    """Each macro's pin edge with the macro across from it: (name, other, gap, channel box)."""
    roles = macro_roles(design, masters, settings)
    boxes = {name: macro_box(design, masters, name) for name in roles}
    found = []
    for name in roles:
        box = boxes[name]
        side = pin_side(masters, design["components"][name])
        best = None
        for other in roles:
            if other == name:
                continue
            o = boxes[other]
            if o[1] >= box[3] - 1e-6 or o[3] <= box[1] + 1e-6:
                continue
            gap = o[0] - box[2] if side == "east" else box[0] - o[2]
            if gap < -1e-6:
                continue
            if best is None or gap < best[1]:
                best = (other, gap)
        if best:
            other, gap = best
            o = boxes[other]
            low, high = max(box[1], o[1]), min(box[3], o[3])
            channel = (box[2], low, o[0], high) if side == "east" else (o[2], low, box[0], high)
            found.append((name, other, gap, channel))
    return found


def check_channels(design, masters, settings):
    soft = [b["box"] for b in design["blockages"] if b["soft"]]
    for name, other, gap, channel in facing_channels(design, masters, settings):
        side = pin_side(masters, design["components"][name])
        if gap < 1.0:
            yield f"{name} has its pins on the {side} edge against {other}, {gap:.3f} um away"
            continue
        if gap < MACRO_CHANNEL_MIN - 1e-6:
            yield f"channel between {name} and {other} is {gap:.3f} um, under {MACRO_CHANNEL_MIN} um"
        other_side = pin_side(masters, design["components"][other])
        if other_side == side:
            yield f"{name} faces the back of {other}; pairs must be mirrored with pins to a shared channel"
        covering = [box for box in soft if inside(channel, box, 0.01)]
        if not covering:
            yield f"channel {tuple(round(v, 3) for v in channel)} beside {name} has no soft blockage"
            continue
        core = core_box(design)
        mouth = float(settings["channel_mouth"])
        below = min(mouth, channel[1] - core[1])
        above = min(mouth, core[3] - channel[3])
        if not any(box[1] <= channel[1] - below + 0.01 and box[3] >= channel[3] + above - 0.01 for box in covering):
            yield f"soft blockage of the channel beside {name} leaves its mouths open"


def check_halos(design, masters, settings):
    halo = float(settings["macro_halo"]) - 0.01
    roles = macro_roles(design, masters, settings)
    keepouts = []
    for name in roles:
        x1, y1, x2, y2 = macro_box(design, masters, name)
        keepouts.append((name, (x1 - halo, y1 - halo, x2 + halo, y2 + halo)))
    for name, component in design["components"].items():
        if name in roles or component["x"] is None:
            continue
        width, height = masters[component["master"]]["size"]
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        for macro, keepout in keepouts:
            if box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]:
                yield f"{name} lies in the halo of {macro}"


def pin_edge(shape, die):
    _, x1, y1, x2, y2 = shape
    edges = []
    if abs(x1 - die[0]) < 1e-6:
        edges.append("west")
    if abs(x2 - die[2]) < 1e-6:
        edges.append("east")
    if abs(y1 - die[1]) < 1e-6:
        edges.append("south")
    if abs(y2 - die[3]) < 1e-6:
        edges.append("north")
    return edges


def check_pins(design, settings):
    die = design["die"]
    layers = {"west": settings["horizontal_pin_layer"], "east": settings["horizontal_pin_layer"],
              "south": settings["vertical_pin_layer"], "north": settings["vertical_pin_layer"]}
    corner_pins = settings["corner_pins"].split()
    for name, pin in design["pins"].items():
        if pin["special"] or pin["net"] in ("VDD", "VSS"):
            continue
        if not pin["shapes"]:
            yield f"port {name} has no pin"
            continue
        port = re.sub(r"\[\d+\]$", "", name)
        shape = pin["shapes"][0]
        edges = pin_edge(shape, die)
        if layer_index(shape[0]) > layer_index(TOP_SIGNAL_LAYER):
            yield f"port {name} is on {shape[0]}, above {TOP_SIGNAL_LAYER}"
        if name in corner_pins:
            x = (shape[1] + shape[3]) / 2
            y = (shape[2] + shape[4]) / 2
            near = ("south" in edges and x - die[0] <= CORNER_PIN_REACH) or \
                   ("west" in edges and y - die[1] <= CORNER_PIN_REACH)
            if not near:
                yield f"port {name} is not within {CORNER_PIN_REACH} um of the southwest corner"
            continue
        wanted = [edge for edge, patterns in EDGE_PORTS if any(fnmatch.fnmatchcase(port, p) for p in patterns)]
        if not wanted:
            yield f"port {name} has no edge assigned"
        elif wanted[0] not in edges:
            yield f"port {name} is on the {'/'.join(edges) or 'inside'} edge, not {wanted[0]}"
        elif shape[0] != layers[wanted[0]]:
            yield f"port {name} is on {shape[0]}, not {layers[wanted[0]]}"


def port_cell_boxes(design, masters, netlist, name, pin):
    """The cells at a port: the loads of an input's net or the driver of an output's."""
    net = pin["net"]
    if pin["direction"] == "INPUT":
        cells = [component for component, _ in netlist.loads.get(net, []) if component != "PIN"]
    else:
        driver = netlist.driver.get(net)
        cells = [driver[0]] if driver and driver[0] != "PIN" else []
    boxes = []
    for cell in cells:
        component = design["components"][cell]
        width, height = masters[component["master"]]["size"]
        if component["x"] is None:
            raise ValueError(f"{cell} at port {name} is not placed")
        boxes.append((cell, (component["x"], component["y"], component["x"] + width, component["y"] + height)))
    return boxes


def check_port_cells(design, masters, settings, netlist, routed):
    reach = float(settings["port_cell_reach"])
    judged = 0
    unread = []
    farthest = (0.0, "")
    for name, pin in sorted(design["pins"].items()):
        if pin["special"] or pin["net"] in ("VDD", "VSS"):
            continue
        if not pin["shapes"]:
            yield f"port {name} has no pin"
            continue
        boxes = port_cell_boxes(design, masters, netlist, name, pin)
        if not boxes:
            unread.append(name)
            continue
        if name in CLOCK_PORTS and not routed and len(boxes) > 1:
            continue
        if len(boxes) > 1:
            yield f"port {name} reaches {len(boxes)} cells, not one port cell"
            continue
        _, x1, y1, x2, y2 = pin["shapes"][0]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        cell, box = boxes[0]
        distance = max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3])
        judged += 1
        farthest = max(farthest, (distance, name))
        if distance > reach:
            yield f"port {name}: its cell {plain(cell)} lies {distance:.2f} um from the pin, over {reach} um"
    if judged == 0:
        yield "no port cell found"
    print(f"check_floorplan: port cells: {judged} ports judged, the farthest {farthest[1]} at "
          f"{farthest[0]:.2f} um (bound {reach} um); {len(unread)} ports drive or read no cell")


def check_layers(design, settings):
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if layer_index(high) > layer_index(TOP_SIGNAL_LAYER):
            yield f"{key} {settings[key]} reaches above {TOP_SIGNAL_LAYER}"
    for net, layers in design["special_layers"].items():
        if net not in ("VDD", "VSS") and layers & {"M8", "M9", "Pad"}:
            yield f"special net {net} uses {sorted(layers)}; M8 and M9 carry power only"
    for net, layers in design["net_layers"].items():
        high = [layer for layer in layers if layer_index(layer) > layer_index(TOP_SIGNAL_LAYER)]
        if high:
            yield f"net {net} is routed on {sorted(high)}"
    for net in ("VDD", "VSS"):
        if not {"M8", "M9"} <= design["special_layers"].get(net, set()):
            yield f"{net} has no M8 and M9 mesh"


def check_bumps(design, settings, bumps_path):
    die = design["die"]
    pitch = float(settings["bump_pitch"])
    with open(bumps_path) as handle:
        rows = list(csv.DictReader(handle))
    listed = {(float(r["x_um"]), float(r["y_um"])): r for r in rows}
    expected = {}
    row = 0
    while pitch / 2 + row * pitch < die[3]:
        column = 0
        while pitch / 2 + column * pitch < die[2]:
            expected[(pitch / 2 + column * pitch, pitch / 2 + row * pitch)] = "VSS" if (row + column) % 2 else "VDD"
            column += 1
        row += 1
    for point, net in expected.items():
        if point not in listed:
            yield f"bump at {point} is missing from the table"
        elif listed[point]["net"] != net:
            yield f"bump at {point} is {listed[point]['net']}, expected {net}"
    for point in listed:
        if point not in expected:
            yield f"bump at {point} lies outside the die or off the lattice"
    for point, entry in listed.items():
        net = entry["net"]
        half = float(entry["pad_um"]) / 2
        pad = (point[0] - half, max(die[1], point[1] - half), point[0] + half, min(die[3], point[1] + half))
        shapes = design["pins"].get(net, {}).get("shapes", [])
        under = [s for s in shapes if s[0] == "M9" and inside(s[1:], pad, 0.001)]
        if len(under) < 2:
            yield f"bump {net} at {point} has {len(under)} M9 pin shapes under its pad, expected two"


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                _, index, clock, length, scan_in, scan_out = line.split()
                chains.append({"index": int(index), "clock": clock, "length": int(length),
                               "in": scan_in, "out": scan_out, "flops": []})
            else:
                chains[-1]["flops"].append(line.strip())
    return chains


def sync_first_stages(netlist, flops, pattern):
    groups = defaultdict(list)
    for name in flops:
        levels = plain(name).split(".")
        for level in range(len(levels) - 2, -1, -1):
            if fnmatch.fnmatchcase(levels[level], pattern):
                groups[".".join(levels[: level + 1])].append(name)
                break
    heads = set()
    for prefix, members in groups.items():
        group = set(members)
        for name in members:
            feeding = netlist.flops_feeding(netlist.pin_net.get((name, "D")), SYNC_TRACE_DEPTH)
            if not feeding & group:
                heads.add(plain(name))
    return heads, len(groups)


def check_chains(design, masters, settings, chains, netlist):
    flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    plain_flops = {plain(name): name for name in flops}
    for name, component in design["components"].items():
        if re.match(r"(DFF|DHL|DLL|SDFL)", component["master"]):
            yield f"{name} ({component['master']}) is not a scan flop"
    count = int(settings["scan_chain_count"])
    pclk_chain = int(settings["scan_pclk_chain"])
    if [c["index"] for c in chains] != list(range(count)):
        yield f"chains {[c['index'] for c in chains]}, expected 0 to {count - 1}"
        return
    seen = defaultdict(int)
    for chain in chains:
        for flop in chain["flops"]:
            seen[flop] += 1
    for flop, times in seen.items():
        if flop not in plain_flops:
            yield f"chain flop {flop} is not a scan flop of the design"
        elif times > 1:
            yield f"{flop} is on {times} chains"
    missing = set(plain_flops) - set(seen)
    if missing:
        yield f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}"
    core_lengths = [len(c["flops"]) for c in chains if c["index"] != pclk_chain]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        yield f"core chains are unbalanced, {min(core_lengths)} to {max(core_lengths)} flops"
    heads, groups = sync_first_stages(netlist, flops, settings["sync_pattern"])
    print(f"check_floorplan: {len(heads)} synchronizer first stages in {groups} synchronizers")
    if groups == 0:
        yield f"no synchronizer matches {settings['sync_pattern']}"
    scan_en = netlist.design["pins"].get("scan_en", {}).get("net")
    for chain in chains:
        k = chain["index"]
        wanted = "pclk" if k == pclk_chain else "clk"
        if chain["clock"] != wanted or chain["length"] != len(chain["flops"]):
            yield f"chain {k} header says {chain['clock']} with {chain['length']} flops"
        if chain["in"] != f"scan_in[{k}]" or chain["out"] != f"scan_out[{k}]":
            yield f"chain {k} runs from {chain['in']} to {chain['out']}"
        names = [plain_flops.get(f) for f in chain["flops"]]
        if None in names or not names:
            continue
        for name in names:
            port = netlist.clock_port(name)
            if port != wanted:
                yield f"chain {k} holds {plain(name)}, clocked from {port}"
        if plain(names[-1]) in heads:
            yield f"chain {k} ends on the synchronizer first stage {plain(names[-1])}"
        net, driver, inversions = netlist.back_through_buffers(netlist.pin_net.get((names[0], "SI")))
        if driver != ("PIN", chain["in"]) or inversions % 2:
            yield f"chain {k} head {plain(names[0])} is not fed from {chain['in']} through buffers"
        for previous, name in zip(names, names[1:]):
            net, driver, inversions = netlist.back_through_buffers(netlist.pin_net.get((name, "SI")))
            if driver != (previous, "QN") or inversions % 2:
                yield f"chain {k}: SI of {plain(name)} is not fed by QN of {plain(previous)}"
        ok = False
        for (gate, pin), inversions in netlist.forward_through_buffers(netlist.pin_net.get((names[-1], "QN"))):
            if gate == "PIN" or not netlist.master(gate).startswith("AND2") or inversions % 2:
                continue
            other = "A" if pin == "B" else "B"
            _, enable, flips = netlist.back_through_buffers(netlist.pin_net.get((gate, other)))
            outputs = netlist.forward_through_buffers(netlist.pin_net.get((gate, "Y")))
            if enable == ("PIN", "scan_en") and not flips % 2 and (("PIN", chain["out"]), 0) in outputs:
                ok = True
        if not ok:
            yield f"chain {k} does not end at {chain['out']} through an AND2 with scan_en"
    fanout = int(settings["scan_en_fanout"])
    crowded = set()
    for name in sorted(flops):
        net = netlist.pin_net.get((name, "SE"))
        root, driver, inversions = netlist.back_through_buffers(net)
        if driver != ("PIN", "scan_en") or root != scan_en or inversions % 2:
            yield f"SE of {plain(name)} is not driven from scan_en through buffers"
        elif net == scan_en:
            yield f"SE of {plain(name)} hangs on the scan_en port net itself, outside the buffer tree"
        elif len(netlist.loads.get(net, [])) > fanout:
            crowded.add(net)
    for net in sorted(crowded):
        yield f"scan_en tree net {net} drives {len(netlist.loads[net])} pins, over {fanout}"


def check_netlist(design, masters, path):
    with open(path) as handle:
        text = handle.read()
    instances = set()
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        instances.add(name.lstrip("\\"))
    placed = {plain(name) for name, c in design["components"].items()
              if not masters.get(c["master"], {}).get("class", "").startswith("CORE SPACER")}
    for name in sorted(placed - instances)[:20]:
        yield f"{name} is placed but not in the netlist"
    for name in sorted(instances - placed)[:20]:
        yield f"{name} is in the netlist but not placed"


def lef_paths(settings_path):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_128x64.lef"]
    return [os.path.join(platform, name) for name in names]


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--chains", help="default: scan_chains.txt beside the DEF")
    parser.add_argument("--settings", action="append",
                        help="layout settings, the block's first and a layout's own after them (default: flow/settings.tcl)")
    parser.add_argument("--bumps", default="flow/bumps.csv")
    parser.add_argument("--lef", action="append", help="LEF views; default: the platform's cells and macros")
    parser.add_argument("--only", help="comma-separated checks to run, such as chains for a routed layout")
    parser.add_argument("--routed", action="store_true", help="the layout has its clock trees, so clock ports are judged")
    args = parser.parse_args()

    chains_path = args.chains or os.path.join(os.path.dirname(args.def_path), "scan_chains.txt")
    print(f"check_floorplan: reading {args.def_path}")
    settings_paths = args.settings or ["flow/settings.tcl"]
    settings = {}
    for path in settings_paths:
        settings.update(read_settings(path))
    masters = read_lefs(args.lef or lef_paths(settings_paths[0]))
    design = read_def(args.def_path)
    netlist = Netlist(design, masters)
    print(f"check_floorplan: {len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets")

    checks = {
        "outline": lambda: check_outline(design),
        "utilization": lambda: check_utilization(design, masters, settings),
        "macros": lambda: check_macros(design, masters, settings),
        "channels": lambda: check_channels(design, masters, settings),
        "halos": lambda: check_halos(design, masters, settings),
        "pins": lambda: check_pins(design, settings),
        "ports": lambda: check_port_cells(design, masters, settings, netlist, args.routed),
        "layers": lambda: check_layers(design, settings),
        "bumps": lambda: check_bumps(design, settings, args.bumps),
        "chains": lambda: check_chains(design, masters, settings, read_chains(chains_path), netlist),
    }
    if args.netlist:
        checks["netlist"] = lambda: check_netlist(design, masters, args.netlist)
    selected = args.only.split(",") if args.only else list(checks)
    unknown = [name for name in selected if name not in checks]
    if unknown:
        print(f"check_floorplan: FAILED: unknown checks {', '.join(unknown)}")
        return 1

    failures = Failures()
    for name in selected:
        failures.check(name, checks[name]())

    if failures.items:
        print(f"check_floorplan: FAILED: {', '.join(failures.items)}")
        return 1
    print("check_floorplan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
