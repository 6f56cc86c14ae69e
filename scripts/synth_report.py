#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# synth_report.py  Per-unit utilization from Yosys statistics
# ----------------------------------------------------------------------------
"""Reads the hierarchical `stat` output of flow/synth_fpga.tcl and writes a
Markdown table of LUT4, carry, distributed RAM, flip-flop and EBR counts per
unit against the specification's estimates. Exits non-zero when the
statistics cannot be read, or when the design does not fit the device."""

import argparse
import re
import sys

# The specification's estimates per unit (LUTs, EBRs) for all instances.
ESTIMATES = {
    "barbet_port":          ("Port front end x8",               17600, 32),
    "barbet_l2tlb":         ("Shared L2 TLB",                    4500, 12),
    "barbet_walker":        ("Walker, MSHRs, walk cache",        5000,  6),
    "barbet_xbar":          ("Crossbar and channel arbiters",    4000,  8),
    "shell_sdram_channel":  ("SDRAM controller x2",              4000,  8),
    "shell_rgmii_port":     ("RGMII MAC x2",                     6000, 16),
    "shell_request_engine": ("Request engine x6",                6000, 12),
    "barbet_trace":         ("Trace capture and counters",       2500, 32),
    "barbet_config":        ("Register bus and fault queue",      900,  2),
    "shell_host_bridge":    ("Host bridge",                       900,  2),
}
DEVICE_LUTS = 83640
DEVICE_EBRS = 208
DEVICE_FFS = 83640


def parse_stat(text):
    modules = {}
    current = None
    for line in text.splitlines():
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            current = header.group(1)
            if current != "design hierarchy":
                modules[current] = {"cells": {}, "instances": {}}
            continue
        if current is None or current == "design hierarchy":
            continue
        cell = re.match(r"^\s+(\d+)\s{3}(\S+)$", line)
        if cell:
            modules[current]["cells"][cell.group(2)] = int(cell.group(1))
    return modules


def base_name(name):
    match = re.match(r"^\$paramod(?:\$[0-9a-f]+)?\\([^\\]+)", name)
    return match.group(1) if match else name


def lut_equivalent(cells):
    return (cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)
            + 4 * cells.get("TRELLIS_DPR16X4", 0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.stat) as handle:
        text = handle.read()
    modules = parse_stat(text)
    if not modules:
        raise SystemExit("synth_report: no module statistics in %s" % args.stat)

    # Instances per unit: count the submodule lines of every parent.
    instances = {name: 0 for name in modules}
    for name, data in modules.items():
        for line in re.findall(r"=== %s ===\n(.*?)(?:\n===|\Z)" % re.escape(name), text, re.S):
            for count, child in re.findall(r"^\s+(\d+)\s{3}(\S+)$", line, re.M):
                if child in modules:
                    instances[child] += int(count)

    grouped = {}
    for name in modules:
        cells = modules[name]["cells"]
        copies = max(instances.get(name, 0), 1)
        base = base_name(name)
        entry = grouped.setdefault(base, {"copies": 0, "lut": 0, "ff": 0, "ebr": 0})
        entry["copies"] += copies
        entry["lut"] += lut_equivalent(cells) * copies
        entry["ff"] += cells.get("TRELLIS_FF", 0) * copies
        entry["ebr"] += cells.get("DP16KD", 0) * copies

    rows = []
    total = {"lut": 0, "ff": 0, "ebr": 0}
    for base in sorted(grouped):
        entry = grouped[base]
        for key in total:
            total[key] += entry[key]
        label, est_lut, est_ebr = ESTIMATES.get(base, (base, None, None))
        rows.append((base, entry["copies"], entry["lut"], entry["ff"], entry["ebr"],
                     est_lut, est_ebr))

    lines = ["| Module | Copies | LUT4 equivalent | FF | EBR | Estimate LUT | Estimate EBR |",
             "|---|---|---|---|---|---|---|"]
    for name, copies, lut, ff, ebr, est_lut, est_ebr in rows:
        lines.append("| %s | %d | %d | %d | %d | %s | %s |" % (
            name, copies, lut, ff, ebr,
            "-" if est_lut is None else est_lut, "-" if est_ebr is None else est_ebr))
    lines.append("| total | | %d | %d | %d | 51400 | 130 |" % (total["lut"], total["ff"], total["ebr"]))
    lines.append("")
    lines.append("LUT4 equivalent counts LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4 after "
                 "synth_ecp5 -nowidelut with unit boundaries kept.")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    status = 0
    if total["lut"] > DEVICE_LUTS:
        print("synth_report: %d LUTs exceed the device's %d" % (total["lut"], DEVICE_LUTS))
        status = 1
    if total["ebr"] > DEVICE_EBRS:
        print("synth_report: %d EBRs exceed the device's %d" % (total["ebr"], DEVICE_EBRS))
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
