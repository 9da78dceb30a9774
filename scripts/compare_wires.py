#!/usr/bin/env python3
# ============================================================================
# compare_wires.py
# Signal wiring of a changed layout against its start
# ============================================================================
"""Compares the routed signal nets of two DEF files of one block.

Every wire segment and via of each net is read from the NETS section. A net
whose set of segments differs is a rerouted net; a segment found on one side
only is a changed segment. The script prints the rerouted nets, the changed
segments by layer, and the nearest distance of a changed segment to the die
edge. It fails when a net's wire within --edge-um of the edge differs (each
segment's centre line cut to that band, and the vias and patches in it), when
a changed segment lies on a layer named by --frozen-layer, or when the two
files differ in their die area or special nets.

    compare_wires.py START.def CHANGED.def --edge-um 2 --frozen-layer M5 --frozen-layer M6
"""

import argparse
import re
import sys

# Vias of the kit by the two metals that they join.
VIA_LAYERS = re.compile(r"VIA(\d)(\d)")


def read_def(path):
    """Die area, special-net text and the segments of each regular net."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit(f"{path}: no UNITS or DIEAREA line")
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise SystemExit(f"{path}: no NETS section")
    segments = {}
    for entry in re.split(r";\s*\n", nets.group(1)):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            raise SystemExit(f"{path}: unparsed net entry: {entry[:80]}")
        name = entry[2:].split()[0]
        segments[name] = parse_routing(entry, path)
    return {
        "units": int(units.group(1)),
        "die": tuple(int(value) for value in die.groups()),
        "special": special.group(1) if special else "",
        "nets": segments,
    }


def parse_routing(entry, path):
    """Segments of one net: (layer, points, via, rect) with '*' resolved."""
    result = set()
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) (.*)", entry, re.S)
    if not match:
        return result
    body = match.group(2)
    body = re.split(r"\n\s*\+ (?!ROUTED|FIXED|COVER)", body)[0]
    for element in re.split(r"\s+NEW\s+", body.strip()):
        tokens = element.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        via = None
        rect = None
        last = (None, None)
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if rect == "pending":
                    rect = tuple(int(value) for value in values)
                else:
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    extension = tuple(values[2:])
                    last = (x, y)
                    points.append((x, y) + extension)
                index = close + 1
            elif token == "RECT":
                rect = "pending"
                index += 1
            elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "VIRTUAL"):
                index += 1 if token == "TAPER" else 2
            else:
                via = token
                index += 1
        if rect == "pending":
            raise SystemExit(f"{path}: unparsed RECT in {element[:80]}")
        result.add((layer, tuple(points), via, rect))
    return result


def segment_layers(segment):
    layer, _points, via, _rect = segment
    layers = {layer}
    if via:
        joined = VIA_LAYERS.match(via)
        if joined:
            layers |= {f"M{joined.group(1)}", f"M{joined.group(2)}", f"V{joined.group(1)}"}
        else:
            layers.add(via)
    return layers


def edge_distance(segment, die):
    """Distance in database units from the segment's nearest point to the die edge."""
    _layer, points, _via, rect = segment
    x0, y0, x1, y1 = die
    nearest = None
    for point in points:
        x, y = point[0], point[1]
        distance = min(x - x0, x1 - x, y - y0, y1 - y)
        nearest = distance if nearest is None else min(nearest, distance)
    if rect and points:
        x, y = points[0][0], points[0][1]
        for corner_x, corner_y in ((rect[0], rect[1]), (rect[2], rect[3])):
            distance = min(x + corner_x - x0, x1 - x - corner_x, y + corner_y - y0, y1 - y - corner_y)
            nearest = min(nearest, distance)
    return nearest


def band_pieces(segment, die, band):
    """The parts of a segment's centre line, via or patch that lie within
    band database units of the die edge, as hashable tuples."""
    layer, points, via, rect = segment
    x0, y0, x1, y1 = die
    ix0, iy0, ix1, iy1 = x0 + band, y0 + band, x1 - band, y1 - band
    pieces = set()
    if not points:
        return pieces
    if len(points) == 1 or via or rect:
        x, y = points[0][0], points[0][1]
        if not (ix0 < x < ix1 and iy0 < y < iy1):
            pieces.add((layer, (x, y), via, rect))
        if len(points) == 1:
            return pieces
    (xa, ya), (xb, yb) = points[0][:2], points[-1][:2]
    if ya == yb:
        low, high, fixed, inside = min(xa, xb), max(xa, xb), ya, iy0 < ya < iy1
        edges = (ix0, ix1)
        make = lambda a, b: (layer, (a, fixed), (b, fixed))
    elif xa == xb:
        low, high, fixed, inside = min(ya, yb), max(ya, yb), xa, ix0 < xa < ix1
        edges = (iy0, iy1)
        make = lambda a, b: (layer, (fixed, a), (fixed, b))
    else:
        pieces.add((layer, points))
        return pieces
    if not inside:
        pieces.add(make(low, high))
        return pieces
    if low <= edges[0]:
        pieces.add(make(low, min(high, edges[0])))
    if high >= edges[1]:
        pieces.add(make(max(low, edges[1]), high))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--edge-um", type=float, default=None)
    parser.add_argument("--frozen-layer", action="append", default=[])
    parser.add_argument("--list", type=int, default=20, help="rerouted nets printed by name")
    args = parser.parse_args()

    start = read_def(args.start)
    changed = read_def(args.changed)
    failures = []
    if start["die"] != changed["die"]:
        failures.append(f"die area differs: {start['die']} against {changed['die']}")
    if start["special"] != changed["special"]:
        failures.append("special nets (supplies) differ")

    names = sorted(set(start["nets"]) | set(changed["nets"]))
    rerouted = []
    added = {}
    removed = {}
    nearest = None
    nearest_net = None
    frozen_hits = []
    band = None if args.edge_um is None else round(args.edge_um * start["units"])
    edge_changes = []
    for name in names:
        before = start["nets"].get(name, set())
        after = changed["nets"].get(name, set())
        if before == after:
            continue
        rerouted.append(name)
        if band is not None:
            inside_before = set().union(*[band_pieces(item, start["die"], band) for item in before]) if before else set()
            inside_after = set().union(*[band_pieces(item, start["die"], band) for item in after]) if after else set()
            if inside_before != inside_after:
                edge_changes.append((name, len(inside_after - inside_before), len(inside_before - inside_after)))
        for side, segments in (("added", after - before), ("removed", before - after)):
            for segment in segments:
                tally = added if side == "added" else removed
                for layer in segment_layers(segment):
                    tally[layer] = tally.get(layer, 0) + 1
                    if layer in args.frozen_layer:
                        frozen_hits.append((name, side, segment))
                distance = edge_distance(segment, start["die"])
                if distance is not None and (nearest is None or distance < nearest):
                    nearest = distance
                    nearest_net = name

    units = start["units"]
    print(f"nets: {len(start['nets'])} in the start, {len(changed['nets'])} in the changed layout")
    print(f"nets rerouted: {len(rerouted)}")
    print(f"nets only in the start: {len(set(start['nets']) - set(changed['nets']))}")
    print(f"nets only in the changed layout: {len(set(changed['nets']) - set(start['nets']))}")
    for name in rerouted[:args.list]:
        print(f"  rerouted {name}")
    for layer in sorted(set(added) | set(removed)):
        print(f"layer {layer}: {added.get(layer, 0)} segments or vias added, {removed.get(layer, 0)} removed")
    if nearest is None:
        print("changed segments: none")
    else:
        print(f"nearest changed segment to the die edge: {nearest / units:.3f} um (net {nearest_net})")
    if band is not None:
        print(f"nets whose wire within {args.edge_um} um of the die edge changed: {len(edge_changes)}")
        for name, added_count, removed_count in edge_changes[:args.list]:
            failures.append(f"net {name}: wire within {args.edge_um} um of the die edge changed "
                            f"({added_count} pieces added, {removed_count} removed)")
        if len(edge_changes) > args.list:
            failures.append(f"{len(edge_changes) - args.list} more nets changed within {args.edge_um} um of the edge")
    for name, side, segment in frozen_hits[:args.list]:
        failures.append(f"net {name}: segment {side} on a frozen layer: {segment}")
    if len(frozen_hits) > args.list:
        failures.append(f"{len(frozen_hits) - args.list} more segments on frozen layers")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: wiring differs only in the rerouted nets above, away from the die edge and the frozen layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
