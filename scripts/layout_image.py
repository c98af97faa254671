# ============================================================================
# layout_image.py
# Picture of a placed DEF as PNG, drawn by KLayout
# ============================================================================

import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
lefs = [
    os.path.join(kit, "sky130_fd_sc_hd", "techlef", "sky130_fd_sc_hd__nom.tlef"),
    os.path.join(kit, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"),
]
for macro in ("sky130_sram_2kbyte_1rw1r_32x512_8",
              "sky130_sram_1kbyte_1rw1r_32x256_8",
              "sky130_sram_1kbyte_1rw1r_8x1024_8"):
    lefs.append(os.path.join(kit, "sky130_sram_macros", "lef", macro + ".lef"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = False

# A GDS is drawn with its routing: met1 to met4 of the top cell over the
# macros, without the cells' own shapes.
from_gds = def_file.endswith(".gds")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
if from_gds:
    view.load_layout(def_file, True)
else:
    view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# Cells are drawn as outlines, the SRAMs by their met4 obstruction and the
# block pins in red. Wires and the power grid are left out.
styles = {
    "OUTLINE": (0xa0a0a0, 0),
    "met4.OBS": (0x3050c0, 0),
    "met2.PIN": (0xd02020, 0),
    "met3.PIN": (0xd02020, 0),
}
if from_gds:
    styles = {
        "71/20": (0x3050c0, 1),
        "70/20": (0x2090d0, 1),
        "69/20": (0xd08020, 1),
        "68/20": (0x40a040, 1),
    }
    view.max_hier_levels = 1
for layer in view.each_layer():
    found = [style for key, style in styles.items() if layer.source.startswith(key + " ") or layer.source.startswith(key + "@")]
    if found:
        color, dither = found[0]
        layer.fill_color = color
        layer.frame_color = color
        layer.dither_pattern = dither
        layer.lower_hier_level = 0 if from_gds else 1
        layer.visible = True
    else:
        layer.visible = False

view.set_config("background-color", "#ffffff")
view.update_content()
view.save_image(png_file, int(width), int(int(width) * float(aspect)))
