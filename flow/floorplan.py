# ----------------------------------------------------------------------------
# floorplan.py  Placement regions beside each interface's bank
# ----------------------------------------------------------------------------

# Regions are in tile columns (X) and rows (Y) of the device grid, both ends
# included. The I/O ring is column 0 and 126 and row 0 and 95. A region takes
# the flip-flops under its prefixes that are clocked by one of its clocks, and
# the LUTs under its prefixes whose outputs reach only those flip-flops, other
# such LUTs or I/O cells. The core side of each crossing stays free.
REGIONS = [
    # name            x0   y0   x1   y1   clocks                          prefixes
    ("rgmii0_mac",     1,  22,  28,  46, ["eth_tx_clk", "eth_tx90_clk",
                                          "rgmii0_rxc"],                 ["u_rgmii0.u_mac.",
                                                                          "u_clocks.u_eth_tx0_reset.",
                                                                          "u_clocks.u_eth_tx90_0_reset.",
                                                                          "u_clocks.u_eth_rx0_reset."]),
    ("rgmii1_mac",     1,  47,  28,  70, ["eth_tx_clk", "eth_tx90_clk",
                                          "rgmii1_rxc"],                 ["u_rgmii1.u_mac.",
                                                                          "u_clocks.u_eth_tx1_reset.",
                                                                          "u_clocks.u_eth_tx90_1_reset.",
                                                                          "u_clocks.u_eth_rx1_reset."]),
    ("sdram0",       104,   1, 125,  64, ["sdram_clk"],                  ["u_sdram0.",
                                                                          "u_clocks.u_sdram0_reset."]),
    ("sdram1",       100,  66, 125,  94, ["sdram_clk"],                  ["u_sdram1.",
                                                                          "u_clocks.u_sdram1_reset."]),
    ("usb",           40,   1, 104,  12, ["usb_clk"],                    ["u_host.u_usb.",
                                                                          "u_clocks.u_usb_reset."]),
]

# The static placer's solver does not see regions, so its legaliser searches
# outward from the solver's position for a bel inside the region, and other
# logic that the solver put there may already hold the region's bels. With
# the MAC regions that search ran for over 25 minutes on two of four seeds in
# runs 25 and 26, and with only the MACs bound on one of four in run 29. Every
# region's cells are therefore bound to bels inside it before placement,
# nearest the pins first, which the solver takes as fixed. The bindings are
# weak, so the annealer that follows still moves them within the region.
BOUND_REGIONS = ["rgmii0_mac", "rgmii1_mac", "sdram0", "sdram1", "usb"]

# A bound tile takes region cells in slice D only, two of its eight LUT
# sites. Slices A and B are the only ones that hold LUT RAM and slice C
# takes its write port, so a bound cell in any of them takes room from the
# RAM clusters of other logic. With four sites bound the static placer's
# legaliser stalled on one seed of four, for three hours with slices A and
# B first (runs 31 and 32) and for the 25 minutes that it was let run with
# C and D first (run 38); with slice D alone all four seeds placed (run
# 39). At six of eight sites the committed seed stalled in routing
# congestion (run 30).
BOUND_SLOTS_PER_TILE = 2
SLOT_ORDER = [24, 28]

# Nets wider than this are clocks, resets and enables, not neighbours.
NEIGHBOUR_FANOUT = 16

import re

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


# A string parameter keeps a trailing space that marks it as a string.
def param(cell, key):
    for name, value in cell.params:
        if name == key:
            return str(value).strip()
    return ""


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

# ============================================================================
# Bound regions
# ============================================================================

# The packer pairs a flip-flop with the LUT that drives its data input (SD 1)
# into one cluster, the flip-flop one site above the LUT. Carry and RAM cells
# form longer clusters, which stay unbound and outside the region.
def paired_lut(cell):
    if cell.type != "TRELLIS_FF" or param(cell, "SD") != "1":
        return None
    for port_name, port in cell.ports:
        if port_name == "DI" and port.net is not None and port.net.driver.cell is not None:
            return port.net.driver.cell
    return None


# Pins are bound from their BEL attribute when placement starts.
def pin_location(cell):
    if cell.bel is not None:
        location = ctx.getBelLocation(cell.bel)
        return (location.x, location.y)
    for name, value in cell.attrs:
        if name == "BEL":
            match = re.match(r"X(\d+)/Y(\d+)/", str(value))
            if match:
                return (int(match.group(1)), int(match.group(2)))
    return None


def single_lut(cell):
    if param(cell, "MODE") not in ("", "LOGIC"):
        return False
    for port_name, port in cell.ports:
        if port_name in ("OFX", "FXA", "FXB") and port.net is not None:
            return False
    return True


def bind_region(name, x0, y0, x1, y1):
    cells = {}
    for cell_name, cell in ctx.cells:
        if cell_name in members[name]:
            cells[cell_name] = cell

    # Units of one LUT and its flip-flop, or one cell alone. A pair is bound
    # whole, also when only one of the two is in the region.
    units = {}
    unit_of = {}
    for cell_name, cell in cells.items():
        if cell.type == "TRELLIS_COMB":
            lut = cell
            flop = flop_of.get(cell_name)
        else:
            flop = cell
            lut = paired_lut(cell)
        if lut is not None and not single_lut(lut):
            continue
        key = lut.name if lut is not None else flop.name
        units[key] = [lut, flop]
        for member in (lut, flop):
            if member is not None:
                unit_of[member.name] = key

    # Neighbours through narrow nets, and the pins' mean position
    neighbours = {}
    pin_x = []
    pin_y = []
    for key in units:
        neighbours[key] = []
    starts = []
    for key, (lut, flop) in units.items():
        for cell in (lut, flop):
            if cell is None:
                continue
            for port_name, port in cell.ports:
                net = port.net
                if net is None or len(net.users) > NEIGHBOUR_FANOUT:
                    continue
                ends = [net.driver.cell]
                for user in net.users:
                    ends.append(user.cell)
                for other in ends:
                    if other is None:
                        continue
                    if other.type in PIN_CELL_TYPES:
                        location = pin_location(other)
                        if location is None:
                            continue
                        pin_x.append(location[0])
                        pin_y.append(location[1])
                        if key not in starts:
                            starts.append(key)
                    elif other.name in unit_of and unit_of[other.name] != key:
                        neighbours[key].append(unit_of[other.name])
    if not pin_x:
        raise RuntimeError("floorplan: region %s reaches no pin" % name)
    anchor_x = sum(pin_x) / len(pin_x)
    anchor_y = sum(pin_y) / len(pin_y)

    # Breadth-first order from the units at the pins
    order = []
    seen = set()
    queue = sorted(starts)
    for key in queue:
        seen.add(key)
    position = 0
    unvisited = iter(sorted(units))
    while True:
        while position < len(queue):
            key = queue[position]
            position += 1
            order.append(key)
            for other in neighbours[key]:
                if other not in seen:
                    seen.add(other)
                    queue.append(other)
        restart = next((key for key in unvisited if key not in seen), None)
        if restart is None:
            break
        seen.add(restart)
        queue.append(restart)

    # Logic tiles of the region, nearest the pins first
    sites = {}
    for (x, y, z), bel in logic_sites.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            sites[(x, y, z)] = bel
    tiles = sorted(set((x, y) for x, y, z in sites),
                   key=lambda tile: (tile[0] - anchor_x) ** 2 + (tile[1] - anchor_y) ** 2)

    # Fill the tiles in order
    used = {}
    first_open = 0
    bound = 0
    for key in order:
        lut, flop = units[key]
        placed = False
        index = first_open
        while index < len(tiles) and not placed:
            tile = tiles[index]
            if used.get(tile, 0) >= BOUND_SLOTS_PER_TILE:
                if index == first_open:
                    first_open += 1
                index += 1
                continue
            for slot in SLOT_ORDER:
                lut_bel = sites.get((tile[0], tile[1], slot))
                flop_bel = sites.get((tile[0], tile[1], slot + 1))
                if lut_bel is None or flop_bel is None:
                    continue
                if lut is not None and not ctx.checkBelAvail(lut_bel):
                    continue
                if flop is not None and not ctx.checkBelAvail(flop_bel):
                    continue
                if lut is not None:
                    ctx.bindBel(lut_bel, lut, STRENGTH_WEAK)
                if flop is not None:
                    ctx.bindBel(flop_bel, flop, STRENGTH_WEAK)
                valid = ctx.isBelLocationValid(lut_bel, False) and ctx.isBelLocationValid(flop_bel, False)
                if valid:
                    placed = True
                    used[tile] = used.get(tile, 0) + 1
                    break
                if lut is not None:
                    ctx.unbindBel(lut_bel)
                if flop is not None:
                    ctx.unbindBel(flop_bel)
            index += 1
        if not placed:
            raise RuntimeError("floorplan: region %s has no room for %s" % (name, key))
        bound += 1

    # Cells of clusters that are not bound leave the region.
    left = 0
    for cell_name in list(members[name]):
        if cell_name not in unit_of:
            members[name].discard(cell_name)
            left += 1
    return bound, left


flop_of = {}
for cell_name, cell in ctx.cells:
    lut = paired_lut(cell)
    if lut is not None:
        flop_of[lut.name] = cell

# LUT and flip-flop sites of the device
logic_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) in ("TRELLIS_COMB", "TRELLIS_FF"):
        location = ctx.getBelLocation(bel)
        logic_sites[(location.x, location.y, location.z)] = bel

for name, x0, y0, x1, y1, clocks, prefixes in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    bound = 0
    left = 0
    if name in BOUND_REGIONS:
        bound, left = bind_region(name, x0, y0, x1, y1)
    for cell_name, cell in ctx.cells:
        if cell_name in members[name]:
            if name in BOUND_REGIONS and cell.bel is None:
                raise RuntimeError("floorplan: %s of region %s is not bound" % (cell_name, name))
            ctx.constrainCellToRegion(cell_name, name)
            cell.setAttr("FLOORPLAN_REGION", name)
    print("floorplan: region %s (X%d-%d, Y%d-%d) takes %d cells, binds %d units, leaves %d "
          "cells of longer clusters free" % (name, x0, x1, y0, y1, len(members[name]), bound, left))
