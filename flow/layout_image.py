# radar_detector layout picture from a DEF, drawn by KLayout in batch mode
import os

import klayout.db as db
import klayout.lay as lay

def_file, png_file = def_path, png_path  # noqa: F821 (set by klayout -rd)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tags = [vt[:-2] for vt in os.environ["ASAP7_USE_VT"].split()]
macros = ["fakeram_256x64", "fakeram7_256x32", "fakeram_256x128", "fakeram7_64x28"]

# Read the DEF with the technology, cell and macro LEF
config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
config.lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in tags]
config.lef_files += [os.path.join(platform, "lef", f"{name}.lef") for name in macros]
config.produce_cell_outlines = True
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pin_names = False
options = db.LoadLayoutOptions()
options.lefdef_config = config
print(f"layout image: reading {def_file}")

# Flatten, so that the view draws every cell's outline without cell frames
layout = db.Layout()
layout.read(def_file, options)
layout.top_cell().flatten(True)

# Draw and save
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()

# Hide the power grid above M4, so that cells, macros and pins show
hidden = {"M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = properties.source.split()[0].split("@")[0].split("/")[0] not in hidden
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 2400, 700)
print(f"layout image: wrote {png_file}")
