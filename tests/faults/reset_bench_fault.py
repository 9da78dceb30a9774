#!/usr/bin/env python3
# ============================================================================
# reset_bench_fault.py
# Verdict of the top bench's reset test at and below the minimum low time
# ============================================================================
# Reads two logs of the top bench's reset test (+test=reset) and the
# simulator's exit status beside each (NAME.status): one with the resets at
# the port of the interface's minimum low time of rst_n, and one with them
# shorter. Passes only when both runs ended, the first passed with three
# resets at the port, and the second failed with at least one error on an
# AR, AW or W valid after the rise of rst_n.
#
#   reset_bench_fault.py MINIMUM_LOG SHORT_LOG

import os
import re
import sys

WINDOW = re.compile(r"^ERROR .*\[axi\] AR/AW/W valid .* after the rise of rst_n")
FALL = re.compile(r"^reset: rst_n falls for ")


def read_run(path):
    status_path = os.path.splitext(path)[0] + ".status"
    if not os.path.isfile(path) or not os.path.isfile(status_path):
        return None
    lines = open(path, errors="replace").read().splitlines()
    status = open(status_path).read().strip()
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    return {
        "status": status,
        "verdict": verdicts[-1] if verdicts else "",
        "errors": [line for line in lines if line.startswith("ERROR ")],
        "window": [line for line in lines if WINDOW.match(line)],
        "falls": [line for line in lines if FALL.match(line)],
    }


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: reset_bench_fault.py MINIMUM_LOG SHORT_LOG")
    problems = []
    runs = {}
    for name, path in (("minimum", sys.argv[1]), ("short", sys.argv[2])):
        run = read_run(path)
        if run is None:
            print("reset bench fault: FAIL: cannot run: no log or exit status for %s" % path)
            return 1
        runs[name] = run
        if run["status"] not in ("0", "1"):
            problems.append("%s: the simulator ended with status %s (crash or no run)" % (name, run["status"]))
        if not run["verdict"]:
            problems.append("%s: the bench printed no verdict" % name)
        print("reset bench fault: %s: %s; %d errors, %d on a valid after the rise" %
              (name, run["verdict"] or "no verdict", len(run["errors"]), len(run["window"])))
        for line in run["falls"]:
            print("  " + line[:200])
    minimum = runs["minimum"]
    short = runs["short"]
    if not minimum["verdict"].startswith("BENCH PASS"):
        problems.append("the run at the minimum low time did not pass")
        for line in minimum["errors"][:5]:
            print("  minimum: " + line[:300])
    if len(minimum["falls"]) != 3:
        problems.append("the run at the minimum low time made %d resets at the port, not 3" % len(minimum["falls"]))
    if not short["verdict"].startswith("BENCH FAIL"):
        problems.append("the run with the short reset passed")
    if not short["window"]:
        problems.append("no error of the short run names an AR, AW or W valid after the rise of rst_n")
    for line in short["window"][:3]:
        print("  short: " + line[:300])
    if problems:
        for problem in problems:
            print("reset bench fault: FAIL: " + problem)
        return 1
    print("reset bench fault: PASS: the bench passes at the minimum low time and fails below it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
