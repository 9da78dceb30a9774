#!/usr/bin/env python3
# ============================================================================
# compare_pins.py
# Outline and pins of two revisions, which must be the same
# ============================================================================
"""Usage: compare_pins.py [--def BASE.def FINAL.def]... [--lef BASE.lef FINAL.lef]...

The final revision reuses the base revision's outline and pins unchanged.
Each --def pair is compared on the die area and, for every pin, its name,
direction, use, and each shape's layer and rectangle as placed (so a pin
that moved, changed layer or changed size differs). Each --lef pair is
compared, macro by macro, on the macro names, SIZE and, for every pin, its
name, direction, use, and each shape's layer and rectangle. Every
difference is printed with the pin or item that it concerns.

Exits 0 when every pair is the same, 1 on any difference, 2 when it cannot
run: no pair given, a missing file, a line that the reader cannot parse, a
pin shape that is not a rectangle (a polygon or a via), which the reader
skips, or a file without pins.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import layout_db  # noqa: E402


class CannotRun(Exception):
    pass


def shape_text(shape, scale):
    layer, x1, y1, x2, y2 = shape
    return "%s (%.3f %.3f) (%.3f %.3f)" % (layer, x1 / scale, y1 / scale, x2 / scale, y2 / scale)


def moved_by(shapes_a, shapes_b):
    """The one offset that carries every shape of A onto B, or None."""
    if len(shapes_a) != len(shapes_b) or not shapes_a:
        return None
    offsets = set()
    for a, b in zip(sorted(shapes_a), sorted(shapes_b)):
        if a[0] != b[0] or a[3] - a[1] != b[3] - b[1] or a[4] - a[2] != b[4] - b[2]:
            return None
        offsets.add((b[1] - a[1], b[2] - a[2]))
    return offsets.pop() if len(offsets) == 1 else None


def compare_pin_sets(where, pins_a, pins_b, scale, unit):
    """Differences between two {name: {direction, use, shapes}} maps."""
    differences = []
    for name in sorted(set(pins_a) - set(pins_b)):
        differences.append("%s: pin %s only in the base" % (where, name))
    for name in sorted(set(pins_b) - set(pins_a)):
        differences.append("%s: pin %s only in the final" % (where, name))
    for name in sorted(set(pins_a) & set(pins_b)):
        a, b = pins_a[name], pins_b[name]
        for field in ("direction", "use"):
            if a[field] != b[field]:
                differences.append("%s: pin %s %s %s in the base, %s in the final"
                                   % (where, name, field, a[field] or "(none)", b[field] or "(none)"))
        shapes_a = sorted(a["shapes"])
        shapes_b = sorted(b["shapes"])
        if shapes_a == shapes_b:
            continue
        offset = moved_by(shapes_a, shapes_b)
        if offset is not None:
            differences.append("%s: pin %s moved by (%.3f, %.3f) %s: base %s, final %s"
                               % (where, name, offset[0] / scale, offset[1] / scale, unit,
                                  shape_text(shapes_a[0], scale), shape_text(shapes_b[0], scale)))
            continue
        layers_a = sorted({shape[0] for shape in shapes_a})
        layers_b = sorted({shape[0] for shape in shapes_b})
        if layers_a != layers_b:
            differences.append("%s: pin %s on %s in the base, on %s in the final"
                               % (where, name, " ".join(layers_a), " ".join(layers_b)))
            continue
        only_a = [shape for shape in shapes_a if shape not in shapes_b]
        only_b = [shape for shape in shapes_b if shape not in shapes_a]
        differences.append("%s: pin %s shapes differ: base %s; final %s"
                           % (where, name,
                              ", ".join(shape_text(shape, scale) for shape in only_a[:3]) or "(none more)",
                              ", ".join(shape_text(shape, scale) for shape in only_b[:3]) or "(none more)"))
    return differences


def unread_pin_shapes(path, lef):
    """Pin shapes that the reader skips: polygons and vias."""
    skipped = ("POLYGON", "VIA")
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if lef:
                if words[0] == "PIN":
                    inside = True
                elif words[0] == "OBS":
                    inside = False
            else:
                if words[0] == "PINS":
                    inside = True
                elif words[:2] == ["END", "PINS"]:
                    inside = False
            if inside and any(word in skipped for word in words):
                raise CannotRun("%s line %d: a pin shape that is not a rectangle: %s" % (path, number, line.strip()))


def read_def(path):
    unread_pin_shapes(path, False)
    try:
        design = layout_db.Def(path)
    except layout_db.ParseError as error:
        raise CannotRun(str(error))
    except (ValueError, IndexError) as error:
        raise CannotRun("%s: unparsed line (%s)" % (path, error))
    if not design.pins:
        raise CannotRun("%s: no pins" % path)
    return design


def compare_defs(path_a, path_b):
    a = read_def(path_a)
    b = read_def(path_b)
    where = "DEF %s" % (a.design or os.path.basename(path_a))
    differences = []
    if a.design != b.design:
        differences.append("%s: design %s in the base, %s in the final" % (where, a.design, b.design))
    if a.dbu != b.dbu:
        raise CannotRun("units differ: %d and %d per micron" % (a.dbu, b.dbu))
    if a.die != b.die:
        differences.append("%s: die area (%.3f %.3f) (%.3f %.3f) in the base, (%.3f %.3f) (%.3f %.3f) in the final"
                           % ((where,) + a.die_microns() + b.die_microns()))
    differences += compare_pin_sets(where, a.pins, b.pins, float(a.dbu), "um")
    summary = "%s: die (%.3f %.3f) (%.3f %.3f), %d pins" % ((where,) + a.die_microns() + (len(a.pins),))
    return differences, summary


def read_lef(path):
    unread_pin_shapes(path, True)
    try:
        lef = layout_db.Lef().read(path)
    except layout_db.ParseError as error:
        raise CannotRun(str(error))
    except (ValueError, IndexError) as error:
        raise CannotRun("%s: unparsed line (%s)" % (path, error))
    if not lef.macros:
        raise CannotRun("%s: no MACRO" % path)
    for macro in lef.macros.values():
        if not macro.pins:
            raise CannotRun("%s: macro %s has no pins" % (path, macro.name))
    return lef


def lef_pins(macro):
    # LEF shapes are in microns; they are compared in nanometres, rounded.
    return {name: {"direction": pin["direction"], "use": pin["use"],
                   "shapes": [(shape[0],) + tuple(int(round(value * 1000)) for value in shape[1:])
                              for shape in pin["rects"]]}
            for name, pin in macro.pins.items()}


def compare_lefs(path_a, path_b):
    a = read_lef(path_a)
    b = read_lef(path_b)
    differences = []
    summaries = []
    for name in sorted(set(a.macros) - set(b.macros)):
        differences.append("LEF: macro %s only in the base" % name)
    for name in sorted(set(b.macros) - set(a.macros)):
        differences.append("LEF: macro %s only in the final" % name)
    for name in sorted(set(a.macros) & set(b.macros)):
        macro_a, macro_b = a.macros[name], b.macros[name]
        where = "LEF %s" % name
        if (macro_a.width, macro_a.height) != (macro_b.width, macro_b.height):
            differences.append("%s: SIZE %.3f BY %.3f in the base, %.3f BY %.3f in the final"
                               % (where, macro_a.width, macro_a.height, macro_b.width, macro_b.height))
        differences += compare_pin_sets(where, lef_pins(macro_a), lef_pins(macro_b), 1000.0, "um")
        summaries.append("%s: SIZE %.3f BY %.3f, %d pins" % (where, macro_a.width, macro_a.height, len(macro_a.pins)))
    return differences, "; ".join(summaries)


def arguments(argv):
    pairs = []
    index = 0
    while index < len(argv):
        kind = argv[index]
        if kind not in ("--def", "--lef"):
            raise CannotRun("unknown argument %s" % kind)
        if index + 2 >= len(argv):
            raise CannotRun("%s wants two files" % kind)
        pairs.append((kind, argv[index + 1], argv[index + 2]))
        index += 3
    if not pairs:
        raise CannotRun("no --def or --lef pair given")
    return pairs


def main(argv):
    try:
        pairs = arguments(argv)
        differences = []
        for kind, path_a, path_b in pairs:
            for path in (path_a, path_b):
                if not os.path.isfile(path):
                    raise CannotRun("missing %s" % path)
            found, summary = (compare_defs if kind == "--def" else compare_lefs)(path_a, path_b)
            print("%s: %s (base %s, final %s)"
                  % ("same" if not found else "%d differences" % len(found), summary, path_a, path_b))
            differences += found
    except CannotRun as error:
        print("compare_pins: cannot run: %s" % error)
        return 2
    for line in differences:
        print("  " + line)
    if differences:
        print("compare_pins: FAIL, %d differences between the revisions" % len(differences))
        return 1
    print("compare_pins: PASS, outline and pins the same in both revisions")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
