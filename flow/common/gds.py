# Stream a routed DEF to GDS with the cells' own layouts, for klayout -zz -r.
# Variables (-rd): def, out, lyt, lefs (space separated, technology first), gds (cell
# layouts), empty (cells kept as empty boxes: memories whose layout the kit lacks).

import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# the cells' own layouts in place of their LEF views
missing = set(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index())
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in missing:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        missing.discard(cell.name)

for name in empty.split():
    if layout.has_cell(name):
        layout.cell(name).clear()
        missing.discard(name)

# Vias and generated cells of the DEF reader have no file of their own.
unexpected = [name for name in missing if not name.startswith("VIA") and "_VIA" not in name and not name.startswith("via")]
if unexpected:
    raise RuntimeError("gds: no layout for %d cells, such as %s" % (len(unexpected), sorted(unexpected)[0]))

# No write time in the header, so that the same layout always gives the same file
# and its checksum can name it.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("gds: wrote %s" % out)
