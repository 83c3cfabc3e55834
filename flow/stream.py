# GDS merge

import re
import sys

import pya

# Read the DEF with the kit's layer map and every LEF given by its full path,
# so that the vias and cells resolve wherever the DEF lies
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
print(f"stream: read {def_file}")

# Empty every cell but the top and the vias, and mark it as not yet laid out,
# so that the GDS files below fill it
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True

# Merge the cells' and partitions' layouts. A cell that is laid out already
# keeps its layout: the standard cells come from the kit's files alone, and
# vias of the same name have the same shapes in every level.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files.split():
    layout.read(path, merge_options)
    print(f"stream: merged {path}")

# Keep only what the top instantiates
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top_name).copy_tree(top)

# Leave the kit's memories, which have no layout, as black boxes, and stop on
# any other cell without one
allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for cell in final.each_cell():
    if cell.is_empty() and cell.name != top_name:
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            missing.append(cell.name)
if missing:
    print(f"stream: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

# Leave the dates out of the library header, so that the same layout always
# streams to the same file and a sign-off run's record of it stays valid
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(out_file, save_options)
print(f"stream: wrote {out_file}")
