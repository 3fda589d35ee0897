# GDS of a routed level: its DEF streamed with the technology's layer map, and
# the cells filled in from their own layouts (klayout -b -r, with -rd options)
import re
import sys

import pya

options = {name: globals()[name] for name in ("def_file", "lef_files", "gds_files", "tech_file", "empty_cells", "output")}

technology = pya.Technology()
technology.load(options["tech_file"])
load_options = technology.load_layout_options
lefdef = load_options.lefdef_config
lefdef.lef_files = options["lef_files"].split()
lefdef.macro_layout_files = []

# Every cell is read as an empty ghost from the DEF, so that its own layout
# replaces it and no LEF outline is left behind.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(options["def_file"], load_options)
top = layout.top_cell()

# Cells come in whole. A cell that two files hold (the kit's cells inside a
# partition's GDS, say) is the same drawing, so the later one replaces it.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in options["gds_files"].split():
    layout.read(gds, cell_options)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

allowed = re.compile(options["empty_cells"])
missing = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.bbox().empty():
        if not allowed.fullmatch(cell.name):
            missing.append(cell.name)
if missing:
    print("gds: no layout for %d cells: %s" % (len(missing), " ".join(sorted(missing)[:20])))
    sys.exit(1)

# no time stamps, so that the same DEF always gives the same file, which
# the top's sign-off compares with the partition's own run
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(options["output"], save_options)
print("gds: %s, top cell %s, %d cells" % (options["output"], top.name, layout.cells()))
