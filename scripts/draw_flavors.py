#!/usr/bin/env python3
# Picture of the cells by threshold flavour

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

import unit_map
from draw_layout import TEXT_FONT, footprint, text
from unit_map import InputError, say

FLAVOR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
COLOURS = {
    "R": 0x2ca02c,
    "L": 0x1f77b4,
    "SL": 0xd62728,
    "macro": 0xbdbdbd,
}
TITLES = {
    "R": "RVT",
    "L": "LVT",
    "SL": "SLVT",
    "macro": "SRAM macros",
}
FILL = ("FILLER", "TAPCELL")
WIDTH_PX = 1200


def main():
    parser = argparse.ArgumentParser(description="Draw the standard cells of a layout by threshold flavour.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    try:
        masters, design, _ = unit_map.load(def_path=args.def_path, lefs=args.lef)
        dbu = design.dbu
        layout = db.Layout()
        layout.dbu = 1.0 / dbu
        top = layout.create_cell("flavors")
        layers = {key: layout.layer(number + 1, 0) for number, key in enumerate(COLOURS)}
        ink = layout.layer(100, 0)

        # Draw each placed cell on its flavour's layer
        count = {key: 0 for key in COLOURS}
        die = None
        for cell, name in enumerate(design.names):
            master_name = design.masters[cell]
            master = masters[master_name]
            if design.places[cell] is None or master_name.startswith(FILL):
                continue
            box = footprint(master, design.places[cell], dbu)
            die = box if die is None else die + box
            if master.kind == "BLOCK":
                key = "macro"
            else:
                match = FLAVOR.search(master_name)
                if not match:
                    continue
                key = match.group(1)
            top.shapes(layers[key]).insert(box)
            count[key] += 1
        if die is None:
            raise InputError(f"{args.def_path} holds no placed cell")
        say("draw_flavors: " + ", ".join(f"{count[key]} {TITLES[key]}" for key in COLOURS))

        # Title and legend
        text(top.shapes(ink), f"kelvin_aru cells by threshold flavour, {args.run}", die.left,
             die.top + 1.5 * dbu, 2.0 * dbu, valign=db.VAlign.VAlignBottom)
        for index, key in enumerate(COLOURS):
            left = die.left + index * die.width() / 4
            middle = die.bottom - 4.0 * dbu
            top.shapes(layers[key]).insert(db.Box(round(left), round(middle - 1.2 * dbu),
                                                  round(left + 4.0 * dbu), round(middle + 1.2 * dbu)))
            text(top.shapes(ink), f"{TITLES[key]} ({count[key]:,})", left + 5.5 * dbu, middle, 1.6 * dbu)
        frame = db.Box(die.left - 2 * dbu, round(die.bottom - 7 * dbu), die.right + 2 * dbu,
                       round(die.top + 6 * dbu))

        # Render
        view = lay.LayoutView()
        index = view.show_layout(layout, False)
        view.clear_layers()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", str(TEXT_FONT))
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#000000")
        for key in ("macro", "L", "SL", "R", "ink"):
            node = lay.LayerPropertiesNode()
            node.source_layer_index = layers[key] if key != "ink" else ink
            node.source_cellview = index
            colour = COLOURS.get(key, 0x000000)
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(frame.height() * WIDTH_PX / frame.width())
        view.save_image_with_options(args.png, WIDTH_PX, height, 0, 2, 0, frame.to_dtype(layout.dbu), False)
        say(f"draw_flavors: wrote {args.png} ({WIDTH_PX} x {height} px)")
    except (InputError, OSError, ValueError) as error:
        print(f"draw_flavors: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
