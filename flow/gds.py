import os
import re
import sys

import pya


# klayout -zz -r ends with status 0 on sys.exit with a message, so faults go to stderr with status 1
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)

def_file = os.path.abspath(def_path)
out_file = os.path.abspath(gds_path)
image_file = os.path.abspath(image_path)
lef_files = [os.path.abspath(name) for name in lefs.split()]
gds_files = [os.path.abspath(name) for name in cells_gds.split()]
with open(def_file) as handle:
    port_count = int(re.search(r"^PINS (\d+) ;", handle.read(), re.M).group(1))

# The LEF files are named in full. The technology file lists its LEF relative to the DEF's folder, and a
# DEF read from anywhere else would lose every via of the routing with a warning only.
technology = pya.Technology()
technology.load(os.path.abspath(lyt))
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files

os.chdir(os.path.dirname(def_file))
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"ERROR: no cell {top_name} in {def_file}")

# cell views from the kit replace the LEF abstracts, vias stay as the DEF made them
vias = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        vias += 1
        continue
    cell.clear()
if vias == 0:
    fail("ERROR: the DEF gave no via cells, the routing would stream without vias")

for name in gds_files:
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.name != top_name and cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

# every port needs a pin shape and a label on its metal, which the decks read
labels = 0
for layer_index in merged.layer_indexes():
    info = merged.get_info(layer_index)
    if info.datatype == 5 or info.datatype == 16:
        for shape in merged_top.shapes(layer_index).each():
            if shape.is_text():
                labels += 1
print(f"via cells {vias}, cells {merged.cells()}, port labels {labels}")
if labels < port_count:
    print(f"ERROR: {labels} port labels for {port_count} ports")
    errors += 1

if errors:
    fail(f"ERROR: {errors} faults, no GDS written")
merged.write(out_file)
print(f"wrote {out_file}")

# picture of the routed block for the run record
view = pya.LayoutView()
view.load_layout(out_file, False)
view.load_layer_props(os.path.join(os.path.dirname(os.path.abspath(lyt)), "sky130hd.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1600, 1250)
print(f"wrote {image_file}")
