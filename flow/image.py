# ----------------------------------------------------------------------------
# image.py : picture of the placed or routed layout
# ----------------------------------------------------------------------------
import os
import re
import klayout.db as db
import klayout.lay as lay

routes = os.environ.get("IMAGE_ROUTES", "") not in ("", "0")

options = db.LoadLayoutOptions()
config = options.lefdef_config
views = ([os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split()
         + os.environ["MACRO_LEFS"].split())
config.lef_files = views
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.produce_special_routing = False
config.produce_routing = routes
options.lefdef_config = config

# Cell sizes from the LEF views, in database units of the DEF. Fill and tap
# cells are left out of the picture.
sizes = {}
for lef in views:
    with open(lef) as view_file:
        text = view_file.read()
    for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1", text, re.S | re.M):
        kind = re.search(r"CLASS ([A-Z ]+?)\s*;", body)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size and not (kind and re.search("SPACER|WELLTAP", kind.group(1))):
            sizes[name] = (float(size.group(1)), float(size.group(2)))

placed = db.Layout()
placed.read(os.environ["IMAGE_DEF"], options)
top = placed.top_cell()

# A flat drawing of the outlines: die, cells, macros and pins, and with
# routes the signal wires of M6 and M7, which cross the macro rows
picture = db.Layout()
picture.dbu = placed.dbu
sheet = picture.create_cell("layout")
die, cells, macros, pins = (picture.layer(number, 0) for number in (1, 2, 3, 4))
sheet.shapes(die).insert(top.bbox())
for inst in top.each_inst():
    name = inst.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    box = db.DBox(0, 0, width, height).to_itype(placed.dbu).transformed(inst.trans)
    sheet.shapes(macros if name == os.environ["MACRO_MASTER"] else cells).insert(box)

wire_layers = {"M6": 5, "M7": 6}
if routes:
    for index in placed.layer_indexes():
        info = placed.get_info(index)
        if info.name in wire_layers:
            target = picture.layer(wire_layers[info.name], 0)
            sheet.shapes(target).insert(top.begin_shapes_rec(index))

for info in (db.LayerInfo(18, 2), db.LayerInfo(20, 2)):
    index = placed.find_layer(info)
    if index is not None:
        for shape in top.shapes(index).each():
            sheet.shapes(pins).insert(shape.bbox().enlarged(400, 400))

view = lay.LayoutView()
view.show_layout(picture, False)
for name, value in [("background-color", "#ffffff"), ("grid-visible", "false"),
                    ("text-visible", "false")]:
    view.set_config(name, value)
view.clear_layers()
# Later layers of the list are drawn on top: the wires over the cells, and
# the macros' outlines and the pins over the wires.
styles = [(2, 0x7fa3dc, 0x7fa3dc, 0, 1)]
if routes:
    styles += [(5, 0xef9a3c, 0xef9a3c, 1, 1), (6, 0x7e57c2, 0x7e57c2, 1, 1)]
styles += [(3, 0x1b5e20, 0xa5d6a7, 1 if routes else 0, 2), (4, 0xc62828, 0xc62828, 0, 1),
           (1, 0x404040, 0xffffff, 1, 1)]
for layer, frame, fill, dither, line in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
width = int(os.environ["IMAGE_WIDTH"])
view.save_image(os.environ["IMAGE_OUT"], width, int(width * 2 / 3))
