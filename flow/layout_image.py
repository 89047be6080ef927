import pya

# klayout -zz -r flow/layout_image.py -rd design=DEF -rd lefs="LEF ..." -rd png=PNG
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.instance_property_name = 1
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE : 235/5"
placed = pya.Layout()
placed.read(design, options)
source = placed.top_cell()

# The picture is a layout of its own: one box for each placed instance, on a layer for its unit, taken from
# the first part of the instance name.
units = {
    "u_ingress": 0x4e79a7, "u_tree_flops": 0xf28e2b, "u_level5": 0xe15759, "u_level6": 0xe15759,
    "u_level7": 0xe15759, "u_row_buffer": 0x76b7b2, "u_buffer_manager": 0x59a14f, "u_egress": 0xedc948,
    "u_noc_stage1": 0xb07aa1, "u_noc_stage2": 0xb07aa1, "u_pipeline_control": 0xff9da7,
    "macros": 0x404040, "other": 0xc8c8c8, "outline": 0x000000,
}
picture = pya.Layout()
picture.dbu = placed.dbu
top = picture.create_cell("placed")
layers = {name: picture.layer(index, 0) for index, name in enumerate(units)}
for instance in source.each_inst():
    name = instance.property(1)
    if name is None:
        continue
    unit = str(name).split(".")[0]
    if instance.cell.name.startswith("fake"):
        unit = "macros"
    elif unit not in units:
        unit = "other"
    top.shapes(layers[unit]).insert(instance.bbox())
die = source.bbox()
top.shapes(layers["outline"]).insert(pya.Path([pya.Point(die.left, die.bottom), pya.Point(die.left, die.top),
    pya.Point(die.right, die.top), pya.Point(die.right, die.bottom), pya.Point(die.left, die.bottom)], 200))

# legend east of the die
labels = [("macros", "macros"), ("other", "buffers, ties, taps"), ("u_ingress", "u_ingress"),
          ("u_tree_flops", "u_tree_flops"), ("u_level5", "u_level5 to 7"), ("u_row_buffer", "u_row_buffer"),
          ("u_buffer_manager", "u_buffer_manager"), ("u_egress", "u_egress"),
          ("u_noc_stage1", "u_noc_stage1 and 2"), ("u_pipeline_control", "u_pipeline_control")]
step = die.height() // 30
for row, (unit, label) in enumerate(labels):
    x = die.right + step
    y = die.top - (row + 1) * step
    top.shapes(layers[unit]).insert(pya.Box(x, y, x + step * 2 // 3, y + step * 2 // 3))
    top.shapes(layers["outline"]).insert(pya.Text(label, pya.Trans(x + step, y + step // 6)))

view = pya.LayoutView()
view.show_layout(picture, False)
for unit, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = 0
    properties.fill_color = units[unit]
    properties.frame_color = 0xffffff if unit == "macros" else units[unit]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", str(step * picture.dbu / 2))
view.max_hier_levels = 1
view.zoom_box(pya.DBox(die.left, die.bottom, die.right + 12 * step, die.top).transformed(pya.DCplxTrans(picture.dbu)).enlarged(2, 2))
view.save_image(png, 1000, 1250)
