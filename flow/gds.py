# GDS merge

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ["FLOW_DIR"]
top_name = "gien_prs"
macros = ("fakeram_256x128", "fakeram_256x64")
vts = ("R", "L", "SL")

# Read the routed DEF through the platform's layer map
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts
] + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
layout = db.Layout()
print(f"Reading {build}/final.def", flush=True)
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"the DEF has no cell {top_name}")

# Empty the cells, keeping the vias
# The cells take their layout from the kit's GDS below. The macros have no GDS, so they stay empty
# and are black boxes to the decks.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Merge the cells' GDS
for vt in vts:
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    print(f"Merging {path}", flush=True)
    layout.read(path)

# Draw the ports' pins as metal
# The DEF reader puts a port's pin only on the pin datatype, which the decks don't count as metal.
pins = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawing = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape.polygon)
            pins += 1
print(f"Drew {pins} port pin shapes as metal", flush=True)

# Fail on a cell that is still empty
used = set(top.called_cells())
empty = sorted(
    layout.cell(index).name
    for index in used
    if layout.cell(index).is_empty() and layout.cell(index).name not in macros
)
if empty:
    sys.exit(f"{len(empty)} cells have no layout: {', '.join(empty[:20])}")

# Write the top cell and all below it, and nothing else
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_name)
output_top.copy_tree(top)
path = os.path.join(build, "final.gds")
output.write(path)
print(f"Wrote {path} with {len(used)} cells below {top_name}", flush=True)
