# ----------------------------------------------------------------------------
# floorplan.py  Placement regions beside each interface's bank
# ----------------------------------------------------------------------------

# Regions are in tile columns (X) and rows (Y) of the device grid, both ends
# included. The I/O ring is column 0 and 126 and row 0 and 95.
REGIONS = [
    # name            x0   y0   x1   y1   cell name prefixes
    ("rgmii0_mac",     1,  22,  16,  46, ["u_rgmii0.u_mac.",
                                          "u_clocks.u_eth_tx0_reset.",
                                          "u_clocks.u_eth_tx90_0_reset.",
                                          "u_clocks.u_eth_rx0_reset."]),
    ("rgmii1_mac",     1,  47,  16,  70, ["u_rgmii1.u_mac.",
                                          "u_clocks.u_eth_tx1_reset.",
                                          "u_clocks.u_eth_tx90_1_reset.",
                                          "u_clocks.u_eth_rx1_reset."]),
    ("sdram0",       104,   1, 125,  44, ["u_sdram0.",
                                          "u_clocks.u_sdram0_reset."]),
    ("sdram1",       100,  66, 125,  94, ["u_sdram1.",
                                          "u_clocks.u_sdram1_reset."]),
    ("usb",           40,   1, 104,  12, ["u_host.u_usb.",
                                          "u_clocks.u_usb_reset."]),
]

# Only fabric cells take a region; pads and I/O registers are placed by the
# pin plan.
FABRIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}

# ============================================================================
# Regions and their cells
# ============================================================================

for name, x0, y0, x1, y1, prefixes in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

    for prefix in prefixes:
        count = 0
        for cell_name, cell in ctx.cells:
            if cell_name.startswith(prefix) and cell.type in FABRIC_TYPES:
                ctx.constrainCellToRegion(cell_name, name)
                count += 1

        # A prefix that matches nothing means the design's names changed.
        if count == 0:
            raise RuntimeError("floorplan: no fabric cell matches %s" % prefix)
        print("floorplan: region %s (X%d-%d, Y%d-%d) takes %d cells of %s"
              % (name, x0, x1, y0, y1, count, prefix))
