# GDS of a routed level

import sys
import pya

# Read the arguments
# A level without hardened blocks or empty macros gives blocks and empty as empty strings.
names = ("def", "tech", "cells", "blocks", "empty", "out")
arguments = {name: globals()[name] for name in names if name in globals()}
missing = [name for name in names if name not in arguments]
if missing:
    sys.exit(f"stream: missing -rd {' '.join(missing)}")
kit_suffixes = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")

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

# Replace each standard cell's abstract with its layout
# DEF vias have no layout in the library and stay as the DEF drew them.
replaced = 0
kit_missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        if cell.name.endswith(kit_suffixes):
            kit_missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if kit_missing:
    sys.exit(f"stream: no layout for {len(kit_missing)} cells, first {kit_missing[0]}")
print(f"stream: {replaced} cells replaced by their layouts")

# Empty the cells of macros that have no layout
for name in arguments["empty"].split():
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()
        print(f"stream: {name} left empty")


# Replace each hardened block's abstract with its GDS
# The block's standard cells are taken as the level's cells of the same name, so that each
# kit cell stands once in the file. Its vias and any other cells are copied under names
# of their own.
def copy_shapes(source, target, layers):
    for index, info in layers:
        target.shapes(layout.layer(info)).insert(source.shapes(index))


for gds in arguments["blocks"].split():
    block = pya.Layout()
    block.read(gds)
    if abs(block.dbu - layout.dbu) > 1e-12:
        sys.exit(f"stream: {gds} has a database unit of {block.dbu}, the level {layout.dbu}")
    block_top = block.top_cell()
    target = layout.cell(block_top.name)
    if target is None:
        sys.exit(f"stream: the level has no cell {block_top.name}")
    layers = [(index, block.get_info(index)) for index in block.layer_indexes()]
    mapping = {}
    shared = 0
    added = 0
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index():
            continue
        if cell.name.endswith(kit_suffixes):
            ours = layout.cell(cell.name)
            if ours is None:
                if library.cell(cell.name) is None:
                    sys.exit(f"stream: no layout for {cell.name} of {block_top.name}")
                ours = layout.create_cell(cell.name)
                ours.copy_tree(library.cell(cell.name))
            shared += 1
        else:
            if cell.child_cells():
                sys.exit(f"stream: cell {cell.name} of {block_top.name} has children")
            name = cell.name if layout.cell(cell.name) is None else f"{block_top.name}_{cell.name}"
            ours = layout.create_cell(name)
            copy_shapes(cell, ours, layers)
            added += 1
        mapping[cell.cell_index()] = ours.cell_index()
    target.clear()
    copy_shapes(block_top, target, layers)
    for instance in block_top.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapping[array.cell_index]
        target.insert(array)
    print(f"stream: {block_top.name} from {gds}, {block_top.child_instances()} instances, "
          f"{shared} kit cells shared, {added} cells added")

# Write the GDS without timestamps, so that equal layouts give equal files
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments["out"], options)
print(f"stream: wrote {arguments['out']}")
