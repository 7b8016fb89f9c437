# Stream a layout to GDS

import os
import sys

import pya

# Copy the kit's technology with the paths of this run
# Its LEF and map paths would otherwise count from the DEF's folder, and a GDS streamed from
# elsewhere would lose its vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
if not os.path.isabs(config.map_file):
    config.map_file = os.path.join(os.path.dirname(tech_file), config.map_file)
config.lef_files = lef_files.split()
config.macro_layout_files = cell_gds_files.split()
config.macro_resolution_mode = 2
config.read_lef_with_def = False
options.lefdef_config = config
technology.load_layout_options = options
technology.save(tech_copy)
print(f"stream: technology copy {tech_copy}")

# Read the DEF with the cells' layouts
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream: read {def_file}, top cell {top.name}")

# Stop on a cell without layout
missing = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() and cell.child_cells() == 0:
        missing.add(cell.name)
if missing:
    print(f"stream: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

# Name the format, since the file is written under a temporary name first
options = pya.SaveLayoutOptions()
options.format = "GDS2"
layout.write(gds_file, options)
print(f"stream: wrote {gds_file}, {top.child_cells()} cells below {top.name}")
