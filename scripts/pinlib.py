# ----------------------------------------------------------------------------
# pinlib.py  Package, top-level port and LPF readers for the pin scripts
# ----------------------------------------------------------------------------

import json
import os
import re

DEVICE  = "LFE5U-85F"
PACKAGE = "CABGA756"

# VCCIO of every I/O standard the design uses
VCCIO = {
    "LVCMOS33": "3.3",
    "LVCMOS25": "2.5",
    "LVCMOS18": "1.8",
    "LVCMOS15": "1.5",
    "LVCMOS12": "1.2",
}


class PinError(Exception):
    pass


# ============================================================================
# Package
# ============================================================================

class Ball:
    def __init__(self, name, bank, row, col, pio, function):
        self.name     = name
        self.bank     = bank
        self.row      = row
        self.col      = col
        self.pio      = pio
        self.function = function

    @property
    def special(self):
        return self.function != ""

    @property
    def primary_clock(self):
        return re.match(r"^PCLKT\d_\d$", self.function) is not None

    @property
    def pll_input(self):
        return re.match(r"^[UL][LR]C_GPLL\dT_IN$", self.function) is not None


def database_dir(path=None):
    if path:
        return path
    return os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")


def load_package(path=None):
    """Every bonded ball of the package, keyed by ball name."""
    iodb = os.path.join(database_dir(path), "ECP5", DEVICE, "iodb.json")
    if not os.path.isfile(iodb):
        raise PinError("Trellis database not found: %s" % iodb)
    with open(iodb) as handle:
        data = json.load(handle)
    if PACKAGE not in data.get("packages", {}):
        raise PinError("package %s missing from %s" % (PACKAGE, iodb))
    meta = {}
    for entry in data["pio_metadata"]:
        meta[(entry["row"], entry["col"], entry["pio"])] = entry
    balls = {}
    for name, loc in data["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        if key not in meta:
            raise PinError("ball %s has no PIO metadata" % name)
        entry = meta[key]
        balls[name] = Ball(name, entry["bank"], loc["row"], loc["col"], loc["pio"],
                           entry.get("function", ""))
    return balls


# ============================================================================
# Top-level ports
# ============================================================================

PORT_RE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*,?\s*(//.*)?$")


def ports_from_verilog(path, top):
    """Port bits of the top module, in declaration order."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not match:
        raise PinError("module %s not found in %s" % (top, path))
    body = text[match.end():]
    depth = 0
    start = None
    end = None
    # the port list is the last parenthesised group before the first ';'
    for index, char in enumerate(body):
        if char == "(":
            if depth == 0:
                start = index
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                end = index
        elif char == ";" and depth == 0:
            break
    if start is None or end is None:
        raise PinError("no port list found for %s" % top)
    bits = []
    for line in body[start + 1:end].split("\n"):
        stripped = re.sub(r"//.*", "", line).strip()
        if not stripped:
            continue
        port = PORT_RE.match(line)
        if not port:
            raise PinError("unparsed port declaration in %s: %s" % (path, stripped))
        direction, _, msb, lsb, name = port.group(1), port.group(2), port.group(3), port.group(4), port.group(5)
        if msb is None:
            bits.append((name, None, direction))
        else:
            high, low = int(msb), int(lsb)
            step = 1 if high >= low else -1
            for bit in range(low, high + step, step):
                bits.append((name, bit, direction))
    return bits


def ports_from_json(path, top):
    """Port bits of the top module from a Yosys JSON netlist."""
    with open(path) as handle:
        data = json.load(handle)
    module = data.get("modules", {}).get(top)
    if module is None:
        raise PinError("module %s not found in %s" % (top, path))
    bits = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1 and "offset" not in port:
            bits.append((name, None, port["direction"]))
            continue
        offset = port.get("offset", 0)
        for bit in range(width):
            bits.append((name, offset + bit, port["direction"]))
    return bits


def bit_name(name, bit):
    return name if bit is None else "%s[%d]" % (name, bit)


# ============================================================================
# Pin plan rules
# ============================================================================

# Each port group, by name prefix, with the banks it may use and its I/O
# standard. The PHYs run at 2.5 V on the left side, the SDRAM and the bridge
# at 3.3 V on the bottom, right and top. Bank 8 holds configuration only.
GROUPS = [
    ("rgmii0_",   [7],    "LVCMOS25"),
    ("rgmii1_",   [6],    "LVCMOS25"),
    ("sdram0_",   [2, 3], "LVCMOS33"),
    ("sdram1_",   [3, 4], "LVCMOS33"),
    ("usb_",      [0, 1], "LVCMOS33"),
    ("clk25",     [0, 1], "LVCMOS33"),
    ("btn_rst_n", [0, 1], "LVCMOS33"),
    ("leds",      [0, 1], "LVCMOS33"),
]

UNUSED_BANKS = [8]

# Clock inputs and the ball function each needs. RXC and the bridge clock
# enter the primary clock network at a PCLK ball. The reference clock uses a
# dedicated input of the upper-left PLL, where the RGMII transmit PLL is
# placed.
CLOCK_BALLS = {
    "clk25":      r"^ULC_GPLL\dT_IN$",
    "usb_clk":    r"^PCLKT\d_\d$",
    "rgmii0_rxc": r"^PCLKT7_0$",
    "rgmii1_rxc": r"^PCLKT6_0$",
}

CLOCK_MHZ = {
    "clk25":      25.0,
    "usb_clk":    100.0,
    "rgmii0_rxc": 125.0,
    "rgmii1_rxc": 125.0,
}

# Bank 3 is shared, channel 0 above channel 1.
SHARED_BANK = (3, "sdram0_", "sdram1_")


def group_of(port):
    for prefix, banks, io_type in GROUPS:
        if port == prefix or (prefix.endswith("_") and port.startswith(prefix)):
            return prefix, banks, io_type
    return None


# ============================================================================
# LPF
# ============================================================================

LOCATE_RE    = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF_RE     = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;$')
FREQUENCY_RE = re.compile(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s+MHZ\s*;$')


class Lpf:
    def __init__(self):
        self.locate    = {}   # port bit -> list of (ball, line)
        self.iobuf     = {}   # port bit -> list of (attributes, line)
        self.frequency = {}   # port -> list of (MHz, line)
        self.errors    = []


def read_lpf(path):
    lpf = Lpf()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            match = LOCATE_RE.match(text)
            if match:
                lpf.locate.setdefault(match.group(1), []).append((match.group(2), number))
                continue
            match = IOBUF_RE.match(text)
            if match:
                attributes = dict(item.split("=", 1) for item in match.group(2).split())
                lpf.iobuf.setdefault(match.group(1), []).append((attributes, number))
                continue
            match = FREQUENCY_RE.match(text)
            if match:
                lpf.frequency.setdefault(match.group(1), []).append((float(match.group(2)), number))
                continue
            lpf.errors.append("line %d: unparsed constraint: %s" % (number, text))
    return lpf
