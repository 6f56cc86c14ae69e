#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_pinout.py  Pin plan generator for the FPGA top
# ----------------------------------------------------------------------------
"""Picks a ball for every port of the FPGA top from the Trellis database and
writes the LPF. Balls with a special function (PLL input, PCLK, VREF) are
taken only by the clock that needs them. Every other group is laid out along
the die edge from a fixed starting ball, so the result depends only on the
database and the top's port list."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pinlib  # noqa: E402

TOP = "barbet_fpga_top"


# ============================================================================
# Ball orders
# ============================================================================

def by_function(balls, function):
    found = [ball for ball in balls.values() if ball.function == function]
    if len(found) != 1:
        raise pinlib.PinError("expected one ball with function %s, found %d" % (function, len(found)))
    return found[0]


def plain(balls, bank):
    return [ball for ball in balls.values() if ball.bank == bank and not ball.special]


def edge_order(group, descending=False):
    """Balls of one side in order along the edge."""
    return sorted(group, key=lambda ball: (ball.row, ball.col, ball.pio), reverse=descending)


def nearest(group, anchor):
    """Balls ordered by distance from an anchor ball, ties along the edge."""
    return sorted(group, key=lambda ball: (abs(ball.row - anchor.row) + abs(ball.col - anchor.col),
                                           ball.row, ball.col, ball.pio))


# ============================================================================
# Signal orders
# ============================================================================

def bits_of(ports, prefix, order):
    """Port bits of one group in the given name order, then any others."""
    group = [(name, bit) for name, bit, _ in ports
             if name == prefix or (prefix.endswith("_") and name.startswith(prefix))]
    ranked = []
    for name in order:
        ranked += [item for item in group if item[0] == name]
    ranked += [item for item in group if item not in ranked]
    return ranked


def sdram_order(prefix):
    names = ["clk", "cke", "cs_n", "ras_n", "cas_n", "we_n", "ba", "a"]
    return [prefix + name for name in names]


def sdram_bits(ports, prefix):
    """Control and address first, then each byte lane with its mask."""
    bits = bits_of(ports, prefix, sdram_order(prefix))
    head = [item for item in bits if item[0] not in (prefix + "dq", prefix + "dqm")]
    for lane in range(4):
        head += [(prefix + "dq", bit) for bit in range(8 * lane, 8 * lane + 8)
                 if (prefix + "dq", bit) in bits]
        head += [(prefix + "dqm", lane)] if (prefix + "dqm", lane) in bits else []
    missing = [item for item in bits if item not in head]
    return head + missing


# ============================================================================
# Plan
# ============================================================================

def assign(bits, balls_in_order, placed, what):
    free = [ball for ball in balls_in_order if ball.name not in placed.values()]
    if len(free) < len(bits):
        raise pinlib.PinError("%s needs %d balls, %d are free" % (what, len(bits), len(free)))
    for item, ball in zip(bits, free):
        placed[item] = ball.name


def plan(ports, balls):
    placed = {}

    # clocks
    clock_function = {
        "clk25":      "ULC_GPLL1T_IN",
        "usb_clk":    "PCLKT1_0",
        "rgmii0_rxc": "PCLKT7_0",
        "rgmii1_rxc": "PCLKT6_0",
    }
    for port, function in clock_function.items():
        placed[(port, None)] = by_function(balls, function).name
    anchor = {port: balls[ball] for (port, _), ball in placed.items()}

    # RGMII around its receive clock
    for index, bank in ((0, 7), (1, 6)):
        prefix = "rgmii%d_" % index
        order = [prefix + name for name in
                 ("rx_ctl", "rxd", "txc", "tx_ctl", "txd", "mdc", "mdio", "phy_rst_n")]
        bits = [item for item in bits_of(ports, prefix, order) if item not in placed]
        assign(bits, nearest(plain(balls, bank), anchor[prefix + "rxc"]), placed, prefix)

    # SDRAM channel 0 down bank 2 into the top of bank 3, channel 1 up from
    # the bottom of bank 3 and along bank 4 from the corner
    channel1 = sdram_bits(ports, "sdram1_")
    bank3_low = edge_order(plain(balls, 3), descending=True)
    bank4 = sorted(plain(balls, 4), key=lambda ball: (-ball.col, ball.pio))
    take3 = len(channel1) - len(bank4)
    assign(channel1, bank3_low[:take3] + bank4, placed, "sdram1_")

    channel0 = sdram_bits(ports, "sdram0_")
    assign(channel0, edge_order(plain(balls, 2)) + edge_order(plain(balls, 3)), placed, "sdram0_")

    # board clock, reset and LEDs beside the reference clock
    board = bits_of(ports, "btn_rst_n", ["btn_rst_n"]) + bits_of(ports, "leds", ["leds"])
    top_plain = plain(balls, 0) + plain(balls, 1)
    assign(board, nearest(top_plain, anchor["clk25"]), placed, "board")

    # USB bridge around its clock
    usb_order = ["usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_data", "usb_be"]
    usb = [item for item in bits_of(ports, "usb_", usb_order) if item not in placed]
    assign(usb, nearest(top_plain, anchor["usb_clk"]), placed, "usb_")

    unplaced = [pinlib.bit_name(name, bit) for name, bit, _ in ports if (name, bit) not in placed]
    if unplaced:
        raise pinlib.PinError("no rule places: " + ", ".join(unplaced))
    return placed


# ============================================================================
# Output
# ============================================================================

SECTIONS = [
    ("Board clock, reset and LEDs", ["clk25", "btn_rst_n", "leds"]),
    ("USB FIFO bridge, usb_clk domain", ["usb_"]),
    ("SDRAM channel 0, sdram_out_clk and sdram_clk", ["sdram0_"]),
    ("SDRAM channel 1, sdram_out_clk and sdram_clk", ["sdram1_"]),
    ("RGMII 0, eth_tx and eth_rx0", ["rgmii0_"]),
    ("RGMII 1, eth_tx and eth_rx1", ["rgmii1_"]),
]


def in_section(name, prefixes):
    return any(name == prefix or (prefix.endswith("_") and name.startswith(prefix)) for prefix in prefixes)


def render(ports, balls, placed, script):
    rule = "# " + "-" * 76
    lines = [
        rule,
        "# barbet_fpga.lpf  Pins, I/O standards and clock inputs",
        rule,
        "# Generated by %s from the Trellis database. Do not edit." % script,
        "",
        "# " + "=" * 76,
        "# Clock inputs",
        "# " + "=" * 76,
        "",
    ]
    width = max(len(port) for port in pinlib.CLOCK_MHZ) + 2
    for port, mhz in pinlib.CLOCK_MHZ.items():
        lines.append('FREQUENCY PORT %-*s %5.1f MHZ;' % (width, '"%s"' % port, mhz))
    for title, prefixes in SECTIONS:
        lines += ["", "# " + "=" * 76, "# " + title, "# " + "=" * 76, ""]
        names = [(name, bit) for name, bit, _ in ports if in_section(name, prefixes)]
        width = max(len(pinlib.bit_name(name, bit)) for name, bit in names) + 2
        for name, bit in names:
            port = pinlib.bit_name(name, bit)
            ball = balls[placed[(name, bit)]]
            _, _, io_type = pinlib.group_of(name)
            note = ", %s" % ball.function if ball.function else ""
            site = '"%s";' % ball.name
            lines.append('LOCATE COMP %-*s SITE %-7s # bank %d%s' %
                         (width, '"%s"' % port, site, ball.bank, note))
        lines.append("")
        for name, bit in names:
            port = pinlib.bit_name(name, bit)
            _, _, io_type = pinlib.group_of(name)
            lines.append('IOBUF PORT %-*s IO_TYPE=%s;' % (width, '"%s"' % port, io_type))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="rtl/top/barbet_fpga_top.v")
    parser.add_argument("--database", help="Trellis database folder")
    parser.add_argument("--out", default="constraints/barbet_fpga.lpf")
    args = parser.parse_args()

    try:
        balls = pinlib.load_package(args.database)
        ports = pinlib.ports_from_verilog(args.top, TOP)
        placed = plan(ports, balls)
    except pinlib.PinError as error:
        print("gen_pinout: " + str(error))
        return 1
    text = render(ports, balls, placed, "scripts/gen_pinout.py")
    with open(args.out, "w") as handle:
        handle.write(text)
    print("gen_pinout: %d ports placed, written to %s" % (len(placed), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
