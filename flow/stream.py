# DEF to GDS, with the cells' and SRAMs' own layout in place of their LEF views
import re
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.read_lef_with_def = False
config.lef_files = lef_files.split(",")
config.macro_layout_files = gds_files.split(",")
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index() and not re.fullmatch(allow_empty, cell.name)]
if empty:
    raise RuntimeError(f"{len(empty)} cells have no layout, such as {empty[:5]}")
layout.write(out_file)
print(f"wrote {out_file} with top cell {top.name}")
