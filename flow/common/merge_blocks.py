# Hardened blocks into a streamed layout: each block's own GDS fills the cell
# that the DEF left empty. Cells of the same name, such as the kit's cells
# inside a block, are overwritten by the block's copy, so no shape is doubled.
import sys

import klayout.db as db

gds, *blocks = sys.argv[1:]

layout = db.Layout()
layout.read(gds)
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for block in blocks:
    layout.read(block, options)
    print(f"merged {block}")

names = []
for block in blocks:
    source = db.Layout()
    source.read(block)
    names += [cell.name for cell in source.top_cells()]
empty = [name for name in names if layout.cell(name) is None or layout.cell(name).is_empty()]
if empty:
    sys.exit(f"blocks without layout: {' '.join(empty)}")
tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    sys.exit(f"expected one top cell, found {' '.join(tops)}")

layout.write(gds)
print(f"{gds}: {layout.cells()} cells under {tops[0]}")
