#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pnr_report.py  Clock and utilization figures from nextpnr reports
# ----------------------------------------------------------------------------
"""Reads nextpnr-ecp5 JSON reports and prints one table per run.

--pack-only   utilization of a packed design; fails if a report is missing
--ooc         out-of-context unit runs, each clock a third faster than its
              domain's target (OOC_MARGIN); a subsystem unit's `clk` is core
--hold        hold violations of routed runs, one log each; fails unless every
              log has a hold figure of zero
--crossings   routed delay of each clock-domain crossing, one log each; fails
              unless every crossing is within CROSSING_BOUND
default       full runs (one report per seed): every clock against its target,
              hold and crossings from the matching log; fails unless the
              committed seed and at least one other meet all of them
"""

import argparse
import json
import os
import re
import sys

OOC_MARGIN = 4.0 / 3.0

# Clock net name pattern, domain, target in MHz.
CLOCKS = [
    # The FPGA configuration cell passes the core clock through, so the
    # core clock net can carry the configuration clock's name.
    (r"clk_core|core_clk|cfg_clk",  "core",      50.0),
    (r"clk_sdram_out|sdram_out",    "sdram_out", 100.0),
    (r"clk_sdram|sdram_clk",        "sdram",     100.0),
    (r"clk_eth_tx90|eth_tx90",      "eth_tx90",  125.0),
    (r"clk_eth_tx|eth_tx_clk",      "eth_tx",    125.0),
    (r"rgmii0_rxc",                 "eth_rx0",   125.0),
    (r"rgmii1_rxc",                 "eth_rx1",   125.0),
    (r"eth_rx_clk",                 "eth_rx",    125.0),
    (r"usb_clk",                    "usb",       100.0),
    (r"clk25",                      "reference",  25.0),
]

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO",
             "IOLOGIC", "EHXPLLL", "DCCA"]


def load(path):
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    with open(path) as handle:
        return json.load(handle)


def utilization(report):
    used = report.get("utilization")
    if not used:
        raise ValueError("no utilization section")
    return {name: (used[name]["used"], used[name]["available"])
            for name in RESOURCES if name in used}


def classify(net):
    for pattern, domain, target in CLOCKS:
        if re.search(pattern, net):
            return domain, target
    return None, None


def hold_violations(log_path):
    """Hold violation count of a routed run, or None and the reason for none.

    nextpnr-ecp5 checks hold for every register input in the timing analysis
    that follows routing, and prints "N Hold/min time violations" only when
    N is not zero. A log without that line is therefore read as zero only
    when the analysis is in it: routing completed, its critical path and
    Fmax reports follow, and the run finished. Each reported violation also
    prints one path, ten at most, and the two counts must agree.
    """
    if not os.path.exists(log_path):
        return None, "log missing"
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()

    routed = [i for i, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not routed:
        return None, "not routed"
    final = lines[routed[-1]:]
    if not any(line.startswith("Info: Critical path report for clock") for line in final) or \
            not any(line.startswith("Info: Max frequency for clock") for line in final):
        return None, "no post-route timing report"
    if not any(line.startswith("Info: Program finished normally.") for line in final):
        return None, "run did not finish"

    summaries = [int(match.group(1)) for match in
                 (re.match(r"Info: (\d+) Hold/min time violations", line) for line in final) if match]
    paths = sum(1 for line in final
                if re.match(r"(ERROR|Warning): Hold/min time violation for ", line))
    if len(summaries) > 1:
        return None, "more than one hold summary"
    count = summaries[0] if summaries else 0
    if paths != min(count, 10):
        return None, "%d hold paths against a count of %d" % (paths, count)
    return count, None


def crossing_bound(first, second):
    """The specification's bound on a crossing: one period of the faster of
    its two clocks, in ns (clock domains section)."""
    return 1000.0 / max(first, second)


CROSSING = re.compile(r"Info: Max delay (?:(?:posedge|negedge) )?(\S+)\s*-> "
                      r"(?:(?:posedge|negedge) )?(\S+)\s*: (-?[0-9.]+) ns$")


def crossing_delays(log_path):
    """Post-route crossings of a routed run as (from, to, delay, bound) rows,
    or None and the reason for none.

    nextpnr-ecp5 prints "Max delay A -> B: D ns" after routing for every
    pair of clock domains with a path between them, D being the longest
    data path of the pair from clock-to-out to setup without clock skew.
    It cannot be constrained on this device (no max-delay constraint), so
    the bound is checked here on the worst path of each pair. The worst
    path of a pair can be a FIFO data path, which needs no bound; a pair
    over the bound is then a miss until its paths are read one by one.
    """
    if not os.path.exists(log_path):
        return None, "log missing"
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    routed = [i for i, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not routed:
        return None, "not routed"
    final = lines[routed[-1]:]
    if not any(line.startswith("Info: Program finished normally.") for line in final):
        return None, "run did not finish"
    rows = []
    for line in final:
        if not line.startswith("Info: Max delay"):
            continue
        match = CROSSING.match(line.rstrip())
        if not match:
            return None, "unparsed line: %s" % line.strip()
        first, second, delay = match.group(1), match.group(2), float(match.group(3))
        if first == "<async>" or second == "<async>":
            rows.append((first, second, delay, None))
            continue
        (_, first_target), (_, second_target) = classify(first), classify(second)
        if first_target is None or second_target is None:
            return None, "unknown clock in: %s" % line.strip()
        rows.append((first, second, delay, crossing_bound(first_target, second_target)))
    if not any(bound is not None for _, _, _, bound in rows):
        return None, "no crossing in the post-route report"
    return rows, None


def crossings_met(rows):
    return all(bound is None or delay <= bound for _, _, delay, bound in rows)


def print_util(name, report):
    util = utilization(report)
    cells = ", ".join("%s %d/%d" % (k, v[0], v[1]) for k, v in util.items())
    print("%s: %s" % (name, cells))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pack-only", action="store_true")
    parser.add_argument("--ooc", action="store_true")
    parser.add_argument("--hold", action="store_true")
    parser.add_argument("--crossings", action="store_true")
    parser.add_argument("--committed-seed", type=int, default=1)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    if args.pack_only:
        for path in args.reports:
            try:
                print_util(path, load(path))
            except (FileNotFoundError, ValueError) as error:
                print("pnr_report: %s: %s" % (path, error))
                return 1
        return 0

    if args.hold:
        failures = 0
        print("| Log | Hold violations | Met |")
        print("|---|---|---|")
        for path in args.reports:
            holds, reason = hold_violations(path)
            if holds is None:
                print("| %s | no hold figure, %s | no |" % (path, reason))
                failures += 1
            else:
                print("| %s | %d | %s |" % (path, holds, "yes" if holds == 0 else "no"))
                failures += 0 if holds == 0 else 1
        return 0 if failures == 0 else 1

    if args.crossings:
        failures = 0
        print("| Log | From | To | Delay ns | Bound ns | Met |")
        print("|---|---|---|---|---|---|")
        for path in args.reports:
            rows, reason = crossing_delays(path)
            if rows is None:
                print("| %s | - | - | no crossing figure, %s | - | no |" % (path, reason))
                failures += 1
                continue
            for first, second, delay, bound in rows:
                if bound is None:
                    print("| %s | %s | %s | %.2f | pin path, not a crossing | - |" % (
                        path, first, second, delay))
                    continue
                met = delay <= bound
                failures += 0 if met else 1
                print("| %s | %s | %s | %.2f | %.1f | %s |" % (
                    path, first, second, delay, bound, "yes" if met else "no"))
        return 0 if failures == 0 else 1

    if args.ooc:
        failures = 0
        core_target = OOC_MARGIN * classify("core_clk")[1]
        print("| Unit | Clock | Fmax MHz | Target MHz | Met |")
        print("|---|---|---|---|---|")
        for path in args.reports:
            unit = os.path.basename(path).split(".")[0]
            try:
                report = load(path)
            except (FileNotFoundError, ValueError) as error:
                print("| %s | - | run failed (%s) | - | no |" % (unit, error))
                failures += 1
                continue
            for net, figures in sorted(report.get("fmax", {}).items()):
                domain, target = classify(net)
                if domain is None and net != "clk":
                    print("| %s | %s | %.1f | unknown clock | no |" % (unit, net, figures["achieved"]))
                    failures += 1
                    continue
                target = core_target if domain is None else OOC_MARGIN * target
                met = figures["achieved"] >= target
                failures += 0 if met else 1
                print("| %s | %s | %.1f | %.1f | %s |" % (unit, net, figures["achieved"],
                                                        target, "yes" if met else "no"))
            if not report.get("fmax"):
                print("| %s | - | no clock in report | - | no |" % unit)
                failures += 1
        return 0 if failures == 0 else 1

    seeds_met = {}
    print("| Seed | Domain | Net | Fmax MHz | Target MHz | Met |")
    print("|---|---|---|---|---|---|")
    for path in args.reports:
        seed = int(re.search(r"seed(\d+)", path).group(1))
        try:
            report = load(path)
        except (FileNotFoundError, ValueError) as error:
            print("| %d | - | - | run failed (%s) | - | no |" % (seed, error))
            seeds_met[seed] = False
            continue
        all_met = True
        seen = set()
        for net, figures in sorted(report.get("fmax", {}).items()):
            domain, target = classify(net)
            if domain is None:
                print("| %d | unknown | %s | %.1f | - | no |" % (seed, net, figures["achieved"]))
                all_met = False
                continue
            seen.add(domain)
            met = figures["achieved"] >= target
            all_met &= met
            print("| %d | %s | %s | %.1f | %.0f | %s |" % (seed, domain, net, figures["achieved"],
                                                       target, "yes" if met else "no"))
        holds, reason = hold_violations(path.replace(".json", ".log"))
        if holds is None:
            print("| %d | hold | - | no hold figure, %s | - | no |" % (seed, reason))
            all_met = False
        else:
            print("| %d | hold | - | %d violations | - | %s |" % (seed, holds,
                                                               "yes" if holds == 0 else "no"))
            all_met &= holds == 0
        rows, reason = crossing_delays(path.replace(".json", ".log"))
        if rows is None:
            print("| %d | crossings | - | no crossing figure, %s | - | no |" % (seed, reason))
            all_met = False
        else:
            worst = max(((delay / bound, first, second, delay, bound)
                         for first, second, delay, bound in rows if bound is not None))
            met = crossings_met(rows)
            print("| %d | crossings | %s -> %s | worst %.2f ns | %.1f ns | %s |" % (
                seed, worst[1], worst[2], worst[3], worst[4], "yes" if met else "no"))
            all_met &= met
        seeds_met[seed] = all_met
        print_util("seed %d" % seed, report)

    committed = seeds_met.get(args.committed_seed, False)
    others = [s for s, met in seeds_met.items() if met and s != args.committed_seed]
    print("committed seed %d: %s; other seeds met: %s" % (
        args.committed_seed, "met" if committed else "not met",
        ", ".join(map(str, others)) or "none"))
    return 0 if committed and others else 1


if __name__ == "__main__":
    sys.exit(main())
