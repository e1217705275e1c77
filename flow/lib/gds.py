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

# cells take their layout from the kit's GDS; vias drawn from the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)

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

# zero time stamps in the library and cell headers, so that the same layout gives the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out, save_options)
print(f"gds: wrote {out}")
