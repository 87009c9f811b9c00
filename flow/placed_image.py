import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]

options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + [
    f"{sram_dir}/lef/{macro}.lef" for macro in os.environ["SRAM_MACROS"].split()
]

# def_path and image_path are set by klayout -rd
view = lay.LayoutView()
view.load_layout(def_path, options, True)  # noqa: F821
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")

# the top straps would hide the rows and macros below them
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    if properties.name.startswith(("TopMetal", "TopVia")):
        properties.visible = False
    layers.next()

view.max_hier()
view.zoom_fit()
view.save_image(image_path, 1200, 420)  # noqa: F821
