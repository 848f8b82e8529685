# Functional ECO picture

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ["FLOW_DIR"]
stage = os.environ["ECO_PICTURE_STAGE"]
prefix = f"eco1_stage{stage}_"

# Read the cell sizes from the kit's LEFs
sizes = {}
for vt in ("R", "L", "SL"):
    with open(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# Find the stage's new cells in the final DEF
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
units = 1000.0
boxes = []
with open(os.path.join(build, "final.def")) as def_file:
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = component.match(line)
        if match and match.group(1).startswith(prefix):
            width, height = sizes[match.group(2)]
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            boxes.append(db.DBox(x, y, x + width, y + height))
if not boxes:
    sys.exit(f"no new cells of stage {stage} in {build}/final.def")
area = db.DBox()
for box in boxes:
    area += box
area = area.enlarged(5.0, 5.0)
print(f"Picture: stage {stage}'s {len(boxes)} new cells within {area} um", flush=True)

# Draw the layout below the mesh, with the new cells filled on a layer of their own
view = lay.LayoutView()
view.load_layout(os.path.join(build, "final.gds"))
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
cellview = view.active_cellview()
layout = cellview.layout()
marker = layout.layer(db.LayerInfo(1000, 0, "ECO cells"))
for box in boxes:
    cellview.cell.shapes(marker).insert(box)

# Show the cell outlines and the signal layers M2 to M4 alone, which the new routes mostly take
shown = re.compile(r"^\s*(100|20|30|40)\s*/\s*0\s")
for layer in view.each_layer():
    layer.visible = bool(shown.match(layer.name or ""))
properties = lay.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.name = "ECO cells"
properties.fill_color = 0xff00ff
properties.frame_color = 0xff00ff
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_box(area)
pixels = 1000
view.save_image(os.path.join(build, f"eco_stage{stage}.png"), pixels, int(pixels * area.height() / area.width()))
