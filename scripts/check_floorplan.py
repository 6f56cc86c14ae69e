#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed cells against the floorplan regions
# ----------------------------------------------------------------------------

import argparse
import ast
import json
import re
import sys

# The floorplan marks each cell that it puts in a region with the attribute
# FLOORPLAN_REGION, which the routed design keeps. nextpnr left 1 to 6 of
# 3,038 MAC cells up to six tiles outside their regions in run 25. Every cell
# outside is listed, and a region fails when more than 1% of its cells are
# outside. Without regions, 99.7% of link 0's MAC was outside (run 24).
INSIDE_SHARE = 0.99


def load_regions(path):
    # The floorplan runs inside nextpnr, so its table is read as a literal
    # rather than imported.
    tree = ast.parse(open(path).read(), path)
    for node in tree.body:
        if isinstance(node, ast.Assign) and node.targets[0].id == "REGIONS":
            return ast.literal_eval(node.value)
    raise SystemExit("check_floorplan: no REGIONS table in %s" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("routed", nargs="+")
    args = parser.parse_args()

    regions = load_regions(args.floorplan)
    failed = False

    print("| Design | Region | Cells | Outside | Met |")
    print("|---|---|---|---|---|")

    for routed in args.routed:
        design = json.load(open(routed))
        module = design["modules"][next(iter(design["modules"]))]
        for name, x0, y0, x1, y1, _, _ in regions:
            inside = 0
            outside = 0
            for cell_name, cell in module["cells"].items():
                if cell["attributes"].get("FLOORPLAN_REGION") != name:
                    continue
                bel = cell["attributes"].get("NEXTPNR_BEL", "")
                match = re.match(r"X(\d+)/Y(\d+)/", bel)
                if not match:
                    print("check_floorplan: %s has no placed bel in %s" % (cell_name, routed))
                    failed = True
                    continue
                x, y = int(match.group(1)), int(match.group(2))
                distance = max(x0 - x, x - x1, y0 - y, y - y1, 0)
                if distance == 0:
                    inside += 1
                else:
                    outside += 1
                    print("check_floorplan: %s at X%d/Y%d, %d tile(s) outside %s"
                          % (cell_name, x, y, distance, name))
            met = inside > 0 and inside >= INSIDE_SHARE * (inside + outside)
            failed |= not met
            print("| %s | %s | %d | %d | %s |" % (routed, name, inside + outside, outside,
                                                "yes" if met else "no"))

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
