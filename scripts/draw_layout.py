#!/usr/bin/env python3
# Layout picture by unit

import argparse
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

import unit_map
from unit_map import InputError, say

COLOURS = {
    "up_input": 0x1f77b4,
    "dma_input": 0x17becf,
    "hold": 0x8c564b,
    "staging": 0xbcbd22,
    "lane_array": 0xd62728,
    "up_check": 0x2ca02c,
    "loc_check": 0xff7f0e,
    "out_check": 0x9467bd,
    "compare": 0xf781bf,
    "out_buffer": 0x08306b,
    "verdict": 0xffd92f,
    "sequencer": 0x7f3b08,
    "sig_store": 0x00ff7f,
    "apb": 0x4d4d4d,
    "scan": 0xf2c4c4,
    "clock": 0xb8c4dc,
    "spare": 0xff00ff,
}
MACRO_FILL = 0xf4f4f4
INK = 0x000000
CORE_LINE = 0x909090
WIDTH_PX = 1000
TEXT_FONT = 2
LABEL_UM = 2.2
LEGEND_TEXT_UM = 2.3
LEGEND_ROW_UM = 4.4
LEGEND_COLUMNS = 3
MARK_UM = 1.2
MARK_COLOUR = 0x00e5ff


def macro_label(name):
    """Role of an SRAM macro, from its instance name."""
    hold = re.match(r"^hold\.macro\[(\d+)\]", name)
    if hold:
        return ["hold", f"SRAM {hold.group(1)}"]
    staging = re.match(r"^staging\.bank\[(\d+)\]\.macro\[(\d+)\]", name)
    if staging:
        return ["staging", f"bank {staging.group(1)}", f"macro {staging.group(2)}"]
    signature = re.match(r"^sig_store\.(low|high)_words", name)
    if signature:
        return ["signature", signature.group(1), "words"]
    raise InputError(f"macro {name} has no known role")


def footprint(master, place, dbu):
    x, y, orient = place
    width = round(master.width * dbu)
    height = round(master.height * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def text(shapes, words, x, y, size, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
    label = db.Text(words, db.Trans(db.Point(round(x), round(y))))
    label.size = round(size)
    label.font = TEXT_FONT
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


def build(design, masters, assignment, title, marked=(), mark_label="used spare cell"):
    dbu = design.dbu
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell(design.module or "kelvin_aru")
    layers = {key: layout.layer(number + 1, 0) for number, key in enumerate(COLOURS)}
    macro_layer = layout.layer(100, 0)
    ink_layer = layout.layer(101, 0)
    core_layer = layout.layer(102, 0)
    die_layer = layout.layer(103, 0)
    mark_layer = layout.layer(104, 0)

    # Place cell boxes by unit
    drawn = Counter()
    macros = []
    for cell, name in enumerate(design.names):
        place = design.places[cell]
        master = masters[design.masters[cell]]
        label = assignment.labels[cell]
        if place is None:
            raise InputError(f"{name} is not placed")
        if master.kind == "BLOCK":
            macros.append((name, footprint(master, place, dbu)))
            continue
        if label not in layers:
            continue
        top.shapes(layers[label]).insert(footprint(master, place, dbu))
        drawn[label] += 1
    say(f"draw_layout: {sum(drawn.values())} cells drawn, {len(macros)} macros")

    # Ring the marked cells, which are too small to see at the picture's scale
    found = 0
    for cell, name in enumerate(design.names):
        if name.replace("\\", "") in marked:
            box = footprint(masters[design.masters[cell]], design.places[cell], dbu)
            top.shapes(mark_layer).insert(box.enlarged(round(MARK_UM * dbu), round(MARK_UM * dbu)))
            found += 1
    if found != len(marked):
        raise InputError(f"{len(marked) - found} of the {len(marked)} marked cells are not in the layout")

    # Outline and label the macros
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        lines = macro_label(name)
        step = LABEL_UM * 1.3 * dbu
        centre = box.center()
        for row, words in enumerate(lines):
            offset = ((len(lines) - 1) / 2 - row) * step
            text(top.shapes(ink_layer), words, centre.x, centre.y + offset, LABEL_UM * dbu, db.HAlign.HAlignCenter)

    x1, y1, x2, y2 = design.die
    top.shapes(die_layer).insert(db.Box(x1, y1, x2, y2))
    if design.core:
        top.shapes(core_layer).insert(db.Box(*design.core))

    # Write the title above and the legend below the die
    text(top.shapes(ink_layer), title, x1, y2 + 4 * dbu, 3.0 * dbu, valign=db.VAlign.VAlignBottom)
    entries = [(key, f"{unit_map.TITLES[key]} ({drawn[key]:,})") for key in COLOURS if drawn[key]]
    entries.append(("macro", "SRAM macro"))
    if marked:
        entries.append(("mark", f"{mark_label} ({len(marked)})"))
    rows = -(-len(entries) // LEGEND_COLUMNS)
    longest = [max(len(words) for _, words in entries[start:start + rows]) for start in range(0, len(entries), rows)]
    spare = (x2 - x1) - sum(longest) * LEGEND_TEXT_UM * 0.78 * dbu
    for index, (key, words) in enumerate(entries):
        column, row = divmod(index, rows)
        left = x1 + sum(longest[:column]) * LEGEND_TEXT_UM * 0.78 * dbu + column * spare / LEGEND_COLUMNS
        middle = y1 - (row + 1.2) * LEGEND_ROW_UM * dbu
        swatch = db.Box(round(left), round(middle - 1.4 * dbu), round(left + 4 * dbu), round(middle + 1.4 * dbu))
        top.shapes({"macro": macro_layer, "mark": mark_layer}.get(key) or layers[key]).insert(swatch)
        text(top.shapes(ink_layer), words, left + 6 * dbu, middle, LEGEND_TEXT_UM * dbu)
    note = "Core outline grey. Taps, end caps, fillers and supply straps are not drawn."
    text(top.shapes(ink_layer), note, x1, y1 - (rows + 1.6) * LEGEND_ROW_UM * dbu, LEGEND_TEXT_UM * dbu)
    legend_bottom = y1 - (rows + 2.4) * LEGEND_ROW_UM * dbu
    return layout, top, layers, {"macro": macro_layer, "ink": ink_layer, "core": core_layer, "die": die_layer,
                                 "mark": mark_layer}, \
        db.Box(x1 - 3 * dbu, round(legend_bottom), x2 + 3 * dbu, y2 + 10 * dbu)


def render(layout, layers, outlines, frame, path):
    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", str(TEXT_FONT))
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")

    def add(layer, colour, frame_colour=None, pattern=0, width=0):
        node = lay.LayerPropertiesNode()
        node.source_layer_index = layer
        node.source_cellview = index
        node.fill_color = colour
        node.frame_color = colour if frame_colour is None else frame_colour
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for key in ("clock", "scan"):
        add(layers[key], COLOURS[key])
    for key, layer in layers.items():
        if key not in ("clock", "scan"):
            add(layer, COLOURS[key])
    add(outlines["macro"], MACRO_FILL, INK, 0, 2)
    add(outlines["core"], CORE_LINE, CORE_LINE, 1, 1)
    add(outlines["die"], INK, INK, 1, 2)
    add(outlines["mark"], MARK_COLOUR, INK, 0, 2)
    add(outlines["ink"], INK)

    view.max_hier()
    scale = WIDTH_PX / frame.width()
    height = round(frame.height() * scale)
    view.save_image_with_options(path, WIDTH_PX, height, 0, 2, 0, frame.to_dtype(layout.dbu), False)
    say(f"draw_layout: wrote {path} ({WIDTH_PX} x {height} px)")


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a layout coloured by design unit.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--run", required=True, help="name of the run that made the DEF, for the title")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--mark", help="table whose first column names cells to ring, such as the used spares")
    parser.add_argument("--mark-label", default="used spare cell", help="legend of the ringed cells")
    args = parser.parse_args()

    try:
        masters, design, assignment = unit_map.load(def_path=args.def_path, lefs=args.lef)
        if assignment.unlabelled():
            raise InputError(f"{len(assignment.unlabelled())} cells have no unit")
        title = f"kelvin_aru cells by unit, {args.run}"
        marked = set()
        if args.mark:
            with open(args.mark) as handle:
                marked = {line.split("\t")[0].strip() for line in handle if line.strip() and not line.startswith("#")}
        layout, top, layers, outlines, frame = build(design, masters, assignment, title, marked, args.mark_label)
        render(layout, layers, outlines, frame, args.png)
    except (InputError, OSError, ValueError) as error:
        print(f"draw_layout: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
