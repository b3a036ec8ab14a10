import re
import sys

import pya

# Arguments come as KLayout variables (-rd NAME=VALUE); lists are separated by spaces
layout_def = DEF
output = OUT
allow_empty = re.compile(ALLOW_EMPTY)

# LAYOUT FROM THE DEF
# The technology's own LEF list counts from the DEF's folder, so the LEFs are given whole
technology = pya.Technology()
technology.load(LYT)
options = technology.load_layout_options
options.lefdef_config.lef_files = LEFS.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# CELL LAYOUTS
library = pya.Layout()
for path in CELLS.split():
    library.read(path)

# Vias that the DEF defines keep their own shapes
missing = []
empty = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.is_proxy():
        continue
    source = library.cell(cell.name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
    elif allow_empty.fullmatch(cell.name):
        cell.clear()
        empty.append(cell.name)
    elif not cell.name.upper().startswith("VIA"):
        missing.append(cell.name)

for name in sorted(empty):
    print(f"empty cell: {name}")
if missing:
    for name in sorted(missing):
        print(f"no layout for cell: {name}")
    sys.exit(1)

layout.write(output)
print(f"wrote {output}: top cell {top.name}, {layout.cells()} cells")
