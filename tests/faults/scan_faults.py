#!/usr/bin/env python3
# ============================================================================
# scan_faults.py
# Edited stitched netlists that the scan shift check must fail
# ============================================================================
"""Usage: scan_faults.py NETLIST

Writes two copies of a stitched partition netlist to build/checks/faults/scan:
one with a chain link cut (the scan input of the 1000th scan flop tied low)
and one whose 1000th scan flop has its scan enable tied low, which only the
simulation can see. The check must exit 1 on both. Exits 1 when a fault goes
undetected, 2 when an edit finds nothing to change.
"""

import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(REPO, "scripts", "scan_flush.py")


def edit_pin(text, pin, number):
    matches = list(re.finditer(r"\.%s\((\\\S+ |[^()]+)\)" % pin, text))
    if len(matches) < number:
        print("scan_faults: cannot run: fewer than %d .%s connections" % (number, pin))
        sys.exit(2)
    match = matches[number - 1]
    return text[:match.start()] + ".%s(1'b0)" % pin + text[match.end():]


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    text = open(sys.argv[1]).read()
    work = os.path.join(REPO, "build", "checks", "faults", "scan")
    missed = 0
    for name, pin in (("link_cut", "SI"), ("enable_low", "SE")):
        folder = os.path.join(work, name)
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, "3_place.v")
        open(netlist, "w").write(edit_pin(text, pin, 1000))
        run = subprocess.run([sys.executable, CHECK, netlist, "--work", os.path.join(folder, "sim")],
                             capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if "FAIL" in line]
        detected = run.returncode == 1 and bool(lines)
        missed += 0 if detected else 1
        print("%-12s exit %d  %-7s %s" % (name, run.returncode, "caught" if detected else "MISSED",
                                         " | ".join(lines[:3])))
    if missed:
        print("FAIL: %d fault(s) not detected" % missed)
        sys.exit(1)
    print("PASS: every fault detected")


if __name__ == "__main__":
    main()
