#!/usr/bin/env python3
# ============================================================================
# handoff_pins.py
# Outline and pin file of a routed level, from its DEF
# ============================================================================
"""Usage: handoff_pins.py IN.def OUT.def

Writes OUT.def with the header of IN.def (version, dividers, design name,
units), its DIEAREA and its PINS section as the layout tool wrote them, and
nothing else: no rows, tracks, vias, components, blockages or nets. The
written file is read back with scripts/layout_db.py; every pin must carry a
direction and at least one placed shape, and the count must equal the
section's own count. Exits 0 when written, 2 when the input is missing, a
section is not closed or the written file fails the read-back.
"""

import os
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPO, "scripts"))

import layout_db  # noqa: E402

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")
SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
            "COMPONENTMASKSHIFT", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
            "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT")


def fail(text):
    print("handoff_pins: cannot run: %s" % text)
    sys.exit(2)


def outline_and_pins(path):
    """Header lines, the DIEAREA line and the PINS section's lines."""
    header = []
    pins = []
    declared = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if section == "PINS":
                        pins.append(line)
                    section = None
                elif section == "PINS":
                    pins.append(line)
                continue
            if words[0] in SECTIONS:
                section = "EXTENSION" if words[0] == "BEGINEXT" else words[0]
                if section == "PINS":
                    declared = int(words[1])
                    pins.append(line)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                break
            if words[0] in HEADER:
                if not line.rstrip().endswith(";"):
                    fail("%s: %s statement over more than one line" % (path, words[0]))
                header.append(line)
    if section is not None:
        fail("%s: section %s has no END" % (path, section))
    if declared is None:
        fail("%s: no PINS section" % path)
    if not any(line.startswith("DIEAREA") for line in header):
        fail("%s: no DIEAREA" % path)
    return header, pins, declared


def main():
    if len(sys.argv) != 3:
        fail("usage: handoff_pins.py IN.def OUT.def")
    source, target = sys.argv[1:]
    if not os.path.isfile(source):
        fail("missing %s" % source)
    header, pins, declared = outline_and_pins(source)
    with open(target + ".new", "w") as out:
        out.write("# Outline and pins of the routed layout: DIEAREA and PINS as the layout tool\n"
                  "# wrote them; written by flow/stages/handoff_pins.py\n")
        out.writelines(header)
        out.write("\n")
        out.writelines(pins)
        out.write("\nEND DESIGN\n")
    try:
        written = layout_db.Def(target + ".new")
    except layout_db.ParseError as error:
        fail(str(error))
    faults = []
    if len(written.pins) != declared:
        faults.append("%d pins read back, the section declares %d" % (len(written.pins), declared))
    for name, pin in sorted(written.pins.items()):
        if not pin["direction"]:
            faults.append("pin %s has no direction" % name)
        if not pin["shapes"]:
            faults.append("pin %s has no placed shape" % name)
    if written.components or written.wires or written.nets:
        faults.append("components or nets in the written file")
    if faults:
        os.remove(target + ".new")
        fail("; ".join(faults[:10]))
    os.replace(target + ".new", target)
    die = written.die_microns()
    layers = sorted({shape[0] for pin in written.pins.values() for shape in pin["shapes"]},
                    key=lambda layer: (layout_db.metal_index(layer) is None, layout_db.metal_index(layer) or 0, layer))
    print("wrote %s: %s, die %.3f x %.3f um, %d pins on %s"
          % (target, written.design, die[2] - die[0], die[3] - die[1], len(written.pins), " ".join(layers)))


if __name__ == "__main__":
    main()
