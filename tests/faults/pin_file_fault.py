#!/usr/bin/env python3
# ============================================================================
# pin_file_fault.py
# Copy of the final revision's outline and pin file with one pin moved,
# which the pin comparison must fail
# ============================================================================
"""Usage: pin_file_fault.py HANDOFF_DIR [PIN] [OUT]

HANDOFF_DIR holds the hand-off of both revisions (base/ and final/, as
'make handoff' writes them). The comparison must first pass on the top's
real outline and pin files, base/pins/ccsc_top.pins.def and
final/pins/ccsc_top.pins.def. The final's file is then copied to OUT
(default HANDOFF_DIR/fault/ccsc_top.pins.def) with pin PIN (default
evt_valid) moved 2.16 um along its edge, and the comparison of the base's
file with the copy must exit 1 with exactly one difference, which names PIN
as moved.

Exits 0 when the comparison fails as it must, 1 when it passes the copy or
names anything else, 2 when an input is missing, the real files already
differ or the pin is not found.
"""

import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COMPARE = os.path.join(REPO, "scripts", "compare_pins.py")
STEP_UM = 2.16


def cannot_run(text):
    print("pin_file_fault: cannot run: %s" % text)
    sys.exit(2)


def compare(base, final):
    result = subprocess.run([sys.executable, COMPARE, "--def", base, final],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def move_pin(text, pin, step):
    """The DEF text with PIN's placement moved STEP database units along
    the die edge that it stands on."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        cannot_run("no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    start = re.search(r"^\s+- %s \+ NET " % re.escape(pin), text, re.M)
    if not start:
        cannot_run("pin %s not in the file" % pin)
    end = text.index(";", start.end())
    place = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)")
    found = list(place.finditer(text, start.end(), end))
    if len(found) != 1:
        cannot_run("pin %s has %d placements, expected one" % (pin, len(found)))
    match = found[0]
    x, y = int(match.group(2)), int(match.group(3))
    # Along a west or east edge the pin moves north, along a north or
    # south edge east.
    if min(x - x0, x1 - x) <= min(y - y0, y1 - y):
        y += step
    else:
        x += step
    moved = "+ %s ( %d %d )" % (match.group(1), x, y)
    return text[:match.start()] + moved + text[match.end():], (x, y)


def main():
    if len(sys.argv) < 2 or len(sys.argv) > 4:
        cannot_run("usage: pin_file_fault.py HANDOFF_DIR [PIN] [OUT]")
    handoff = sys.argv[1]
    pin = sys.argv[2] if len(sys.argv) > 2 else "evt_valid"
    out = sys.argv[3] if len(sys.argv) > 3 else os.path.join(handoff, "fault", "ccsc_top.pins.def")
    base = os.path.join(handoff, "base", "pins", "ccsc_top.pins.def")
    final = os.path.join(handoff, "final", "pins", "ccsc_top.pins.def")
    for path in (base, final):
        if not os.path.isfile(path):
            cannot_run("missing %s" % path)

    status, output = compare(base, final)
    if status != 0:
        print(output, end="")
        cannot_run("the comparison of the real files exits %d, not 0" % status)

    with open(final) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        cannot_run("no UNITS in %s" % final)
    faulty, place = move_pin(text, pin, int(round(STEP_UM * int(units.group(1)))))
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as handle:
        handle.write(faulty)
    print("pin_file_fault: %s moved %.2f um along its edge, to (%d, %d), in %s" % (pin, STEP_UM, place[0], place[1], out))

    status, output = compare(base, out)
    print(output, end="")
    differences = [line.strip() for line in output.splitlines() if line.startswith("  ")]
    named = [line for line in differences if re.search(r": pin %s moved by " % re.escape(pin), line)]
    if status == 1 and len(differences) == 1 and named:
        print("pin_file_fault: PASS, the comparison exits 1 and names %s" % pin)
        return 0
    print("pin_file_fault: FAIL, the comparison exits %d with %d differences, %d naming %s"
          % (status, len(differences), len(named), pin))
    return 1


if __name__ == "__main__":
    sys.exit(main())
