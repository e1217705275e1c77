import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEF paths of the platform's technology file count from the DEF's folder, so name them in full
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.cell(design)

# Cells and partitions take their layout from GDS, vias drawn from the DEF stay. A cell left as a
# ghost is filled by the first GDS that holds it, and every later copy is skipped, so the cells
# that the partitions' GDS holds again are not drawn twice.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True

read_options = pya.LoadLayoutOptions()
read_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds.split() + blocks.split():
    layout.read(path, read_options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != design]
missing = [name for name in empty if not re.fullmatch(allow_empty, name)]
for name in sorted(set(empty) - set(missing)):
    print(f"gds: {name} has no layout and stays a black box")
if missing:
    print(f"gds: no layout for {' '.join(sorted(missing))}")
    sys.exit(1)

for name in blocks_names.split():
    cell = merged.cell(name)
    if cell is None or cell.is_empty():
        print(f"gds: partition {name} has no layout")
        sys.exit(1)
    print(f"gds: {name} from its own GDS, {cell.child_cells()} child cells")

# zero time stamps in the library and cell headers, so that the same layout gives the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out, save_options)
print(f"gds: wrote {out}")
