import os
import re
import sys

import pya


# KLayout ends with status 0 and no message on sys.exit with a string, so the message is printed and the
# status given apart.
def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("gds_path", "image_path", "width"):
    if name not in globals():
        fail(f"-rd {name}=... is missing")
gds_file = os.path.abspath(gds_path)
image_file = os.path.abspath(image_path)
image_width = int(width)
if not os.path.isfile(gds_file):
    fail(f"no GDS {gds_file}")

layout = pya.Layout()
layout.read(gds_file)
if len(layout.top_cells()) != 1:
    fail(f"{gds_file} has {len(layout.top_cells())} top cells, expected one")
top = layout.top_cell()
die = top.dbbox()

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
cell_layer = picture.layer(1, 0)
ring_layer = picture.layer(2, 0)
met3_layer = picture.layer(3, 0)
met4_layer = picture.layer(4, 0)
frame_layer = picture.layer(5, 0)
bar_layer = picture.layer(6, 0)

# placed cells and rings
filler = re.compile(r"^sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_")
cells = pya.Region()
rings = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sky130_sram_"):
        canvas.shapes(ring_layer).insert(instance.bbox())
        rings += 1
    elif name.startswith("sky130_fd_sc_hd__") and not filler.match(name):
        cells.insert(instance.bbox())
if rings == 0 or cells.is_empty():
    fail(f"{rings} ring macros and {cells.count()} standard cells in {top.name}")
cell_count = cells.count()

# Closing the gaps between cells turns the placement into areas, since single cells only show as a faint
# speckle at this scale.
closing = int(round(6.0 / layout.dbu))
canvas.shapes(cell_layer).insert(cells.sized(closing).sized(-closing))

# Only signal wires of at least 50 um on met3 and met4 are drawn. The short ones and the grid's straps
# fill every pixel at this scale and hide the channels.
minimum_length = int(round(50.0 / layout.dbu))
widest_signal = int(round(0.32 / layout.dbu))
wires = {}
for source, target in (((70, 20), met3_layer), ((71, 20), met4_layer)):
    index = layout.find_layer(*source)
    if index is None:
        fail(f"no layer {source[0]}/{source[1]} in {gds_file}")
    count = 0
    for shape in top.shapes(index).each():
        box = shape.bbox()
        if min(box.width(), box.height()) <= widest_signal and max(box.width(), box.height()) >= minimum_length:
            canvas.shapes(target).insert(box)
            count += 1
    if count == 0:
        fail(f"no signal wire on layer {source[0]}/{source[1]}")
    wires[source] = count

canvas.shapes(frame_layer).insert(top.bbox())

# scale bar of 500 um under the south-west corner
bar = 500.0
margin = 0.04 * die.height()
bar_box = pya.DBox(die.left, die.bottom - 0.5 * margin, die.left + bar, die.bottom - 0.4 * margin)
canvas.shapes(bar_layer).insert(bar_box.to_itype(picture.dbu))
canvas.shapes(bar_layer).insert(pya.DText(f"{bar:.0f} um", die.left + bar + 20.0, die.bottom - 0.45 * margin).to_itype(picture.dbu))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#303030")
view.set_config("drawing-workers", "1")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()

# later entries are drawn over earlier ones
styles = (
    (cell_layer, "#dfe8cf", "#dfe8cf", 0),
    (met3_layer, "#d9711c", "#d9711c", 0),
    (met4_layer, "#2b5fa6", "#2b5fa6", 0),
    (ring_layer, "#9a9a9a", "#505050", 1),
    (frame_layer, "#303030", "#303030", 1),
    (bar_layer, "#303030", "#303030", 1),
)
for index, fill, frame, line_width in styles:
    info = picture.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0 if index != frame_layer else 1
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)

# Wires are one sample wide at threefold oversampling, so each shows at a third of its colour and a busy
# channel darkens instead of turning solid.
target = pya.DBox(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin)
image_height = int(round(image_width * target.height() / target.width()))
view.save_image_with_options(image_file, image_width, image_height, 1, 3, 0, target, False)
if not os.path.isfile(image_file):
    fail(f"no picture written to {image_file}")
print(f"{rings} rings, {cell_count} cells, {wires[(70, 20)]} met3 and {wires[(71, 20)]} met4 wires")
print(f"wrote {image_file} ({image_width} x {image_height})")
