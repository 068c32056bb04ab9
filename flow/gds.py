# ----------------------------------------------------------------------------
# gds.py : routed DEF merged with the cell layouts into GDS
# ----------------------------------------------------------------------------
import os
import re
import sys
import klayout.db as db

technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options

# The technology names its LEF relative to the flow's own folders, so every
# view is given here with its full path. The cells' own layouts take the
# place of their LEF views wherever the library draws them.
cell_layouts = os.environ["CELL_GDS_FILES"].split()
views = ([os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split()
         + os.environ["MACRO_LEFS"].split())
config = options.lefdef_config
config.lef_files = views
config.macro_layout_files = cell_layouts
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell()

# Every cell of the libraries must come from a drawn layout, but the SRAM,
# which the kit has only as an abstract. Its pins stay as the LEF gives them.
masters = set()
for path in views:
    with open(path) as view:
        masters.update(re.findall(r"^MACRO (\S+)", view.read(), re.M))
drawn = set()
for path in cell_layouts:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
used = {layout.cell(index).name for index in top.called_cells()}
missing = sorted((used & masters) - drawn - {os.environ["MACRO_MASTER"]})
if missing:
    sys.exit("gds: no layout for %s" % ", ".join(missing[:10]))

stream = db.SaveLayoutOptions()
stream.format = "GDS2"
layout.write(os.environ["GDS_OUT"], stream)
print("gds: %d cells, %d instances in the top cell"
      % (len(list(top.called_cells())), top.child_instances()))
