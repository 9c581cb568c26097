# Layers of two GDS files that differ

import argparse
import collections
import sys

import klayout.db as db


def own_region(cell, index):
    return db.Region(cell.shapes(index))


def instance_keys(cell):
    """Instances of a cell, each as its child's name and its placement."""
    keys = collections.Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        name = instance.cell.name
        if array.is_regular_array():
            for a in range(array.na):
                for b in range(array.nb):
                    shift = db.Trans(array.a * a + array.b * b)
                    keys[(name, str(shift * array.trans))] += 1
        else:
            keys[(name, str(array.trans))] += 1
    return keys


def flat_region(layout, cell_name, trans, index, cache):
    """Shapes of a placed child cell on one layer, flattened."""
    if (cell_name, index) not in cache:
        cell = layout.cell(cell_name)
        cache[(cell_name, index)] = db.Region(cell.begin_shapes_rec(index))
    return cache[(cell_name, index)].transformed(db.Trans.from_s(trans))


def main():
    parser = argparse.ArgumentParser(description="Layers of two GDS files that differ")
    parser.add_argument("--start", required=True, help="GDS of the start")
    parser.add_argument("--final", required=True, help="GDS after the change")
    parser.add_argument("--allowed", nargs="*", default=[], help="layer/datatype pairs that may differ")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start = db.Layout()
    start.read(arguments.start)
    final = db.Layout()
    final.read(arguments.final)
    print(f"masks: {arguments.start} and {arguments.final} read", flush=True)
    if start.top_cell().name != final.top_cell().name or abs(start.dbu - final.dbu) > 1e-12:
        sys.exit("masks: the two files differ in top cell or database unit")
    layers = sorted({(info.layer, info.datatype) for layout in (start, final)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})

    def index_of(layout, pair):
        return layout.find_layer(db.LayerInfo(*pair))

    differing = {}

    # Cells other than the top, compared by their own shapes
    names = {cell.name for cell in start.each_cell()} | {cell.name for cell in final.each_cell()}
    top = start.top_cell().name
    for name in sorted(names - {top}):
        cell_a, cell_b = start.cell(name), final.cell(name)
        if cell_a is None or cell_b is None:
            continue
        if instance_keys(cell_a) != instance_keys(cell_b):
            differing.setdefault("cells", []).append(name)
        for pair in layers:
            a = index_of(start, pair)
            b = index_of(final, pair)
            region_a = own_region(cell_a, a) if a is not None else db.Region()
            region_b = own_region(cell_b, b) if b is not None else db.Region()
            if not (region_a ^ region_b).is_empty():
                differing.setdefault(pair, set()).add(name)

    # The top: its own shapes, and the shapes of instances that only one file has
    keys_a = instance_keys(start.top_cell())
    keys_b = instance_keys(final.top_cell())
    only_a = keys_a - keys_b
    only_b = keys_b - keys_a
    instances = sum(only_a.values()) + sum(only_b.values())
    cache_a = {}
    cache_b = {}
    lines = []
    for pair in layers:
        a = index_of(start, pair)
        b = index_of(final, pair)
        region_a = own_region(start.top_cell(), a) if a is not None else db.Region()
        region_b = own_region(final.top_cell(), b) if b is not None else db.Region()
        for name, trans in only_a:
            if a is not None and start.cell(name) is not None:
                region_a += flat_region(start, name, trans, a, cache_a)
        for name, trans in only_b:
            if b is not None and final.cell(name) is not None:
                region_b += flat_region(final, name, trans, b, cache_b)
        difference = region_a ^ region_b
        area = difference.area() * final.dbu * final.dbu
        if not difference.is_empty():
            differing.setdefault(pair, set()).add(top)
        if pair in differing:
            lines.append(f"{pair[0]}/{pair[1]} {area:.4f} {','.join(sorted(differing[pair]))}")

    allowed = set(arguments.allowed)
    outside = [line.split()[0] for line in lines if line.split()[0] not in allowed]
    with open(arguments.report, "w") as handle:
        handle.write(f"# Layers that differ between {arguments.start} and {arguments.final}\n")
        handle.write(f"# {len(layers)} layer/datatype pairs compared, {instances} top-level instances in one file only\n")
        handle.write("# layer/datatype area_um2_of_difference_in_top cells\n")
        for line in lines:
            handle.write(line + "\n")
        for name in differing.get("cells", []):
            handle.write(f"# cell {name} has other instances\n")
    for line in lines:
        print(f"masks: {line}")
    print(f"masks: {len(lines)} of {len(layers)} layer/datatype pairs differ, {instances} top-level instances in one file only")
    if outside or differing.get("cells"):
        sys.exit(f"masks: layers outside the allowed ones differ: {' '.join(outside) or 'none'}; "
                 f"cells with other instances: {' '.join(differing.get('cells', [])) or 'none'}")


if __name__ == "__main__":
    main()
