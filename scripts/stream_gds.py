# ------------------------------------------------------------------------------
# stream_gds.py  GDS of a block from its DEF and the cells' layouts
# ------------------------------------------------------------------------------
# Run by KLayout in batch (klayout -zz -r) with the variables source (the DEF), gds, top,
# tech (the platform's .lyt, whose LEF/DEF layer map is used), lefs and
# cells (lists of files). Every cell must get its layout from the cells'
# GDS files; a cell left empty fails the run.
import os

import pya


# KLayout returns 0 after sys.exit in a macro; an exception ends it with 1.
def fail(message):
    raise RuntimeError(f"stream_gds: {message}")


for name in ("source", "gds", "top", "tech", "lefs", "cells"):
    if name not in globals():
        fail(f"variable {name} not given")

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.macro_layout_files = [os.path.abspath(path) for path in cells.split()]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(source, options)
block = layout.cell(top)
if block is None:
    fail(f"no cell {top} in {source}")

# ==============================================================================
# Cells
# ==============================================================================
empty = []
for index in block.called_cells():
    cell = layout.cell(index)
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells without layout, such as {', '.join(sorted(empty)[:5])}")

# ==============================================================================
# Pins
# ==============================================================================
# The DEF's pins come out on the pin datatype alone. They are drawn on the
# metal too, so that the wires of the level above reach them.
pin_datatype = lefdef.pins_datatype
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = block.shapes(index)
    block.shapes(drawn).insert(shapes)
    copied += shapes.size()
print(f"stream_gds: {copied} pin shapes drawn on their metal")

# ==============================================================================
# Stream out
# ==============================================================================
save = pya.SaveLayoutOptions()
save.select_cell(block.cell_index())
layout.write(gds, save)
print(f"stream_gds: wrote {gds}, {len(block.called_cells())} cells under {top}")
