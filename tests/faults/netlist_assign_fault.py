#!/usr/bin/env python3
# ============================================================================
# netlist_assign_fault.py
# Placed netlist with a continuous assignment, which the equivalence check's
# netlist copy must refuse
# ============================================================================
"""Usage: netlist_assign_fault.py IN.v WORK

Writes WORK/assign.v, a copy of the placed netlist IN.v with one continuous
assignment before its 'endmodule': 'assign scan_out[0] = NET;', where NET is
the net on the D pin of the first flip-flop. A reader by names would join
the port with that net, so tools/eq_netlist_copy.tcl has to refuse the copy.
Runs the copy step as tools/eqcheck_run.sh does (port scan_out taken off)
and passes (exit 0) only when it exits 2 and names the assignment. Exits 1
when the copy step accepts the netlist, 2 when the edit cannot be made.
WORK must lie under build/.
"""

import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    in_file, work = sys.argv[1], sys.argv[2]
    build = os.path.realpath(os.path.join(REPO, "build"))
    if not os.path.realpath(work).startswith(build + os.sep):
        print("netlist_assign_fault: cannot run: %s is not under build/" % work)
        sys.exit(2)
    text = open(in_file).read()
    flop = re.search(r"^\s*(?:DFF|SDF)\w*\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    data = flop and re.search(r"\.D\(\s*([^()]*?)\s*\)", flop.group(1))
    end = text.rfind("endmodule")
    if data is None or end < 0 or re.search(r"^\s*assign\s", text, re.M):
        print("netlist_assign_fault: cannot run: no flip-flop D net, no endmodule, or an assignment already in %s" % in_file)
        sys.exit(2)
    net = data.group(1)
    os.makedirs(work, exist_ok=True)
    edited = os.path.join(work, "assign.v")
    line = "  assign scan_out[0] = %s%s;\n" % (net, " " if net.startswith("\\") else "")
    open(edited, "w").write(text[:end] + line + text[end:])
    print("netlist_assign_fault: %s:%s" % (edited, line.strip()))
    run = subprocess.run(["tclsh", os.path.join(REPO, "tools", "eq_netlist_copy.tcl"), edited,
                          os.path.join(work, "copy.v"), "scan_out"], capture_output=True, text=True)
    output = (run.stdout + run.stderr).strip()
    print(output)
    if run.returncode == 2 and "continuous assignments" in output:
        print("netlist_assign_fault: caught: the netlist copy refused the assignment (exit 2)")
        sys.exit(0)
    print("netlist_assign_fault: MISSED: the netlist copy exited %d" % run.returncode)
    sys.exit(1)


if __name__ == "__main__":
    main()
