#!/usr/bin/env python3
# Mask list of a revision

import argparse
import re
import sys

import klayout.db as db

ROUTING = re.compile(r"^(M[1-9]|V[1-8])$")


def read_layer_names(lyp):
    names = {}
    text = open(lyp).read()
    for entry in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+([^<]*)</name>", text):
        names[(int(entry.group(1)), int(entry.group(2)))] = (entry.group(3), entry.group(4).strip())
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def layer_keys(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS of the released layout")
    parser.add_argument("--after", required=True, help="GDS of the revision")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyp", required=True, help="layer properties with the kit's layer names")
    parser.add_argument("--out", help="mask list to write")
    args = parser.parse_args()

    names = read_layer_names(args.lyp)
    before = read(args.before)
    after = read(args.after)
    print(f"mask_list: read {args.before} and {args.after}")
    keys_before = layer_keys(before)
    keys_after = layer_keys(after)
    keys = sorted(set(keys_before) | set(keys_after))
    differs = {}

    # Mark every layer that a cell, with what it holds, puts on the die
    def layers_of(layout, keys_of, cell):
        found = set()
        for key, index in keys_of.items():
            if not cell.bbox_per_layer(index).empty():
                found.add(key)
        return found

    def mark(key, reason):
        differs.setdefault(key, []).append(reason)

    # Compare the cells of both files by name
    cells_before = {cell.name: cell for cell in before.each_cell()}
    cells_after = {cell.name: cell for cell in after.each_cell()}
    for name in sorted(set(cells_before) ^ set(cells_after)):
        cell = cells_before.get(name) or cells_after.get(name)
        layout, keys_of = (before, keys_before) if name in cells_before else (after, keys_after)
        for key in layers_of(layout, keys_of, cell):
            mark(key, f"cell {name} only in one file")
    for name in sorted(set(cells_before) & set(cells_after)):
        first = cells_before[name]
        second = cells_after[name]

        # Shapes of the cell itself, layer by layer
        for key in keys:
            region_before = db.Region(first.shapes(keys_before[key])) if key in keys_before else db.Region()
            region_after = db.Region(second.shapes(keys_after[key])) if key in keys_after else db.Region()
            texts_before = sorted(str(shape) for shape in first.shapes(keys_before[key]).each(db.Shapes.STexts)) \
                if key in keys_before else []
            texts_after = sorted(str(shape) for shape in second.shapes(keys_after[key]).each(db.Shapes.STexts)) \
                if key in keys_after else []
            if not (region_before ^ region_after).is_empty() or texts_before != texts_after:
                mark(key, f"shapes of {name}")

        # Placements of other cells in it: a placement that is not in both puts all its layers on the list
        def placements(cell):
            counted = {}
            for instance in cell.each_inst():
                key = (instance.cell.name, str(instance.cplx_trans), str(instance.a), str(instance.b),
                       instance.na, instance.nb)
                counted[key] = counted.get(key, 0) + 1
            return counted

        placements_before = placements(first)
        placements_after = placements(second)
        for placement in set(placements_before) | set(placements_after):
            if placements_before.get(placement, 0) != placements_after.get(placement, 0):
                child = placement[0]
                if child in cells_before:
                    found = layers_of(before, keys_before, cells_before[child])
                else:
                    found = layers_of(after, keys_after, cells_after[child])
                for key in found:
                    mark(key, f"placement of {child} in {name}")

    # Write the list: each layer that differs, and whether it is a routing metal or via
    rows = []
    forbidden = 0
    for key in sorted(differs):
        layer, purpose = names.get(key, (f"{key[0]}/{key[1]}", "unnamed"))
        routing = bool(ROUTING.match(layer))
        forbidden += not routing
        reasons = differs[key]
        rows.append((f"{key[0]}/{key[1]}", layer, purpose, "routing" if routing else "NOT ROUTING",
                     f"{len(reasons)} differences, first: {reasons[0]}"))
    lines = ["# layer\tname\tpurpose\tkind\tdifferences"] + ["\t".join(row) for row in rows]
    for line in lines:
        print("mask_list: " + line)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f"# Written by scripts/mask_list.py: layers of {args.after} that differ from {args.before}\n")
            handle.write("\n".join(lines) + "\n")
    masks = [row[1] for row in rows if row[2] == "drawing"]
    print(f"mask_list: {len(rows)} layers differ, masks {' '.join(masks) if masks else 'none'}")
    if forbidden:
        print(f"mask_list: FAIL, {forbidden} layers other than routing metals and vias differ")
        return 1
    print("mask_list: PASS, only routing metals and vias differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
