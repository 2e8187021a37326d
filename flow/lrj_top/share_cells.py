import re
import sys

import klayout.db as db

# usage: share_cells.py IN.gds OUT.gds
#
# The stream step copies the tile's GDS into the top's layout with the
# standard cells that the tile uses, and KLayout renames each such copy
# (INVx2_ASAP7_75t_L$1), since the top's own cells of that name came from the
# kit's GDS first. Each copy is checked to hold the same shapes as the kit's
# cell, its instances are moved to the kit's cell and the copy is deleted, so
# that the top's GDS names each standard cell once.
in_file, out_file = sys.argv[1:3]

layout = db.Layout()
layout.read(in_file)


def signature(cell):
    shapes = []
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each():
            shapes.append((layer, str(shape)))
    children = sorted(
        (layout.cell(inst.cell_index).name, str(inst.trans)) for inst in cell.each_inst()
    )
    return sorted(shapes), children


copies = {}
for cell in layout.each_cell():
    match = re.fullmatch(r"(.+)\$\d+", cell.name)
    if not match:
        continue
    original = layout.cell(match.group(1))
    if original is None:
        sys.exit(f"{cell.name}: no cell {match.group(1)} to share")
    if signature(cell) != signature(original):
        sys.exit(f"{cell.name} differs from {original.name}")
    copies[cell.cell_index()] = original.cell_index()

moved = 0
for index in set(parent for copy in copies for parent in layout.cell(copy).each_parent_cell()):
    parent = layout.cell(index)
    for inst in list(parent.each_inst()):
        target = copies.get(inst.cell_index)
        if target is not None:
            inst.cell_index = target
            moved += 1

for copy in copies:
    if layout.cell(copy).parent_cells() != 0:
        sys.exit(f"{layout.cell(copy).name} is still placed")
    layout.delete_cell(copy)

left = [cell.name for cell in layout.each_cell() if re.fullmatch(r".+\$\d+", cell.name)]
if left:
    sys.exit(f"renamed cells left: {' '.join(left)}")

layout.write(out_file)
print(f"{out_file}: {len(copies)} renamed copies shared, {moved} instances moved")
