# ----------------------------------------------------------------------------
# fixed_cells.py  Fixes listed cells to their bels before placement
# ----------------------------------------------------------------------------

# Run by nextpnr with --pre-place. The static placer binds a cell that carries
# a BEL attribute and keeps it there. Every listed cell must exist, be a block
# RAM and get a free bel of its type, or the run stops.

import os
import re

path = os.environ.get("FIXED_CELLS")
if not path:
    raise RuntimeError("fixed_cells: FIXED_CELLS is not set")

line_form = re.compile(r"^(\S+)\s+(X\d+/Y\d+/EBR\d)$")

entries = []
with open(path) as handle:
    for number, line in enumerate(handle, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = line_form.match(text)
        if not match:
            raise RuntimeError("fixed_cells: %s:%d: unparsed line" % (path, number))
        entries.append(match.groups())
if not entries:
    raise RuntimeError("fixed_cells: %s lists no cell" % path)

cells = {}
for cell_name, cell in ctx.cells:
    cells[cell_name] = cell

bels = set()
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        bels.add(str(bel))

for cell_name, bel_name in entries:
    cell = cells.get(cell_name)
    if cell is None:
        raise RuntimeError("fixed_cells: no cell %s in the design" % cell_name)
    if cell.type != "DP16KD":
        raise RuntimeError("fixed_cells: %s is a %s, not a DP16KD" % (cell_name, cell.type))
    if bel_name not in bels:
        raise RuntimeError("fixed_cells: no block RAM bel %s" % bel_name)
    cell.setAttr("BEL", bel_name)
    print("fixed_cells: %s at %s" % (cell_name, bel_name))
