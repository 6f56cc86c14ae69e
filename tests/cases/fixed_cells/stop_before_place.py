# ----------------------------------------------------------------------------
# stop_before_place.py  Lists fixed block RAMs and stops nextpnr
# ----------------------------------------------------------------------------

for cell_name, cell in ctx.cells:
    if cell.type == "DP16KD" and "BEL" in cell.attrs:
        print("fixed before placement: %s %s" % (cell_name, cell.attrs["BEL"]))

raise RuntimeError("stopped before placement")
