import os
import sys

import klayout.db as db
import klayout.lay as lay

build_dir, def_file, png_file = sys.argv[1:4]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.abspath(os.path.join(build_dir, "views", "sky130_sram_1kbyte_1rw1r_32x256_8.lef")),
]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
outline = layout.find_layer(db.LayerInfo("OUTLINE"))

# OUTLINES
# A cell is under a pixel at this size, so every placed cell is drawn as
# its filled outline: logic shows as a texture, macros as solid blocks and
# fill and taps are left out
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
layers = {
    "logic": picture.layer(db.LayerInfo(1, 0, "logic")),
    "macros": picture.layer(db.LayerInfo(2, 0, "macros")),
    "die": picture.layer(db.LayerInfo(3, 0, "die")),
}
canvas.shapes(layers["die"]).insert(db.Box(top.bbox()))
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or "__fill_" in name or "__tapvpwrvgnd" in name or "__decap" in name:
        continue
    box = instance.cell.bbox_per_layer(outline).transformed(instance.trans)
    if box.empty():
        box = instance.bbox()
    kind = "macros" if name.startswith("sky130_sram") else "logic"
    canvas.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.max_hier()
view.clear_layers()
styles = {1: (0x2f6db5, 0), 2: (0x8c8c8c, 0), 3: (0x000000, 1)}
for number, (color, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png_file, 800, 580)
