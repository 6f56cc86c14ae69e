#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_clocks.py  Clock input constraints against the clock plan
# ----------------------------------------------------------------------------
"""Checks that every clock input of the FPGA top carries a FREQUENCY
constraint in the LPF equal to the clock plan, and that no other FREQUENCY
constraint is present. Exits non-zero with one line per fault."""

import argparse
import re
import sys

CLOCK_PLAN = {
    "clk25":      25.0,
    "usb_clk":   100.0,
    "rgmii0_rxc": 125.0,
    "rgmii1_rxc": 125.0,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf")
    args = parser.parse_args()

    found = {}
    faults = []
    with open(args.lpf) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if "FREQUENCY" not in text:
                continue
            match = re.match(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s+MHZ\s*;$', text)
            if not match:
                faults.append("line %d: unparsed FREQUENCY constraint: %s" % (number, text))
                continue
            port, value = match.group(1), float(match.group(2))
            if port in found:
                faults.append("line %d: second FREQUENCY for %s" % (number, port))
            found[port] = value

    for port, value in sorted(CLOCK_PLAN.items()):
        if port not in found:
            faults.append("%s has no FREQUENCY constraint" % port)
        elif abs(found[port] - value) > 1e-6:
            faults.append("%s is constrained to %.3f MHz, the plan says %.3f MHz"
                          % (port, found[port], value))
    for port in sorted(set(found) - set(CLOCK_PLAN)):
        faults.append("%s has a FREQUENCY constraint but is not a clock input" % port)

    for fault in faults:
        print("check_clocks: " + fault)
    if not faults:
        print("check_clocks: %d clock inputs constrained as planned" % len(CLOCK_PLAN))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
