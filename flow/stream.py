# ======================================================================
# stream.py
# GDS of a routed level from its DEF and the kit's cells
# ======================================================================

# Run as: klayout -zz -r flow/stream.py -rd def_file=IN.def -rd gds_file=OUT.gds
# with, for a level that holds blocks, -rd macro_lefs="A.lef B.lef" and
# -rd macro_gds="A.gds". The cells stay instances of the kit's own
# layouts, so that the GDS holds each cell once and the decks can hold it
# to the library. A block goes in as an instance of its own GDS.

import fnmatch
import glob
import os
import sys

import klayout.db as db

# The reader takes LEF paths from the DEF's folder, so they are made full.
macro_lefs = [os.path.abspath(path) for path in globals().get("macro_lefs", "").split()]
macro_gds = globals().get("macro_gds", "").split()

# The kit ships the SRAM as an abstract with no layout, so it stays an
# empty cell, as the stock flow allows.
allowed_empty = ["fakeram7_*"]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech_lef = sorted(glob.glob(os.path.join(platform, "lef", "asap7_tech_1x_*.lef")))
cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*.gds")))
if len(tech_lef) != 1 or not cell_lefs or not cell_gds:
    sys.exit(f"stream: kit files not found under {platform}")

# ----------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------
# The platform's technology gives the layer map. Its LEF paths are
# relative to where the flow streams from, so the LEFs are named here
# with full paths, since a DEF read without them loses its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = tech_lef + cell_lefs + macro_lefs
lefdef.read_lef_with_def = False

libraries = []
for path in cell_gds + macro_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries
lefdef.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_file, options)

# A block's GDS brings its own copies of the kit's cells, which the reader
# renames with a suffix ($1). Their instances go back to the kit's cells.
duplicates = []
for cell in layout.each_cell():
    base, mark, number = cell.name.rpartition("$")
    if mark and number.isdigit() and layout.has_cell(base):
        duplicates.append((cell.cell_index(), layout.cell(base).cell_index()))
for copy, original in duplicates:
    for parent in list(layout.cell(copy).each_parent_cell()):
        for instance in list(layout.cell(parent).each_inst()):
            if instance.cell_index == copy:
                instance.cell_index = original
    layout.delete_cell(copy)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"stream: {len(tops)} top cells in {def_file}")
top = tops[0]

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty()
               and not any(fnmatch.fnmatch(cell.name, name) for name in allowed_empty))
if empty:
    sys.exit(f"stream: {len(empty)} cells without layout, such as {empty[0]}")

layout.write(gds_file)
print(f"stream: {gds_file}, top cell {top.name}, {layout.cells()} cells")
