# Slice GDS: the routed DEF streamed with the kit's layer map and cell layouts.
# klayout -zz -r flow/slice/gds.py -rd def_file=DEF -rd gds_file=GDS -rd top=NAME

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ["R", "L", "SL"]
macros = ["fakeram_256x128", "fakeregfile_128x64", "fakeram7_64x28"]

# The kit has no layouts for these macros. They stay empty cells, which
# sign-off takes as black boxes.
no_layout = re.compile(r"^(fakeram|fakeregfile)")

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
cell_layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]

# The platform's technology gives the layer map and the reader's options. Its
# LEF paths are relative, so they are replaced by absolute ones.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"gds: no cell {top} in {def_file}")

# Cells come from their own layouts. What the DEF reader drew for them from
# LEF is cleared, except the vias, which belong to the routing.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

missing = []
for index in design.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA") and not no_layout.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# Routing must have come through with its vias.
vias = 0
for number in (21, 25, 35, 45, 55):
    layer = layout.find_layer(number, 0)
    if layer is None:
        continue
    shapes = design.begin_shapes_rec(layer)
    while not shapes.at_end():
        vias += 1
        shapes.next()
if vias == 0:
    sys.exit("gds: the routing has no vias")

# Only the design's own tree is written, without the other cells of the
# kit's libraries.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(design)
# No timestamps, so that the same database always gives the same file: the
# sign-off holds a block's GDS to the one its own run passed, by content.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
output.write(gds_file, save_options)
print(f"gds: {gds_file}, {len(list(design.each_child_cell()))} cell masters, {vias} via shapes")
