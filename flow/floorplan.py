# ----------------------------------------------------------------------------
# floorplan.py  Placement regions beside each interface's bank
# ----------------------------------------------------------------------------

# Regions are in tile columns (X) and rows (Y) of the device grid, both ends
# included. The I/O ring is column 0 and 126 and row 0 and 95. A region takes
# the flip-flops under its prefixes that are clocked by one of its clocks, and
# the LUTs under its prefixes whose outputs reach only those flip-flops, other
# such LUTs or I/O cells. The core side of each crossing stays free.
#
# The RGMII MACs have no region. The static placer's solver does not see
# regions, and with a region beside each MAC's bank its final legalisation did
# not finish on two of four seeds in each of two trials (runs 25 and 26).
REGIONS = [
    # name            x0   y0   x1   y1   clocks          prefixes
    ("sdram0",       104,   1, 125,  64, ["sdram_clk"],  ["u_sdram0.", "u_clocks.u_sdram0_reset."]),
    ("sdram1",       100,  66, 125,  94, ["sdram_clk"],  ["u_sdram1.", "u_clocks.u_sdram1_reset."]),
    ("usb",           40,   1, 104,  12, ["usb_clk"],    ["u_host.u_usb.", "u_clocks.u_usb_reset."]),
]

PIN_CELL_TYPES = {"IOLOGIC", "SIOLOGIC", "TRELLIS_IO"}

# ============================================================================
# Cells of each region
# ============================================================================

def clock_name(cell):
    for port_name, port in cell.ports:
        if port_name == "CLK" and port.net is not None:
            return port.net.name
    return ""


def output_users(cell):
    users = []
    for port_name, port in cell.ports:
        if port_name in ("F", "OFX") and port.net is not None:
            for user in port.net.users:
                users.append(user.cell)
    return users


members = {}

for name, x0, y0, x1, y1, clocks, prefixes in REGIONS:
    chosen = set()

    # Flip-flops on the region's clocks
    for cell_name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF":
            continue
        if not any(cell_name.startswith(prefix) for prefix in prefixes):
            continue
        clock = clock_name(cell)
        if any(wanted in clock for wanted in clocks):
            chosen.add(cell_name)

    # LUTs that feed only chosen cells or pins, until nothing is added
    added = True
    while added:
        added = False
        for cell_name, cell in ctx.cells:
            if cell.type != "TRELLIS_COMB" or cell_name in chosen:
                continue
            if not any(cell_name.startswith(prefix) for prefix in prefixes):
                continue
            users = output_users(cell)
            if not users:
                continue
            inside = True
            for user in users:
                if user.name not in chosen and user.type not in PIN_CELL_TYPES:
                    inside = False
            if inside:
                chosen.add(cell_name)
                added = True

    # A region that takes no flip-flop means the design's names changed.
    if not chosen:
        raise RuntimeError("floorplan: region %s takes no cell" % name)
    members[name] = chosen

for name, x0, y0, x1, y1, clocks, prefixes in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for cell_name, cell in ctx.cells:
        if cell_name in members[name]:
            ctx.constrainCellToRegion(cell_name, name)
            cell.setAttr("FLOORPLAN_REGION", name)
    print("floorplan: region %s (X%d-%d, Y%d-%d) takes %d cells"
          % (name, x0, x1, y0, y1, len(members[name])))
