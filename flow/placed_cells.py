# ----------------------------------------------------------------------------
# placed_cells.py  Placed bel of every cell, written before routing
# ----------------------------------------------------------------------------

# nextpnr writes the design only when routing ends, so a seed that stalls in
# routing leaves no placement to look at. This script runs before routing
# (--pre-route) and writes each cell's bel in the form of the routed design,
# which scripts/placement_png.py reads.

import json
import os

path = os.environ.get("PLACED_REPORT")
if not path:
    raise RuntimeError("placed_cells: PLACED_REPORT is not set")

cells = {}
for cell_name, cell in ctx.cells:
    if cell.bel is None:
        raise RuntimeError("placed_cells: %s has no bel" % cell_name)
    cells[cell_name] = {"type": cell.type, "attributes": {"NEXTPNR_BEL": str(cell.bel)}}

with open(path, "w") as handle:
    json.dump({"modules": {"placed": {"cells": cells}}}, handle)
print("placed_cells: %d cells written to %s" % (len(cells), path))
