# Chervil-BPM GDS stream

import re
import sys

import pya

# Read the DEF over the LEF views, named by absolute path so that no via is lost
print(f"stream: reading {def_file}")
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design_name).cell_index()

# Empty the LEF abstracts, keeping the top and the vias, then read the cells' layouts over them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds_file in gds_files.split():
    print(f"stream: merging {gds_file}")
    layout.read(gds_file)

# Keep only the cells under the top
streamed = pya.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(design_name)
top.copy_tree(layout.cell(design_name))

# Stop on a cell without layout. The SRAMs' bit-cell placeholders are empty in the kit.
placeholder = re.compile(allow_empty)
empty_cells = [cell.name for cell in streamed.each_cell()
               if cell.is_empty() and not placeholder.match(cell.name)]
if empty_cells:
    print(f"stream: cells without layout: {' '.join(sorted(empty_cells))}")
    sys.exit(1)

# Stop if the vias were lost, which KLayout reports only as a warning
via_cells = [cell for cell in streamed.each_cell() if cell.name.startswith("VIA_")]
print(f"stream: {len(via_cells)} via cells, {streamed.cells()} cells in all")
if not via_cells:
    print("stream: the layout has no vias")
    sys.exit(1)

# Write no dates, so that a rebuild gives the same bytes
options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
streamed.write(out_file, options)
print(f"stream: wrote {out_file}")
