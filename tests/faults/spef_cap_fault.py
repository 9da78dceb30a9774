#!/usr/bin/env python3
# ============================================================================
# spef_cap_fault.py
# Copy of a sign-off output folder with one net's capacitance multiplied,
# for the flat timing check
# ============================================================================
"""Usage: spef_cap_fault.py SIGNOFF_DIR NET OUT_DIR [FACTOR]

Makes OUT_DIR a sign-off output folder as flat_timing.tcl reads it: a link
to SIGNOFF_DIR/layout/final.v, and copies of parasitics/SS.spef and
parasitics/FF.spef in which every capacitance of net NET (to ground and
coupling, in the net's own section, and its total) is multiplied by FACTOR
(default 40). The net's driver then slows down, and a path through the net
fails setup. OUT_DIR must lie under build/. Exits 2 when the net or a file
is missing.

The default case is the top's net that carries u_bank1's out_valid to the
dispatch registers, on the worst crossing setup path at the slow corner:

    python3 tests/faults/spef_cap_fault.py build/top-route/so-final \\
        _09821_ build/flat/fault/top
"""

import os
import re
import sys

CORNERS = ("SS.spef", "FF.spef")


def fail(text):
    print("spef_cap_fault: cannot run: %s" % text)
    sys.exit(2)


def scale_net(lines, net, factor):
    """Multiplies the capacitances of one net's section in place.

    Returns the number of capacitance entries changed."""
    # The name map, ahead of the first net section, gives the net's index.
    index = None
    for line in lines:
        if line.startswith("*D_NET"):
            break
        fields = line.split()
        if len(fields) == 2 and fields[1] == net and re.match(r"^\*\d+$", fields[0]):
            index = fields[0]
            break
    name = index if index is not None else net
    start = None
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "*D_NET" and fields[1] == name:
            start = number
            break
    if start is None:
        fail("net %s has no *D_NET section" % net)
    fields = lines[start].split()
    lines[start] = "*D_NET %s %.6g\n" % (fields[1], float(fields[2]) * factor)
    changed = 0
    section = None
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if line.startswith("*END"):
            break
        if line.startswith("*"):
            section = line.split()[0]
            continue
        if section != "*CAP":
            continue
        fields = line.split()
        # index, node, value or index, node, node, value
        if len(fields) not in (3, 4):
            fail("unparsed capacitance line %d: %s" % (number + 1, line.strip()))
        fields[-1] = "%.6g" % (float(fields[-1]) * factor)
        lines[number] = " ".join(fields) + "\n"
        changed += 1
    if changed == 0:
        fail("net %s has no capacitance entry" % net)
    return changed


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        sys.exit(2)
    source, net, out = sys.argv[1], sys.argv[2], sys.argv[3]
    factor = float(sys.argv[4]) if len(sys.argv) == 5 else 40.0
    repo = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    build = os.path.realpath(os.path.join(repo, "build"))
    if not os.path.realpath(out).startswith(build + os.sep):
        fail("%s is not under build/" % out)
    netlist = os.path.join(source, "layout", "final.v")
    if not os.path.exists(netlist):
        fail("missing input %s" % netlist)
    os.makedirs(os.path.join(out, "layout"), exist_ok=True)
    os.makedirs(os.path.join(out, "parasitics"), exist_ok=True)
    link = os.path.join(out, "layout", "final.v")
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.realpath(netlist), link)
    for corner in CORNERS:
        path = os.path.join(source, "parasitics", corner)
        if not os.path.exists(path):
            fail("missing input %s" % path)
        with open(path) as handle:
            lines = handle.readlines()
        changed = scale_net(lines, net, factor)
        with open(os.path.join(out, "parasitics", corner), "w") as handle:
            handle.writelines(lines)
        print("%s: %d capacitances of %s multiplied by %g" % (corner, changed, net, factor))


if __name__ == "__main__":
    main()
