# ============================================================================
# merge_gds.py
# Routed DEF and cell layouts merged into one GDS
# ============================================================================

import re
import sys

import pya

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

# The LEFs are named in full: the technology file's own paths count from the
# DEF's folder, and a DEF read from elsewhere loses its vias with only a
# warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top_index = layout.cell(top).cell_index()

# The cells that the DEF reader drew from the LEFs are emptied and take the
# kit's layouts instead. Vias of the DEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# ----------------------------------------------------------------------------
# Top cell alone, with every master that it places
# ----------------------------------------------------------------------------

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(empty) if empty else None
errors = 0
for cell in merged.each_cell():
    if cell.name == top:
        continue
    if cell.parent_cells() == 0:
        print(f"merge: cell {cell.name} is placed nowhere")
        errors += 1
    elif cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"merge: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"merge: {cell.name} has no layout")
            errors += 1

merged.write(out)
print(f"merge: wrote {out}, {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
