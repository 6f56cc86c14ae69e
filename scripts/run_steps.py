#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_steps.py  Run make steps in parallel and summarize
# ----------------------------------------------------------------------------
"""Run make targets side by side, each with its own log.

A step written "a>b" runs b after a in the same job, and b is skipped as a
failure when a fails. With --nice every chain but those that start with a
step of --nice-except (a comma-separated list) runs at that niceness, so
that the longest chains keep their cores while the others share the rest.
Every step runs to its end; each line gives the step's wall and processor
time, the closing line counts passed and failed steps, and the exit status
is non-zero on any failure.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time


def run_chain(chain, log_dir, make_jobs, niceness):
    results = []
    failed = False
    for target in chain.split(">"):
        log_path = os.path.join(log_dir, target + ".log")
        if failed:
            results.append((target, False, 0.0, 0.0, log_path, "not run, earlier step failed"))
            continue
        start = time.time()
        with open(log_path, "w") as log:
            command = ["make", "--no-print-directory", "-j", str(make_jobs), target]
            if niceness:
                command = ["nice", "-n", str(niceness)] + command
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
            # wait4 reaps the step and gives its processor time and that of
            # all it waited for; Popen is told so that it does not wait again
            _, wait_status, usage = os.wait4(process.pid, 0)
            status = process.returncode = os.waitstatus_to_exitcode(wait_status)
        elapsed = time.time() - start
        cpu = usage.ru_utime + usage.ru_stime
        ok = status == 0
        results.append((target, ok, elapsed, cpu, log_path, "" if ok else "exit %d" % status))
        failed = not ok
    return results


def read_lines(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.readlines()
    except OSError:
        return ["(no log)\n"]


def failure_excerpt(path, tail_lines=40, context=15, places=3):
    """Lines before each of the first make error lines, then the log's tail.

    A step that runs make with -O prints a failing sub-target's output where
    that sub-target ended, which can be far above the log's tail.
    """
    lines = read_lines(path)
    excerpt = []
    shown_to = 0
    errors = [i for i, line in enumerate(lines) if re.search(r"\*\*\* \[.*\] Error", line)]
    for index in errors[:places]:
        start = max(shown_to, index - context)
        if start > shown_to:
            excerpt.append("...\n")
        excerpt.extend(lines[start:index + 1])
        shown_to = index + 1
    start = max(shown_to, len(lines) - tail_lines)
    if start > shown_to:
        excerpt.append("...\n")
    excerpt.extend(lines[start:])
    return excerpt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--make-jobs", type=int, default=2)
    parser.add_argument("--nice", type=int, default=0)
    parser.add_argument("--nice-except", default="")
    parser.add_argument("steps", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.log_dir, exist_ok=True)
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for chain in args.steps:
            niceness = 0 if chain.split(">")[0] in args.nice_except.split(",") else args.nice
            futures[pool.submit(run_chain, chain, args.log_dir, args.make_jobs, niceness)] = chain
        for future in concurrent.futures.as_completed(futures):
            for target, ok, elapsed, cpu, log_path, note in future.result():
                results.append((target, ok, cpu))
                word = "PASS" if ok else "FAIL"
                print("%s %-22s %7.1f s  cpu %7.1f s  %s %s"
                      % (word, target, elapsed, cpu, log_path, note), flush=True)
                if not ok:
                    for line in failure_excerpt(log_path):
                        print("    | " + line.rstrip())

    passed = sum(1 for _, ok, _ in results if ok)
    failed = len(results) - passed
    print("steps: %d passed, %d failed, processor time %.1f s"
          % (passed, failed, sum(cpu for _, _, cpu in results)))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
