#!/usr/bin/env python3
# ============================================================================
# change1_bench_fault.py
# Verdict of a bench run that must fail
# ============================================================================
# Reads the log of the patched bench on an RTL with a wrong RTT field (release
# 1.0's RTT unit, or dispatch FIFO entries that keep its function) and the
# simulator's exit status beside it (sim.status). Passes only when the run
# ended, the bench failed, at least one error names the RTT field
# disp_data[31:0], and every error names it.
#
#   change1_bench_fault.py SIM_LOG

import os
import re
import sys

FIELD = "RTT field disp_data[31:0]"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: change1_bench_fault.py SIM_LOG")
    log_path = sys.argv[1]
    status_path = os.path.join(os.path.dirname(log_path), "sim.status")
    if not os.path.isfile(log_path) or not os.path.isfile(status_path):
        print("change1 bench fault: FAIL: cannot run: no log or exit status in %s" % os.path.dirname(log_path))
        return 1
    lines = open(log_path, errors="replace").read().splitlines()
    status = open(status_path).read().strip()
    errors = [line for line in lines if re.match(r"^ERROR ", line)]
    field = [line for line in errors if FIELD in line]
    other = [line for line in errors if FIELD not in line]
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    problems = []
    if status not in ("0", "1"):
        problems.append("the simulator ended with status %s (crash or no run)" % status)
    if not verdicts:
        problems.append("the bench printed no verdict")
    elif not verdicts[-1].startswith("BENCH FAIL"):
        problems.append("the bench passed: %s" % verdicts[-1])
    if not field:
        problems.append("no error names the %s" % FIELD)
    if other:
        problems.append("%d errors on something other than the RTT field" % len(other))
    print("change1 bench fault: %s; %d errors, %d on the RTT field" % (log_path, len(errors), len(field)))
    for line in field[:3]:
        print("  " + line[:300])
    for line in other[:5]:
        print("  other: " + line[:300])
    if problems:
        for problem in problems:
            print("change1 bench fault: FAIL: " + problem)
        return 1
    print("change1 bench fault: PASS: the bench fails on the RTT field and on nothing else")
    return 0


if __name__ == "__main__":
    sys.exit(main())
