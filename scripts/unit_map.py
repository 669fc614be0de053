#!/usr/bin/env python3
# Cells by design unit

import argparse
import gzip
import os
import re
import sys
import time
from collections import Counter, defaultdict

UNITS = [
    ("up_input", "Upstream input"),
    ("dma_input", "DMA input"),
    ("hold", "Hold"),
    ("staging", "Staging"),
    ("lane_array", "Lane array"),
    ("up_check", "Up tree and accumulator"),
    ("loc_check", "Local tree and accumulator"),
    ("out_check", "Output tree and accumulator"),
    ("compare", "Checker compare"),
    ("out_buffer", "Output buffer"),
    ("verdict", "Verdict"),
    ("sequencer", "Sequencer"),
    ("sig_store", "Signature store"),
    ("apb", "APB and registers"),
]
CATEGORIES = [
    ("scan", "Scan"),
    ("clock", "Clock tree"),
    ("spare", "Spare cells"),
    ("tap", "Taps and end caps"),
    ("filler", "Fillers"),
]
TITLES = dict(UNITS + CATEGORIES)

# Labels that take part in the vote, in the order that breaks a tie. Spare cells vote last, so
# that a hold buffer on a scan path between two spare flops counts with the spares.
VOTERS = [key for key, _ in UNITS] + ["scan", "spare"]
RANK = {key: rank for rank, key in enumerate(VOTERS)}

TOP_LEVEL = {
    "up_input": "up_input",
    "dma_input": "dma_input",
    "hold": "hold",
    "staging": "staging",
    "lane_array": "lane_array",
    "lane_gate": "lane_array",
    "lane_history": "lane_array",
    "out_buffer": "out_buffer",
    "verdict": "verdict",
    "sequencer": "sequencer",
    "sig_store": "sig_store",
    "apb_slave": "apb",
    "apb_bridge": "apb",
    "regfile": "apb",
    "core_reset_sync": "apb",
    "apb_reset_sync": "apb",
    "bridge_reset_sync": "apb",
}
CHECKER_PREFIXES = [
    ("up_", "up_check"),
    ("loc_", "loc_check"),
    ("out_", "out_check"),
    ("total_", "compare"),
    ("difference_", "compare"),
    ("tolerance_", "compare"),
    ("input_tolerance_", "compare"),
    ("waiting", "compare"),
    ("verdict_", "compare"),
    ("result_", "compare"),
]

# Cells the flow adds under plain names, placed by their connections
FLOW_NAMES = re.compile(r"^((hold|rebuffer|remap|input|output|load_slew|split|wire|max_length|max_cap|clone)\d+|port_buf_\w+)$")
ANONYMOUS = re.compile(r"^_\d+_$")

# Cells of the release 1.2 ECO, which feed bit 0 of the register file's counters
ECO_NAMES = re.compile(r"^eco_clear_\w+$")
# Cells of the release 1.7 ECO, between the sequencer and the inputs, placed by their connections
LATENCY_NAMES = re.compile(r"^eco_(latency|admit)_\w+$")
SCAN_NAMES = re.compile(r"^scan_")
# Spare cells for metal-only fixes (the compact derivative, flow/grades/spares.tcl)
SPARE_NAMES = re.compile(r"^spare_\d+_\w+$")

PORT_UNITS = [
    ("up_", "up_input"),
    ("dn_", "out_buffer"),
    ("dma_", "dma_input"),
    ("apb_", "apb"),
    ("evt_", "verdict"),
    ("scan_in", "scan"),
    ("scan_out", "scan"),
]
PORTS_WITHOUT_UNIT = {"clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode"}


class InputError(Exception):
    pass


def say(message):
    print(message, flush=True)


def unit_of_name(name):
    """Unit of a cell by its hierarchical name, or None for a cell without one."""
    if ANONYMOUS.match(name) or FLOW_NAMES.match(name) or LATENCY_NAMES.match(name):
        return None
    if ECO_NAMES.match(name):
        return TOP_LEVEL["regfile"]
    top = re.split(r"[.\[$]", name, maxsplit=1)[0]
    if top == "checksum_checker":
        rest = name[len(top) + 1:]
        for prefix, unit in CHECKER_PREFIXES:
            if rest.startswith(prefix):
                return unit
        second = re.split(r"[.\[$]", rest, maxsplit=1)[0]
        raise InputError(f"cell {name}: checksum_checker.{second} fits no unit")
    if top in TOP_LEVEL:
        return TOP_LEVEL[top]
    raise InputError(f"cell {name}: first level {top} fits no unit")


def unit_of_port(name):
    base = name.split("[")[0]
    if base in PORTS_WITHOUT_UNIT:
        return None
    for prefix, unit in PORT_UNITS:
        if base.startswith(prefix):
            return unit
    raise InputError(f"port {name} fits no unit")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.subkind = ""
        self.pins = {}
        self.clock_pins = set()

    def direction(self, pin):
        base = pin.split("[")[0]
        if pin in self.pins:
            return self.pins[pin]
        if base in self.pins:
            return self.pins[base]
        raise InputError(f"master {self.name} has no pin {pin}")

    def is_buffer(self):
        signal = [d for p, d in self.pins.items() if p not in ("VDD", "VSS")]
        return sorted(signal) == ["INPUT", "OUTPUT"] and self.kind == "CORE"


def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such LEF")
        master = None
        pin = None
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = words[1].rstrip(";")
                    master.subkind = words[2] if len(words) > 3 else ""
                elif words[0] == "SIZE":
                    try:
                        master.width, master.height = float(words[1]), float(words[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: unparsed SIZE")
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    master.pins[pin] = words[1]
                elif words[0] == "USE" and pin and words[1] == "CLOCK":
                    master.clock_pins.add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
        say(f"unit_map: read {path}")
    if not masters:
        raise InputError("the LEF files hold no MACRO")
    for master in masters.values():
        # Clock the SRAM abstracts by their clk pin, which the LEF gives no USE
        if master.kind == "BLOCK" and "clk" in master.pins:
            master.clock_pins.add("clk")
    return masters


class Design:
    def __init__(self):
        self.names = []
        self.masters = []
        self.places = []
        self.index = {}
        self.ports = {}
        self.nets = defaultdict(list)
        self.die = None
        self.core = None
        self.dbu = 1000
        self.module = ""
        self.source = ""
        self.rules = {}
        self.net_rules = {}

    def add(self, name, master, place=None):
        if name in self.index:
            raise InputError(f"instance {name} is given twice")
        self.index[name] = len(self.names)
        self.names.append(name)
        self.masters.append(master)
        self.places.append(place)


# Verilog reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_verilog(path, masters):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such netlist")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        tokens = TOKEN.findall(strip_comments(handle.read()))
    say(f"unit_map: {path}: {len(tokens)} tokens")

    design = Design()
    design.source = path
    vectors = {}
    aliases = {}
    connections = []
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{path}: netlist ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise InputError(f"{path}: expected '{expected}' near token {position}, found '{token}'")
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bits():
        token = take()
        if token == "{":
            result = []
            while True:
                result += bits()
                token = take()
                if token == "}":
                    return result
                if token != ",":
                    raise InputError(f"{path}: unparsed concatenation near '{token}'")
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            return [None] * width
        if token in (")", ","):
            raise InputError(f"{path}: empty expression near token {position}")
        signal = name(token)
        if peek() == "[":
            take()
            high = int(take())
            if peek() == ":":
                take()
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{signal}[{i}]" for i in range(high, low + step, step)]
            take("]")
            return [f"{signal}[{high}]"]
        if signal in vectors:
            high, low = vectors[signal]
            step = -1 if high >= low else 1
            return [f"{signal}[{i}]" for i in range(high, low + step, step)]
        return [signal]

    modules = 0
    while position < len(tokens):
        token = take()
        if token == "module":
            modules += 1
            if modules > 1:
                raise InputError(f"{path}: more than one module; the netlist must be flat")
            design.module = name(take())
            while take() != ";":
                pass
        elif token == "endmodule":
            continue
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take()
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                signal = name(take())
                if width:
                    vectors[signal] = width
                if token != "wire":
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        for i in range(width[0], width[1] + step, step):
                            design.ports[f"{signal}[{i}]"] = token.upper()
                    else:
                        design.ports[signal] = token.upper()
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    raise InputError(f"{path}: unparsed declaration of {signal}")
        elif token == "assign":
            left = bits()
            take("=")
            right = bits()
            take(";")
            if len(left) != len(right):
                raise InputError(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, origin in zip(left, right):
                if origin is not None:
                    aliases[target] = origin
        else:
            master = name(token)
            if master not in masters:
                raise InputError(f"{path}: no LEF master for {master} (hierarchical netlists are not read)")
            if peek() == "#":
                raise InputError(f"{path}: parameterized instance of {master}")
            instance = name(take())
            take("(")
            design.add(instance, master)
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pin_bits = [] if peek() == ")" else bits()
                take(")")
                connections.append((len(design.names) - 1, pin, pin_bits))
                if peek() == ",":
                    take()
            take(")")
            take(";")
    if modules != 1:
        raise InputError(f"{path}: no module")

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for instance, pin, pin_bits in connections:
        master = masters[design.masters[instance]]
        width = len(pin_bits)
        for offset, net in enumerate(pin_bits):
            if net is None:
                continue
            bit_pin = f"{pin}[{width - 1 - offset}]" if width > 1 else pin
            design.nets[resolve(net)].append((instance, bit_pin))
    for port in design.ports:
        design.nets[resolve(port)].append((None, port))
    say(f"unit_map: {path}: {len(design.names)} instances, {len(design.nets)} nets, {len(design.ports)} port bits")
    return design


# DEF reading

def unescape(name):
    return name.replace("\\", "")


def read_def(path, masters, wires=None):
    """Read a placed DEF. With a wires list, routed segments are appended as
    (layer, x1, y1, x2, y2, rule) in DEF units, and RECT patches as (layer, x1, y1, x2, y2, 'rect')."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such DEF")
    design = Design()
    design.source = path
    section = None
    rows = []
    statement = []
    started = time.time()
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design.module = words[1]
                elif words[0] == "UNITS":
                    design.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(v) for v in words if re.match(r"^-?\d+$", v)]
                    if len(values) != 4:
                        raise InputError(f"{path}:{number}: DIEAREA is not a rectangle")
                    design.die = tuple(values)
                elif words[0] == "ROW":
                    rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "NONDEFAULTRULES"):
                    section = words[0]
                    declared = int(words[1])
                    found = 0
                    statement = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise InputError(f"{path}:{number}: statement left open in {section}")
                if found != declared:
                    raise InputError(f"{path}:{number}: {section} declares {declared} items, {found} were read")
                say(f"unit_map: {path}: read {section} ({time.time() - started:.0f} s)")
                section = None
                continue
            if section == "NETS" and wires is not None:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    read_net(design, statement, wires, path, number)
                    found += 1
                    statement = []
                continue
            statement += words
            if statement[-1] != ";":
                continue
            found += 1
            if section == "COMPONENTS":
                read_component(design, statement, masters, path, number)
            elif section == "PINS":
                if len(statement) < 2 or statement[0] != "-":
                    raise InputError(f"{path}:{number}: unparsed pin")
                if "SPECIAL" not in statement:
                    direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else None
                    if direction is None:
                        raise InputError(f"{path}:{number}: pin {statement[1]} has no DIRECTION")
                    design.ports[unescape(statement[1])] = direction
            elif section == "NETS":
                read_connections(design, statement, path, number)
            elif section == "NONDEFAULTRULES":
                read_rule(design, statement)
            statement = []
    if section is not None:
        raise InputError(f"{path}: {section} never ends")
    if design.die is None or not design.names:
        raise InputError(f"{path}: no DIEAREA or no COMPONENTS")
    if not design.nets:
        raise InputError(f"{path}: no NETS")
    if rows:
        top = max(y for _, y, _, _ in rows)
        height = row_height(masters, design.dbu)
        design.core = (min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows),
                       max(x + count * step for x, _, count, step in rows), top + height)
    say(f"unit_map: {path}: {len(design.names)} instances, {len(design.nets)} nets, {len(design.ports)} ports")
    return design


def row_height(masters, dbu):
    heights = Counter(round(m.height * dbu) for m in masters.values() if m.kind == "CORE" and m.height > 0)
    if not heights:
        raise InputError("the LEF files give no core cell height")
    return heights.most_common(1)[0][0]


def read_component(design, words, masters, path, number):
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"{path}:{number}: unparsed component")
    name, master = unescape(words[1]), words[2]
    if master not in masters:
        raise InputError(f"{path}:{number}: no LEF master for {master}")
    place = None
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            try:
                place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsed placement of {name}")
    design.add(name, master, place)


def read_connections(design, words, path, number):
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"{path}:{number}: unparsed net")
    net = unescape(words[1])
    at = 2
    while at < len(words) and words[at] == "(":
        try:
            owner, pin = unescape(words[at + 1]), unescape(words[at + 2])
            if words[at + 3] != ")":
                raise IndexError
        except IndexError:
            raise InputError(f"{path}:{number}: unparsed connection in net {net}")
        if owner == "PIN":
            design.nets[net].append((None, pin))
        elif owner in design.index:
            design.nets[net].append((design.index[owner], pin))
        elif owner == "*":
            raise InputError(f"{path}:{number}: net {net} uses a wildcard connection")
        else:
            raise InputError(f"{path}:{number}: net {net} names unknown instance {owner}")
        at += 4
    if "NONDEFAULTRULE" in words:
        design.net_rules[net] = words[words.index("NONDEFAULTRULE") + 1]
    design.nets.setdefault(net, [])
    return net


def read_net(design, lines, wires, path, number):
    text = " ".join(lines)
    net = read_connections(design, text.split(), path, number)
    rule = design.net_rules.get(net)
    routing = text.partition("+")[2]
    for part in re.split(r"\+\s*ROUTED|\+\s*FIXED|\+\s*COVER|\bNEW\b", routing)[1:]:
        part = part.split("+")[0]
        words = part.split()
        if not words:
            continue
        layer = words[0]
        taper = "TAPER" in words[:3]
        points = []
        last = None
        for match in re.finditer(r"\(([^)]*)\)|RECT\s*\(([^)]*)\)", part):
            if match.group(2) is not None:
                offsets = [int(v) for v in match.group(2).split()]
                if last is None or len(offsets) != 4:
                    raise InputError(f"{path}:{number}: RECT without a point in net {net}")
                wires.append((layer, last[0] + offsets[0], last[1] + offsets[1],
                               last[0] + offsets[2], last[1] + offsets[3], "rect"))
                continue
            values = match.group(1).split()
            if len(values) < 2:
                raise InputError(f"{path}:{number}: unparsed point in net {net}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and points:
                wires.append((layer, last[0], last[1], x, y, None if taper else rule))
            last = (x, y)
            points.append(last)


def read_rule(design, words):
    name = words[1]
    widths = {}
    for at, word in enumerate(words):
        if word == "LAYER" and at + 3 < len(words) and words[at + 2] == "WIDTH":
            widths[words[at + 1]] = int(words[at + 3])
    design.rules[name] = widths


# Attribution

class Graph:
    def __init__(self, design, masters):
        count = len(design.names)
        self.loads = [set() for _ in range(count)]
        self.drivers = [set() for _ in range(count)]
        self.load_ports = [[] for _ in range(count)]
        self.driver_ports = [[] for _ in range(count)]
        self.clock_nets = set()
        self.net_driver = {}
        self.net_input = defaultdict(list)
        for net, pins in design.nets.items():
            sources = []
            sinks = []
            out_ports = []
            in_ports = []
            for instance, pin in pins:
                if instance is None:
                    if pin not in design.ports:
                        raise InputError(f"net {net} connects to undeclared port {pin}")
                    (in_ports if design.ports[pin] == "INPUT" else out_ports).append(pin)
                    continue
                master = masters[design.masters[instance]]
                direction = master.direction(pin)
                if direction == "OUTPUT":
                    sources.append(instance)
                else:
                    sinks.append(instance)
                    self.net_input[net].append(instance)
                    if pin.split("[")[0] in master.clock_pins:
                        self.clock_nets.add(net)
            for source in sources:
                self.net_driver.setdefault(net, source)
                self.loads[source].update(s for s in sinks if s != source)
                self.load_ports[source] += out_ports
            for sink in sinks:
                self.drivers[sink].update(s for s in sources if s != sink)
                self.driver_ports[sink] += in_ports
        self.inputs_of = defaultdict(list)
        for net, pins in design.nets.items():
            for instance, pin in pins:
                if instance is not None and masters[design.masters[instance]].direction(pin) != "OUTPUT":
                    self.inputs_of[instance].append(net)


def trace_clock(design, masters, graph):
    """Buffers and inverters on the nets that reach clock pins."""
    clock = set()
    pending = list(graph.clock_nets)
    seen = set(pending)
    while pending:
        net = pending.pop()
        driver = graph.net_driver.get(net)
        if driver is None or driver in clock:
            continue
        if not masters[design.masters[driver]].is_buffer():
            continue
        clock.add(driver)
        for upstream in graph.inputs_of[driver]:
            if upstream not in seen:
                seen.add(upstream)
                pending.append(upstream)
    return clock


def vote(labels, neighbours, ports):
    tally = Counter()
    for other in neighbours:
        label = labels[other]
        if label in RANK:
            tally[label] += 1
    for label in ports:
        if label in RANK:
            tally[label] += 1
    if not tally:
        return None, False, False
    best = max(tally.values())
    leaders = sorted((label for label, count in tally.items() if count == best), key=RANK.get)
    return leaders[0], len(leaders) > 1, len(tally) > 1


def propagate(labels, sources, neighbours, ports, reverse, tag):
    """Label cells from labelled neighbours, one wave at a time, until nothing changes."""
    pending = set()
    for cell, label in enumerate(labels):
        if label in RANK:
            pending.update(other for other in reverse[cell] if labels[other] is None)
    for cell, cell_ports in enumerate(ports):
        if labels[cell] is None and any(label in RANK for label in cell_ports):
            pending.add(cell)
    waves = ties = mixed = total = 0
    while pending:
        waves += 1
        decided = {}
        for cell in sorted(pending):
            label, tied, split = vote(labels, neighbours[cell], ports[cell])
            if label is not None:
                decided[cell] = label
                ties += tied
                mixed += split
        pending = set()
        for cell, label in decided.items():
            labels[cell] = label
            sources[cell] = tag
            pending.update(other for other in reverse[cell] if labels[other] is None)
        total += len(decided)
    return total, waves, ties, mixed


class Assignment:
    def __init__(self, design, labels, sources, stats):
        self.design = design
        self.labels = labels
        self.sources = sources
        self.stats = stats

    def unlabelled(self):
        return [self.design.names[i] for i, label in enumerate(self.labels) if label is None]


def assign_units(design, masters, layout=False):
    count = len(design.names)
    labels = [None] * count
    sources = [None] * count
    stats = Counter()

    # Categorize layout-only cells first
    graph = Graph(design, masters)
    if layout:
        clock = trace_clock(design, masters, graph)
        for cell in range(count):
            master = masters[design.masters[cell]]
            subkind = master.subkind
            name = design.names[cell]
            if master.kind == "CORE" and subkind == "SPACER":
                labels[cell] = "filler"
            elif subkind in ("WELLTAP", "ENDCAP") or master.kind == "ENDCAP":
                labels[cell] = "tap"
            elif SPARE_NAMES.match(name):
                labels[cell] = "spare"
            elif SCAN_NAMES.match(name):
                labels[cell] = "scan"
            elif cell in clock:
                labels[cell] = "clock"
            if labels[cell]:
                sources[cell] = "category"
                stats[f"category {labels[cell]}"] += 1
        stray = [design.names[c] for c in range(count) if design.names[c].startswith("clkbuf") and labels[c] != "clock"]
        if stray:
            raise InputError(f"{len(stray)} clkbuf cells are not on a clock net, first {stray[0]}")

    # Label named cells
    for cell in range(count):
        if labels[cell]:
            continue
        unit = unit_of_name(design.names[cell])
        if unit:
            labels[cell] = unit
            sources[cell] = "name"
            stats["named"] += 1

    # Propagate backward from loads, then forward from drivers
    out_ports = [[unit_of_port(p) for p in ports] for ports in graph.load_ports]
    in_ports = [[unit_of_port(p) for p in ports] for ports in graph.driver_ports]
    loads = [sorted(s) for s in graph.loads]
    drivers = [sorted(s) for s in graph.drivers]
    total, waves, ties, mixed = propagate(labels, sources, loads, out_ports, drivers, "loads")
    stats.update({"from loads": total, "load waves": waves, "load ties": ties, "load mixed": mixed})
    total, waves, ties, mixed = propagate(labels, sources, drivers, in_ports, loads, "drivers")
    stats.update({"from drivers": total, "driver waves": waves, "driver ties": ties, "driver mixed": mixed})
    stats["unlabelled"] = sum(1 for label in labels if label is None)
    return Assignment(design, labels, sources, stats)


def report(assignment):
    stats = assignment.stats
    for key in sorted(k for k in stats if k.startswith("category")):
        say(f"unit_map: {key[9:]}: {stats[key]} cells")
    say(f"unit_map: named cells: {stats['named']}")
    say(f"unit_map: from their loads: {stats['from loads']} cells in {stats['load waves']} waves "
        f"({stats['load mixed']} saw loads of several units, {stats['load ties']} ties)")
    say(f"unit_map: from their drivers: {stats['from drivers']} cells in {stats['driver waves']} waves "
        f"({stats['driver mixed']} saw drivers of several units, {stats['driver ties']} ties)")
    missing = assignment.unlabelled()
    say(f"unit_map: unlabelled: {len(missing)}")
    for name in missing[:40]:
        say(f"  {name} {assignment.design.masters[assignment.design.index[name]]}")
    if len(missing) > 40:
        say(f"  ... and {len(missing) - 40} more")


def load(netlist=None, def_path=None, lefs=(), wires=None):
    masters = read_lef(lefs)
    if netlist:
        design = read_verilog(netlist, masters)
    else:
        design = read_def(def_path, masters, wires)
    assignment = assign_units(design, masters, layout=def_path is not None)
    report(assignment)
    return masters, design, assignment


def main():
    parser = argparse.ArgumentParser(description="Assign every cell of a flat netlist or DEF to a design unit.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="flat structural Verilog")
    source.add_argument("--def", dest="def_path", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", help="write instance, master, unit and how it was found as TSV")
    parser.add_argument("--allow-unlabelled", action="store_true", help="exit 0 even if cells stay unlabelled")
    args = parser.parse_args()
    try:
        _, design, assignment = load(args.netlist, args.def_path, args.lef)
    except (InputError, OSError, ValueError) as error:
        print(f"unit_map: error: {error}", file=sys.stderr)
        return 1

    counts = Counter(assignment.labels)
    for key, title in UNITS + CATEGORIES:
        if counts[key]:
            say(f"unit_map: {title:<30} {counts[key]:>7}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("instance\tmaster\tunit\tfrom\n")
            for cell, name in enumerate(design.names):
                handle.write(f"{name}\t{design.masters[cell]}\t{assignment.labels[cell] or '-'}\t"
                             f"{assignment.sources[cell] or '-'}\n")
        say(f"unit_map: wrote {args.out}")
    if counts[None] and not args.allow_unlabelled:
        print(f"unit_map: error: {counts[None]} cells have no unit", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
