#!/usr/bin/env python3
# Clock insertion of the timing model

import argparse
import bisect
import gzip
import os
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
CLOCK_PINS = ("clk", "pclk")
DRIVER_CELL = "BUFx2_ASAP7_75t_L"
DRIVER_FILE = "asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz"


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or name in group.names)]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    for token in TOKEN.findall(text):
        yield token[1:-1] if token.startswith('"') else token


def parse(path):
    """The library group of a Liberty file, with every nested group."""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        stream = list(tokens(handle.read()))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise LibertyError(f"{path}: ends inside a group")
        position += 1
        return stream[position - 1]

    def body(group):
        nonlocal position
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                group.attributes[name] = take()
                if position < len(stream) and stream[position] == ";":
                    take()
            elif mark == "(":
                arguments = []
                while (word := take()) != ")":
                    if word != ",":
                        arguments.append(word)
                after = take()
                if after == "{":
                    child = Group(name, arguments)
                    body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.attributes[name] = arguments
                else:
                    position -= 1
                    group.attributes[name] = arguments
            else:
                raise LibertyError(f"{path}: unexpected '{mark}' after '{name}'")

    if take() != "library" or take() != "(":
        raise LibertyError(f"{path} does not begin with a library group")
    names = []
    while (word := take()) != ")":
        names.append(word)
    if take() != "{":
        raise LibertyError(f"{path}: library group has no body")
    library = Group("library", names)
    body(library)
    return library


def numbers(words):
    return [float(value) for word in words for value in word.replace(",", " ").split()]


class Table:
    """A one- or two-axis table, with the axes from its template where the table gives none."""

    def __init__(self, group, templates):
        template = templates.get(group.names[0]) if group.names else None
        self.axes = []
        for axis in ("index_1", "index_2"):
            words = group.attributes.get(axis) or (template.attributes.get(axis) if template else None)
            if words:
                self.axes.append(numbers(words))
        rows = group.attributes.get("values")
        if rows is None:
            raise LibertyError(f"table {group.kind} has no values")
        self.rows = [numbers([row]) for row in rows]
        if len(self.axes) == 1 and len(self.rows) == 1:
            self.rows = [[value] for value in self.rows[0]]
        if len(self.rows) != len(self.axes[0]) or any(len(row) != (len(self.axes[1]) if len(self.axes) > 1 else 1)
                                                       for row in self.rows):
            raise LibertyError(f"table {group.kind} does not match its axes")

    def value(self, first, second=None):
        row_values = [self.interpolate(self.axes[1], row, second) if len(self.axes) > 1 else row[0]
                      for row in self.rows]
        return self.interpolate(self.axes[0], row_values, first)

    @staticmethod
    def interpolate(axis, values, point):
        """Linear between neighbours, and beyond the ends along the outermost pair, as the timer does."""
        if len(axis) == 1:
            return values[0]
        index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
        low, high = axis[index], axis[index + 1]
        share = (point - low) / (high - low)
        return values[index] + share * (values[index + 1] - values[index])

    def extremes(self):
        flat = [value for row in self.rows for value in row]
        return min(flat), max(flat)


def templates_of(library):
    return {group.names[0]: group for group in library.groups if group.kind == "lu_table_template" and group.names}


def check_units(library, path):
    if library.attributes.get("time_unit") != "1ps":
        raise LibertyError(f"{path}: time unit is {library.attributes.get('time_unit')}, not 1ps")
    load = [word.lower() for word in library.attributes.get("capacitive_load_unit", [])]
    if load != ["1", "ff"]:
        raise LibertyError(f"{path}: load unit is {' '.join(load)}, not 1 fF")


def driver_slew(path, load):
    """Rising slew of the driving cell at a load, from a zero input slew as set_driving_cell gives."""
    library = parse(path)
    check_units(library, path)
    cells = library.find("cell", DRIVER_CELL)
    if not cells:
        raise LibertyError(f"{path} has no cell {DRIVER_CELL}")
    for pin in cells[0].find("pin", "Y"):
        for timing in pin.find("timing"):
            tables = timing.find("rise_transition")
            if tables:
                return Table(tables[0], templates_of(library)).value(0.0, load)
    raise LibertyError(f"{path}: {DRIVER_CELL} has no rise transition at Y")


def tree_arcs(library, path, cell_name):
    """Per clock pin: its rise capacitance range and its min and max clock tree path tables of a rise."""
    cells = library.find("cell", cell_name)
    if not cells:
        raise LibertyError(f"{path} has no cell {cell_name}")
    templates = templates_of(library)
    found = {}
    for name in CLOCK_PINS:
        pins = cells[0].find("pin", name)
        if not pins:
            raise LibertyError(f"{path}: {cell_name} has no pin {name}")
        pin = pins[0]
        if "rise_capacitance_range" in pin.attributes:
            capacitance = tuple(numbers(pin.attributes["rise_capacitance_range"]))
        else:
            capacitance = (float(pin.attributes["rise_capacitance"]),) * 2
        arcs = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                tables = timing.find("cell_rise")
                if not tables:
                    raise LibertyError(f"{path}: {name} {kind} has no cell_rise")
                arcs[kind[:3]] = Table(tables[0], templates)
        if set(arcs) != {"min", "max"}:
            raise LibertyError(f"{path}: pin {name} lacks a min or max clock tree path")
        found[name] = (capacitance, arcs)
    return found


def main():
    parser = argparse.ArgumentParser(description="Give the clock insertion that the timing models hold.")
    parser.add_argument("models", nargs="+", help="timing models, kelvin_aru_<corner>.lib")
    kit_default = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    parser.add_argument("--kit-lib", default=kit_default, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--cell", default="kelvin_aru")
    parser.add_argument("--out", help="table to write, tab-separated")
    args = parser.parse_args()

    kit = Path(args.kit_lib)
    rows = ["corner\tpin\tmin_slew_ps\tmax_slew_ps\tmin_rise_ps\tmax_rise_ps\tmin_table_ps\tmax_table_ps"]
    try:
        for model in args.models:
            match = re.search(r"_(ss|tt|ff)\.lib$", model)
            if not match:
                raise LibertyError(f"{model}: name gives no corner")
            corner = match.group(1)
            print(f"model_insertion: reading {model}")
            library = parse(model)
            check_units(library, model)
            driver = kit / DRIVER_FILE.format(corner=corner.upper())

            # Take the early slew at the low end of the pin's capacitance and the late one at the high end
            for name, (capacitance, arcs) in tree_arcs(library, model, args.cell).items():
                early_slew = driver_slew(driver, min(capacitance))
                late_slew = driver_slew(driver, max(capacitance))
                low, high = arcs["min"].value(early_slew), arcs["max"].value(late_slew)
                table_low = arcs["min"].extremes()[0]
                table_high = arcs["max"].extremes()[1]
                rows.append(f"{corner}\t{name}\t{early_slew:.1f}\t{late_slew:.1f}\t{low:.1f}\t{high:.1f}\t"
                            f"{table_low:.1f}\t{table_high:.1f}")
                print(f"model_insertion: {corner} {name}: {low:.1f} to {high:.1f} ps at {early_slew:.1f} and "
                      f"{late_slew:.1f} ps input slew, tables {table_low:.1f} to {table_high:.1f} ps")
    except (OSError, LibertyError, ValueError, IndexError) as error:
        print(f"model_insertion: {error}")
        print("model_insertion: FAIL")
        return 1

    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(rows) + "\n")
        print(f"model_insertion: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
