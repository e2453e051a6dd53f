import sys

import klayout.db as db

gds, top_name, block_name, expected = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
layout = db.Layout()
layout.read(gds)
failures = []

# TOP CELL
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    failures.append(f"top cells are {tops}, expected {top_name} alone")

# BLOCK INSTANCES
block = layout.cell(block_name)
if block is None:
    failures.append(f"cell {block_name} is missing")
else:
    placements = []
    for instance in block.each_parent_inst():
        if layout.cell(instance.parent_cell_index()).name == top_name:
            placements.extend([instance.child_inst().dcplx_trans] * instance.child_inst().size())
    for trans in placements:
        print(f"{block_name} at {trans}")
    if len(placements) != expected:
        failures.append(f"{top_name} holds {len(placements)} instances of {block_name}, expected {expected}")

    # A block merged from its abstract alone has no cells and no wires of its own.
    shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
    children = block.child_instances()
    print(f"{block_name}: {shapes} shapes, {children} cell instances, box {block.bbox()}")
    if shapes == 0 or children == 0 or block.bbox().empty():
        failures.append(f"cell {block_name} is empty or holds no layout of its own")

for failure in failures:
    print(f"FAIL {failure}")
print(f"handoff_gds: {gds} {'failed' if failures else 'passed'}")
sys.exit(1 if failures else 0)
