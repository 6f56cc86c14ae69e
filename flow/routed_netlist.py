# ----------------------------------------------------------------------------
# routed_netlist.py  Routed delays and clock domains of a loaded design
# ----------------------------------------------------------------------------
"""Helpers for the nextpnr-ecp5 scripts that run with --run on a routed
design written by --write. Loading such a design binds every cell to its bel
and every net to its wires and pips again, so the delays below are those of
the routed run. Delays are in ps."""

import re


class RoutedError(Exception):
    pass


# Clock net pattern, domain, frequency in MHz. The FPGA configuration cell
# passes the core clock through, so the core clock net carries the
# configuration clock's name.
CLOCK_DOMAINS = [
    (r"cfg_clk|core_clk",      "core",      50.0),
    (r"sdram_out_clk",         "sdram_out", 100.0),
    (r"sdram_clk",             "sdram",     100.0),
    (r"eth_tx90_clk",          "eth_tx90",  125.0),
    (r"eth_tx_clk",            "eth_tx",    125.0),
    (r"rgmii0_rxc",            "eth_rx0",   125.0),
    (r"rgmii1_rxc",            "eth_rx1",   125.0),
    (r"usb_clk",               "usb",       100.0),
    (r"clk25",                 "reference",  25.0),
]

# ============================================================================
# Cell delays of nextpnr's ECP5 model, speed grade 8
# ============================================================================

# These are the figures that nextpnr-ecp5 prints in its path reports for
# this grade. The I/O register figures are the fixed values of its model,
# which gives the I/O buffers and the IOLOGIC-to-pad wires no delay.
FF_CLOCK_TO_Q     = 400
FF_SETUP          = {"DI": 0, "M": 0, "CE": 0, "LSR": 290}
IOLOGIC_CLOCK_TO_Q = 500
IOLOGIC_SETUP     = 100
LUT_DELAY         = 180
CARRY_INPUT_TO_F  = 500
CARRY_INPUT_TO_CO = 355
CARRY_IN_TO_F     = 330
CARRY_IN_TO_CO    = 60
MUX_DELAY         = 306

CONSTANT_NETS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")


def entries(mapping):
    """Key and value pairs of a nextpnr map. Its iterators cannot be used
    inside comprehensions, so they are walked here once."""
    pairs = []
    for item in mapping:
        pairs.append((item.first, item.second))
    return pairs


def clock_domain(net_name):
    for pattern, domain, frequency in CLOCK_DOMAINS:
        if re.search(pattern, net_name):
            return domain, frequency
    raise RoutedError("clock net %s matches no domain" % net_name)


WIRE_NAME = re.compile(r"^X(\d+)/Y(\d+)/(.+)$")


def wire_location(wire):
    match = WIRE_NAME.match(wire)
    if not match:
        raise RoutedError("unparsed wire name %s" % wire)
    return int(match.group(1)), int(match.group(2)), match.group(3)


class RoutedNetlist:
    def __init__(self, ctx):
        self.ctx = ctx
        self.cells = dict(entries(ctx.cells))
        self.nets = dict(entries(ctx.nets))
        self.routing = {}
        self.pip_delay = {}

    def net_routing(self, net):
        if net.name not in self.routing:
            self.routing[net.name] = dict(entries(net.wires))
        return self.routing[net.name]

    def ports(self, cell):
        """Connected ports of a cell as name, direction and net."""
        found = []
        for name, port in entries(cell.ports):
            if port.net is not None:
                found.append((name, str(port.type).split(".")[-1], port.net))
        return found

    def port_net(self, cell, port):
        for name, _, net in self.ports(cell):
            if name == port:
                return net
        return None

    # ------------------------------------------------------------------------
    # Routed arc delay
    # ------------------------------------------------------------------------

    def global_feed(self, routing, wire):
        """Bound wire that feeds a wire of the global clock network through
        a fixed connection. nextpnr binds a row branch, a spine tap and a
        quadrant input without a pip, so the walk crosses to the bound wire
        of the same network nearest to it."""
        x, y, base = wire_location(wire)
        candidates = []
        branch = re.match(r"G_HPBX(\d{4})$", base)
        spine = re.match(r"G_VPTX(\d{4})$", base)
        tap = re.match(r"G_HPRX(\d{2})\d{2}$", base)
        for bound, pip in routing.items():
            bx, by, bbase = wire_location(bound)
            if branch and bbase[2:] == "HPBX" + branch.group(1) and bbase[0] in "LR" and by == y:
                candidates.append((abs(bx - x), bound))
            elif spine and bbase == base and bound != wire and abs(bx - x) <= 1:
                candidates.append((abs(by - y), bound))
            elif tap and re.match(r"G_[UL][LR]PCLK%d$" % int(tap.group(1)), bbase) and pip.pip:
                location = self.ctx.getPipLocation(pip.pip)
                candidates.append((abs(location.x - x) + abs(location.y - y), bound))
        if not candidates:
            raise RoutedError("no feed for global wire %s" % wire)
        return min(candidates)[1]

    def arc_delay(self, net, user_cell, user_port):
        """Routed delay from the net's driver pin to one user pin, summed
        over the pips of the route. Wires have no delay in this model."""
        driver = net.driver
        if driver.cell is None:
            raise RoutedError("net %s has no driver" % net.name)
        routing = self.net_routing(net)
        source = self.ctx.getBelPinWire(driver.cell.bel, driver.port)
        wire = self.ctx.getBelPinWire(user_cell.bel, user_port)
        delay = 0
        seen = set()
        while wire != source:
            if wire in seen:
                raise RoutedError("routing loop on net %s" % net.name)
            seen.add(wire)
            binding = routing.get(wire)
            if binding is None or not binding.pip:
                if not wire_location(wire)[2].startswith("G_"):
                    raise RoutedError("net %s is not routed to %s.%s" % (
                        net.name, user_cell.name, user_port))
                wire = self.global_feed(routing, wire)
                continue
            pip = binding.pip
            if pip not in self.pip_delay:
                self.pip_delay[pip] = self.ctx.getPipDelay(pip).maxDelay()
            delay += self.pip_delay[pip]
            wire = self.ctx.getPipSrcWire(pip)
        return delay

    def clock_insertion(self, cell, port="CLK"):
        """Routed delay from the clock's pin or PLL output to a clock pin,
        through the global buffer."""
        net = self.port_net(cell, port)
        if net is None:
            raise RoutedError("%s has no clock on %s" % (cell.name, port))
        delay = self.arc_delay(net, cell, port)
        driver = net.driver.cell
        if driver.type == "DCCA":
            feed = self.port_net(driver, "CLKI")
            delay += self.arc_delay(feed, driver, "CLKI")
            net = feed
        return delay, net
