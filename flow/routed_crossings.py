# ----------------------------------------------------------------------------
# routed_crossings.py  Every clock crossing path against its bound
# ----------------------------------------------------------------------------
# Run with nextpnr-ecp5 --run on a routed design. CROSSING_TABLE names the
# file with the crossing table, CROSSING_REPORT the Markdown report to write.

import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.setrecursionlimit(20000)

from crossing_table import TableError, table_rows
from routed_netlist import (CARRY_IN_TO_CO, CARRY_IN_TO_F, CARRY_INPUT_TO_CO,
                            CARRY_INPUT_TO_F, CONSTANT_NETS, FF_CLOCK_TO_Q,
                            FF_SETUP, IOLOGIC_CLOCK_TO_Q, IOLOGIC_SETUP,
                            LUT_DELAY, MUX_DELAY, RoutedError, RoutedNetlist,
                            clock_domain)

ASYNC = "asynchronous"

# ============================================================================
# Crossing table
# ============================================================================


def read_table(path):
    """Rows of the list-table under the "Crossings" title: from, to,
    content, capture instances, bound in ns and the routed figure."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        rows = [[text for index, text in row] for row in table_rows(lines, path)]
    except TableError as error:
        raise RoutedError(str(error))
    header = [name.lower() for name in rows[0]]
    wanted = ["from", "to", "content", "capture flops", "bound ns"]
    if header[:5] != wanted:
        raise RoutedError("crossing table columns %s, expected %s first" % (header, wanted))
    crossings = []
    for row in rows[1:]:
        patterns = re.findall(r"``([^`]+)``", row[3])
        if not patterns:
            raise RoutedError("crossing row without capture flops: %s" % row)
        bound = row[4] if row[4] in ("none", "block RAM") else float(row[4]) * 1000
        crossings.append({"from": row[0], "to": row[1], "content": row[2],
                          "patterns": patterns, "bound": bound, "paths": []})
    return crossings


# ============================================================================
# Sequential cells and their domains
# ============================================================================

netlist = RoutedNetlist(ctx)


def clock_of(cell, port):
    """Clock domain of a sequential pin, or None for a combinational one."""
    kind = cell.type
    if kind == "TRELLIS_FF":
        clock = "CLK"
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        clock = "CLK"
    elif kind == "TRELLIS_COMB":
        if netlist.port_net(cell, "WCK") is None:
            return None
        if port != "F" and not re.match(r"^(WD|WAD|WRE)", port):
            return None
        clock = "WCK"
    elif kind == "DP16KD":
        # A 36-bit pseudo dual-port block writes on both input halves at
        # CLKA and reads on both output halves at CLKB
        clock = "CLK" + port.rstrip("0123456789")[-1]
        wide = "36" in (integer(dict_params(cell).get(key, "0")) for key in ("DATA_WIDTH_A", "DATA_WIDTH_B"))
        if wide:
            read = port.startswith("DO") or port in ("OCEB", "CEB") or re.match(r"^ADB([5-9]|1[0-3])$", port)
            clock = "CLKB" if read else "CLKA"
    else:
        return None
    net = netlist.port_net(cell, clock)
    if net is None:
        raise RoutedError("%s has no clock on %s" % (cell.name, clock))
    return clock_domain(net.name)[0]


def integer(value):
    text = str(value).strip()
    if len(text) == 32 and set(text) <= {"0", "1"}:
        return str(int(text, 2))
    return text


def dict_params(cell):
    params = {}
    for key, value in entries_of(cell.params):
        params[key] = value
    return params


def entries_of(mapping):
    pairs = []
    for item in mapping:
        pairs.append((item.first, item.second))
    return pairs


def comb_arcs(cell, output):
    """Inputs of a combinational output and the cell delay of each arc."""
    ports = netlist.ports(cell)
    if cell.type == "TRELLIS_RAMW":
        return [(name, 0) for name, direction, _ in ports if direction == "PORT_IN"]
    if cell.type != "TRELLIS_COMB":
        return []
    carry = dict_params(cell).get("MODE", "LOGIC") == "CCU2"
    arcs = []
    for name, direction, _ in ports:
        if direction != "PORT_IN" or name == "WCK" or re.match(r"^(WD|WAD|WRE)", name):
            continue
        if name in ("A", "B", "C", "D"):
            if output == "F":
                arcs.append((name, CARRY_INPUT_TO_F if carry else LUT_DELAY))
            elif output == "FCO":
                arcs.append((name, CARRY_INPUT_TO_CO))
            elif output == "OFX":
                arcs.append((name, MUX_DELAY))
        elif name == "FCI":
            arcs.append((name, CARRY_IN_TO_CO if output == "FCO" else CARRY_IN_TO_F))
        elif name in ("FXA", "FXB", "M", "SEL") and output == "OFX":
            arcs.append((name, MUX_DELAY))
    return arcs


def launch(cell, port):
    """Launch domain and clock-to-output of a sequential output pin, or
    None when the pin is combinational."""
    if cell.type == "TRELLIS_IO" and port == "O":
        return ASYNC, 0
    if cell.type == "EHXPLLL" and port == "LOCK":
        return ASYNC, 0
    domain = clock_of(cell, port)
    if domain is None:
        return None
    if cell.type in ("IOLOGIC", "SIOLOGIC"):
        return domain, IOLOGIC_CLOCK_TO_Q
    if cell.type == "TRELLIS_COMB":
        # The LUT RAM's write-to-read delay is not in nextpnr's model; its
        # read path is timed from the read address only.
        return domain, 0
    if cell.type == "DP16KD":
        return domain, 0
    return domain, FF_CLOCK_TO_Q


# Latest arrival at a net's driver output, per launch domain:
# {domain: (ps, source cell name)}. LUT RAM outputs carry both their own
# write domain and the arrivals of their read address.
arrival_memo = {}


def arrivals(net):
    if net.name in arrival_memo:
        return arrival_memo[net.name]
    arrival_memo[net.name] = {}
    result = {}
    driver = net.driver
    if driver.cell is not None and net.name not in CONSTANT_NETS:
        cell, port = driver.cell, driver.port
        launched = launch(cell, port)
        if launched is not None:
            domain, delay = launched
            result[domain] = (delay, cell.name)
        if launched is None or cell.type == "TRELLIS_COMB":
            for input_port, cell_delay in comb_arcs(cell, port):
                upstream = netlist.port_net(cell, input_port)
                if upstream is None or upstream.name in CONSTANT_NETS:
                    continue
                route = netlist.arc_delay(upstream, cell, input_port) if upstream.driver.cell else 0
                for domain, (delay, source) in arrivals(upstream).items():
                    total = delay + route + cell_delay
                    if domain not in result or total > result[domain][0]:
                        result[domain] = (total, source)
    arrival_memo[net.name] = result
    return result


def capture_pins(cell):
    """Sequential input pins of a cell and their setup."""
    pins = []
    for name, direction, net in netlist.ports(cell):
        if direction != "PORT_IN" or net.name in CONSTANT_NETS:
            continue
        if cell.type == "TRELLIS_FF" and name in FF_SETUP:
            pins.append((name, FF_SETUP[name]))
        elif cell.type in ("IOLOGIC", "SIOLOGIC") and re.match(r"^(TXDATA|TSDATA|CE|LSR)", name):
            pins.append((name, IOLOGIC_SETUP))
        elif cell.type == "TRELLIS_COMB" and clock_of(cell, name) is not None:
            pins.append((name, 0))
        elif cell.type == "DP16KD" and re.match(r"^(DI|AD|CE|WE|OCE|CS|RST)", name):
            pins.append((name, 0))
    return pins


# ============================================================================
# Crossing paths
# ============================================================================


def family(domain):
    return domain.rstrip("0123456789")


def matches(row, path):
    """A path belongs to a row when its capture flop or its source memory
    is one of the row's instances and its domains are the row's."""
    domain, capture_domain, capture, _, source, _ = path
    if not any(fnmatch.fnmatchcase(name, pattern + ".*") or fnmatch.fnmatchcase(name, pattern + "_*")
               for pattern in row["patterns"] for name in (capture, source)):
        return False
    sources = re.findall(r"[a-z_0-9]+", row["from"])
    targets = re.findall(r"[a-z_0-9]+", row["to"])
    return (family(domain) in sources or "any" in sources) and \
        (family(capture_domain) in targets or "every" in targets)


def main():
    table_path = os.environ["CROSSING_TABLE"]
    report_path = os.environ["CROSSING_REPORT"]
    crossings = read_table(table_path)

    unnamed = []
    for name, cell in sorted(netlist.cells.items()):
        if cell.type not in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC", "TRELLIS_COMB", "DP16KD"):
            continue
        pins = capture_pins(cell)
        for pin, setup in pins:
            capture_domain = clock_of(cell, pin)
            net = netlist.port_net(cell, pin)
            route = netlist.arc_delay(net, cell, pin) if net.driver.cell else 0
            for domain, (delay, source) in arrivals(net).items():
                if domain == capture_domain:
                    continue
                path = (domain, capture_domain, name, pin, source, delay + route + setup)
                rows = [row for row in crossings if matches(row, path)]
                if not rows:
                    unnamed.append(path)
                else:
                    rows[0]["paths"].append(path)

    failures = 0
    lines = ["| From | To | Content | Paths | Worst ns | Bound ns | Worst capture | Met |",
             "|---|---|---|---|---|---|---|---|"]
    for row in crossings:
        if row["bound"] == "block RAM":
            # The crossing is inside the block RAM, so no routed path is expected
            met = not row["paths"]
            failures += 0 if met else 1
            lines.append("| %s | %s | %s | %d | - | block RAM | %s | %s |" % (
                row["from"], row["to"], row["content"], len(row["paths"]),
                "inside %s" % ", ".join(row["patterns"]) if met else
                "routed path into %s.%s" % (row["paths"][0][2], row["paths"][0][3]),
                "yes" if met else "no"))
            continue
        if not row["paths"]:
            lines.append("| %s | %s | %s | 0 | - | - | no crossing path matches %s | no |" % (
                row["from"], row["to"], row["content"], ", ".join(row["patterns"])))
            failures += 1
            continue
        worst = max(row["paths"], key=lambda path: path[5])
        unbounded = row["bound"] == "none"
        met = unbounded or all(path[5] <= row["bound"] for path in row["paths"])
        failures += 0 if met else 1
        lines.append("| %s | %s | %s | %d | %.2f | %s | %s.%s from %s | %s |" % (
            row["from"], row["to"], row["content"], len(row["paths"]), worst[5] / 1000.0,
            "none" if unbounded else "%.1f" % (row["bound"] / 1000.0),
            worst[2], worst[3], worst[4], "yes" if met else "no"))
        for path in row["paths"]:
            if not unbounded and path[5] > row["bound"]:
                lines.append("| | | over the bound | | %.2f | %.1f | %s.%s from %s | no |" % (
                    path[5] / 1000.0, row["bound"] / 1000.0, path[2], path[3], path[4]))
    for domain, capture_domain, name, pin, source, delay in sorted(unnamed):
        lines.append("| %s | %s | not in the table | 1 | %.2f | - | %s.%s from %s | no |" % (
            domain, capture_domain, delay / 1000.0, name, pin, source))
        failures += 1

    total = sum(len(row["paths"]) for row in crossings) + len(unnamed)
    lines.append("")
    lines.append("crossings: %d paths, %d failures: %s" % (
        total, failures, "met" if failures == 0 else "not met"))
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return failures


try:
    failures = main()
except (RoutedError, KeyError, ValueError, OSError) as error:
    print("routed_crossings: %s" % error)
    failures = 1
if failures:
    sys.exit(1)
