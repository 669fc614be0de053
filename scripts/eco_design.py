#!/usr/bin/env python3
"""Design description of a patched copy of the sources"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the patched copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point the RTL and the bench at the copy, and leave the rest at the project's root
    def moved(path):
        target = os.path.join(args.prefix, path)
        if not os.path.exists(target):
            sys.exit(f"eco_design: {target} does not exist")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: wrote {args.out} with {len(design['files'])} RTL and "
          f"{len(design['bench']['files'])} bench files from {args.prefix}")


if __name__ == "__main__":
    main()
