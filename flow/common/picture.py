import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--size", type=int, default=1200)
args = parser.parse_args()

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(os.path.abspath(args.def_file), options)
top = layout.top_cell()

# cell boxes by kind, drawn in place of the cells' own shapes
kinds = [
    ("macros", r"^fakeram|^abe_", "#7f7f7f"),
    ("flops", r"^SDF|^DFF", "#e07b39"),
    ("clock gates", r"^ICG", "#c0392b"),
    ("taps", r"^TAPCELL", "#b0b0b0"),
    ("logic", r".", "#5b8fd6"),
]
layers = {name: layout.layer(db.LayerInfo(200 + number, 0, name)) for number, (name, _, _) in enumerate(kinds)}
for instance in top.each_inst():
    cell_name = instance.cell.name
    if cell_name.startswith("VIA"):
        continue
    for name, pattern, _ in kinds:
        if re.search(pattern, cell_name):
            top.shapes(layers[name]).insert(instance.bbox())
            break
top.clear_insts()
layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() != top.cell_index()])

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()

shown = {name: color for name, _, color in kinds}
shown.update({"M5": "#2e8b57", "M5.PIN": "#000000", "OUTLINE": "#000000"})
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name not in shown:
        continue
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.fill_color = int(shown[info.name][1:], 16)
    properties.frame_color = int(shown[info.name][1:], 16)
    properties.dither_pattern = 1 if info.name == "OUTLINE" else 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(args.png, args.size, args.size)
