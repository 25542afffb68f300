import sys

import klayout.db as db
import klayout.lay as lay

definition, picture, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()
view.zoom_fit()

# The picture keeps the die's proportions.
box = view.active_cellview().cell.dbbox()
width = 1200
view.save_image_with_options(picture, width, round(width * box.height() / box.width()), 0, 0, 0, box, False)
