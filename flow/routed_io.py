# ----------------------------------------------------------------------------
# routed_io.py  Routed I/O register delays of the SDRAM, RGMII and USB pins
# ----------------------------------------------------------------------------
# Run with nextpnr-ecp5 --run on a routed design. IO_REPORT names the
# Markdown report; the figures are also written next to it as JSON.

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from routed_netlist import (IOLOGIC_CLOCK_TO_Q, IOLOGIC_SETUP, RoutedError,
                            RoutedNetlist, clock_domain)

# Interface, group, pin name pattern
GROUPS = [
    ("SDRAM {0}", "clock",    r"^sdram(\d)_clk$"),
    ("SDRAM {0}", "dq",       r"^sdram(\d)_(dq|dqm)\[\d+\]$"),
    ("SDRAM {0}", "address",  r"^sdram(\d)_(a|ba)\[\d+\]$"),
    ("SDRAM {0}", "command",  r"^sdram(\d)_(cke|cs_n|ras_n|cas_n|we_n)$"),
    ("RGMII {0}", "txc",      r"^rgmii(\d)_txc$"),
    ("RGMII {0}", "tx data",  r"^rgmii(\d)_(txd\[\d\]|tx_ctl)$"),
    ("RGMII {0}", "rx data",  r"^rgmii(\d)_(rxd\[\d\]|rx_ctl)$"),
    ("USB FIFO", "data",      r"^usb()_(data|be)\[\d+\]$"),
    ("USB FIFO", "strobes",   r"^usb()_(rd_n|wr_n|oe_n)$"),
    ("USB FIFO", "flags",     r"^usb()_(rxf_n|txe_n)$"),
]


def group_of(pin):
    for interface, group, pattern in GROUPS:
        match = re.match(pattern, pin)
        if match:
            return interface.format(match.group(1)), group
    return None, None


def main():
    netlist = RoutedNetlist(ctx)
    pins = []
    for name, cell in sorted(netlist.cells.items()):
        if cell.type not in ("IOLOGIC", "SIOLOGIC"):
            continue
        pad = None
        for port, _, net in netlist.ports(cell):
            if port not in ("IOLDO", "IOLTO", "PADDI"):
                continue
            for user in net.users:
                if user.cell.type == "TRELLIS_IO":
                    pad = user.cell
            if net.driver.cell is not None and net.driver.cell.type == "TRELLIS_IO":
                pad = net.driver.cell
        if pad is None:
            raise RoutedError("%s drives no pad" % name)
        pin = netlist.port_net(pad, "B").name
        interface, group = group_of(pin)
        if interface is None:
            continue
        insertion, clock_net = netlist.clock_insertion(cell)
        record = {"interface": interface, "group": group, "pin": pin, "cell": name,
                  "domain": clock_domain(clock_net.name)[0], "insertion": insertion / 1000.0}
        for port, key in (("IOLDO", "to_pad"), ("IOLTO", "enable_to_pad")):
            net = netlist.port_net(cell, port)
            if net is not None:
                record[key] = netlist.arc_delay(net, pad, port) / 1000.0
        paddi = netlist.port_net(cell, "PADDI")
        if paddi is not None and any(re.match(r"^RXDATA|^INFF", port) for port, _, _ in netlist.ports(cell)):
            record["from_pad"] = netlist.arc_delay(paddi, cell, "PADDI") / 1000.0

            # Input delay setting of the cell, 0 when no delay element is used
            record["input_delay"] = 0
            for key, value in cell.params:
                if key == "DELAY.DEL_VALUE":
                    record["input_delay"] = int(value, 2)
        pins.append(record)

    # Each group must be found whole, or the figure cannot be read
    found = {(record["interface"], record["group"]) for record in pins}
    for interface in ("SDRAM 0", "SDRAM 1", "RGMII 0", "RGMII 1", "USB FIFO"):
        for template, group, _ in GROUPS:
            if template.split()[0] == interface.split()[0] and (interface, group) not in found:
                raise RoutedError("no I/O register found for %s %s" % (interface, group))

    lines = []
    for interface in sorted({record["interface"] for record in pins}):
        lines.append("| %s, ns | Pins | Clock | Insertion | Clock to pad | Input setup at pad | Skew |" % interface)
        lines.append("|---|---|---|---|---|---|---|")
        for _, group, _ in GROUPS:
            members = [r for r in pins if r["interface"] == interface and r["group"] == group]
            if not members:
                continue
            insertion = [r["insertion"] for r in members]
            out = [r["insertion"] + IOLOGIC_CLOCK_TO_Q / 1000.0 + r["to_pad"] for r in members if "to_pad" in r]
            into = [r["from_pad"] - r["insertion"] + IOLOGIC_SETUP / 1000.0 for r in members if "from_pad" in r]
            spread = (max(out) - min(out)) if out else (max(into) - min(into))
            lines.append("| %s | %d | %s | %.2f to %.2f | %s | %s | %.2f |" % (
                group, len(members), members[0]["domain"], min(insertion), max(insertion),
                "%.2f to %.2f" % (min(out), max(out)) if out else "-",
                "%.2f to %.2f" % (min(into), max(into)) if into else "-", spread))
        lines.append("")
    report = os.environ["IO_REPORT"]
    with open(report, "w") as handle:
        handle.write("\n".join(lines))
    with open(re.sub(r"\.md$", ".json", report), "w") as handle:
        json.dump({"iologic_clock_to_out": IOLOGIC_CLOCK_TO_Q / 1000.0,
                   "iologic_setup": IOLOGIC_SETUP / 1000.0, "pins": pins}, handle, indent=1)
    print("\n".join(lines))


try:
    main()
except (RoutedError, KeyError, OSError) as error:
    print("routed_io: %s" % error)
    sys.exit(1)
