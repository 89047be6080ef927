import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="picture of the clock nets above the leaves, coloured by routing layer")
parser.add_argument("--def", dest="design", required=True, help="routed DEF")
parser.add_argument("--nets", required=True, help="names of the clock nets above the leaves, one a line")
parser.add_argument("--lefs", required=True, nargs="+", help="technology, cell and macro LEF files")
parser.add_argument("--png", required=True)
parser.add_argument("--size", type=int, default=800, help="height of the picture in pixels")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# The DEF escapes brackets in names and the reader keeps the escapes, so names are compared without them.
def plain(name):
    return str(name).replace("\\", "")


for file_name in [arguments.design, arguments.nets] + arguments.lefs:
    if not os.path.isfile(file_name):
        fail(f"missing input {file_name}")

with open(arguments.nets) as nets_file:
    clock_nets = {plain(line.strip()) for line in nets_file if line.strip()}
if not clock_nets:
    fail(f"no clock net above the leaves is listed in {arguments.nets}")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = arguments.lefs
lefdef.read_lef_with_def = False
lefdef.net_property_name = 1
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE : 235/5"
routed = db.Layout()
routed.read(arguments.design, options)
source = routed.top_cell()

routing_layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
colours = {
    "M1": 0x000000, "M2": 0x8c564b, "M3": 0x9467bd, "M4": 0xff7f0e, "M5": 0xd62728,
    "M6": 0x4e79a7, "M7": 0x59a14f, "macros": 0xd0d0d0, "outline": 0x000000,
}

# The picture is a layout of its own. Wires are widened to about two pixels, since a clock wire is a few tens
# of nanometres wide on a die of more than 100 um.
picture = db.Layout()
picture.dbu = routed.dbu
top = picture.create_cell("clock_nets")
layers = {name: picture.layer(index, 0) for index, name in enumerate(colours)}
die = source.bbox()
visible_width = max(1, 2 * die.height() // arguments.size)

found_nets = set()
for layer_index in routed.layer_indexes():
    info = routed.get_info(layer_index)
    if info.name not in routing_layers:
        continue
    for shape in source.shapes(layer_index).each():
        name = shape.property(1)
        if name is None or plain(name) not in clock_nets:
            continue
        found_nets.add(plain(name))
        if shape.is_path():
            path = shape.path
            path.width = max(path.width, visible_width)
            top.shapes(layers[info.name]).insert(path)
        else:
            top.shapes(layers[info.name]).insert(shape.polygon)

if not found_nets:
    fail(f"none of the {len(clock_nets)} clock nets above the leaves has a wire in {arguments.design}")
missing = sorted(clock_nets - found_nets)
if missing:
    fail(f"{len(missing)} clock nets above the leaves have no wire in {arguments.design}, among them {missing[:5]}")

for instance in source.each_inst():
    if instance.cell.name.startswith("fake"):
        top.shapes(layers["macros"]).insert(instance.bbox())
top.shapes(layers["outline"]).insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.left, die.top),
    db.Point(die.right, die.top), db.Point(die.right, die.bottom), db.Point(die.left, die.bottom)], visible_width))

# legend east of the die
step = die.height() // 20
for row, name in enumerate(reversed(routing_layers)):
    x = die.right + step
    y = die.top - (row + 1) * step
    top.shapes(layers[name]).insert(db.Box(x, y, x + step * 2 // 3, y + step * 2 // 3))
    top.shapes(layers["outline"]).insert(db.Text(name, db.Trans(x + step, y + step // 6)))

view = lay.LayoutView()
view.show_layout(picture, False)
# each layer is drawn over the ones before it, so the lower layers show on top of the M6 and M7 trunk
for name in ["macros"] + routing_layers[::-1] + ["outline"]:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layers[name]
    properties.source_cellview = 0
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", str(step * picture.dbu / 2))
view.max_hier_levels = 1
width = arguments.size * (die.width() + 5 * step) // die.height()
view.zoom_box(db.DBox(die.left, die.bottom, die.right + 5 * step, die.top).transformed(db.DCplxTrans(picture.dbu)).enlarged(2, 2))
view.save_image(arguments.png, width, arguments.size)
print(f"{len(found_nets)} clock nets above the leaves drawn to {arguments.png}")
