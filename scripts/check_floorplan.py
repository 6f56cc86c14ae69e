#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed cells against the floorplan regions
# ----------------------------------------------------------------------------

import argparse
import ast
import json
import re
import sys


def load_regions(path):
    # The floorplan runs inside nextpnr, so its table is read as a literal
    # rather than imported.
    tree = ast.parse(open(path).read(), path)
    for node in tree.body:
        if isinstance(node, ast.Assign) and node.targets[0].id == "REGIONS":
            return ast.literal_eval(node.value)
    raise SystemExit("check_floorplan: no REGIONS table in %s" % path)


def load_types(path):
    tree = ast.parse(open(path).read(), path)
    for node in tree.body:
        if isinstance(node, ast.Assign) and node.targets[0].id == "FABRIC_TYPES":
            return ast.literal_eval(node.value)
    raise SystemExit("check_floorplan: no FABRIC_TYPES in %s" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("routed", nargs="+")
    args = parser.parse_args()

    regions = load_regions(args.floorplan)
    types = load_types(args.floorplan)
    failed = False

    print("| Design | Region | Cells | Outside | Met |")
    print("|---|---|---|---|---|")

    for routed in args.routed:
        design = json.load(open(routed))
        module = design["modules"][next(iter(design["modules"]))]
        for name, x0, y0, x1, y1, prefixes in regions:
            inside = 0
            outside = 0
            for cell_name, cell in module["cells"].items():
                if cell["type"] not in types:
                    continue
                if not any(cell_name.startswith(p) for p in prefixes):
                    continue
                bel = cell["attributes"].get("NEXTPNR_BEL", "")
                match = re.match(r"X(\d+)/Y(\d+)/", bel)
                if not match:
                    print("check_floorplan: %s has no placed bel in %s" % (cell_name, routed))
                    failed = True
                    continue
                x, y = int(match.group(1)), int(match.group(2))
                if x0 <= x <= x1 and y0 <= y <= y1:
                    inside += 1
                else:
                    outside += 1
            met = inside > 0 and outside == 0
            failed |= not met
            print("| %s | %s | %d | %d | %s |" % (routed, name, inside + outside, outside,
                                                "yes" if met else "no"))

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
