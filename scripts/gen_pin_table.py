#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_pin_table.py  Pin and bank tables of the hand-off document
# ----------------------------------------------------------------------------
"""Writes the bank and pin tables of the hand-off document from the LPF and
the Trellis database, or compares them with a committed copy. Fails when a
pin's I/O standard disagrees with the VCCIO of its bank."""

import argparse
import difflib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pinlib  # noqa: E402

TOP    = "barbet_fpga_top"
SCRIPT = "scripts/gen_pin_table.py"

# ============================================================================
# Bank plan
# ============================================================================

# The PHYs run at 2.5 V on the left side, the SDRAM and the bridge at 3.3 V on
# the right, bottom and top. Bank 8 holds configuration only and has no VCCIO
# entry, so a user pin there is a fault.
BANK_VCCIO = {
    0: "3.3",
    1: "3.3",
    2: "3.3",
    3: "3.3",
    4: "3.3",
    6: "2.5",
    7: "2.5",
}

INTERFACES = [
    ("board",           ["clk25", "btn_rst_n", "leds"]),
    ("USB FIFO bridge", ["usb_"]),
    ("SDRAM 0",         ["sdram0_"]),
    ("SDRAM 1",         ["sdram1_"]),
    ("RGMII 0",         ["rgmii0_"]),
    ("RGMII 1",         ["rgmii1_"]),
]


def interface_of(name):
    for title, prefixes in INTERFACES:
        for prefix in prefixes:
            if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
                return title
    return None


def side_of(ball, balls):
    rows = [other.row for other in balls.values()]
    cols = [other.col for other in balls.values()]
    if ball.col == min(cols):
        return "left"
    if ball.col == max(cols):
        return "right"
    if ball.row == min(rows):
        return "top"
    if ball.row == max(rows):
        return "bottom"
    raise pinlib.PinError("ball %s is on no edge of the die" % ball.name)


# ============================================================================
# Pins
# ============================================================================

class Pin:
    def __init__(self, port, direction, ball, io_type, interface):
        self.port      = port
        self.direction = direction
        self.ball      = ball
        self.io_type   = io_type
        self.interface = interface

    @property
    def vccio(self):
        return pinlib.VCCIO[self.io_type]


def collect(ports, balls, lpf):
    """One pin per port bit, and the faults that leave a pin without a row."""
    faults = list(lpf.errors)
    names = set(pinlib.bit_name(name, bit) for name, bit, _ in ports)
    for port in sorted(set(lpf.locate) - names):
        faults.append("LOCATE for %s, which is not a port of %s" % (port, TOP))
    for port in sorted(set(lpf.iobuf) - names):
        faults.append("IOBUF for %s, which is not a port of %s" % (port, TOP))

    pins = []
    for name, bit, direction in ports:
        port = pinlib.bit_name(name, bit)
        locates = lpf.locate.get(port, [])
        typed = [attributes["IO_TYPE"] for attributes, _ in lpf.iobuf.get(port, [])
                 if "IO_TYPE" in attributes]
        interface = interface_of(name)
        if len(locates) != 1:
            faults.append("%s has %d LOCATE lines, the table needs one" % (port, len(locates)))
            continue
        if len(typed) != 1:
            faults.append("%s has %d IO_TYPE settings, the table needs one" % (port, len(typed)))
            continue
        ball = balls.get(locates[0][0])
        if ball is None:
            faults.append("%s is on ball %s, which is not in %s %s" %
                          (port, locates[0][0], pinlib.DEVICE, pinlib.PACKAGE))
            continue
        if typed[0] not in pinlib.VCCIO:
            faults.append("%s has unknown IO_TYPE %s" % (port, typed[0]))
            continue
        if interface is None:
            faults.append("%s belongs to no interface of the pin table" % port)
            continue
        pins.append(Pin(port, direction, ball, typed[0], interface))
    return pins, faults


def check_banks(pins):
    faults = []
    for pin in pins:
        bank = pin.ball.bank
        if bank not in BANK_VCCIO:
            faults.append("%s is on ball %s in bank %d, which has no VCCIO in the bank plan" %
                          (pin.port, pin.ball.name, bank))
        elif pin.vccio != BANK_VCCIO[bank]:
            faults.append("%s is %s (%s V) in bank %d, whose VCCIO is %s V" %
                          (pin.port, pin.io_type, pin.vccio, bank, BANK_VCCIO[bank]))
    return faults


# ============================================================================
# Output
# ============================================================================

def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows)
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def render(pins, balls, lpf_path):
    rule = ".. " + "-" * 76
    lines = [
        rule,
        ".. pin_table.rst  Bank and pin tables of the FPGA top",
        rule,
        ".. Generated by %s from" % SCRIPT,
        ".. %s and the Trellis database. Do not edit." % lpf_path,
        "",
    ]

    bank_rows = []
    for bank in sorted(set(ball.bank for ball in balls.values())):
        used = [pin for pin in pins if pin.ball.bank == bank]
        bonded = [ball for ball in balls.values() if ball.bank == bank]
        sides = sorted(set(side_of(ball, balls) for ball in bonded))
        uses = []
        for title, _ in INTERFACES:
            if any(pin.interface == title for pin in used):
                uses.append(title)
        standards = sorted(set(pin.io_type for pin in used))
        bank_rows.append([
            str(bank),
            " and ".join(sides),
            BANK_VCCIO[bank] + " V" if bank in BANK_VCCIO else "not in plan",
            ", ".join(standards) if standards else "none",
            str(len(bonded)),
            str(len(used)),
            ", ".join(uses) if uses else "configuration only",
        ])
    lines.append("The banks of the package are given in the following table. The VCCIO of")
    lines.append("each bank is the bank plan's, and every I/O standard in the bank agrees")
    lines.append("with it.")
    lines.append("")
    lines += simple_table(["Bank", "Side", "VCCIO", "I/O standard", "Balls", "Used", "Interfaces"],
                          bank_rows)

    pin_rows = []
    for pin in pins:
        pin_rows.append([pin.port, pin.direction, pin.ball.name, str(pin.ball.bank),
                         pin.io_type, pin.vccio + " V", pin.ball.function])
    lines.append("")
    lines.append("The pins are given in the following table, in the order of the ports of")
    lines.append("the FPGA top. A ball with a special function names it in the last column.")
    lines.append("")
    lines += simple_table(["Pin", "Direction", "Ball", "Bank", "I/O standard", "VCCIO", "Function"],
                          pin_rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default="constraints/barbet_fpga.lpf")
    parser.add_argument("--top", default="rtl/top/barbet_fpga_top.v")
    parser.add_argument("--database", help="Trellis database folder")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--out", help="write the tables to this file")
    target.add_argument("--check", help="compare the tables with this committed file")
    args = parser.parse_args()

    try:
        balls = pinlib.load_package(args.database)
        ports = pinlib.ports_from_verilog(args.top, TOP)
        if not os.path.isfile(args.lpf):
            raise pinlib.PinError("LPF not found: %s" % args.lpf)
        lpf = pinlib.read_lpf(args.lpf)
    except (pinlib.PinError, OSError, ValueError) as error:
        print("gen_pin_table: " + str(error))
        return 1
    if not ports:
        print("gen_pin_table: %s has no ports" % TOP)
        return 1

    pins, faults = collect(ports, balls, lpf)
    faults += check_banks(pins)
    if faults:
        for fault in faults:
            print("gen_pin_table: " + fault)
        print("gen_pin_table: FAILED, %d faults in %s" % (len(faults), args.lpf))
        return 1

    try:
        text = render(pins, balls, args.lpf)
    except pinlib.PinError as error:
        print("gen_pin_table: " + str(error))
        return 1

    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print("gen_pin_table: %d pins in %d banks, written to %s" %
              (len(pins), len(set(pin.ball.bank for pin in pins)), args.out))
        return 0

    if not os.path.isfile(args.check):
        print("gen_pin_table: %s not found" % args.check)
        return 1
    with open(args.check) as handle:
        committed = handle.read()
    if committed != text:
        diff = list(difflib.unified_diff(committed.splitlines(), text.splitlines(),
                                         args.check, "generated", lineterm=""))
        for line in diff[:40]:
            print(line)
        if len(diff) > 40:
            print("... %d more diff lines" % (len(diff) - 40))
        print("gen_pin_table: FAILED, %s differs from the generated tables" % args.check)
        return 1
    print("gen_pin_table: %s matches, %d pins in %d banks" %
          (args.check, len(pins), len(set(pin.ball.bank for pin in pins))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
