#!/usr/bin/env python3
# ============================================================================
# reset_faults.py
# Edited RTL copy that the reset check must fail
# ============================================================================
"""Usage: reset_faults.py [REV] [--json DESIGN_JSON]

Copies rtl/ to build/checks/faults/reset/rtl, removes the reset of the
ingress register that holds an event (so evt_ready stays unknown after
reset), and runs the reset check on the copy through make. Runs the check
on the unedited RTL first, and then on the unedited RTL with rst_n low for
3.4 ns (two aclk cycles), less than the interface's minimum low time, which
leaves the AXI4 control outputs unknown after the rise. Exits 0 when the
clean RTL passes and both bad inputs fail, 1 otherwise, 2 when the edit
finds nothing to change.
"""

import os
import re
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


SHORT_LOW_PS = 3400


def run_check(rev, rtl, work, json_file, low_ps=None):
    command = ["make", "--no-print-directory", "-f", "tools/checks.mk", "reset-xcheck-%s" % rev,
               "XCHECK_RTL=%s" % rtl, "XCHECK_DIR=%s" % work]
    if low_ps is not None:
        command.append("XCHECK_LOW_PS=%d" % low_ps)
    if json_file:
        command.append("XCHECK_JSON=%s" % json_file)
    run = subprocess.run(command, cwd=REPO, capture_output=True, text=True)
    return run.returncode, run.stdout + run.stderr


def main():
    args = sys.argv[1:]
    json_file = None
    if "--json" in args:
        index = args.index("--json")
        json_file = args[index + 1]
        del args[index:index + 2]
    rev = args[0] if args else "base"
    work = os.path.join("build", "checks", "faults", "reset")
    rtl = os.path.join(work, "rtl")
    if os.path.isdir(os.path.join(REPO, rtl)):
        shutil.rmtree(os.path.join(REPO, rtl))
    shutil.copytree(os.path.join(REPO, "rtl"), os.path.join(REPO, rtl))

    path = os.path.join(REPO, rtl, "ccsc_ingress.v")
    text = open(path).read()
    edited, count = re.subn(r"^(\s*)held <= 1'b0;\n", "", text, count=1, flags=re.M)
    if count != 1:
        print("reset_faults: cannot run: no reset of held in ccsc_ingress.v")
        sys.exit(2)
    open(path, "w").write(edited)

    clean_status, clean_log = run_check(rev, "rtl", os.path.join(work, "clean"), json_file)
    fault_status, fault_log = run_check(rev, rtl, os.path.join(work, "edited"), json_file)
    short_status, short_log = run_check(rev, "rtl", os.path.join(work, "short"), json_file, SHORT_LOW_PS)
    print("clean RTL:  exit %d\n  %s" % (clean_status, "\n  ".join(clean_log.strip().splitlines()[-4:])))
    print("held without reset:  exit %d\n  %s" % (fault_status, "\n  ".join(fault_log.strip().splitlines()[-6:])))
    print("clean RTL, rst_n low for %d ps:  exit %d\n  %s" % (SHORT_LOW_PS, short_status,
          "\n  ".join(short_log.strip().splitlines()[-6:])))
    short_failed = short_status != 0 and "reset_xcheck %s: FAIL" % rev in short_log
    if clean_status == 0 and fault_status != 0 and "FAIL" in fault_log and short_failed:
        print("PASS: the removed reset and the short reset are detected and the clean RTL passes")
        sys.exit(0)
    print("FAIL: clean exit %d, edited exit %d, short reset exit %d" % (clean_status, fault_status, short_status))
    sys.exit(1)


if __name__ == "__main__":
    main()
