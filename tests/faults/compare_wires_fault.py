#!/usr/bin/env python3
# ============================================================================
# compare_wires_fault.py
# Copy of a routed DEF with one wire near the edge moved
# ============================================================================
"""Usage: compare_wires_fault.py START.def WORK

The wiring comparison (scripts/compare_wires.py) must first pass START
against itself with the edge bound of change 1 (2 um) and M5 and M6 frozen.
START is then copied to WORK/moved.def with one M2 to M4 segment of a signal
net that lies within 1 um of the die edge moved by 36 nm across its length,
and the comparison with --edge-um 2 must exit 1 with a FAIL line that names
that net. A second copy, WORK/upper.def, has one M5 segment moved inside
the die, away from the edge, and the comparison with M5 frozen must fail
naming that net.

Exits 0 when the comparison fails both copies as it must, 1 when it passes
one or names another net, 2 when an input is missing, the start fails
against itself or no such segment is found.
"""

import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COMPARE = os.path.join(REPO, "scripts", "compare_wires.py")
STEP = 36


def cannot_run(text):
    print(f"compare_wires_fault: cannot run: {text}")
    sys.exit(2)


def compare(start, changed, *options):
    result = subprocess.run([sys.executable, COMPARE, start, changed, *options],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def move_segment(text, layers, near_edge):
    """The DEF text with the first straight segment on one of LAYERS moved
    STEP units across its length; near_edge picks one within 1 um of the die
    edge, else one more than 5 um inside. Returns the text and the net."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        cannot_run("no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    nets = re.search(r"^NETS \d+ ;\n", text, re.M)
    if not nets:
        cannot_run("no NETS section")
    segment = re.compile(r"(ROUTED|NEW) (M\d) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)")
    net_name = re.compile(r"^    - (\S+) ", re.M)
    for match in segment.finditer(text, nets.end()):
        layer = match.group(2)
        if layer not in layers:
            continue
        xa, ya = int(match.group(3)), int(match.group(4))
        xb = xa if match.group(5) == "*" else int(match.group(5))
        yb = ya if match.group(6) == "*" else int(match.group(6))
        edge = min(xa - x0, x1 - xa, ya - y0, y1 - ya, xb - x0, x1 - xb, yb - y0, y1 - yb)
        if near_edge and edge > 1000:
            continue
        if not near_edge and edge < 5000:
            continue
        if xa == xb:
            moved = f"{match.group(1)} {layer} ( {xa + STEP} {ya} ) ( * {match.group(6)} )"
        elif ya == yb:
            moved = f"{match.group(1)} {layer} ( {xa} {ya + STEP} ) ( {match.group(5)} * )"
        else:
            continue
        owner = None
        for name in net_name.finditer(text, nets.end(), match.start()):
            owner = name.group(1)
        if owner is None:
            continue
        return text[:match.start()] + moved + text[match.end():], owner
    cannot_run("no segment of the kind in the start")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    start, work = sys.argv[1:]
    if not os.path.isfile(start):
        cannot_run(f"missing {start}")
    os.makedirs(work, exist_ok=True)
    status, output = compare(start, start, "--edge-um", "2", "--frozen-layer", "M5", "--frozen-layer", "M6")
    if status != 0:
        print(output)
        cannot_run("the start does not pass against itself")
    print("start against itself: PASS")

    with open(start) as handle:
        text = handle.read()
    verdict = 0
    for name, layers, near_edge, options in (
            ("moved.def", ("M2", "M3", "M4"), True, ["--edge-um", "2"]),
            ("upper.def", ("M5",), False, ["--frozen-layer", "M5"])):
        changed, net = move_segment(text, layers, near_edge)
        path = os.path.join(work, name)
        with open(path, "w") as handle:
            handle.write(changed)
        status, output = compare(start, path, *options)
        failures = [line for line in output.splitlines() if line.startswith("FAIL:")]
        escaped = re.escape(net)
        named = [line for line in failures if re.search(rf"\b{escaped}\b", line) or net in line]
        if status == 1 and failures and len(named) == len(failures):
            print(f"{name}: net {net} moved, comparison FAIL as it must: {failures[0]}")
        else:
            print(output)
            print(f"{name}: net {net} moved, but the comparison gave exit {status}")
            verdict = 1
    return verdict


if __name__ == "__main__":
    sys.exit(main())
