import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


# cell names reached from the top other than through a cell, and those within that cell
def split(layout, name):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"no cell {name} in a layout")
    inside = {layout.cell(index).name for index in cell.called_cells()}
    outside = set()
    pending = [each.cell_index() for each in layout.top_cells()]
    while pending:
        parent = layout.cell(pending.pop())
        if parent.name == name or parent.name in outside:
            continue
        outside.add(parent.name)
        pending.extend(parent.each_child_cell())
    return outside, inside


# shapes compared as merged areas by layer, since the base merge stacks a shared cell's shapes once for every
# layout that brings it in
def same_cell(cell_a, cell_b):
    layers = {}
    for cell in (cell_a, cell_b):
        layout = cell.layout()
        for layer in layout.layer_indexes():
            layers.setdefault(str(layout.get_info(layer)), {})[id(cell)] = layer
    for found in layers.values():
        regions = [db.Region(cell.begin_shapes_rec(found[id(cell)])) if id(cell) in found else db.Region()
                   for cell in (cell_a, cell_b)]
        if not (regions[0] ^ regions[1]).is_empty():
            return False
    return True


top = read(args.top)
block = read(args.block)
if top.dbu != block.dbu:
    sys.exit(f"database units differ: {top.dbu} and {block.dbu}")
base_outside, base_inside = split(top, args.cell)
block_outside, block_inside = split(block, args.cell)

target = top.cell(args.cell)
source = block.cell(args.cell)

# old subtree out, keeping every cell that is also placed elsewhere
target.prune_subcells()
target.clear()
outside = {each.cell_index() for each in top.each_cell()} - {target.cell_index()}

# cells of the new subtree by name; a name shared with a cell placed elsewhere must hold the same layout
mapping = {source.cell_index(): target.cell_index()}
for index in source.called_cells():
    cell = block.cell(index)
    existing = top.cell(cell.name)
    if existing is None:
        mapping[index] = top.add_cell(cell.name)
    elif same_cell(existing, cell):
        mapping[index] = existing.cell_index()
    else:
        sys.exit(f"cell {cell.name} of {args.block} differs from the one placed outside {args.cell}")

# shapes into the new cells only, then every instance with its cell mapped
for index, mapped in mapping.items():
    if mapped in outside:
        continue
    cell = top.cell(mapped)
    cell.copy_shapes(block.cell(index))
    for instance in block.cell(index).each_inst():
        array = instance.cell_inst
        array.cell_index = mapping[array.cell_index]
        if instance.prop_id:
            cell.insert(array, top.properties_id(block.properties(instance.prop_id)))
        else:
            cell.insert(array)

# no dates in the stream, so that the same inputs give the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
top.write(args.out, options)

# the written file: the same cells as the base outside the block, the new block's cells within it
merged_outside, merged_inside = split(read(args.out), args.cell)
print(f"cells outside {args.cell}: base {len(base_outside)}, merged {len(merged_outside)}")
print(f"cells inside {args.cell}: base {len(base_inside)}, new block {len(block_inside)}, merged {len(merged_inside)}")
if merged_outside != base_outside:
    sys.exit(f"cells outside {args.cell} changed: {sorted(merged_outside ^ base_outside)[:10]}")
if merged_inside != block_inside:
    sys.exit(f"cells inside {args.cell} differ from the new block's: {sorted(merged_inside ^ block_inside)[:10]}")
