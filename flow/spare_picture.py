# Spare cell picture

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path = os.environ["SPARE_PICTURE_DEF"]
png_path = os.environ["SPARE_PICTURE"]

# Read the spare cells that an ECO wired, if given
used_names = set()
if os.environ.get("SPARE_PICTURE_USED"):
    with open(os.environ["SPARE_PICTURE_USED"]) as used_file:
        used_names = {line.strip() for line in used_file if line.strip()}
    if not used_names:
        sys.exit(f"{os.environ['SPARE_PICTURE_USED']} names no spare cell")

# Read the cell and macro sizes from the kit's LEFs
sizes = {}
lefs = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + ["fakeram_256x128.lef", "fakeram_256x64.lef"]
for name in lefs:
    with open(os.path.join(platform, "lef", name)) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# Find the die, the cells and the spare cells' clusters in the DEF
# Fillers are left out, so that the rows' gaps show in a routed layout too.
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
units = 1000.0
die = None
cells = []
macros = []
spares = []
used = []
clusters = {}
with open(def_path) as def_file:
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            x1, y1, x2, y2 = (int(value) / units for value in re.findall(r"-?\d+", line)[:4])
            die = db.DBox(x1, y1, x2, y2)
        match = component.match(line)
        if not match or match.group(2).startswith("FILLER") or match.group(2) not in sizes:
            continue
        name, master = match.group(1), match.group(2)
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        box = db.DBox(x, y, x + width, y + height)
        spare = re.match(r"(spare_\d+_\d+)_", name)
        if spare and name in used_names:
            used.append(box)
            clusters[spare.group(1)] = clusters.get(spare.group(1), db.DBox()) + box
        elif spare:
            spares.append(box)
            clusters[spare.group(1)] = clusters.get(spare.group(1), db.DBox()) + box
        elif master.startswith("fakeram"):
            macros.append(box)
        else:
            cells.append(box)
if die is None or not spares:
    sys.exit(f"no spare cells in {def_path}")
if len(used) != len(used_names):
    sys.exit(f"{len(used_names)} used spare cells named, {len(used)} found in {def_path}")
print(f"Picture: {len(spares) + len(used)} spare cells, {len(used)} of them used, in {len(clusters)} clusters among "
      f"{len(cells)} cells and {len(macros)} macros of {def_path}", flush=True)

# Draw the cells, the macros and the spare cells, each on a layer of their own
# Each cluster is framed as well, since its cells are too small to see at the die's scale.
view = lay.LayoutView()
index = view.create_layout(True)
cellview = view.cellview(index)
layout = cellview.layout()
layout.dbu = 1.0 / units
top = layout.create_cell("gien_prs")
cellview.cell = top
layers = [
    ("die", [die], 0x808080, 1),
    ("cells", cells, 0xb0b0b0, 0),
    ("macros", macros, 0x4060a0, 0),
    ("spare cells", spares, 0xff00ff, 0),
    ("used spare cells", used, 0x00a000, 0),
    ("used spare clusters", [box.enlarged(2.5, 2.5) for name, box in clusters.items()
                             if any(box.contains(cell.center()) for cell in used)], 0x00a000, 1),
    ("spare clusters", [box.enlarged(1.5, 1.5) for box in clusters.values()], 0xff00ff, 1),
]
for number, (title, boxes, color, dither) in enumerate(layers):
    layer = layout.layer(db.LayerInfo(number, 0, title))
    for box in boxes:
        top.shapes(layer).insert(box)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = title
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = 2 if title.endswith("clusters") else 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
area = die.enlarged(2.0, 2.0)
view.zoom_box(area)
pixels = 2000
view.save_image(png_path, pixels, int(pixels * area.height() / area.width()))
print(f"Picture: {png_path}")
