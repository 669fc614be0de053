#!/usr/bin/env python3
# Worst paths by class

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
MODE_TITLES = {"func": "Functional mode", "shift": "Scan shift mode"}
CHECKS = (("max", "SS", "setup"), ("min", "FF", "hold"))
KNOWN_RECORDS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port",
                 "reference", "register", "sdc", "sink", "slack", "width", "worst"}
ROLES = {"max": {"setup", "output setup", "recovery", "gating setup"},
         "min": {"hold", "output hold", "removal", "gating hold"}}
NUMBER = re.compile(r"^-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?$")

# The router and sign-off read the same SPEF, so a path that differs by more is flagged in its row.
SLACK_AGREEMENT_PS = 1.0
ADDER_CELLS = ("FAx", "MAJ", "HAx")
HIGH_FANOUT = 16
WIRE_NOTED_PS = {"max": 20.0, "min": 2.0}


class DataError(Exception):
    pass


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def port_matches(name, pattern):
    return name.startswith(pattern) if pattern.endswith("_") else name == pattern


class Timing:
    """One mode and corner of the sign-off timing, read from its sta.tsv."""

    def __init__(self, path):
        self.path = path
        self.slacks = {"max": [], "min": []}
        self.worst = {}
        self.ports = {}
        self.clock_of = {}
        self.macro_pins = set()
        self.case = {}
        self.hold_false_ports = set()
        self.hold_false_clocks = set()
        ended = False
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                where = f"{path}:{number}"
                if ended:
                    raise DataError(f"{where}: text after the end record")
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind not in KNOWN_RECORDS:
                    raise DataError(f"{where}: unknown record {kind[:40]!r}")
                if kind == "end":
                    if len(fields) != 1:
                        raise DataError(f"{where}: unparsed end record")
                    ended = True
                elif kind == "slack":
                    self.read_slack(fields, where)
                elif kind == "worst":
                    if len(fields) != 3 or fields[1] not in ROLES or not NUMBER.match(fields[2]):
                        raise DataError(f"{where}: unparsed worst record")
                    self.worst[fields[1]] = float(fields[2]) * 1000.0
                elif kind == "port":
                    if len(fields) < 6 or fields[2] not in ("input", "output", "inout"):
                        raise DataError(f"{where}: unparsed port record")
                    self.ports[fields[1]] = fields[2]
                elif kind == "sink":
                    if len(fields) != 4 or "/" not in fields[2] or not NUMBER.match(fields[3]):
                        raise DataError(f"{where}: unparsed sink record")
                    self.clock_of[instance(fields[2])] = fields[1]
                elif kind == "macro_pin":
                    if len(fields) != 2 or "/" not in fields[1]:
                        raise DataError(f"{where}: unparsed macro_pin record")
                    self.macro_pins.add(fields[1])
                elif kind == "sdc":
                    self.read_sdc(fields, where)
        if not ended:
            raise DataError(f"{path} has no end record, so it was cut short")

        # Check the slack records against the file's own worst slack
        for side in ROLES:
            if not self.slacks[side]:
                raise DataError(f"{path} has no {side} slack records")
            if side not in self.worst:
                raise DataError(f"{path} has no worst {side} record")
            least = min(entry["slack"] for entry in self.slacks[side])
            if abs(least - self.worst[side]) > 0.001:
                raise DataError(f"{path}: least {side} slack {least:.3f} ps differs from the worst record "
                                f"{self.worst[side]:.3f} ps")

    def read_slack(self, fields, where):
        if len(fields) != 7:
            raise DataError(f"{where}: slack record with {len(fields)} fields, not 7")
        _, side, role, on_port, slack, end, start = fields
        if side not in ROLES or role not in ROLES[side]:
            raise DataError(f"{where}: unparsed slack record ({side} {role})")
        if on_port not in ("0", "1") or not NUMBER.match(slack) or not end or not start:
            raise DataError(f"{where}: unparsed slack record")
        if (on_port == "1") != ("/" not in end):
            raise DataError(f"{where}: port flag {on_port} does not fit endpoint {end}")
        self.slacks[side].append({"slack": float(slack) * 1000.0, "end": end, "start": start})

    def read_sdc(self, fields, where):
        command = fields[1] if len(fields) > 1 else ""
        if command == "set_case_analysis":
            if len(fields) != 4:
                raise DataError(f"{where}: unparsed set_case_analysis record")
            for target in fields[3].split():
                if target.startswith("ports:"):
                    self.case[target[len("ports:"):]] = fields[2]
        elif command == "set_false_path" and "-hold" in fields and "-from" in fields:
            sources = fields[fields.index("-from") + 1].split()
            sinks = fields[fields.index("-to") + 1].split() if "-to" in fields else []
            for source in sources:
                kind, _, name = source.partition(":")
                if kind == "ports":
                    self.hold_false_ports.add(name)
                elif kind == "clocks":
                    self.hold_false_clocks.update((name, sink.partition(":")[2]) for sink in sinks
                                                  if sink.startswith("clocks:"))

    def ports_of(self, patterns, way):
        return sorted(name for name, direction in self.ports.items()
                      if direction == way and any(port_matches(name, pattern) for pattern in patterns))


# Path classes

ACCUMULATOR = re.compile(r"^(checksum_checker\.(?:\w+\.)?\w*accumulator)\.")
TREE = re.compile(r"^checksum_checker\.(up|loc|out)_tree\.")


def accumulator_of(name):
    match = ACCUMULATOR.match(name or "")
    return match.group(1) if match else None


def in_store(name, accumulator):
    # The up_ and loc_ accumulators drain into their slot stores, such as up_store and up_tolerance_store.
    side = accumulator.split(".")[1].split("_")[0]
    return bool(name) and side in ("up", "loc") and bool(re.match(rf"^checksum_checker\.{side}_(?:\w+_)?store[\[$]", name))


class PathClass:
    """A set of paths, named by their start and end, with the ports and registers that it needs."""

    def __init__(self, key, title, rule, test, inputs=(), outputs=(), registers=None, crossing=False):
        self.key = key
        self.title = title
        self.rule = rule
        self.test = test
        self.inputs = inputs
        self.outputs = outputs
        self.registers = registers
        self.crossing = crossing

    def check_names(self, timing):
        """Fail if a port or register pattern of the class matches nothing in the design."""
        for patterns, way in ((self.inputs, "input"), (self.outputs, "output")):
            for pattern in patterns:
                if not timing.ports_of([pattern], way):
                    raise DataError(f"{timing.path}: class {self.key} names {way} {pattern}, which matches no port")
        if self.registers and not any(self.registers(name) for name in timing.clock_of):
            raise DataError(f"{timing.path}: class {self.key} matches no register")
        if self.crossing and len(set(timing.clock_of.values())) < 2:
            raise DataError(f"{timing.path}: class {self.key} needs registers of two clocks")

    def empty_reason(self, timing, side):
        """Say why the constraints leave the class without a path, or return None."""
        inputs = timing.ports_of(self.inputs, "input")
        only_inputs = inputs and not self.outputs and not self.registers
        if only_inputs and all(name in timing.case for name in inputs):
            return f"every input held by set_case_analysis ({port_list(inputs)})"
        if only_inputs and side == "min" and all(name in timing.hold_false_ports for name in inputs):
            return f"set_false_path -hold from {port_list(inputs)}"
        if self.crossing and side == "min" and {("clk", "pclk"), ("pclk", "clk")} <= timing.hold_false_clocks:
            return "set_false_path -hold between clk and pclk both ways"
        return None

    def notes(self, timing, side):
        """Inputs of a class with paths that the constraints take out of it."""
        inputs = timing.ports_of(self.inputs, "input")
        found = []
        held = [name for name in inputs if name in timing.case]
        if held:
            found.append(f"no path from {port_list(held)}, held by set_case_analysis")
        barred = [name for name in inputs if name in timing.hold_false_ports and name not in timing.case]
        if side == "min" and barred:
            found.append(f"no hold path from {port_list(barred)} (set_false_path -hold)")
        return found


def port_list(names):
    buses = {}
    for name in names:
        buses.setdefault(name.split("[")[0], []).append(name)
    return ", ".join(base + ("[*]" if "[" in group[0] else "") for base, group in buses.items())


def build_classes():
    def starts_at(patterns, way):
        return lambda t, start, end: t.ports.get(start) == way and any(port_matches(start, p) for p in patterns)

    def ends_at(patterns, way):
        return lambda t, start, end: t.ports.get(end) == way and any(port_matches(end, p) for p in patterns)

    def accumulation(t, start, end):
        source = accumulator_of(instance(start))
        target = instance(end)
        return source is not None and (accumulator_of(target) == source or in_store(target, source))

    def crossing(t, start, end):
        launch = t.clock_of.get(instance(start))
        capture = t.clock_of.get(instance(end))
        return launch is not None and capture is not None and launch != capture

    def reset(t, start, end):
        return "reset_sync" in (instance(end) or "") or start in ("rst_n", "presetn")

    return [
        PathClass("accumulation", "accumulation loop",
                  "From a register of one checksum accumulator (``checksum_checker.*accumulator``, with "
                  "``out_tolerance_unit.accumulator``) to a register of the same accumulator or, for the "
                  "``up_`` and ``loc_`` accumulators, to the slot store of that input (``up_store``, "
                  "``up_tolerance_store``, ``up_nonfinite_store`` and the same for ``loc_``).",
                  accumulation, registers=lambda name: accumulator_of(name) is not None),
        PathClass("tree", "checksum tree",
                  "To a register of ``checksum_checker.up_tree``, ``loc_tree`` or ``out_tree``.",
                  lambda t, s, e: bool(TREE.match(instance(e) or "")), registers=lambda name: bool(TREE.match(name))),
        PathClass("lanes", "lane array", "To a register of ``lane_array``.",
                  lambda t, s, e: (instance(e) or "").startswith("lane_array."),
                  registers=lambda name: name.startswith("lane_array.")),
        PathClass("sram_read", "SRAM read", "From an output pin of an SRAM macro.",
                  lambda t, s, e: s in t.macro_pins),
        PathClass("sram_write", "SRAM write", "To an input pin of an SRAM macro.",
                  lambda t, s, e: e in t.macro_pins),
        PathClass("up_in", "upstream inputs", "From an ``up_*`` input.",
                  starts_at(("up_",), "input"), inputs=("up_",)),
        PathClass("dma_in", "DMA inputs", "From a ``dma_*`` input.",
                  starts_at(("dma_",), "input"), inputs=("dma_",)),
        PathClass("dn_ready", "dn_ready input", "From ``dn_ready``.",
                  starts_at(("dn_ready",), "input"), inputs=("dn_ready",)),
        PathClass("dn_out", "downstream outputs", "To a ``dn_*`` output.",
                  ends_at(("dn_",), "output"), outputs=("dn_",)),
        PathClass("ready_out", "up_ready and dma_ready outputs", "To ``up_ready`` or ``dma_ready``.",
                  ends_at(("up_ready", "dma_ready"), "output"), outputs=("up_ready", "dma_ready")),
        PathClass("evt_out", "event outputs",
                  "To an ``evt_*`` output (``evt_valid``, ``evt_code``, ``evt_error``, ``evt_chunk``).",
                  ends_at(("evt_",), "output"), outputs=("evt_",)),
        PathClass("reset", "reset synchronizers",
                  "To a register of a ``*reset_sync*`` instance, or from ``rst_n`` or ``presetn``.",
                  reset, inputs=("rst_n", "presetn"), registers=lambda name: "reset_sync" in name),
        PathClass("apb_crossing", "APB crossing bound",
                  "From a register of ``clk`` to one of ``pclk`` or back, by the clock at each clock pin.",
                  crossing, crossing=True),
    ]


# Router path reports

PATH_HEADER = re.compile(r"^path (\S+) (\S+) (max|min) (\S+) (\S+)$")
PIN_LINE = re.compile(r"^\s*(?P<numbers>(?:-?\d+(?:\.\d+)?\s+)+)[\^v] (?P<pin>\S+) \((?P<cell>[^)]+)\)\s*$")
VALUE_LINE = re.compile(r"^\s*(?P<numbers>(?:-?\d+(?:\.\d+)?\s+)*)(?:[\^v] )?(?P<text>[A-Za-z_].*?)\s*$")
REPORT_TEXT = re.compile(r"^(Startpoint: |Endpoint: |Path Group: |Path Type: |Fanout\s+Cap|-+$|\s+\(.*\)$)")
VALUE_TERMS = ("data arrival time", "data required time", "input external delay", "output external delay",
               "max_delay", "min_delay", "clock uncertainty", "clock reconvergence pessimism",
               "library setup time", "library hold time", "clock gating setup time", "clock gating hold time")


def read_reports(paths):
    """Path reports by (mode, corner, side, start, end), and the header of each session."""
    reports = {}
    sessions = []
    for path in paths:
        header = {}
        current = None
        ended = False
        with open(path) as handle:
            lines = handle.read().splitlines()
        for line in lines:
            if line.startswith("session "):
                key, _, value = line[len("session "):].partition(" ")
                header[key] = value
            elif PATH_HEADER.match(line):
                current = []
                reports[PATH_HEADER.match(line).groups()] = current
            elif line.startswith("end ") and line.endswith(" paths"):
                ended = True
                current = None
            elif current is not None:
                current.append(line)
        if not ended:
            raise DataError(f"{path} has no end line, so the session stopped early")
        for key in ("mode", "corner", "design", "spef"):
            if key not in header:
                raise DataError(f"{path} has no session {key} line")
        print(f"worst_paths: read {path} ({header['mode']} {header['corner']}, {header['design']})")
        sessions.append(header)
    return reports, sessions


def check_design(timing_dir, sessions):
    """Fail when a router session read another layout than the one that sign-off timed."""
    if not sessions:
        return
    report = timing_dir.parent / "report.json"
    inputs = json.loads(report.read_text()).get("inputs", {})
    signed = {digest for name, digest in inputs.items() if name.endswith(".def")}
    if not signed:
        raise DataError(f"{report} names no DEF among its inputs")
    for design in sorted({session["design"] for session in sessions}):
        if hashlib.sha256(Path(design).read_bytes()).hexdigest() not in signed:
            raise DataError(f"the router read {design}, which is not the DEF that {report} lists")


def analyse(lines):
    """Split one report_checks path into the terms that decide its slack."""
    path = {"cells": [], "wire": 0.0, "launch_clock": None, "capture_clock": None, "crpr": 0.0,
            "uncertainty": 0.0, "check": 0.0, "input_delay": 0.0, "input_arrival": 0.0, "output_delay": 0.0,
            "bound": None, "slack": None, "gating": False}
    section = "arrival"
    for line in lines:
        if not line.strip() or REPORT_TEXT.match(line) or line.strip() == "No paths found.":
            continue
        pin = PIN_LINE.match(line)
        if pin:
            numbers = [float(x) for x in pin.group("numbers").split()]
            if section == "required":
                continue
            if len(numbers) not in (2, 3, 5):
                raise DataError(f"unparsed report line: {line.strip()[:80]}")
            entry = {"pin": pin.group("pin"), "cell": pin.group("cell"), "delay": numbers[-2],
                     "fanout": int(numbers[0]) if len(numbers) == 5 else 0}
            if len(numbers) == 5:
                path["cells"].append(entry)
            elif "first" in path:
                path["wire"] += entry["delay"]
            path.setdefault("first", entry)
            path["last"] = entry
            continue
        value = VALUE_LINE.match(line)
        numbers = [float(x) for x in value.group("numbers").split()] if value else []
        text = value.group("text") if value else ""
        if not numbers or not (text in VALUE_TERMS or text.startswith(("clock ", "slack ("))):
            raise DataError(f"unparsed report line: {line.strip()[:80]}")
        amount = numbers[-2] if len(numbers) >= 2 else numbers[-1]
        if text == "data arrival time":
            section = "required"
        elif text.startswith("clock network delay"):
            path["launch_clock" if section == "arrival" else "capture_clock"] = amount
        elif text == "input external delay":
            path["input_delay"] = amount
            path["input_arrival"] = numbers[-1]
        elif text == "output external delay":
            path["output_delay"] = amount
        elif text in ("max_delay", "min_delay"):
            path["bound"] = amount
        elif text == "clock uncertainty":
            path["uncertainty"] = amount
        elif text == "clock reconvergence pessimism":
            path["crpr"] = amount
        elif text in ("library setup time", "library hold time"):
            path["check"] = amount
        elif text in ("clock gating setup time", "clock gating hold time"):
            path["check"] = amount
            path["gating"] = True
        elif text.startswith("slack ("):
            path["slack"] = numbers[-1]
    return path


def is_macro_cell(cell):
    return cell.startswith("fakeram")


def plural(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


def limiting_phrase(path, side, end):
    """A short phrase on what sets the slack, built from the terms of the report."""
    if path["slack"] is None or "first" not in path:
        return None
    cells = list(path["cells"])
    start_cell = path["first"]["cell"]
    end_cell = path["last"]["cell"]
    launch = None
    if start_cell == "in" and cells:
        cells.pop(0)
    elif cells and instance(cells[0]["pin"]) == instance(path["first"]["pin"]):
        launch = cells.pop(0)
    parts = []

    # Budget
    if path["bound"] is not None and side == "max" and start_cell == "in":
        parts.append(f"bound of {path['bound']:.0f} ps from a port arrival of {path['input_arrival']:.0f} ps")
    elif path["bound"] is not None and side == "max":
        parts.append(f"bound of {path['bound']:.0f} ps, clock latency ignored")
    elif start_cell == "in":
        parts.append(f"input {'budget' if side == 'max' else 'min delay'} {abs(path['input_delay']):.0f} ps")
    if end_cell == "out":
        parts.append(f"output {'budget' if side == 'max' else 'min delay'} {abs(path['output_delay']):.0f} ps")

    # Data path
    if launch and is_macro_cell(launch["cell"]):
        parts.append(f"SRAM clock-to-output {launch['delay']:.0f} ps")
    elif launch:
        parts.append(f"clock-to-Q {launch['delay']:.0f} ps")
    if cells:
        text = f"{plural(len(cells), 'cell')} {sum(cell['delay'] for cell in cells):.0f} ps"
        adders = [cell for cell in cells if cell["cell"].startswith(ADDER_CELLS)]
        hold_buffers = [cell for cell in cells if cell["cell"].startswith("HB")]
        if len(adders) >= 3:
            text += f" ({len(adders)} full-adder or majority cells)"
        if hold_buffers:
            text += f" with {plural(len(hold_buffers), 'hold buffer')} of " \
                    f"{sum(cell['delay'] for cell in hold_buffers):.0f} ps"
        parts.append(text)
    else:
        parts.append("no logic between")
    fanout = max([cell["fanout"] for cell in path["cells"]] + [0])
    if side == "max" and fanout >= HIGH_FANOUT:
        parts.append(f"fanout up to {fanout}")
    if path["wire"] >= WIRE_NOTED_PS[side]:
        parts.append(f"wire {path['wire']:.0f} ps")

    # Clocks and the check at the end
    if path["launch_clock"] is not None and path["capture_clock"] is not None and path["bound"] is None:
        skew = path["capture_clock"] + path["crpr"] - path["launch_clock"]
        label = "skew to the port reference" if "in" in (start_cell, end_cell) or end_cell == "out" else "clock skew"
        if side == "min" or abs(skew) >= 5.0:
            parts.append(f"{label} {skew:+.0f} ps")
    if end_cell != "out":
        kind = "gating " if path["gating"] else ("SRAM " if is_macro_cell(end_cell) else "")
        parts.append(f"{kind}{'setup' if side == 'max' else 'hold'} {abs(path['check']):.0f} ps")
    if side == "min":
        parts.append(f"uncertainty {abs(path['uncertainty']):.0f} ps")
    if end.endswith("/SI"):
        parts.insert(0, "scan shift path")
    return ", ".join(parts)


# Tables

def literal(name):
    return f"``{name}``"


def simple_table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    border = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [border, line(header), border] + [line(row) for row in rows] + [border]


def find_worst(views, classes, reports):
    """The worst path of each class, mode and check, with its phrase."""
    results = {}
    for mode in MODES:
        for side, corner, check in CHECKS:
            view = views[(mode, corner)]
            for path_class in classes:
                members = [entry for entry in view.slacks[side] if path_class.test(view, entry["start"], entry["end"])]
                worst = min(members, key=lambda entry: entry["slack"]) if members else None
                result = {"endpoints": len({entry["end"] for entry in members}), "worst": worst, "reported": False}
                if worst is None:
                    reason = path_class.empty_reason(view, side)
                    if reason is None:
                        reason = "none in the sign-off timing, and no constraint found that explains it"
                        print(f"worst_paths: {mode} {check} {path_class.title}: {reason}")
                    result["phrase"] = f"no path: {reason}"
                else:
                    key = (mode, corner.lower(), side, worst["start"], worst["end"])
                    analysed = analyse(reports[key]) if key in reports else None
                    phrase = limiting_phrase(analysed, side, worst["end"]) if analysed else None
                    if key not in reports:
                        result["phrase"] = "not derived: no path report read"
                    elif phrase is None:
                        result["phrase"] = "not derived: the router found no such path"
                    else:
                        result["reported"] = True
                        result["phrase"] = phrase
                        if abs(analysed["slack"] - worst["slack"]) > SLACK_AGREEMENT_PS:
                            result["phrase"] += f"; router slack {analysed['slack']:.1f} ps"
                    result["phrase"] = "; ".join([result["phrase"]] + path_class.notes(view, side))
                results[(mode, side, path_class.key)] = result
                slack = f"{worst['slack']:.1f} ps" if worst else "none"
                print(f"worst_paths: {mode:5} {check:5} {corner} {path_class.title:31} "
                      f"{result['endpoints']:5} endpoints, worst {slack}")
    return results


def write_document(run, classes, results):
    """The text of the RST file, and the tables alone for the terminal."""
    document = [f".. Generated by scripts/worst_paths.py from the sign-off timing of {run}", "",
                "Worst paths by class", "====================", "",
                f"The tables give the worst setup path at SS and the worst hold path at FF of each path class, "
                f"from the sign-off timing of run {run}. Slack is in ps. Sign-off keeps one path for each endpoint "
                f"and launch clock, so a class that is named by its startpoint holds only the endpoints whose "
                f"worst path starts there. Endpoints counts the distinct endpoints of the class. The last column "
                f"is built from the router's report of the same startpoint and endpoint, read with the sign-off "
                f"parasitics, and gives the router's slack where it differs from sign-off by more than "
                f"{SLACK_AGREEMENT_PS:g} ps.", "",
                "Classes", "-------", ""]
    document += simple_table(["Class", "Paths"], [[c.title, c.rule] for c in classes]) + [""]
    printed = []
    for mode in MODES:
        rows = []
        for path_class in classes:
            for side, corner, check in CHECKS:
                result = results[(mode, side, path_class.key)]
                worst = result["worst"]
                rows.append([path_class.title, f"{check} {corner}", str(result["endpoints"]),
                             f"{worst['slack']:.1f}" if worst else "none",
                             literal(worst["start"]) if worst else "none",
                             literal(worst["end"]) if worst else "none",
                             result["phrase"]])
        table = simple_table(["Class", "Check", "Endpoints", "Slack", "Startpoint", "Endpoint", "Limited by"], rows)
        title = MODE_TITLES[mode]
        document += [title, "-" * len(title), ""] + table + [""]
        printed += [title] + table + [""]
    return document, printed


def main():
    parser = argparse.ArgumentParser(description="Find the worst setup and hold path of each path class.")
    parser.add_argument("--timing", required=True, help="sign-off timing folder, holding MODE/CORNER/sta.tsv")
    parser.add_argument("--run", required=True, help="name of the sign-off run, for the text of the table")
    parser.add_argument("--pairs", help="write the startpoint and endpoint pairs for the router sessions")
    parser.add_argument("--reports", nargs="*", default=[], help="path reports of scripts/report_paths.tcl")
    parser.add_argument("--rst", help="write the tables as reStructuredText")
    args = parser.parse_args()

    timing_dir = Path(args.timing)
    classes = build_classes()
    try:
        views = {}
        for mode in MODES:
            for _, corner, _ in CHECKS:
                path = timing_dir / mode / corner / "sta.tsv"
                print(f"worst_paths: reading {path}")
                views[(mode, corner)] = Timing(path)
                for path_class in classes:
                    path_class.check_names(views[(mode, corner)])
        reports, sessions = read_reports(args.reports)
        check_design(timing_dir, sessions)
        results = find_worst(views, classes, reports)
    except (OSError, ValueError, DataError) as error:
        print(f"worst_paths: {error}")
        print("worst_paths: FAIL")
        return 1

    # Write the pairs for the router
    if args.pairs:
        pairs = sorted({(mode, corner.lower(), side, r["worst"]["start"], r["worst"]["end"])
                        for mode in MODES for side, corner, _ in CHECKS for c in classes
                        for r in [results[(mode, side, c.key)]] if r["worst"]})
        with open(args.pairs, "w") as handle:
            handle.writelines("\t".join(pair) + "\n" for pair in pairs)
        print(f"worst_paths: wrote {len(pairs)} pairs to {args.pairs}")

    document, printed = write_document(args.run, classes, results)
    print("\n".join(printed))
    if args.rst:
        Path(args.rst).write_text("\n".join(document))
        print(f"worst_paths: wrote {args.rst}")

    unreported = [key for key, result in results.items() if result["worst"] and not result["reported"]]
    if args.reports and unreported:
        print(f"worst_paths: {len(unreported)} paths have no phrase from a report")
        print("worst_paths: FAIL")
        return 1
    print("worst_paths: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
