#!/usr/bin/env python3
# Routed DEF to GDS

import argparse
import os
import sys
import tempfile

import klayout.db as db

VIA_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0),
              "V7": (75, 0), "V8": (85, 0)}


def fail(message):
    print(f"stream_gds: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the cells' GDS into one GDS file.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS of the standard cells")
    parser.add_argument("--black-box", action="append", default=[],
                        help="macro with no GDS, kept as its LEF pins")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    for path in [args.def_file, args.lyt] + args.lef + args.gds:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # Take the layer map and reader options from the technology, with every LEF given by its full path
    # The technology names its LEFs relative to the DEF's folder, and a DEF read from elsewhere
    # then loses its vias with no more than a warning.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    print(f"stream_gds: {len(args.lef)} LEF and {len(args.gds)} GDS files")

    # Read the DEF, taking each cell's layout from the GDS
    # The reader only warns of a via or cell that it cannot find, so its messages are caught and
    # any warning fails the run, but for the DEF's finer database unit.
    layout = db.Layout()
    with tempfile.TemporaryFile() as capture:
        sys.stdout.flush()
        sys.stderr.flush()
        saved = [os.dup(1), os.dup(2)]
        os.dup2(capture.fileno(), 1)
        os.dup2(capture.fileno(), 2)
        try:
            layout.read(args.def_file, options)
        finally:
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            for descriptor in saved:
                os.close(descriptor)
        capture.seek(0)
        messages = capture.read().decode(errors="replace").splitlines()
    warnings = [line for line in messages if line.strip() and "DEF UNITS does not match" not in line]
    for line in warnings[:10]:
        print(f"stream_gds: reader said: {line}")
    if warnings:
        fail(f"{len(warnings)} reader warnings")
    top = layout.cell(args.top)
    if top is None:
        fail(f"no top cell {args.top} in {args.def_file}")
    print(f"stream_gds: read {args.def_file}, {layout.cells()} cells")

    # Check that every cell placed has its layout, or is a listed black box
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in args.black_box:
            continue
        if cell.is_empty() or cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        fail(f"{len(empty)} cells without layout, such as {', '.join(sorted(empty)[:5])}")
    for name in args.black_box:
        if layout.cell(name) is None:
            fail(f"black box {name} is not in the design")

    # Check that the routing kept its vias, which the DEF places as cells of their own
    counts = {}
    for name, (number, datatype) in VIA_LAYERS.items():
        layer = layout.find_layer(number, datatype)
        counts[name] = 0
        if layer is not None:
            shapes = top.begin_shapes_rec(layer)
            while not shapes.at_end():
                counts[name] += 1
                shapes.next()
    print("stream_gds: via shapes " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    lost = [name for name in ("V1", "V2", "V3", "V4") if counts[name] == 0]
    if lost:
        fail(f"no vias on {', '.join(lost)}: the LEF vias were not found")

    layout.write(args.out)
    print(f"stream_gds: PASS wrote {args.out}")


if __name__ == "__main__":
    main()
