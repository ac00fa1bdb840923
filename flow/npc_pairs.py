# Nitride poly cut (npc, 95/20) at the joint of two abutting cells, from the kit's cell layouts.
# Run by flow/eco.tcl as: klayout -zz -rd gds=CELL_GDS -rd pairs=IN -rd out=OUT -r flow/npc_pairs.py
# IN has one abutting pair a line: left master, its orientation (DEF or OpenDB name), right master, its
# orientation, and the two masters' widths in nm. OUT gets the lines of IN whose npc, merged across the joint, has a spacing or notch
# under 0.27 um (npc.2) within 0.3 um of the joint. Most cells draw npc to both edges at the same height, and
# the shapes merge; a cell whose npc steps by a few nm at its edge leaves a notch beside its neighbour's (run
# r37: a222oi_1 beside and2_0, a 0.16 um notch 5 nm deep).
import sys

import klayout.db as db


# klayout -zz -r ends with status 0 on a SystemExit with a message, so faults go to stderr with status 1
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


layout = db.Layout()
layout.read(gds)
npc = layout.layer(95, 20)
SPACING = 270
REACH = 300
HEIGHT = 2720

def shapes(name, orient, width, x):
    cell = layout.cell(name)
    if cell is None:
        fail(f"npc_pairs: no layout for {name}")
    region = db.Region(cell.begin_shapes_rec(npc))
    # DEF orientations and their OpenDB names
    trans = {
        "N": db.Trans(0, False, 0, 0),
        "FS": db.Trans(db.Trans.M0, 0, HEIGHT),
        "FN": db.Trans(db.Trans.M90, width, 0),
        "S": db.Trans(db.Trans.R180, width, HEIGHT),
    }
    trans.update({"R0": trans["N"], "MX": trans["FS"], "MY": trans["FN"], "R180": trans["S"]})
    if orient not in trans:
        fail(f"npc_pairs: orientation {orient} of {name} is not a row orientation")
    return region.transformed(trans[orient]).moved(x, 0)

widths = {}
bad = []
count = 0
with open(pairs) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 6:
            fail(f"npc_pairs: unparsed line: {line.strip()}")
        left, left_orient, right, right_orient, left_width, right_width = fields
        left_width, right_width = int(left_width), int(right_width)
        count += 1
        merged = (shapes(left, left_orient, left_width, 0) + shapes(right, right_orient, right_width, left_width)).merged()
        window = db.Box(left_width - REACH, -1000, left_width + REACH, HEIGHT + 1000)
        for pair in merged.space_check(SPACING).each():
            if pair.bbox().overlaps(window) or pair.bbox().touches(window):
                bad.append(line)
                break
with open(out, "w") as handle:
    handle.writelines(bad)
print(f"npc_pairs: {count} pairs, {len(bad)} with npc under {SPACING} nm at the joint")
