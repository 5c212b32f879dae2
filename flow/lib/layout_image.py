import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=700)
parser.add_argument("--layer", nargs=2, action="append", metavar=("LAYER", "COLOUR"), required=True)
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds, True)
view.max_hier()

# Only the named layers are drawn, in colours of our own; the kit's layer table draws the cells'
# inner layers too and makes the picture large and grey.
view.clear_layers()
for source, colour in args.layer:
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = int(colour.lstrip("#"), 16)
    node.frame_color = node.fill_color
    node.dither_pattern = 2
    view.insert_layer(view.end_layers(), node)

top = view.active_cellview().layout().top_cell()
box = top.dbbox()
view.zoom_box(box)
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"layout_image: {args.out}, {args.width} x {height}")
