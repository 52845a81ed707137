# Put the routed partition's own layout into the top's GDS, for klayout -zz -r.
# Variables (-rd): top (the top's GDS, with the partition left as an empty cell), block (the
# partition's GDS), out.
#
# Cells are matched by name. Standard cells and the memory are the kit's in both files and
# are kept as the top has them. A via cell that both files hold under one name must have the
# same shapes, or it is taken over under the partition's prefix, so that neither level's
# wiring changes.

import pya

layout = pya.Layout()
layout.read(top)
block_layout = pya.Layout()
block_layout.read(block)
if abs(layout.dbu - block_layout.dbu) > 1e-12:
    raise RuntimeError("gds_merge: database units differ (%g, %g)" % (layout.dbu, block_layout.dbu))

block_top = block_layout.top_cell()
name = block_top.name
if not layout.has_cell(name):
    raise RuntimeError("gds_merge: the top has no cell %s" % name)
target = layout.cell(name)
if not target.is_empty():
    raise RuntimeError("gds_merge: the top's %s is not empty" % name)

layers = {}
def target_layer(index):
    if index not in layers:
        layers[index] = layout.layer(block_layout.get_info(index))
    return layers[index]

def shape_signature(cell_layout, cell):
    return sorted((str(cell_layout.get_info(index)), cell.shapes(index).size(), str(cell.bbox_per_layer(index)))
                  for index in cell_layout.layer_indexes() if not cell.shapes(index).is_empty())

def copy_shapes(source, destination):
    for index in block_layout.layer_indexes():
        if not source.shapes(index).is_empty():
            destination.shapes(target_layer(index)).insert(source.shapes(index))

# Children first, so that every instance finds its cell.
mapped = {}
kept = renamed = added = 0
for index in block_layout.each_cell_bottom_up():
    cell = block_layout.cell(index)
    if index == block_top.cell_index():
        destination = target
    elif layout.has_cell(cell.name):
        existing = layout.cell(cell.name)
        is_library_cell = cell.child_cells() == 0 and ("ASAP7" in cell.name or cell.name.startswith("fakeram"))
        if is_library_cell or shape_signature(layout, existing) == shape_signature(block_layout, cell):
            mapped[index] = existing.cell_index()
            kept += 1
            continue
        destination = layout.create_cell(name + "_" + cell.name)
        renamed += 1
    else:
        destination = layout.create_cell(cell.name)
        added += 1
    copy_shapes(cell, destination)
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapped[instance.cell_index]
        properties = instance.prop_id
        if properties:
            destination.insert(array, layout.properties_id(block_layout.properties(properties)))
        else:
            destination.insert(array)
    mapped[index] = destination.cell_index()

# No write time in the header, as in the blocks' own streams.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("gds_merge: %s from %s: %d cells shared, %d added, %d renamed; wrote %s" % (name, block, kept, added, renamed, out))
