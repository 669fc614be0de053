#!/usr/bin/env python3
# Static IR drop map

import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SUPPLY_V = 0.63
POWER_SCALE = 1.25
LIMIT_PCT = 3.0
BIN_UM = 2.0
PIXELS_PER_BIN = 4
MARGIN = 16
# A node may sit a little past its nominal rail in the solver's output.
RAIL_TOLERANCE_V = 1e-6

NO_DATA = (205, 205, 205)
OVER_LIMIT = (255, 0, 255)
STOPS = [(0.0, (48, 18, 59)), (0.25, (40, 120, 220)), (0.5, (40, 190, 120)),
         (0.75, (240, 200, 40)), (1.0, (220, 40, 30))]

# 5 x 7 glyphs for the labels, one string of five bits a row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    " ": ["00000"] * 7,
}


class InputError(Exception):
    pass


def colour(fraction):
    if fraction > 1.0:
        return OVER_LIMIT
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


def read_die(path):
    dbu = None
    with open(path) as handle:
        for line in handle:
            units = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                dbu = int(units.group(1))
            die = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if die and dbu:
                return tuple(int(v) / dbu for v in die.groups())
    raise InputError(f"{path} has no UNITS and DIEAREA")


def read_bumps(path):
    with open(path, newline="") as handle:
        return [(float(row["x_um"]), float(row["y_um"]), row["net"], float(row["pad_um"]))
                for row in csv.DictReader(handle)]


def read_voltages(path, nominal, supply, die):
    """Drop of each node in volts, with its place, from the solver's voltage file."""
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise InputError(f"{path}: header {header}, expected {','.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise InputError(f"{path}:{number}: {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed number in {row}")
            if not all(math.isfinite(v) for v in (x, y, volts)):
                raise InputError(f"{path}:{number}: value that is not finite")
            if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
                raise InputError(f"{path}:{number}: node ({x}, {y}) lies outside the die")
            if volts < -RAIL_TOLERANCE_V or volts > supply + RAIL_TOLERANCE_V:
                raise InputError(f"{path}:{number}: {volts} V lies outside the rails")
            nodes.append((x, y, abs(volts - nominal)))
    if not nodes:
        raise InputError(f"{path} holds no nodes")
    return nodes


def bin_nodes(nodes, die, scale):
    columns = math.ceil((die[2] - die[0]) / BIN_UM)
    rows = math.ceil((die[3] - die[1]) / BIN_UM)
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop in nodes:
        column = min(columns - 1, int((x - die[0]) / BIN_UM))
        row = min(rows - 1, int((y - die[1]) / BIN_UM))
        value = drop * scale
        if grid[row][column] is None or value > grid[row][column]:
            grid[row][column] = value
    return grid


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(self, x, y, width, height, rgb):
        for row in range(max(0, y), min(self.height, y + height)):
            for column in range(max(0, x), min(self.width, x + width)):
                self.pixels[row][column] = rgb

    def outline(self, x, y, width, height, rgb):
        self.fill(x, y, width, 1, rgb)
        self.fill(x, y + height - 1, width, 1, rgb)
        self.fill(x, y, 1, height, rgb)
        self.fill(x + width - 1, y, 1, height, rgb)

    def text(self, x, y, words, rgb=(0, 0, 0), size=2):
        for character in words:
            glyph = GLYPHS[character]
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + column * size, y + row * size, size, size, rgb)
            x += 6 * size

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                         chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(grids, die, bumps, limit_v, path):
    rows = len(next(iter(grids.values())))
    columns = len(next(iter(grids.values()))[0])
    panel_width = columns * PIXELS_PER_BIN
    panel_height = rows * PIXELS_PER_BIN
    label_height = 24
    bar_height = 60
    canvas = Canvas(MARGIN + len(grids) * (panel_width + MARGIN), MARGIN + label_height + panel_height + bar_height)

    # Draw one panel a net, north up
    for index, (net, grid) in enumerate(grids.items()):
        left = MARGIN + index * (panel_width + MARGIN)
        top = MARGIN + label_height
        worst = max(v for line in grid for v in line if v is not None)
        canvas.text(left, MARGIN, f"{net} max {1e3 * worst:.1f} mV")
        for row, line in enumerate(grid):
            for column, value in enumerate(line):
                rgb = NO_DATA if value is None else colour(value / limit_v)
                canvas.fill(left + column * PIXELS_PER_BIN, top + (rows - 1 - row) * PIXELS_PER_BIN,
                            PIXELS_PER_BIN, PIXELS_PER_BIN, rgb)
        scale = PIXELS_PER_BIN / BIN_UM
        for x, y, bump_net, pad in bumps:
            if bump_net == net:
                side = round(pad * scale)
                canvas.outline(left + round((x - die[0] - pad / 2) * scale),
                               top + panel_height - round((y - die[1] + pad / 2) * scale), side, side, (255, 255, 255))
        canvas.outline(left - 1, top - 1, panel_width + 2, panel_height + 2, (0, 0, 0))

    # Draw the colour bar from zero to the limit
    bar_top = MARGIN + label_height + panel_height + 14
    bar_width = panel_width
    for column in range(bar_width):
        canvas.fill(MARGIN + column, bar_top, 1, 14, colour(column / (bar_width - 1)))
    canvas.fill(MARGIN + bar_width + 8, bar_top, 14, 14, OVER_LIMIT)
    canvas.text(MARGIN, bar_top + 20, "0")
    middle = f"{0.5e3 * limit_v:.1f}"
    canvas.text(MARGIN + bar_width // 2 - 6 * len(middle), bar_top + 20, middle)
    end = f"{1e3 * limit_v:.1f} mV {LIMIT_PCT:g}%"
    canvas.text(MARGIN + bar_width - 12 * len(end) + 12, bar_top + 20, end)
    canvas.write_png(path)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop map at a multiple of the workload's power.")
    parser.add_argument("--ir-dir", required=True, help="folder with NET.voltage.csv for each rail")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF whose die the map covers")
    parser.add_argument("--bumps", default="flow/bumps.csv")
    parser.add_argument("--supply", type=float, default=SUPPLY_V)
    parser.add_argument("--scale", type=float, default=POWER_SCALE, help="power as a multiple of the workload's")
    parser.add_argument("--png", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    rails = {"VDD": args.supply, "VSS": 0.0}
    limit_v = LIMIT_PCT / 100.0 * args.supply
    try:
        die = read_die(args.def_path)
        bumps = read_bumps(args.bumps)
        grids = {}
        for net, nominal in rails.items():
            path = os.path.join(args.ir_dir, f"{net}.voltage.csv")
            print(f"ir_map: reading {path}")
            nodes = read_voltages(path, nominal, args.supply, die)
            worst = max(drop for _, _, drop in nodes)
            print(f"ir_map: {net}: {len(nodes)} nodes, worst drop {1e3 * worst:.2f} mV at the workload's power")
            grids[net] = bin_nodes(nodes, die, args.scale)
    except (OSError, KeyError, ValueError, InputError) as error:
        print(f"ir_map: {error}")
        print("ir_map: FAIL")
        return 1

    # Write the binned drops and the picture
    for path in (args.png, args.csv):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "x_um", "y_um", "drop_mv", "drop_pct"])
        for net, grid in grids.items():
            for row, line in enumerate(grid):
                for column, value in enumerate(line):
                    if value is not None:
                        writer.writerow([net, f"{die[0] + (column + 0.5) * BIN_UM:.1f}",
                                         f"{die[1] + (row + 0.5) * BIN_UM:.1f}",
                                         f"{1e3 * value:.3f}", f"{100 * value / args.supply:.3f}"])
    draw(grids, die, bumps, limit_v, args.png)
    for net, grid in grids.items():
        worst = max(v for line in grid for v in line if v is not None)
        print(f"ir_map: {net}: {1e3 * worst:.2f} mV ({100 * worst / args.supply:.2f}% of {args.supply:g} V) "
              f"at {args.scale:g} times the workload's power")
    print(f"ir_map: wrote {args.csv} and {args.png}, {BIN_UM:g} um bins")
    print("ir_map: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
