#!/usr/bin/env python3
# Cell and wire density maps

import argparse
import math
import sys
from collections import Counter

import numpy as np
import klayout.db as db
import klayout.lay as lay

import unit_map
from unit_map import InputError, say

BIN_UM = 5.0
WIRE_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# A bin keeps its cell density only if macros and the core edge leave this much of it free.
FREE_MIN = 0.25
# Islands of a unit smaller than this many bins are left unmarked to keep the map legible.
REGION_MIN_BINS = 4
HOTSPOT_PERCENTILE = 90
REGION_INSET_UM = 0.6
REGIONS = [("lane_array", 0xffffff), ("up_check", 0x00ffff), ("loc_check", 0xff66ff), ("out_check", 0xffff00)]
REGION_NAMES = {"lane_array": "lanes", "up_check": "up tree", "loc_check": "loc tree", "out_check": "out tree"}
STOPS = [(0.0, (20, 20, 80)), (0.25, (40, 90, 200)), (0.5, (30, 170, 120)),
         (0.75, (240, 200, 40)), (1.0, (210, 30, 30))]
LEVELS = 40
MASKED = 0xc8c8c8
INK = 0x000000
WIDTH_PX = 1400
TEXT_FONT = 2


def read_layer_widths(path):
    widths = {}
    layer = None
    kind = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, kind = words[1], None
            elif words[0] == "TYPE" and layer:
                kind = words[1]
            elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and layer and kind == "ROUTING":
                widths.setdefault(layer, float(words[1]))
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    missing = [name for name in WIRE_LAYERS if name not in widths]
    if missing:
        raise InputError(f"{path}: no routing WIDTH for {', '.join(missing)}")
    return widths


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            rgb = [round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb)]
            return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return 0


class Grid:
    def __init__(self, die):
        x1, y1, x2, y2 = die
        self.origin = (x1, y1)
        self.columns = max(1, round((x2 - x1) / BIN_UM))
        self.rows = max(1, round((y2 - y1) / BIN_UM))
        self.width = (x2 - x1) / self.columns
        self.height = (y2 - y1) / self.rows

    def deposit(self, rects):
        """Sum the area of each rectangle (x1, y1, x2, y2 in um) into the bins it overlaps."""
        total = np.zeros((self.rows, self.columns))
        if len(rects) == 0:
            return total
        x1 = (rects[:, 0] - self.origin[0]) / self.width
        y1 = (rects[:, 1] - self.origin[1]) / self.height
        x2 = (rects[:, 2] - self.origin[0]) / self.width
        y2 = (rects[:, 3] - self.origin[1]) / self.height
        first_column = np.clip(np.floor(x1).astype(int), 0, self.columns - 1)
        first_row = np.clip(np.floor(y1).astype(int), 0, self.rows - 1)
        span_x = np.clip(np.ceil(x2).astype(int), 1, self.columns) - first_column
        span_y = np.clip(np.ceil(y2).astype(int), 1, self.rows) - first_row
        for dx in range(int(span_x.max())):
            column = first_column + dx
            overlap_x = np.clip(np.minimum(x2, column + 1) - np.maximum(x1, column), 0, None) * self.width
            for dy in range(int(span_y.max())):
                row = first_row + dy
                overlap_y = np.clip(np.minimum(y2, row + 1) - np.maximum(y1, row), 0, None) * self.height
                keep = (dx < span_x) & (dy < span_y)
                np.add.at(total, (row[keep], column[keep]), (overlap_x * overlap_y)[keep])
        return total

    def centre(self, row, column):
        return (self.origin[0] + (column + 0.5) * self.width, self.origin[1] + (row + 0.5) * self.height)


def cell_boxes(design, masters, assignment):
    dbu = design.dbu
    cells = []
    macros = []
    units = []
    for cell, name in enumerate(design.names):
        master = masters[design.masters[cell]]
        label = assignment.labels[cell]
        place = design.places[cell]
        if place is None:
            raise InputError(f"{name} is not placed")
        x, y, orient = place
        width, height = master.width, master.height
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if master.kind == "BLOCK":
            macros.append((name, box))
        elif label not in ("filler", "tap"):
            cells.append(box)
            units.append(label)
    return np.array(cells), units, macros


def wire_rects(wires, design, widths):
    dbu = design.dbu
    rects = []
    layers = []
    skipped = Counter()
    for layer, x1, y1, x2, y2, rule in wires:
        if layer not in WIRE_LAYERS:
            skipped[layer] += 1
            continue
        layers.append(layer)
        if rule == "rect":
            rects.append((min(x1, x2) / dbu, min(y1, y2) / dbu, max(x1, x2) / dbu, max(y1, y2) / dbu))
            continue
        width = widths[layer]
        if rule is not None:
            if rule not in design.rules or layer not in design.rules[rule]:
                raise InputError(f"non-default rule {rule} gives no width on {layer}")
            width = design.rules[rule][layer] / dbu
        half = width / 2
        if y1 == y2:
            rects.append((min(x1, x2) / dbu, y1 / dbu - half, max(x1, x2) / dbu, y1 / dbu + half))
        elif x1 == x2:
            rects.append((x1 / dbu - half, min(y1, y2) / dbu, x1 / dbu + half, max(y1, y2) / dbu))
        else:
            raise InputError(f"diagonal wire on {layer} at ({x1}, {y1})")
    return np.array(rects), layers, skipped


def describe(name, values, grid, valid, owner):
    data = values[valid]
    peak = float(data.max())
    p99 = float(np.percentile(data, 99))
    row, column = np.unravel_index(np.argmax(np.where(valid, values, -np.inf)), values.shape)
    x, y = grid.centre(row, column)
    above = np.argwhere(valid & (values >= p99))
    owners = Counter(owner[r][c] for r, c in above)
    listing = ", ".join(f"{unit_map.TITLES.get(unit, 'none')} {count}" for unit, count in owners.most_common(4))
    say(f"draw_density: {name}: peak {peak:.3f} at ({x:.1f}, {y:.1f}) um in {unit_map.TITLES.get(owner[row][column], 'no unit')}")
    say(f"draw_density: {name}: 99th percentile {p99:.3f}; the {len(above)} bins at or above it lie in {listing}")
    places = sorted(grid.centre(r, c) for r, c in above)
    say(f"draw_density: {name}: those bins are centred at " + ", ".join(f"({x:.0f}, {y:.0f})" for x, y in places))
    return peak, p99


def text(shapes, words, x, y, size, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
    label = db.Text(words, db.Trans(db.Point(round(x), round(y))))
    label.size = round(size)
    label.font = TEXT_FONT
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


def draw(panels, grid, die, macros, regions, hotspots, title, path):
    layout = db.Layout()
    layout.dbu = 0.001
    scale = 1000
    top = layout.create_cell("density")
    level_layers = [layout.layer(10 + level, 0) for level in range(LEVELS)]
    masked_layer = layout.layer(60, 0)
    macro_layer = layout.layer(61, 0)
    die_layer = layout.layer(62, 0)
    ink_layer = layout.layer(63, 0)
    hot_layer = layout.layer(64, 0)
    region_layers = {key: layout.layer(70 + number, 0) for number, (key, _) in enumerate(REGIONS)}
    x1, y1, x2, y2 = [v * scale for v in die]
    gap = 30 * scale
    panel_width = x2 - x1
    ink = top.shapes(ink_layer)
    text(ink, title, x1, y2 + 16 * scale, 4.5 * scale, valign=db.VAlign.VAlignBottom)

    for index, (name, values, valid, top_value, peak, p99) in enumerate(panels):
        shift = index * (panel_width + gap)

        # Fill the bins by level
        for row in range(grid.rows):
            for column in range(grid.columns):
                left = x1 + shift + column * grid.width * scale
                bottom = y1 + row * grid.height * scale
                box = db.Box(round(left), round(bottom), round(left + grid.width * scale),
                             round(bottom + grid.height * scale))
                if not valid[row, column]:
                    top.shapes(masked_layer).insert(box)
                    continue
                level = min(LEVELS - 1, int(values[row, column] / top_value * LEVELS))
                top.shapes(level_layers[level]).insert(box)

        # Outline the macros, the unit regions and the shared hot spots
        for _, (mx1, my1, mx2, my2) in macros:
            top.shapes(macro_layer).insert(db.Box(round(mx1 * scale + shift), round(my1 * scale),
                                                  round(mx2 * scale + shift), round(my2 * scale)))
        # Inset each outline so that neighbouring regions both show their edge
        for key, polygons in regions.items():
            for polygon, (cx, cy) in polygons:
                inset = db.Region(polygon.moved(round(shift), 0)).sized(-REGION_INSET_UM * scale)
                top.shapes(region_layers[key]).insert(inset)
                text(ink, REGION_NAMES[key], cx + shift, cy, 3.2 * scale, db.HAlign.HAlignCenter)
        for row, column in hotspots:
            cx, cy = grid.centre(row, column)
            size = 1.2 * scale
            top.shapes(hot_layer).insert(db.Box(round(cx * scale + shift - size), round(cy * scale - size),
                                                round(cx * scale + shift + size), round(cy * scale + size)))
        top.shapes(die_layer).insert(db.Box(round(x1 + shift), round(y1), round(x2 + shift), round(y2)))
        text(ink, name, x1 + shift, y2 + 3 * scale, 3.6 * scale, valign=db.VAlign.VAlignBottom)

        # Draw the colour scale under the panel
        bar_top = y1 - 8 * scale
        step = panel_width / LEVELS
        for level in range(LEVELS):
            top.shapes(level_layers[level]).insert(db.Box(round(x1 + shift + level * step), round(bar_top - 6 * scale),
                                                          round(x1 + shift + (level + 1) * step), round(bar_top)))
        for tick in range(5):
            value = top_value * tick / 4
            text(ink, f"{value:.2f}", x1 + shift + tick * panel_width / 4, bar_top - 10 * scale, 3.2 * scale,
                 db.HAlign.HAlignCenter)
        text(ink, f"peak {peak:.2f}, 99th percentile {p99:.2f}", x1 + shift, bar_top - 18 * scale, 3.2 * scale)

    legend_y = y1 - 34 * scale
    lines = [
        "Grey: bins under macros or outside the core. Black squares: bins in the top "
        f"{100 - HOTSPOT_PERCENTILE}% of both maps.",
        "Outlines: bins where most cell area is lane array (white), up (cyan), local (magenta) or output (yellow) "
        "tree and accumulator.",
        "Wire area is the centre-line length times the drawn width. Vias, supply straps and M1 are left out.",
    ]
    for number, words in enumerate(lines):
        text(ink, words, x1, legend_y - number * 6 * scale, 3.2 * scale)
    frame = db.Box(round(x1 - 8 * scale), round(legend_y - (len(lines) + 0.5) * 6 * scale),
                   round(x2 + panel_width + gap + 8 * scale), round(y2 + 24 * scale))

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", str(TEXT_FONT))
    view.set_config("apply-text-trans", "true")

    def add(layer, fill, frame_colour=None, pattern=0, width=0):
        node = lay.LayerPropertiesNode()
        node.source_layer_index = layer
        node.source_cellview = index
        node.fill_color = fill
        node.frame_color = fill if frame_colour is None else frame_colour
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for level, layer in enumerate(level_layers):
        add(layer, colour((level + 0.5) / LEVELS))
    add(masked_layer, MASKED)
    add(macro_layer, 0, INK, 1, 2)
    for key, rgb in REGIONS:
        add(region_layers[key], 0, INK, 1, 4)
        add(region_layers[key], rgb, rgb, 1, 2)
    add(hot_layer, INK)
    add(die_layer, 0, INK, 1, 1)
    add(ink_layer, INK)
    view.max_hier()
    height = round(frame.height() * WIDTH_PX / frame.width())
    view.save_image_with_options(path, WIDTH_PX, height, 0, 2, 0, frame.to_dtype(layout.dbu), False)
    say(f"draw_density: wrote {path} ({WIDTH_PX} x {height} px)")


def unit_regions(grid, cells, units):
    """Bins where a unit holds the most cell area, merged into outlines."""
    areas = {}
    for key, _ in REGIONS + [(k, 0) for k, _ in unit_map.UNITS if k not in dict(REGIONS)]:
        picked = [i for i, unit in enumerate(units) if unit == key]
        areas[key] = grid.deposit(cells[picked]) if picked else np.zeros((grid.rows, grid.columns))
    stack = np.array([areas[key] for key in areas])
    keys = list(areas)
    leader = np.argmax(stack, axis=0)
    empty = stack.sum(axis=0) == 0
    owner = [[None if empty[r, c] else keys[leader[r, c]] for c in range(grid.columns)] for r in range(grid.rows)]
    scale = 1000
    regions = {}
    for key, _ in REGIONS:
        region = db.Region()
        for row in range(grid.rows):
            for column in range(grid.columns):
                if owner[row][column] == key:
                    left = grid.origin[0] + column * grid.width
                    bottom = grid.origin[1] + row * grid.height
                    region.insert(db.Box(round(left * scale), round(bottom * scale),
                                         round((left + grid.width) * scale), round((bottom + grid.height) * scale)))
        region.merge()
        kept = []
        for polygon in region.each():
            if polygon.area() < REGION_MIN_BINS * grid.width * grid.height * scale * scale:
                continue
            box = polygon.bbox()
            inside = []
            for row in range(grid.rows):
                for column in range(grid.columns):
                    x, y = grid.centre(row, column)
                    point = db.Point(round(x * scale), round(y * scale))
                    if owner[row][column] == key and polygon.inside(point):
                        inside.append((point.distance(box.center()), point.x, point.y))
            _, x, y = min(inside)
            kept.append((polygon, (x, y)))
        regions[key] = kept
    return regions, owner


def main():
    parser = argparse.ArgumentParser(description="Map cell density and routed wire density of a layout.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the default wire widths")
    parser.add_argument("--run", required=True, help="name of the run that made the DEF, for the title")
    parser.add_argument("--png", required=True, help="picture to write")
    args = parser.parse_args()

    try:
        widths = read_layer_widths(args.tech_lef)
        wires = []
        masters, design, assignment = unit_map.load(def_path=args.def_path, lefs=args.lef, wires=wires)
        if assignment.unlabelled():
            raise InputError(f"{len(assignment.unlabelled())} cells have no unit")
        if not wires:
            raise InputError(f"{args.def_path}: no routed wires")
        die = [v / design.dbu for v in design.die]
        core = [v / design.dbu for v in design.core] if design.core else die
        grid = Grid(die)
        say(f"draw_density: {grid.columns} x {grid.rows} bins of {grid.width:.2f} x {grid.height:.2f} um")

        # Sum cell area against the free core area of each bin
        cells, units, macros = cell_boxes(design, masters, assignment)
        cell_area = grid.deposit(cells)
        core_area = grid.deposit(np.array([core]))
        macro_area = grid.deposit(np.array([box for _, box in macros])) if macros else 0
        free = core_area - macro_area
        valid = free >= FREE_MIN * grid.width * grid.height
        cell_density = np.where(valid, cell_area / np.where(valid, free, 1), 0)
        say(f"draw_density: {len(cells)} cells, {cell_area.sum():.1f} um2; "
            f"{int((~valid).sum())} bins masked by macros or the core edge")

        # Sum metal area of the signal routing against the bin area
        rects, layers, skipped = wire_rects(wires, design, widths)
        wire_density = grid.deposit(rects) / (grid.width * grid.height)
        metal = Counter()
        for layer, area in zip(layers, (rects[:, 2] - rects[:, 0]) * (rects[:, 3] - rects[:, 1])):
            metal[layer] += area
        say(f"draw_density: {len(rects)} wire shapes, metal area "
            + ", ".join(f"{layer} {metal[layer]:.0f}" for layer in WIRE_LAYERS) + " um2; "
            f"left out {', '.join(f'{k} {v}' for k, v in sorted(skipped.items())) or 'none'}")
        everywhere = np.ones_like(valid)

        regions, owner = unit_regions(grid, cells, units)
        cell_peak, cell_p99 = describe("cell density", cell_density, grid, valid, owner)
        wire_peak, wire_p99 = describe("wire density", wire_density, grid, everywhere, owner)
        cell_hot = np.percentile(cell_density[valid], HOTSPOT_PERCENTILE)
        wire_hot = np.percentile(wire_density, HOTSPOT_PERCENTILE)
        hot = valid & (cell_density >= cell_hot) & (wire_density >= wire_hot) & (cell_density > 0) & (wire_density > 0)
        hotspots = [tuple(p) for p in np.argwhere(hot)]
        shared = Counter(owner[r][c] for r, c in hotspots)
        say(f"draw_density: {len(hotspots)} bins in the top {100 - HOTSPOT_PERCENTILE}% of both maps: "
            + ", ".join(f"{unit_map.TITLES.get(k, 'none')} {v}" for k, v in shared.most_common()))

        title = f"kelvin_aru density, {args.run}, {grid.width:.2f} x {grid.height:.2f} um bins"
        panels = [
            ("Cell area over free core area", cell_density, valid, max(1.0, math.ceil(cell_peak * 10) / 10),
             cell_peak, cell_p99),
            ("Wire area over bin area, M2 to M7, signal and clock nets", wire_density, everywhere,
             math.ceil(wire_peak * 10) / 10, wire_peak, wire_p99),
        ]
        draw(panels, grid, die, macros, regions, hotspots, title, args.png)
    except (InputError, OSError, ValueError) as error:
        print(f"draw_density: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
