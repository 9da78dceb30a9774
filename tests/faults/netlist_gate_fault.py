#!/usr/bin/env python3
# ============================================================================
# netlist_gate_fault.py
# Netlist copy with one gate changed, for the equivalence check
# ============================================================================
"""Usage: netlist_gate_fault.py IN.v OUT.v [INSTANCE]

Writes a copy of a gate-level netlist in which one instance takes the
complementary cell of the same drive and threshold flavour, with the same
pins: XOR2 becomes XNOR2, XNOR2 XOR2, NAND2 NOR2, NOR2 NAND2, AND2 OR2 and
OR2 AND2. The output of that gate is inverted for some input values, so the
equivalence check of the copy must fail. Without INSTANCE the first XOR2 of
the file is changed, else the first gate of the table in file order. OUT.v
must lie under build/. Exits 2 when nothing can be changed.
"""

import os
import re
import sys

SWAPS = [("XOR2", "XNOR2"), ("XNOR2", "XOR2"), ("NAND2", "NOR2"),
         ("NOR2", "NAND2"), ("AND2", "OR2"), ("OR2", "AND2")]

# An instance line: cell, then the instance name (plain or escaped)
INSTANCE = re.compile(r"^(\s*)([A-Z][A-Za-z0-9]*?)(x[0-9p]+_ASAP7_75t_[A-Z]+)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()",
                      re.MULTILINE)


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        sys.exit(2)
    in_file, out_file = sys.argv[1], sys.argv[2]
    wanted = sys.argv[3] if len(sys.argv) == 4 else None
    repo = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    build = os.path.realpath(os.path.join(repo, "build"))
    if not os.path.realpath(out_file).startswith(build + os.sep):
        print("netlist_gate_fault: cannot run: %s is not under build/" % out_file)
        sys.exit(2)
    text = open(in_file).read()
    swaps = dict(SWAPS)
    chosen = None
    for match in INSTANCE.finditer(text):
        base, name = match.group(2), match.group(5)
        if base not in swaps:
            continue
        if wanted is not None:
            if name == wanted:
                chosen = match
                break
            continue
        if base == SWAPS[0][0]:
            chosen = match
            break
        if chosen is None:
            chosen = match
    if chosen is None:
        print("netlist_gate_fault: cannot run: no gate to change in %s" % in_file)
        sys.exit(2)
    old_cell = chosen.group(2) + chosen.group(3)
    new_cell = swaps[chosen.group(2)] + chosen.group(3)
    edited = text[:chosen.start(2)] + new_cell + text[chosen.end(3):]
    os.makedirs(os.path.dirname(os.path.abspath(out_file)), exist_ok=True)
    open(out_file, "w").write(edited)
    line = text.count("\n", 0, chosen.start()) + 1
    print("netlist_gate_fault: %s line %d: %s %s became %s" % (out_file, line, old_cell, chosen.group(5), new_cell))


if __name__ == "__main__":
    main()
