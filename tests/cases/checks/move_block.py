#!/usr/bin/env python3
# ===========================================================================
# move_block.py : a level's layout with one macro moved
# ===========================================================================

# Writes the failing input of the floorplan check: a copy of a level's
# build folder (the floorplan and STAGE DEFs and both chain lists) in which
# macro INSTANCE stands DX um further east. Blocks that the level holds are
# linked from the real build folder.

import argparse
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description="move one macro in a copy of a level's layout")
    parser.add_argument("design")
    parser.add_argument("instance")
    parser.add_argument("dx", type=float, help="um east")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/checks/floorplan/bad")
    args = parser.parse_args()

    source = os.path.join(args.build, args.design)
    target = os.path.join(args.out, args.design)
    os.makedirs(target, exist_ok=True)
    for name in ("floorplan.def", "scan_chains.txt", "scan_chains.cts.txt"):
        shutil.copy(os.path.join(source, name), target)
    for entry in os.listdir(args.build):
        if entry not in (args.design, "checks") and os.path.isdir(os.path.join(args.build, entry, "abstract")):
            link = os.path.join(args.out, entry)
            if not os.path.lexists(link):
                os.symlink(os.path.abspath(os.path.join(args.build, entry)), link)

    with open(os.path.join(source, f"{args.stage}.def")) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"^(    - " + re.escape(args.instance) + r" \S+ .*?\+ FIXED \( )(-?\d+)( -?\d+ \))", re.M)
    text, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + round(args.dx * units)}{m.group(3)}", text)
    if count != 1:
        print(f"move_block: {args.instance} found {count} times as a fixed component")
        return 1
    with open(os.path.join(target, f"{args.stage}.def"), "w") as handle:
        handle.write(text)
    print(f"move_block: {args.instance} moved {args.dx} um east in {target}/{args.stage}.def")
    return 0


if __name__ == "__main__":
    sys.exit(main())
