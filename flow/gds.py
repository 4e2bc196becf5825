import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
sram_lef = os.path.abspath(os.path.join(os.environ.get("FLOW_BUILD", "build/flow"), "views",
                                        "sky130_sram_1kbyte_1rw1r_32x256_8.lef"))
sram_gds = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "gds",
                        "sky130_sram_1kbyte_1rw1r_32x256_8.gds")
cell_gds = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd", "gds",
                        "sky130_fd_sc_hd.gds")

# LAYERS
# The platform's technology gives the layer map. Its LEF paths count from
# the DEF's folder, and a DEF read from elsewhere loses its vias with only
# a warning, so the LEFs are named here by absolute path.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "sky130hd.lyt"))
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd_merged.lef"),
    sram_lef,
]

# DEF
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell("jalap_fec")
vias = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        vias += 1
        continue
    cell.clear()
if vias == 0:
    sys.exit("gds: the DEF gave no via cells")

# CELL LAYOUTS
for path in (cell_gds, sram_gds):
    layout.read(path)

# Only the design's own tree is written, so unused library cells stay out
result = db.Layout()
result.dbu = layout.dbu
result.create_cell("jalap_fec").copy_tree(top)

empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
if empty:
    sys.exit("gds: %d cells without layout, first %s" % (len(empty), empty[0]))

result.write(gds_file)
print("gds: %s written with %d cells and %d via cells" % (gds_file, result.cells(), vias))
