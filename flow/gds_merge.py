# ===========================================================================
# gds_merge.py : final DEF streamed with the kit's cell layouts
# ===========================================================================

# Run by KLayout in batch mode with these variables set by -rd: def_file,
# lef_files, gds_files, tech_file, allow_empty, top, out_file.

import re
import sys

import pya


def words(text):
    return [word for word in text.split() if word]


# ---------------------------------------------------------------------------
# DEF with the kit's layer map
# ---------------------------------------------------------------------------

# The technology file names its LEF relative to the DEF's folder, which would
# drop the vias of a DEF read from elsewhere, so the LEF files are given here
# with full paths.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = words(lef_files)

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds_merge: {def_file} has no cell {top}")

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------

# The cells made from the LEF abstracts are emptied, so that the kit's GDS
# gives their layout. Via cells keep what the DEF made of them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for gds in words(gds_files):
    layout.read(gds)

# A cell still empty has no layout in any GDS. Only the macros may be so,
# because the kit ships their LEF and Liberty alone.
allowed = re.compile(allow_empty)
missing = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if not allowed.fullmatch(cell.name):
            missing.append(cell.name)
if missing:
    sys.exit("gds_merge: no layout for " + ", ".join(sorted(missing)))

# ---------------------------------------------------------------------------
# Write the top cell and what it holds
# ---------------------------------------------------------------------------

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(top_cell)
streamed.write(out_file)
print(f"gds_merge: wrote {out_file}")
