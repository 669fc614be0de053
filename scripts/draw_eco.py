#!/usr/bin/env python3
# Picture of the ECO's cells

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

import unit_map
from draw_layout import TEXT_FONT, footprint, text
from unit_map import InputError, say

PATCH = re.compile(r"^eco_clear_")
COLOURS = {
    "other": 0xd9d9d9,
    "counter": 0x1f77b4,
    "increment": 0xff7f0e,
    "patch": 0xd62728,
}
TITLES = {
    "other": "other cells",
    "counter": "counter bit 0 registers",
    "increment": "increment registers",
    "patch": "ECO cells",
}
MARGIN_UM = 4.0
FILL = ("FILLER", "TAPCELL")
WIDTH_PX = 1000


def role(name, counters, increments):
    if PATCH.match(name):
        return "patch"
    if name in counters:
        return "counter"
    if name in increments:
        return "increment"
    return "other"


def read_table(path):
    counters, increments = set(), set()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(fields) != 4:
                continue
            counters.add(fields[1])
            increments.add(fields[2])
    if not counters:
        raise InputError(f"{path} names no register")
    return counters, increments


def main():
    parser = argparse.ArgumentParser(description="Draw the cells of the ECO and the registers it joins.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", required=True, help="the patch table")
    parser.add_argument("--run", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    try:
        counters, increments = read_table(args.table)
        masters, design, _ = unit_map.load(def_path=args.def_path, lefs=args.lef)
        dbu = design.dbu
        layout = db.Layout()
        layout.dbu = 1.0 / dbu
        top = layout.create_cell("eco")
        layers = {key: layout.layer(number + 1, 0) for number, key in enumerate(COLOURS)}
        ink = layout.layer(100, 0)

        # Find the window around the ECO's cells and the registers they join
        boxes = {}
        for cell, name in enumerate(design.names):
            master = masters[design.masters[cell]]
            if master.kind == "BLOCK" or design.places[cell] is None or design.masters[cell].startswith(FILL):
                continue
            clean = name.replace("\\", "")
            boxes[clean] = (role(clean, counters, increments), footprint(master, design.places[cell], dbu))
        marked = [box for kind, box in boxes.values() if kind != "other"]
        found = {kind for kind, _ in boxes.values()}
        for kind in ("patch", "counter", "increment"):
            if kind not in found:
                raise InputError(f"no {TITLES[kind]} found in {args.def_path}")
        window = marked[0]
        for box in marked[1:]:
            window = window + box
        window = window.enlarged(round(MARGIN_UM * dbu), round(MARGIN_UM * dbu))

        # Draw every cell in the window, the marked ones over the rest
        count = {key: 0 for key in COLOURS}
        for kind, box in boxes.values():
            if box.overlaps(window):
                top.shapes(layers[kind]).insert(box & window)
                count[kind] += 1
        say("draw_eco: " + ", ".join(f"{count[key]} {TITLES[key]}" for key in COLOURS))

        # Title and legend
        text(top.shapes(ink), f"kelvin_aru counter clear ECO, {args.run}", window.left,
             window.top + 0.6 * dbu, 0.45 * dbu, valign=db.VAlign.VAlignBottom)
        for index, key in enumerate(("patch", "counter", "increment", "other")):
            left = window.left + index * window.width() / 4
            middle = window.bottom - 1.0 * dbu
            top.shapes(layers[key]).insert(db.Box(round(left), round(middle - 0.3 * dbu),
                                                  round(left + 1.2 * dbu), round(middle + 0.3 * dbu)))
            text(top.shapes(ink), f"{TITLES[key]} ({count[key]})", left + 1.6 * dbu, middle, 0.35 * dbu)
        frame = db.Box(window.left - dbu, round(window.bottom - 2 * dbu), window.right + dbu,
                       round(window.top + 2 * dbu))

        # Render
        view = lay.LayoutView()
        index = view.show_layout(layout, False)
        view.clear_layers()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", str(TEXT_FONT))
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#000000")
        for key in ("other", "increment", "counter", "patch", "ink"):
            node = lay.LayerPropertiesNode()
            node.source_layer_index = layers[key] if key != "ink" else ink
            node.source_cellview = index
            colour = COLOURS.get(key, 0x000000)
            node.fill_color = colour
            node.frame_color = 0x808080 if key == "other" else colour
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(frame.height() * WIDTH_PX / frame.width())
        view.save_image_with_options(args.png, WIDTH_PX, height, 0, 2, 0, frame.to_dtype(layout.dbu), False)
        say(f"draw_eco: wrote {args.png} ({WIDTH_PX} x {height} px)")
    except (InputError, OSError, ValueError) as error:
        print(f"draw_eco: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
