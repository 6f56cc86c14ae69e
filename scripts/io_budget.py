#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# io_budget.py  I/O timing budget margins from routed I/O figures
# ----------------------------------------------------------------------------
"""Reads the routed I/O figures that flow/routed_io.py wrote for each seed
and computes the margin of every budget whose FPGA figure the routed design
gives. A routed figure replaces the assumed one it is part of only where it
is larger, because nextpnr's model gives the I/O buffers no delay. Fails
when a figure is missing, when a routed figure exceeds the assumed figure
that must contain it, or when a margin is below zero."""

import argparse
import json
import sys

# The specification's assumed FPGA figures (Timing budgets), in ns
ASSUMED = {
    "sdram_output_skew":     0.5,
    "sdram_input_setup":     0.5,
    "sdram_input_hold":      0.5,
    "sdram_clock_to_pad":    5.5,
    "rgmii_oddr_skew":       0.3,
    "rgmii_iddr_setup":      0.6,
    "rgmii_iddr_hold":       0.6,
    "usb_clock_to_pad":      6.0,
    "usb_input_setup":       2.0,
    "usb_input_hold":        0.0,
}


def group(pins, interface, name):
    members = [pin for pin in pins if pin["interface"] == interface and pin["group"] == name]
    if not members:
        raise KeyError("no routed figure for %s %s" % (interface, name))
    return members


def figures(report):
    """Routed figures of one seed, the worst over both copies of a link or
    channel."""
    pins, tco, setup = report["pins"], report["iologic_clock_to_out"], report["iologic_setup"]
    out = lambda members: [pin["insertion"] + tco + pin["to_pad"] for pin in members]
    inputs = lambda members: [pin for pin in members if "from_pad" in pin] or \
        [members[0]["from_pad"]]
    setup_at_pad = lambda members: [pin["from_pad"] - pin["insertion"] + setup for pin in inputs(members)]
    hold_at_pad = lambda members: [pin["insertion"] - pin["from_pad"] for pin in inputs(members)]
    result = {}
    for copy in ("0", "1"):
        clock = out(group(pins, "SDRAM " + copy, "clock"))
        lines = out(group(pins, "SDRAM " + copy, "dq") + group(pins, "SDRAM " + copy, "address") +
                    group(pins, "SDRAM " + copy, "command"))
        dq = group(pins, "SDRAM " + copy, "dq")
        txc = out(group(pins, "RGMII " + copy, "txc"))
        txd = out(group(pins, "RGMII " + copy, "tx data"))
        rxd = group(pins, "RGMII " + copy, "rx data")
        candidates = {
            "sdram_output_skew":  max(abs(value - clock[0]) for value in lines),
            "sdram_input_setup":  max(setup_at_pad(dq)),
            "sdram_input_hold":   max(hold_at_pad(dq)),
            "sdram_clock_to_pad": max(clock),
            "rgmii_oddr_skew":    max(abs(value - txc[0]) for value in txd),
            "rgmii_iddr_setup":   max(setup_at_pad(rxd)),
            "rgmii_iddr_hold":    max(hold_at_pad(rxd)),
        }
        for key, value in candidates.items():
            result[key] = max(result.get(key, value), value)
    usb_inputs = group(pins, "USB FIFO", "data") + group(pins, "USB FIFO", "flags")
    usb_inputs = [pin for pin in usb_inputs if "from_pad" in pin]
    result["usb_clock_to_pad"] = max(out(group(pins, "USB FIFO", "data") + group(pins, "USB FIFO", "strobes")))
    result["usb_input_setup"] = max(setup_at_pad(usb_inputs))

    # The zero-hold input delay is outside nextpnr's model. With it set on
    # every USB input, the hold at the pad is the device's zero-hold figure,
    # which the assumed value holds; without it the routed figure stands.
    delayed = all(pin.get("input_delay", 0) != 0 for pin in usb_inputs)
    result["usb_input_delay"] = delayed
    result["usb_input_hold"] = 0.0 if delayed else max(hold_at_pad(usb_inputs))
    return result


def margins(value):
    """Budget margins of the specification with each FPGA figure taken as
    the larger of its assumed and routed values."""
    fpga = lambda key: max(ASSUMED[key], value[key])
    return [
        ("SDRAM command and write data setup", 10 - 5.0 - fpga("sdram_output_skew") - 0.1 - 1.5),
        ("SDRAM command and write data hold", 5.0 - fpga("sdram_output_skew") - 0.1 - 0.8),
        ("SDRAM read capture setup", 10 - (-5.0 + fpga("sdram_clock_to_pad") + 0.7 + 5.4 + 0.7)
         - fpga("sdram_input_setup")),
        ("SDRAM read capture hold", (-5.0 + 2.5 + 0.3 + 10 + 2.7 + 0.3) - 10 - fpga("sdram_input_hold")),
        ("RGMII transmit setup and hold at FPGA pins", 2.0 - fpga("rgmii_oddr_skew") - 0.1 - 0.2 - 1.2),
        ("RGMII receive setup and hold at FPGA pins",
         1.2 - 0.1 - max(fpga("rgmii_iddr_setup"), fpga("rgmii_iddr_hold"))),
        ("USB FPGA outputs, setup at the device", 10 - (0.5 + fpga("usb_clock_to_pad") + 0.5) - 1.0),
        ("USB device outputs, setup at the FPGA", 10 - (7.0 + 0.5 - 0.2) - fpga("usb_input_setup")),
        ("USB device outputs, hold at the FPGA", 1.0 + 0.2 - 0.5 - fpga("usb_input_hold")),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--assumed", help="file of name value lines that replace assumed figures")
    parser.add_argument("figures", nargs="+")
    args = parser.parse_args()

    if args.assumed:
        with open(args.assumed) as handle:
            for line in handle:
                text = line.split("#", 1)[0].split()
                if text:
                    if text[0] not in ASSUMED or len(text) != 2:
                        print("io_budget: unparsed line: %s" % line.strip())
                        return 1
                    ASSUMED[text[0]] = float(text[1])

    failures = 0
    for path in args.figures:
        try:
            with open(path) as handle:
                value = figures(json.load(handle))
        except (OSError, KeyError, ValueError) as error:
            print("| %s | no figure, %s | no |" % (path, error))
            failures += 1
            continue
        print("| %s | Routed ns | Assumed ns | Within |" % path)
        print("|---|---|---|---|")
        for key in ASSUMED:
            within = value[key] <= ASSUMED[key]
            failures += 0 if within else 1
            print("| %s | %.2f | %.2f | %s |" % (key, value[key], ASSUMED[key], "yes" if within else "no"))
        print("| usb_input_delay | %s | on | %s |" % ("on" if value["usb_input_delay"] else "off",
                                                  "yes" if value["usb_input_delay"] else "no"))
        print("| Budget | Margin ns | | Met |")
        for name, margin in margins(value):
            failures += 0 if margin >= 0 else 1
            print("| %s | %.2f | | %s |" % (name, margin, "yes" if margin >= 0 else "no"))
        print("")
    print("io-budget: %d failures: %s" % (failures, "met" if failures == 0 else "not met"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
