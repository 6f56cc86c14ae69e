#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tb_alone.py  Each top-level test alone against its shard
# ----------------------------------------------------------------------------
"""Runs every test of a suite in a simulator process of its own and the same
suite in shards, a bounded number of processes at a time, and compares the
verdicts. A test fails the run when it fails alone and is not a listed miss,
when its verdict alone differs from its verdict in its shard, or when either
run left no verdict. --judge reads a table of verdicts instead of running, so
that the rules can be shown to fail on a committed case table."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

START = re.compile(r"^[0-9.]+ ns +([a-z0-9_]+): start$")
VERDICT = re.compile(r"^[0-9.]+ ns +(PASS|FAIL) ([a-z0-9_]+)")
CLOSING = re.compile(r"^tb_top: [0-9]+ passed, [0-9]+ failed$")


def suite_tests(binary, suite):
    output = subprocess.run([binary, "+list", "+suite=" + suite], check=True,
                            capture_output=True, text=True).stdout
    tests = [line.strip() for line in output.splitlines() if re.fullmatch(r"[a-z0-9_]+", line.strip())]
    if not tests:
        sys.exit("tb_alone: %s +list printed no test" % binary)
    return tests


def run(command, log_path):
    with open(log_path, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    return status


def read_log(path):
    """Verdict of every test that a log started, and whether it closed."""
    verdicts = {}
    closed = False
    if not os.path.exists(path):
        return verdicts, closed
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = START.match(line)
            if match:
                verdicts.setdefault(match.group(1), "NONE")
                continue
            match = VERDICT.match(line)
            if match:
                verdicts[match.group(2)] = match.group(1)
                continue
            if CLOSING.match(line):
                closed = True
    return verdicts, closed


def judge(rows, misses):
    """Adds a result to each row and returns the failure messages."""
    failures = []
    for row in rows:
        test, alone, sharded = row["test"], row["alone"], row["sharded"]
        if alone not in ("PASS", "FAIL"):
            row["result"] = "no verdict alone"
        elif sharded not in ("PASS", "FAIL"):
            row["result"] = "no verdict in shard"
        elif alone != sharded:
            row["result"] = "differs"
        elif alone == "FAIL" and test not in misses:
            row["result"] = "fails"
        elif alone == "FAIL":
            row["result"] = "listed miss"
        else:
            row["result"] = "ok"
        if row["result"] not in ("ok", "listed miss"):
            failures.append("tb_alone: %s %s (alone %s, in shard %s %s)" %
                            (test, row["result"], alone, row["shard"], sharded))
    return failures


def print_table(rows, path):
    header = ("test", "shard", "alone", "sharded", "result")
    width = max(len(row["test"]) for row in rows) + 2
    lines = ["%-*s%-7s%-9s%-9s%s" % ((width,) + header)]
    for row in rows:
        lines.append("%-*s%-7s%-9s%-9s%s" % (width, row["test"], row["shard"], row["alone"],
                                            row["sharded"], row["result"]))
    print("\n".join(lines))
    if path:
        with open(path, "w") as handle:
            handle.write("\t".join(header) + "\n")
            for row in rows:
                handle.write("\t".join(str(row[key]) for key in header) + "\n")


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "test":
                continue
            if len(fields) < 4:
                sys.exit("tb_alone: %s: line not understood: %s" % (path, line.rstrip()))
            rows.append({"test": fields[0], "shard": fields[1], "alone": fields[2], "sharded": fields[3]})
    if not rows:
        sys.exit("tb_alone: %s holds no row" % path)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", help="Verilator build of the top-level bench")
    parser.add_argument("--out", help="folder for the logs and the table")
    parser.add_argument("--suite", default="all")
    parser.add_argument("--shards", type=int, default=12)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--args", default="", help="plusargs given to every run")
    parser.add_argument("--misses", default="", help="listed misses, separated by blanks")
    parser.add_argument("--judge", help="table of test, shard, alone and sharded verdicts to judge")
    parser.add_argument("--resume", action="store_true",
                        help="keep the logs in --out that reached their closing line")
    options = parser.parse_args()
    misses = set(options.misses.split())

    # judge a committed table
    if options.judge:
        rows = read_table(options.judge)
        failures = judge(rows, misses)
        print_table(rows, None)
        for failure in failures:
            print(failure)
        print("tb_alone: %d tests, %d failed" % (len(rows), len(failures)))
        return 1 if failures else 0

    if not options.binary or not options.out:
        parser.error("--binary and --out are needed unless --judge is given")
    os.makedirs(options.out, exist_ok=True)
    tests = suite_tests(options.binary, options.suite)
    extra = options.args.split()

    # shards as in CI, then every test alone
    jobs = []
    for shard in range(options.shards):
        command = [options.binary, "+verilator+quiet", "+suite=" + options.suite,
                   "+shards=%d" % options.shards, "+shard=%d" % shard] + extra
        jobs.append((command, os.path.join(options.out, "shard_%d.log" % shard)))
    for test in tests:
        command = [options.binary, "+verilator+quiet", "+test=" + test] + extra
        jobs.append((command, os.path.join(options.out, "alone_%s.log" % test)))
    if options.resume:
        jobs = [job for job in jobs if not read_log(job[1])[1]]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        list(pool.map(lambda job: run(*job), jobs))

    # verdicts
    sharded = {}
    for shard in range(options.shards):
        verdicts, closed = read_log(os.path.join(options.out, "shard_%d.log" % shard))
        for test, verdict in verdicts.items():
            sharded[test] = verdict if verdict != "NONE" or closed else "CRASH"
    rows = []
    for position, test in enumerate(tests):
        verdicts, closed = read_log(os.path.join(options.out, "alone_%s.log" % test))
        alone = verdicts.get(test, "NONE")
        if alone == "PASS" and not closed:
            alone = "CRASH"
        rows.append({"test": test, "shard": position % options.shards, "alone": alone,
                     "sharded": sharded.get(test, "NONE")})
    failures = judge(rows, misses)
    print_table(rows, os.path.join(options.out, "tb_alone.tsv"))
    for failure in failures:
        print(failure)
    print("tb_alone: %d tests, %d failed" % (len(rows), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
