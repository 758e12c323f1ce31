# ============================================================================
# add_blocks.py
# Hardened block layouts placed into the merged top GDS
# ============================================================================

import sys

import pya

# ----------------------------------------------------------------------------
# Top, with each block cell still empty
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(top_gds)
errors = 0

# The kit's cells are shared with the blocks by name. Every other cell of a
# block (the vias that its router generated) is copied under the block's
# name, because the top's own vias may carry the same names with other
# shapes.
kit = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    kit.update(cell.name for cell in library.each_cell())

for path in blocks.split():
    block = pya.Layout()
    block.read(path)
    top_cells = list(block.each_top_cell())
    if len(top_cells) != 1:
        print(f"blocks: {path} has {len(top_cells)} top cells")
        errors += 1
        continue
    source = block.cell(top_cells[0])
    if not layout.has_cell(source.name) or not layout.cell(source.name).is_empty():
        print(f"blocks: the top places no empty cell {source.name}")
        errors += 1
        continue
    if abs(block.dbu - layout.dbu) > 1e-12:
        print(f"blocks: {path} has a database unit of {block.dbu}, the top {layout.dbu}")
        errors += 1
        continue

    # ------------------------------------------------------------------------
    # Cells below the block, bottom up
    # ------------------------------------------------------------------------

    mapped = {}
    below = set(source.called_cells())
    for index in block.each_cell_bottom_up():
        cell = block.cell(index)
        if index not in below:
            continue
        if cell.name in kit and layout.has_cell(cell.name):
            mapped[index] = layout.cell(cell.name).cell_index()
            continue
        name = cell.name if cell.name in kit else f"{source.name}_{cell.name}"
        target = layout.create_cell(name)
        target.copy_shapes(cell)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped[array.cell_index]
            target.insert(array)
        mapped[index] = target.cell_index()

    # ------------------------------------------------------------------------
    # The block cell itself
    # ------------------------------------------------------------------------

    target = layout.cell(source.name)
    target.copy_shapes(source)
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapped[array.cell_index]
        target.insert(array)
    print(f"blocks: {source.name} from {path}, {len(mapped)} cells below it")

layout.write(out)
print(f"blocks: wrote {out}, {errors} errors")
sys.exit(1 if errors else 0)
