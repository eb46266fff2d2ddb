# Renders a DEF with its cells' layout to a PNG
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.read_lef_with_def = False
config.lef_files = lef_files.split(",")
config.macro_layout_files = gds_files.split(",")
config.macro_resolution_mode = 2

view = pya.LayoutView()
view.load_layout(def_file, options, "", True)
view.load_layer_props(layer_properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out_file, 1800, 1200)
print(f"wrote {out_file}")
