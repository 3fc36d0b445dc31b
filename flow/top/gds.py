# Top GDS: the routed DEF with the kit's cell layouts and the slice's own GDS in each slice instance.
# klayout -zz -r flow/top/gds.py -rd def_file=DEF -rd gds_file=GDS -rd top=NAME
#   -rd slice_lef=LEF -rd slice_gds=GDS -rd slice=NAME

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
lef_files.append(os.path.abspath(slice_lef))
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
if layout.cell(slice) is None:
    sys.exit(f"gds: {def_file} places no {slice}")

# Cells come from their own layouts. What the DEF reader drew for them from
# LEF, the slice's abstract included, is cleared, except the vias, which
# belong to the routing.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

# The slice's GDS is read apart and its top cell copied into the cleared
# slice cell. Its children are matched by name with the cells already here
# (the kit's cells, which are the same layouts), and the rest are copied in;
# a via cell whose name is taken by a different one gets a new name.
slice_layout = pya.Layout()
slice_layout.read(slice_gds)
source = slice_layout.cell(slice)
if source is None:
    sys.exit(f"gds: no cell {slice} in {slice_gds}")
if abs(slice_layout.dbu - layout.dbu) > 1e-12:
    sys.exit(f"gds: {slice_gds} has a database unit of {slice_layout.dbu} um, this layout {layout.dbu} um")

layer_map = {}
for index in slice_layout.layer_indexes():
    info = slice_layout.get_info(index)
    layer_map[index] = layout.layer(info)


def same_layout(a, b):
    if a.bbox() != b.bbox():
        return False
    for index in slice_layout.layer_indexes():
        if a.shapes(index).size() != b.shapes(layer_map[index]).size():
            return False
    return True


def copy_shapes(from_cell, to_cell):
    for index, target_index in layer_map.items():
        to_cell.shapes(target_index).insert(from_cell.shapes(index))


copied = {}


def target_of(cell_index):
    if cell_index in copied:
        return copied[cell_index]
    cell = slice_layout.cell(cell_index)
    existing = layout.cell(cell.name)
    if existing is not None and not existing.is_empty() and (not cell.name.startswith("VIA") or same_layout(cell, existing)):
        copied[cell_index] = existing.cell_index()
        return copied[cell_index]
    if existing is not None and existing.is_empty() and no_layout.match(cell.name):
        copied[cell_index] = existing.cell_index()
        return copied[cell_index]
    name = cell.name if existing is None else f"{cell.name}_{slice}"
    new_cell = layout.create_cell(name)
    copy_shapes(cell, new_cell)
    copy_instances(cell, new_cell)
    copied[cell_index] = new_cell.cell_index()
    return copied[cell_index]


def copy_instances(from_cell, to_cell):
    for instance in from_cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = target_of(instance.cell_index)
        to_cell.insert(array)


target = layout.cell(slice)
copy_shapes(source, target)
copy_instances(source, target)

missing = []
for index in design.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA") and not no_layout.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# Routing must have come through with its vias.
vias = 0
for number in (21, 25, 35, 45, 55, 65):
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
slices = sum(1 for instance in design.each_inst() if instance.cell.name == slice)
print(f"gds: {gds_file}, {len(list(design.each_child_cell()))} cell masters, {slices} of {slice} from {slice_gds}, {vias} via shapes")
