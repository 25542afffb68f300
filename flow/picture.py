import sys

import klayout.db as db
import klayout.lay as lay

# With --wires first, only the top cell's shapes are drawn (routing, pins, the cells' outlines), so a routed and
# filled layout shows its wires rather than a field of filler cells.
wires = sys.argv[1] == "--wires"
definition, picture, *lefs = sys.argv[2:] if wires else sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
if wires:
    view.min_hier_levels = 0
    view.max_hier_levels = 1
else:
    view.max_hier()
view.zoom_fit()

# The picture keeps the die's proportions.
box = view.active_cellview().cell.dbbox()
width = 1200
view.save_image_with_options(picture, width, round(width * box.height() / box.width()), 0, 0, 0, box, False)
