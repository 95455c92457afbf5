import os
import re
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "rs_tile"
thresholds = ["L", "R", "SL"]

# LAYER MAP AND LEFS
# The platform's technology file gives the layer map. Its LEF paths count from the DEF's folder,
# so they are replaced by whole paths, or the vias would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in thresholds
]
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"The DEF holds no cell {top_name}")

# CELL LAYOUTS
# The cells stay instances. Their LEF abstracts are emptied and filled from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in thresholds:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

errors = []
for cell in stream.each_cell():
    if cell.is_empty():
        errors.append(f"cell {cell.name} has no layout")
    elif cell.name != top_name and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")

# RESERVED M6 BANDS
# The DEF's M6 blockages are the bands. No wire of the tile's own, signal or supply, may enter them.
with open(def_path) as text:
    definition = text.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
blockages = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", definition, re.S | re.M)
bands = db.Region()
if blockages:
    for match in re.finditer(r"LAYER M6\s.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(0), re.S):
        x1, y1, x2, y2 = (int(value) / units for value in match.groups())
        bands.insert(db.DBox(x1, y1, x2, y2).to_itype(stream.dbu))
if bands.count() < 6:
    errors.append(f"the DEF has {bands.count()} M6 blockages, not the 6 reserved bands")
m6 = stream.find_layer(60, 0)
if m6 is not None:
    wires = db.Region(stream_top.begin_shapes_rec(m6))
    inside = wires & bands
    if not inside.is_empty():
        box = inside.bbox().to_dtype(stream.dbu)
        errors.append(f"{inside.count()} M6 shapes enter the reserved bands, within {box}")

for error in errors:
    print(f"ERROR: {error}")
if errors:
    sys.exit(1)

stream.write(gds_path)
print(f"Wrote {gds_path}: {len(list(stream.each_cell()))} cells, bands clear on M6 ({bands.count()} bands)")
