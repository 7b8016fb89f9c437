# GDS read-back for the view check

import sys

import klayout.db as db

gds_file = sys.argv[1]
macro_prefix = "RM_IHPSG13_"

# Read the stream and find its single top cell
layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
print("gds: top cells %d" % len(tops))
if len(tops) != 1:
    sys.exit(1)
top = tops[0]
box = top.dbbox()
print("gds: top cell %s" % top.name)
print("gds: bbox %.3f %.3f %.3f %.3f" % (box.left, box.bottom, box.right, box.top))

# Count the instances placed in the top cell
instances = 0
macros = 0
cells = 0
for instance in top.each_inst():
    count = instance.size() if instance.is_regular_array() else 1
    instances += count
    if instance.cell.name.startswith(macro_prefix):
        macros += count
    elif instance.cell.name.startswith("sg13g2_"):
        cells += count
print("gds: instances %d" % instances)
print("gds: macros %d" % macros)
print("gds: standard cells %d" % cells)
