# ----------------------------------------------------------------------------
# eco_image.py : close view of the nets that an ECO rerouted
# ----------------------------------------------------------------------------
import os
import re
import klayout.db as db
import klayout.lay as lay

# Window in um, "x1 y1 x2 y2"
x1, y1, x2, y2 = (float(value) for value in os.environ["IMAGE_WINDOW"].split())
changed = {line.strip() for line in open(os.environ["IMAGE_CHANGED_NETS"]) if line.strip()}
spares = set()
with open(os.environ["IMAGE_SPARE_MAP"]) as table:
    for line in table:
        fields = line.split()
        if fields[:1] in (["gate"], ["flop"]):
            spares.add(fields[1])

options = db.LoadLayoutOptions()
config = options.lefdef_config
views = ([os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split()
         + os.environ["MACRO_LEFS"].split())
config.lef_files = views
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.produce_special_routing = False
config.produce_routing = True
config.net_property_name = "net"
config.instance_property_name = "inst"
options.lefdef_config = config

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
window = db.DBox(x1, y1, x2, y2).to_itype(placed.dbu)


def property_value(layout, prop_id, key):
    for name, value in layout.properties(prop_id):
        if name == key:
            return value
    return None


# Drawing: cells, the spare cells of the change, other wires of M2 to M4
# faint, and the changed nets' wires of M2 to M4 in colour
picture = db.Layout()
picture.dbu = placed.dbu
sheet = picture.create_cell("eco")
cells, spare_cells, other, new_layers = (picture.layer(number, 0) for number in (1, 2, 3, 4))
layer_colours = {"M2": 10, "M3": 11, "M4": 12}
new_wire = {name: picture.layer(number, 0) for name, number in layer_colours.items()}
for inst in top.each_inst():
    name = inst.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    box = db.DBox(0, 0, width, height).to_itype(placed.dbu).transformed(inst.trans)
    if not box.overlaps(window):
        continue
    inst_name = property_value(placed, inst.prop_id, "inst") if inst.prop_id else None
    sheet.shapes(spare_cells if inst_name in spares else cells).insert(box)

for index in placed.layer_indexes():
    info = placed.get_info(index)
    if info.name not in layer_colours:
        continue
    shapes = top.begin_shapes_rec_overlapping(index, window)
    while not shapes.at_end():
        shape = shapes.shape()
        box = shape.bbox().transformed(shapes.trans())
        net = property_value(placed, shape.prop_id, "net") if shape.prop_id else None
        sheet.shapes(new_wire[info.name] if net in changed else other).insert(box)
        shapes.next()

view = lay.LayoutView()
view.show_layout(picture, False)
for name, value in [("background-color", "#ffffff"), ("grid-visible", "false"),
                    ("text-visible", "false")]:
    view.set_config(name, value)
view.clear_layers()
styles = [(1, 0xcfd8dc, 0xf5f5f5, 0, 1), (3, 0xe4e4e4, 0xe4e4e4, 1, 1),
          (2, 0x1b5e20, 0x66bb6a, 0, 2), (10, 0x1565c0, 0x1565c0, 0, 1),
          (11, 0xef6c00, 0xef6c00, 0, 1), (12, 0xc62828, 0xc62828, 0, 1)]
for layer, frame, fill, dither, line in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(x1, y1, x2, y2))
width = int(os.environ["IMAGE_WIDTH"])
view.save_image(os.environ["IMAGE_OUT"], width, int(width * (y2 - y1) / (x2 - x1)))
print(f"eco_image: {os.environ['IMAGE_OUT']}")
