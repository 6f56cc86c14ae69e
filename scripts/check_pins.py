#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_pins.py  Pin plan check of the LPF against the top and package
# ----------------------------------------------------------------------------
"""Checks that every port bit of the FPGA top has exactly one ball and one
IO_TYPE, that the balls exist in the package and are used once, that each
bank has one VCCIO, that the clock inputs sit on their PCLK or PLL input
balls, and that every group keeps to its banks. Prints one line per fault
and exits non-zero on any."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pinlib  # noqa: E402

TOP = "barbet_fpga_top"


def check(ports, balls, lpf):
    faults = list(lpf.errors)
    names = set(pinlib.bit_name(name, bit) for name, bit, _ in ports)
    port_names = set(name for name, _, _ in ports)

    # constraints for ports the top does not have
    for port in sorted(set(lpf.locate) - names):
        faults.append("LOCATE for %s, which is not a port of %s" % (port, TOP))
    for port in sorted(set(lpf.iobuf) - names):
        faults.append("IOBUF for %s, which is not a port of %s" % (port, TOP))
    for port in sorted(set(lpf.frequency) - port_names):
        faults.append("FREQUENCY for %s, which is not a port of %s" % (port, TOP))

    # one ball and one I/O standard per port bit
    site = {}
    io_type = {}
    for name, bit, _ in ports:
        port = pinlib.bit_name(name, bit)
        locates = lpf.locate.get(port, [])
        iobufs = lpf.iobuf.get(port, [])
        if not locates:
            faults.append("%s has no LOCATE" % port)
        elif len(locates) > 1:
            faults.append("%s has %d LOCATE lines (%s)" %
                          (port, len(locates), ", ".join("line %d" % line for _, line in locates)))
        else:
            site[(name, bit)] = locates[0][0]
        typed = [attributes for attributes, _ in iobufs if "IO_TYPE" in attributes]
        if not typed:
            faults.append("%s has no IO_TYPE" % port)
        elif len(typed) > 1:
            faults.append("%s has %d IO_TYPE settings" % (port, len(typed)))
        else:
            io_type[(name, bit)] = typed[0]["IO_TYPE"]

    # balls exist and are used once
    users = {}
    for item, ball in site.items():
        users.setdefault(ball, []).append(pinlib.bit_name(*item))
        if ball not in balls:
            faults.append("%s is on ball %s, which is not in %s %s" %
                          (pinlib.bit_name(*item), ball, pinlib.DEVICE, pinlib.PACKAGE))
    for ball, ports_on in sorted(users.items()):
        if len(ports_on) > 1:
            faults.append("ball %s is used by %s" % (ball, ", ".join(sorted(ports_on))))

    # one VCCIO per bank
    bank_vccio = {}
    for item, standard in io_type.items():
        if standard not in pinlib.VCCIO:
            faults.append("%s has unknown IO_TYPE %s" % (pinlib.bit_name(*item), standard))
            continue
        ball = balls.get(site.get(item))
        if ball is None:
            continue
        bank_vccio.setdefault(ball.bank, {}).setdefault(pinlib.VCCIO[standard], []).append(
            pinlib.bit_name(*item))
    for bank, levels in sorted(bank_vccio.items()):
        if len(levels) > 1:
            detail = "; ".join("%s V: %s" % (level, ", ".join(sorted(users_of)[:3]) +
                                             (" ..." if len(users_of) > 3 else ""))
                               for level, users_of in sorted(levels.items()))
            faults.append("bank %d mixes VCCIO levels (%s)" % (bank, detail))

    # group banks and standards
    for name, bit, _ in ports:
        port = pinlib.bit_name(name, bit)
        group = pinlib.group_of(name)
        if group is None:
            faults.append("%s belongs to no port group of the pin plan" % port)
            continue
        prefix, banks, standard = group
        ball = balls.get(site.get((name, bit)))
        if ball is not None and ball.bank not in banks:
            faults.append("%s is in bank %d, group %s must use bank %s" %
                          (port, ball.bank, prefix, " or ".join(str(b) for b in banks)))
        if ball is not None and ball.bank in pinlib.UNUSED_BANKS:
            faults.append("%s is in bank %d, which must stay unused" % (port, ball.bank))
        if (name, bit) in io_type and io_type[(name, bit)] != standard:
            faults.append("%s is %s, group %s must be %s" %
                          (port, io_type[(name, bit)], prefix, standard))

    # the shared bank is split, channel 0 above channel 1
    bank, upper, lower = pinlib.SHARED_BANK
    upper_rows = [balls[s].row for (name, _), s in site.items()
                  if name.startswith(upper) and s in balls and balls[s].bank == bank]
    lower_rows = [balls[s].row for (name, _), s in site.items()
                  if name.startswith(lower) and s in balls and balls[s].bank == bank]
    if upper_rows and lower_rows and max(upper_rows) >= min(lower_rows):
        faults.append("bank %d: %s uses row %d and %s row %d, channel 0 must lie wholly above channel 1" %
                      (bank, upper, max(upper_rows), lower, min(lower_rows)))

    # clock inputs
    for port, pattern in sorted(pinlib.CLOCK_BALLS.items()):
        if port not in port_names:
            faults.append("clock input %s is not a port of %s" % (port, TOP))
            continue
        ball = balls.get(site.get((port, None)))
        if ball is None:
            continue
        if not re.match(pattern, ball.function):
            faults.append("clock input %s is on ball %s (%s), it needs a ball matching %s" %
                          (port, ball.name, ball.function or "no special function", pattern))
        frequencies = lpf.frequency.get(port, [])
        if len(frequencies) != 1:
            faults.append("clock input %s has %d FREQUENCY constraints" % (port, len(frequencies)))
    for port in sorted(set(lpf.frequency) - set(pinlib.CLOCK_BALLS)):
        if port in port_names:
            faults.append("FREQUENCY for %s, which is not a clock input" % port)

    return faults, len(site), bank_vccio


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--top", default="rtl/top/barbet_fpga_top.v", help="Verilog of the top")
    source.add_argument("--json", help="Yosys JSON netlist of the top instead of its Verilog")
    parser.add_argument("--database", help="Trellis database folder")
    args = parser.parse_args()

    try:
        balls = pinlib.load_package(args.database)
        if args.json:
            ports = pinlib.ports_from_json(args.json, TOP)
        else:
            ports = pinlib.ports_from_verilog(args.top, TOP)
        if not os.path.isfile(args.lpf):
            raise pinlib.PinError("LPF not found: %s" % args.lpf)
        lpf = pinlib.read_lpf(args.lpf)
    except (pinlib.PinError, OSError, ValueError) as error:
        print("check_pins: " + str(error))
        return 1
    if not ports:
        print("check_pins: %s has no ports" % TOP)
        return 1

    faults, placed, bank_vccio = check(ports, balls, lpf)
    for fault in faults:
        print("check_pins: " + fault)
    if faults:
        print("check_pins: FAILED, %d faults in %s" % (len(faults), args.lpf))
        return 1
    banks = ", ".join("%d at %s V" % (bank, list(levels)[0]) for bank, levels in sorted(bank_vccio.items()))
    print("check_pins: %d port bits placed, banks %s" % (placed, banks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
