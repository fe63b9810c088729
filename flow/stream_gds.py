# ===========================================================================
# stream_gds.py : GDS of a routed DEF with the cells' layouts
# ===========================================================================
#
# klayout -zz -rd def_file=D -rd out=G -rd lyt=T -rd lefs="L ..." -rd gds="G ..."
#         -rd blocks="G ..." -rd black_boxes="PATTERN ..." -r stream_gds.py

import fnmatch
import os
import sys

import pya

def_file = os.path.abspath(def_file)
out_file = os.path.abspath(out)
lef_files = [os.path.abspath(name) for name in lefs.split()]
gds_files = [os.path.abspath(name) for name in gds.split()]
block_files = [os.path.abspath(name) for name in blocks.split()]
black_box_patterns = black_boxes.split()

for name in [def_file] + lef_files + gds_files + block_files:
    if not os.path.isfile(name):
        sys.exit(f"stream_gds: missing {name}")

# The platform's layer map. Its LEF paths count from the DEF's folder, so
# the LEFs are named here in full instead, or the vias would be lost.
technology = pya.Technology()
technology.load(os.path.abspath(lyt))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# Cells come from their own GDS, never from LEF geometry. A macro without
# a layout stays an empty cell, a black box to the decks.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = gds_files

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    sys.exit(f"stream_gds: {def_file} gives no single top cell")

# A hardened block fills its empty cell from its own GDS. The kit's cells in
# that file are skipped, so that the block's instances bind to the same
# library cells as the top's and no renamed copy of a cell appears.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for name in block_files:
    layout.read(name, block_options)
renamed = [cell.name for cell in layout.each_cell() if "$" in cell.name]
if renamed:
    sys.exit("stream_gds: cells renamed on merging: " + " ".join(sorted(renamed)[:20]))

# Every placed master has its layout, or is a named black box
empty = set()
black = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.is_empty() and not cell.is_ghost_cell():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in black_box_patterns):
        black.add(cell.name)
    else:
        empty.add(cell.name)
if empty:
    sys.exit("stream_gds: no layout for " + " ".join(sorted(empty)))

# No dates in the library and structure headers, so that the same layout
# always streams to the same GDS, and a level's sign-off run, which knows
# the GDS by its content, stays tied to every rebuild of it
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"stream_gds: {top.name} written to {out_file}, black boxes: {' '.join(sorted(black)) or 'none'}")
