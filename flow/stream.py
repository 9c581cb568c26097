# GDS of a routed level

import sys
import pya

arguments = {name: globals()[name] for name in ("def", "tech", "cells", "out") if name in globals()}
missing = [name for name in ("def", "tech", "cells", "out") if name not in arguments]
if missing:
    sys.exit(f"stream: missing -rd {' '.join(missing)}")

# Read the DEF with the technology's LEF files
technology = pya.Technology()
technology.load(arguments["tech"])
layout = pya.Layout()
layout.read(arguments["def"], technology.load_layout_options)
top = layout.top_cell()
print(f"stream: {top.name} read from {arguments['def']}")

# Read the cell layouts
library = pya.Layout()
for gds in arguments["cells"].split():
    library.read(gds)
print(f"stream: {library.cells()} cell layouts read")

# Replace each cell's abstract with its layout
# DEF vias have no layout in the library and stay as the DEF drew them.
replaced = 0
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        if cell.name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells, first {missing[0]}")
print(f"stream: {replaced} cells replaced by their layouts")

# Write the GDS without timestamps, so that equal layouts give equal files
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments["out"], options)
print(f"stream: wrote {arguments['out']}")
