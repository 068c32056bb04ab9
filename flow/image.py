# ----------------------------------------------------------------------------
# image.py : picture of the placed layout
# ----------------------------------------------------------------------------
import os
import re
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = ([os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split()
                    + os.environ["MACRO_LEFS"].split())
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.produce_special_routing = False
config.produce_routing = False

# Cell sizes from the LEF views, in database units of the DEF
sizes = {}
for lef in config.lef_files:
    with open(lef) as view_file:
        text = view_file.read()
    for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text,
                                         re.S | re.M):
        sizes[name] = (float(width), float(height))

placed = db.Layout()
placed.read(os.environ["IMAGE_DEF"], options)
top = placed.top_cell()

# A flat drawing of the outlines: die, cells, macros and pins
picture = db.Layout()
picture.dbu = placed.dbu
sheet = picture.create_cell("placed")
die, cells, macros, pins = (picture.layer(number, 0) for number in (1, 2, 3, 4))
sheet.shapes(die).insert(top.bbox())
for inst in top.each_inst():
    name = inst.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    box = db.DBox(0, 0, width, height).to_itype(placed.dbu).transformed(inst.trans)
    sheet.shapes(macros if name == os.environ["MACRO_MASTER"] else cells).insert(box)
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
for layer, frame, fill, dither in [(1, 0x404040, 0xffffff, 1), (2, 0x7fa3dc, 0x7fa3dc, 0),
                                   (3, 0x2e7d32, 0xa5d6a7, 0), (4, 0xc62828, 0xc62828, 0)]:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
width = int(os.environ["IMAGE_WIDTH"])
view.save_image(os.environ["IMAGE_OUT"], width, int(width * 2 / 3))
