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

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1150)
