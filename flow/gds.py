# ============================================================================
# gds.py
# Stream a routed DEF to GDS with the kit's layer map
# ============================================================================
# Usage: $PYTHON_EXE flow/gds.py KIT_LYT MERGED_LEF DEF OUT_GDS CELL_GDS...

import sys

import klayout.db as db

if len(sys.argv) < 6:
    sys.exit("gds.py: arguments are KIT_LYT MERGED_LEF DEF OUT_GDS CELL_GDS...")
lyt, lef, def_file, out_gds = sys.argv[1:5]
cell_gds = sys.argv[5:]

# Layer map and DEF reading options from the kit's technology
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [lef]
config.read_lef_with_def = False

# Cells take their layout from the kit's GDS. The macros have none and stay
# empty cells, so that sign-off treats them as black boxes.
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)

top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"gds.py: {len(top_cells)} top cells in {def_file}")
top = top_cells[0]

# Every placed cell needs a layout, except the macros
empty = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty():
        empty.add(cell.name)
macros = {name for name in empty if name.startswith(("fakeram", "fakeregfile"))}
missing = sorted(empty - macros)
if missing:
    sys.exit(f"gds.py: no layout for {len(missing)} cells, first {missing[:5]}")

layout.write(out_gds)
print(f"gds.py: {out_gds}, top {top.name}, {layout.cells()} cells, macros without layout: {sorted(macros)}")
