# Layout picture from a DEF and its LEFs
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Read the technology and cell abstracts, then the placed design
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["PICTURE_LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_pins = True
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_regions = False
view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()

# Keep cell outlines and the top straps, so the floorplan reads at a glance
shown = os.environ.get("PICTURE_LAYERS", "OUTLINE M6 M7").split()
for node in view.each_layer():
    node.visible = node.source.split()[0] in shown

# Render at a fixed width
pixels = int(os.environ.get("PICTURE_PIXELS", "600"))
box = view.active_cellview().cell.dbbox()
height = int(pixels * box.height() / box.width())
view.zoom_box(box)
view.save_image(os.environ["PICTURE_PNG"], pixels, height)
print(f"picture: wrote {os.environ['PICTURE_PNG']} at {pixels} x {height}")
sys.exit(0)
