# ------------------------------------------------------------------------------
# top_stream_gds.py  Top GDS merged with the tiles' and the cells' layouts
# ------------------------------------------------------------------------------
# Run by KLayout in batch (klayout -zz -r) with the variables source (the
# top's final DEF), gds, top, tech (the platform's .lyt, whose LEF/DEF layer
# map is used), lefs, cells (the cells' GDS files), blocks (hardened blocks'
# GDS files, each holding one top cell named as its LEF macro) and
# black_boxes (macros without a layout, left as empty cells). A cell left
# without layout, a block cell that is missing or empty, or a placed block
# that did not take its layout fails the run.
import os

import pya


# KLayout ends a script that calls sys.exit with a message with status 0 and
# prints nothing, so a failure raises instead.
def fail(message):
    raise RuntimeError(f"top_stream_gds: {message}")


for name in ("source", "gds", "top", "tech", "lefs", "cells", "blocks", "black_boxes"):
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
# Hardened blocks
# ==============================================================================
# Each block's GDS is read into the layout and replaces the abstract that the
# DEF reader drew from the block's LEF. Standard cells that the block shares
# with the top are replaced by the same cells from the block's file.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
block_names = []
for path in blocks.split():
    source_layout = pya.Layout()
    source_layout.read(path)
    names = [cell.name for cell in source_layout.top_cells()]
    if len(names) != 1:
        fail(f"{path} has top cells {names}, expected one")
    if source_layout.cell(names[0]).bbox().empty():
        fail(f"the block cell {names[0]} in {path} is empty")
    layout.read(path, merge)
    block_names.append(names[0])

# ==============================================================================
# Black boxes
# ==============================================================================
# Macros whose kit gives no layout keep an empty cell of their name, which
# sign-off takes as a black box; the abstract drawn from their LEF goes.
emptied = []
for name in black_boxes.split():
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()
        emptied.append(name)

# ==============================================================================
# Cells
# ==============================================================================
# Every cell placed in the top takes its layout from the cells' files, a
# block's file or the black boxes; any other was drawn from its LEF alone.
# The DEF reader's via cells (VIA_*) are its own drawing.
library = set()
for path in cells.split():
    cell_layout = pya.Layout()
    cell_layout.read(path)
    library.update(cell.name for cell in cell_layout.each_cell())
sources = library | set(block_names) | set(emptied)
placed = {instance.cell.name for instance in block.each_inst()}
unknown = sorted(name for name in placed - sources if not name.startswith("VIA_"))
if unknown:
    fail(f"{len(unknown)} placed cells have no layout file, such as {', '.join(unknown[:5])}")

empty = []
for index in block.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in emptied:
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells without layout, such as {', '.join(sorted(empty)[:5])}")

for name in block_names:
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        fail(f"block {name} has no layout after the merge")
    placed = sum(1 for instance in block.each_inst() if instance.cell.name == name)
    if placed == 0:
        fail(f"block {name} is not placed in {top}")
    children = sum(1 for _ in cell.each_inst())
    if children == 0:
        fail(f"block {name} holds no cells after the merge")
    print(f"top_stream_gds: {name} placed {placed} times, {children} instances inside")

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
print(f"top_stream_gds: {copied} pin shapes drawn on their metal")

# ==============================================================================
# Stream out
# ==============================================================================
save = pya.SaveLayoutOptions()
save.select_cell(block.cell_index())
layout.write(gds, save)
print(f"top_stream_gds: wrote {gds}, {len(block.called_cells())} cells under {top}, "
      f"black boxes {', '.join(emptied) or 'none'}")
