#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# planted_faults.py  Draw and run planted design faults
# ----------------------------------------------------------------------------
"""Planted faults.

`draw` picks lines from the design and its constraints and gives each one a
fault from the fixed operator list below; it only appends rows to the table.
`run` applies every active row to a private copy of the tree and runs the
row's check there; the run fails unless every check fails on its fault.

A row names its line by its text, which is unique in its file, so the
fault follows the line when it moves. When the
line is rewritten, the row's anchor is updated by hand to the new text with
the same fault; a row leaves the table only when its line no longer builds or
its logic is deleted (status `removed`, with the reason). A fault shown to be
equivalent keeps its row (status `equivalent`) and another row is drawn.
"""

import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys

COLUMNS = ["id", "file", "anchor", "operator", "before", "after", "check",
           "status", "note"]

# Operator name, pattern, replacement function. The first match in the line
# is replaced.
OPERATORS = [
    ("eq_to_ne",      re.compile(r"(?<![=!<>])==(?!=)"), lambda m: "!="),
    ("ne_to_eq",      re.compile(r"!=(?!=)"),            lambda m: "=="),
    ("and_to_or",     re.compile(r"&&"),                 lambda m: "||"),
    ("or_to_and",     re.compile(r"\|\|"),               lambda m: "&&"),
    ("const_plus1",   re.compile(r"(\d+)'d(\d+)"),
     lambda m: "%s'd%d" % (m.group(1), int(m.group(2)) + 1)),
    ("bit_flip",      re.compile(r"1'b([01])"),
     lambda m: "1'b%d" % (1 - int(m.group(1)))),
    ("drop_not",      re.compile(r"[~!](?=[A-Za-z_(])"), lambda m: ""),
    ("lt_to_le",      re.compile(r"(?<![<=])<(?![<=])"), lambda m: "<="),
    ("lpf_iotype",    re.compile(r"IO_TYPE=LVCMOS(25|33)"),
     lambda m: "IO_TYPE=LVCMOS%s" % ("33" if m.group(1) == "25" else "25")),
    ("lpf_frequency", re.compile(r"FREQUENCY PORT \"(\w+)\"(\s+)([\d.]+) MHZ"),
     lambda m: "FREQUENCY PORT \"%s\"%s%s MHZ" % (m.group(1), m.group(2),
                                                str(float(m.group(3)) / 2))),
]
OPERATOR_NAMES = [name for name, _, _ in OPERATORS]

COPY_ITEMS = ["Makefile", "rtl", "tb", "tests", "constraints", "scripts",
              "flow", "models"]


def read_table(path):
    rows = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    header = lines[0].split("\t")
    if header != COLUMNS:
        raise SystemExit("planted: table header is %r, expected %r" % (header, COLUMNS))
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit("planted: unparsed table line: %r" % line)
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def operator(name):
    for op_name, pattern, replace in OPERATORS:
        if op_name == name:
            return pattern, replace
    raise SystemExit("planted: unknown operator %r" % name)


def find_anchor(text_lines, anchor):
    hits = [index for index, line in enumerate(text_lines) if line.strip() == anchor]
    return hits


def apply_row(root, row):
    path = os.path.join(root, row["file"])
    if not os.path.exists(path):
        raise RuntimeError("file %s is missing" % row["file"])
    with open(path) as handle:
        text_lines = handle.read().split("\n")
    hits = find_anchor(text_lines, row["anchor"])
    if len(hits) != 1:
        raise RuntimeError("anchor found %d times in %s: %r"
                           % (len(hits), row["file"], row["anchor"]))
    pattern, replace = operator(row["operator"])
    line = text_lines[hits[0]]
    match = pattern.search(line)
    if not match or match.group(0) != row["before"] or replace(match) != row["after"]:
        raise RuntimeError("operator %s does not give %r -> %r on the line"
                           % (row["operator"], row["before"], row["after"]))
    mutated = line[:match.start()] + row["after"] + line[match.end():]
    text_lines[hits[0]] = mutated
    with open(path, "w") as handle:
        handle.write("\n".join(text_lines))
    return hits[0] + 1


def candidate_lines(path, allowed):
    with open(path) as handle:
        text_lines = handle.read().split("\n")
    counts = {}
    for line in text_lines:
        counts[line.strip()] = counts.get(line.strip(), 0) + 1
    candidates = []
    for line in text_lines:
        stripped = line.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        if counts[stripped] != 1:
            continue
        for op_name, pattern, replace in OPERATORS:
            if op_name not in allowed:
                continue
            match = pattern.search(stripped)
            if match:
                candidates.append((stripped, op_name, match.group(0), replace(match)))
    return candidates


def command_draw(args):
    rows = read_table(args.table) if os.path.exists(args.table) else []
    rng = random.Random(args.seed)
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    used = set((row["file"], row["anchor"]) for row in rows)
    new_rows = []
    for spec in args.spec:
        file_name, check = spec.split(":", 1)
        allowed = OPERATOR_NAMES if not file_name.endswith(".lpf") else \
            ["lpf_iotype", "lpf_frequency"]
        if not file_name.endswith(".lpf"):
            allowed = [name for name in allowed if not name.startswith("lpf_")]
        candidates = [c for c in candidate_lines(file_name, allowed)
                      if (file_name, c[0]) not in used]
        if not candidates:
            raise SystemExit("planted: no candidate line in %s" % file_name)
        anchor, op_name, before, after = rng.choice(candidates)
        used.add((file_name, anchor))
        new_rows.append({"id": "F%02d" % next_id, "file": file_name, "anchor": anchor,
                         "operator": op_name, "before": before, "after": after,
                         "check": check, "status": "active", "note": "-"})
        next_id += 1
    exists = os.path.exists(args.table)
    with open(args.table, "a") as handle:
        if not exists:
            handle.write("# Planted faults, drawn by scripts/planted_faults.py draw; "
                         "rows are only ever appended.\n")
            handle.write("\t".join(COLUMNS) + "\n")
        for row in new_rows:
            handle.write("\t".join(row[c] for c in COLUMNS) + "\n")
            print("drew %(id)s %(file)s %(operator)s: %(anchor)s" % row)
    return 0


def copy_tree(root, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    os.makedirs(target)
    for item in COPY_ITEMS:
        source = os.path.join(root, item)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(target, item),
                            ignore=shutil.ignore_patterns("build"))
        elif os.path.exists(source):
            shutil.copy2(source, os.path.join(target, item))
        else:
            raise RuntimeError("%s is missing from the tree" % item)


def command_run(args):
    rows = read_table(args.table)
    active = [row for row in rows if row["status"] == "active"]
    if len(active) < 3:
        print("planted: only %d active rows, at least 3 are required" % len(active))
        return 1
    if not any(row["file"].startswith("constraints/") or row["file"].startswith("flow/")
               for row in active):
        print("planted: no active row in constraints or flow settings")
        return 1
    root = os.getcwd()
    os.makedirs(args.work, exist_ok=True)

    def run_one(row):
        target = os.path.join(os.path.abspath(args.work), row["id"])
        try:
            copy_tree(root, target)
            line_number = apply_row(target, row)
        except RuntimeError as error:
            return row, False, "cannot plant: %s" % error
        log_path = target + ".log"
        with open(log_path, "w") as log:
            process = subprocess.Popen(["make", "--no-print-directory"] + row["check"].split(),
                                       cwd=target, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                status = process.wait(timeout=args.timeout)
                outcome = "check exit %d" % status
            except subprocess.TimeoutExpired:
                # A check that hangs on the fault has not shown that it
                # catches it: the row is undecided, which fails the run.
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                return row, None, "line %d, check timed out after %d s, log %s" % (
                    line_number, args.timeout, log_path)
        caught = status != 0
        return row, caught, "line %d, %s, log %s" % (line_number, outcome, log_path)

    import concurrent.futures
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, caught, note in pool.map(run_one, active):
            word = {True: "CAUGHT", False: "MISSED", None: "UNDECIDED"}[caught]
            if not caught:
                failures += 1
            print("%s %s %s %s (%s): %s" % (word, row["id"], row["file"], row["operator"],
                                           row["check"], note), flush=True)
    caught_count = len(active) - failures
    print("planted: %d passed, %d failed" % (caught_count, failures))
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw = sub.add_parser("draw")
    draw.add_argument("--table", required=True)
    draw.add_argument("--seed", type=int, required=True)
    draw.add_argument("spec", nargs="+", help="FILE:CHECK (make targets, space separated)")
    run = sub.add_parser("run")
    run.add_argument("--table", required=True)
    run.add_argument("--work", required=True)
    run.add_argument("--jobs", type=int, default=5)
    run.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    if args.command == "draw":
        return command_draw(args)
    return command_run(args)


if __name__ == "__main__":
    sys.exit(main())
