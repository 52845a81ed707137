# Picture of a routed block from its GDS, for run records, for klayout -zz -r.
# Variables (-rd): gds, png, width (pixels), layers (stream numbers to draw, default all
# metals). Cells are drawn to the bottom of their
# hierarchy, so a top shows its partitions' own wiring.

import pya

# metal layers of the kit's stream numbers, lowest first, and a colour for each
metals = [
    (19, 0x3050c0), (20, 0x4090e0), (30, 0x40b070), (40, 0xd0a030),
    (50, 0xd06030), (60, 0xb03080), (70, 0x8040c0), (80, 0x50a0a0), (90, 0xa0a0a0),
]
if "layers" in globals():
    drawn = [int(number) for number in layers.split()]
    metals = [entry for entry in metals if entry[0] in drawn]

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
for layer, colour in metals:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % layer
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

width = int(globals().get("width", "2400"))
box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, width, height)
print("gds picture: %s, %d x %d pixels" % (png, width, height))
