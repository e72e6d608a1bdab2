# ============================================================================
# gds.py    Final DEF merged with the cell layouts into GDS
# ============================================================================

import os
import re
import sys

import klayout.db as db

# Arguments
design, def_file, gds_file = sys.argv[1:4]
tech_file = os.environ["KLAYOUT_TECH_FILE"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["MACRO_LEF"].split()
cell_gds_files = os.environ["CELL_GDS_FILES"].split()
empty_cells = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# Layer map and units from the platform's technology. Its LEF paths are
# relative to the DEF's folder, so they are replaced by absolute ones, or the
# signal vias would be lost with a warning only.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

# Design
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != design:
    sys.exit(f"gds: the DEF's top cell is {top.name}, not {design}")

placed = {layout.cell(index).name for index in top.each_child_cell()}

# Cell layouts
for path in cell_gds_files:
    layout.read(path)

# The SRAMs have no layout in the kit. They stay as empty cells at their
# places and are checked as black boxes by their LEF pins.
missing = []
for name in sorted(placed):
    cell = layout.cell(name)
    if cell.is_empty() or cell.is_ghost_cell():
        if empty_cells.fullmatch(name):
            cell.ghost_cell = False
        else:
            missing.append(name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# Only the design and what it places are kept.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# No time stamps, so that the same layout gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"gds: {gds_file}, {len(placed)} cell kinds placed in {design}")
