#!/usr/bin/env python3
# ===========================================================================
# drc_windows.py : windows that sign-off's DRC ran on, over several runs
# ===========================================================================
"""Counts the windows of each sign-off run's DRC (the drc/window*.gds clips
that the run wrote) and the distinct windows over all runs given, which
must be runs on one layout (with different seeds): a window is known by
its clip's shapes.

    JOBS=N $PYTHON_EXE scripts/drc_windows.py SIGNOFF_OUT [SIGNOFF_OUT ...]

Each SIGNOFF_OUT is a sign-off run's folder (its --out). A run without
window clips, or a clip without a top cell, stops the count: nothing is
counted from a run that cannot be read.
"""
import glob
import multiprocessing
import os
import sys

import klayout.db as db


def clip_key(clip):
    """A window's key from its clip, or an error text"""
    layout = db.Layout()
    layout.read(clip)
    tops = layout.top_cells()
    if len(tops) != 1:
        return None, f"{clip} has {len(tops)} top cells"
    # The clips of one window of one layout are alike, so a window is
    # known by its shapes: each layer's shape count and box
    key = []
    for index in layout.layer_indexes():
        region = db.Region(tops[0].begin_shapes_rec(index))
        if not region.is_empty():
            info = layout.get_info(index)
            key.append((info.layer, info.datatype, region.count(), str(region.bbox())))
    if len(key) < 2:
        return None, f"{clip} holds no shape besides the outline"
    return tuple(sorted(key)), None


def windows(out, pool):
    clips = sorted(glob.glob(os.path.join(out, "drc", "window*.gds")))
    if not clips:
        sys.exit(f"DRC WINDOWS FAIL: no window clip in {out}/drc")
    found = set()
    for key, error in pool.map(clip_key, clips):
        if error:
            sys.exit(f"DRC WINDOWS FAIL: {error}")
        found.add(key)
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    union = set()
    # The clips are read in parallel, JOBS processes (default 4)
    with multiprocessing.Pool(int(os.environ.get("JOBS", "4"))) as pool:
        runs = [(out, windows(out, pool)) for out in sys.argv[1:]]
    for out, seen in runs:
        print(f"{out}: {len(seen)} windows")
        union |= seen
    print(f"DRC WINDOWS: {len(union)} distinct windows over {len(sys.argv) - 1} runs")


if __name__ == "__main__":
    main()
