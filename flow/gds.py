import re
import sys

import klayout.db as db

# gds.py DEF GDS TECHNOLOGY TOP "LEF ..." "CELL_GDS ..." BLACK_BOX_PATTERN
definition, stream, technology_file, top_name, lefs, cell_streams, black_boxes = sys.argv[1:]

# The platform's technology gives the layer map. Its LEF list holds a relative path, so the full list is set here.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(definition, options)
top = layout.cell(top_name)

# CELL LAYOUTS
# The DEF brings each cell as its LEF abstract. The cells that the kit's streams hold are cleared and read from
# them, and the macros, which have no layout in the kit, are cleared to black boxes. Every other cell, the vias of
# the route and the grid among them, keeps what the DEF drew.
black_box = re.compile(black_boxes)
kit_cells = set()
for name in cell_streams.split():
    kit = db.Layout()
    kit.read(name)
    kit_cells.update(cell.name for cell in kit.each_cell())
cleared = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in kit_cells or black_box.fullmatch(cell.name):
        cell.clear()
        cleared += 1
print(f"{cleared} cells cleared for the kit's layouts or as black boxes")
for name in cell_streams.split():
    layout.read(name)

output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_name)
output_top.copy_tree(top)

# The SRAM macros have no layout in the kit and stay empty, as black boxes. Any other empty cell is an error.
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and cell.cell_index() != output_top.cell_index():
        if black_box.fullmatch(cell.name):
            print(f"black box {cell.name}")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
for cell in output.top_cells():
    if cell.cell_index() != output_top.cell_index():
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
output.write(stream)
print(f"wrote {stream}")
