#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# coverage_report.py  Line coverage of the RTL from an lcov file
# ----------------------------------------------------------------------------
"""Sums the line records (DA) of every file under the given RTL folders in an
lcov .info file from verilator_coverage, prints a table per folder and the
files below the bar, and exits non-zero when the total is below the bar or
when no RTL line is found."""

import argparse
import os
import sys


def read_info(path):
    files = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                current = os.path.relpath(line[3:])
                files.setdefault(current, {})
            elif line.startswith("DA:") and current is not None:
                number, hits = line[3:].split(",")[:2]
                lines = files[current]
                lines[int(number)] = max(lines.get(int(number), 0), int(hits))
            elif line == "end_of_record":
                current = None
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("--folders", nargs="+", required=True)
    parser.add_argument("--bar", type=float, default=90.0)
    args = parser.parse_args()

    if not os.path.exists(args.info):
        print("coverage_report: missing %s" % args.info)
        return 1
    files = read_info(args.info)
    folders = [os.path.normpath(f) + os.sep for f in args.folders]
    total_lines = total_hit = 0
    per_folder = {}
    per_file = []
    for path, lines in sorted(files.items()):
        folder = next((f for f in folders if path.startswith(f)), None)
        if folder is None:
            continue
        hit = sum(1 for count in lines.values() if count > 0)
        entry = per_folder.setdefault(folder, [0, 0])
        entry[0] += len(lines)
        entry[1] += hit
        total_lines += len(lines)
        total_hit += hit
        per_file.append((path, len(lines), hit))
    if total_lines == 0:
        print("coverage_report: no line of %s in %s" % (" ".join(args.folders), args.info))
        return 1

    print("| Folder | Lines | Hit | Coverage |")
    print("|---|---|---|---|")
    for folder in sorted(per_folder):
        lines, hit = per_folder[folder]
        print("| %s | %d | %d | %.1f%% |" % (folder, lines, hit, 100.0 * hit / lines))
    share = 100.0 * total_hit / total_lines
    print("| total | %d | %d | %.1f%% |" % (total_lines, total_hit, share))
    print("")
    for path, lines, hit in per_file:
        if 100.0 * hit / lines < args.bar:
            print("below %.0f%%: %s %d of %d lines (%.1f%%)" % (args.bar, path, hit, lines,
                                                            100.0 * hit / lines))
    print("coverage: %.1f%% of %d RTL lines, bar %.0f%%, %s" % (
        share, total_lines, args.bar, "met" if share >= args.bar else "not met"))
    return 0 if share >= args.bar else 1


if __name__ == "__main__":
    sys.exit(main())
