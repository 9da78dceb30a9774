#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed layout and flow settings against floorplan and scan targets
# ============================================================================
"""Usage: check_floorplan.py DEF [--level LEVEL] [--rev REV] [--flow DIR]
                          [--lef FILE ...] [--guide FILE] [--routed]

Exit 0 when every measured item meets its target, 1 when one misses, 2 when
an input is missing or can't be parsed.
"""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db as ldb  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets
UTILISATION = {("ccsc_bank", "base"): 51.0, ("ccsc_bank", "final"): 55.0,
               ("ccsc_sched", "base"): 46.0, ("ccsc_sched", "final"): 46.0}
UTILISATION_BAND = 3.0
ASPECT_RANGE = (1.3, 1.5)
CHANNEL_MAX = 12.0
KEEP_OUT = 25.0
KEEP_OUT_LAYERS = ("M1", "M2", "M3", "M4")
MAX_LAYER = {"ccsc_bank": "M6", "ccsc_sched": "M6", "ccsc_top": "M7"}
TAG_TO_ADDRESS_MAX = 20.0

# Pin sides of the top; the partitions keep every signal pin on their port edge.
TOP_PIN_SIDES = [("evt_*", "west"), ("ret_*", "west"), ("disp_*", "east"), ("rate_*", "east"),
                 ("m_axi_*", "south"), ("clk", "west"), ("rst_n", "west"), ("scan_*", "west"),
                 ("aclk", "south")]
PORT_EDGE = {"ccsc_bank": "south", "ccsc_sched": "east"}
# The scheduler has two port edges: events, releases, status, reset and scan
# from the west region on the west edge; issues, their credits and the clock
# toward the band on the east edge.
SCHED_PIN_SIDES = [("ev_*", "west"), ("rel_*", "west"), ("stat_merge", "west"), ("idle", "west"),
                   ("rst_n", "west"), ("scan_*", "west"), ("iss_*", "east"), ("miss_credit*", "east"),
                   ("clk", "east")]

# Scan chains: {scan_in, scan_out} own chains per level, and the partition
# chains that the top passes through.
OWN_CHAINS = {"ccsc_bank": [0, 1], "ccsc_sched": [0, 1], "ccsc_top": [10, 11, 12, 13]}
THROUGH_CHAINS = {0: ("u_sched", 0), 1: ("u_sched", 1), 2: ("u_bank0", 0), 3: ("u_bank0", 1),
                  4: ("u_bank1", 0), 5: ("u_bank1", 1), 6: ("u_bank2", 0), 7: ("u_bank2", 1),
                  8: ("u_bank3", 0), 9: ("u_bank3", 1)}
LEVEL_MACROS = {"ccsc_bank": ["fakeram_256x128", "fakeram7_64x28"],
                "ccsc_sched": ["fakeregfile_64x64"], "ccsc_top": []}


class Report:
    def __init__(self):
        self.failures = 0
        self.not_run = []

    def item(self, ok, text):
        print("%-4s %s" % ("ok" if ok else "FAIL", text))
        if not ok:
            self.failures += 1

    def info(self, text):
        print("     %s" % text)

    def skip(self, text):
        print("--   not checked: %s" % text)
        self.not_run.append(text)

    def section(self, title):
        print("\n%s\n%s" % (title, "-" * len(title)))


def cannot_run(message):
    print("check_floorplan: cannot run: %s" % message)
    sys.exit(2)


# Flow settings
# ----------------------------------------------------------------------------

def read_settings(flow_dir, level):
    path = os.path.join(flow_dir, level, "setup.tcl")
    if not os.path.isfile(path):
        cannot_run("no settings file %s" % path)
    text = open(path).read()
    settings = {}
    for name in ("signal_layers", "clock_layers"):
        match = re.search(r"^\s*set\s+%s\s+(M\d+)-(M\d+)\s*$" % name, text, re.M)
        if not match:
            cannot_run("%s: no 'set %s Mx-My'" % (path, name))
        settings[name] = (match.group(1), match.group(2))
    match = re.search(r"^\s*set\s+scan_chains\s+\{((?:[^{}]|\{[^{}]*\})*)\}\s*$", text, re.M)
    if not match:
        cannot_run("%s: no scan_chains setting" % path)
    settings["scan_chains"] = re.findall(r"\{(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\w+)\}", match.group(1))
    match = re.search(r"^\s*set\s+scan_exclude\s+\{(.*)\}\s*$", text, re.M)
    if not match:
        cannot_run("%s: no scan_exclude setting" % path)
    settings["scan_exclude"] = match.group(1).split()
    return settings, path


# Utilisation
# ----------------------------------------------------------------------------

def utilisation_of(design, lef):
    """Standard cells with taps over the core less macros, in percent."""
    x1, y1, x2, y2 = design.die_microns()
    core = (x2 - x1) * (y2 - y1)
    cells = macros = 0.0
    for component in design.components.values():
        macro = lef.macros[component.master]
        area = macro.width * macro.height
        if macro.cls.startswith("BLOCK"):
            macros += area
        elif macro.cls.startswith("CORE SPACER") or re.match(r"(FILL|DECAP)", component.master):
            continue
        else:
            cells += area
    return core, macros, cells, 100.0 * cells / (core - macros)


def check_utilisation(report, design, lef, level, rev, placed=None):
    """The target holds at placement (the specification's figure at the RTL
    freeze): a routed DEF is judged by its level's placed DEF, and its own
    figure, with the clock tree, hold buffers and sizing, is reported."""
    report.section("Utilisation")
    judged = placed or design
    core, macros, cells, value = utilisation_of(judged, lef)
    report.info("%score %.1f um2, macros %.1f um2, standard cells with taps %.1f um2"
                % ("placed DEF %s: " % judged.path if placed else "", core, macros, cells))
    if placed:
        report.info("routed utilisation %.1f %% (not judged: the target holds at placement)"
                    % utilisation_of(design, lef)[3])
    target = UTILISATION.get((level, rev))
    if target is None:
        report.info("utilisation %.1f %% (the specification sets no target at this level)" % value)
        return
    ok = abs(value - target) <= UTILISATION_BAND
    report.item(ok, "utilisation%s %.1f %%, target %.0f %% +-%.0f points"
                % (" at placement" if placed else "", value, target, UTILISATION_BAND))


# Macros
# ----------------------------------------------------------------------------

def instances_of(design, master):
    return sorted((c for c in design.components.values() if c.master == master), key=lambda c: c.name)


def check_macros(report, design, lef, level):
    report.section("Macro placement and orientation")
    die = design.die_microns()
    dbu = design.dbu
    for component in design.components.values():
        if lef.macros[component.master].cls.startswith("BLOCK") and component.status not in ("FIXED", "COVER"):
            report.item(False, "%s is %s, not fixed" % (ldb.unescape(component.name), component.status))

    if level == "ccsc_bank":
        data = instances_of(design, "fakeram_256x128")
        tags = instances_of(design, "fakeram7_64x28")
        report.item(len(data) == 2 and len(tags) == 4, "%d data macros and %d tag macros (2 and 4)" % (len(data), len(tags)))
        data_sides = {}
        for component in data:
            macro = lef.macros[component.master]
            box = ldb.instance_box(component, macro, dbu)
            distances = {"west": box[0] - die[0], "east": die[2] - box[2]}
            side = min(distances, key=distances.get)
            pins = ldb.pins_box(component, macro, dbu, macro.signal_pins())
            facing = ldb.facing_side(box, pins)
            inward = {"west": "east", "east": "west"}[side]
            data_sides[component.name] = (side, box)
            report.item(facing == inward, "data %s at the %s edge (%.2f um from it), %s, pins face %s (inward: %s)"
                        % (ldb.unescape(component.name), side, distances[side], component.orient, facing, inward))
            port_gap = box[1] - die[1]
            report.item(port_gap > 0.0, "data %s stands %.2f um clear of the port edge" % (ldb.unescape(component.name), port_gap))
        if len({side for side, box in data_sides.values()}) != len(data_sides):
            report.item(False, "both data macros are on the same edge")
        for component in tags:
            macro = lef.macros[component.master]
            box = ldb.instance_box(component, macro, dbu)
            pins = ldb.pins_box(component, macro, dbu, macro.signal_pins())
            facing = ldb.facing_side(box, pins)
            best = None
            for other in data:
                other_macro = lef.macros[other.master]
                address = ldb.pins_box(other, other_macro, dbu, [p for p in other_macro.pins if p.startswith("addr")])
                distance = ldb.box_distance(box, address)
                if best is None or distance < best[0]:
                    best = (distance, other)
            distance, other = best
            side = data_sides[other.name][0]
            inward = {"west": "east", "east": "west"}[side]
            report.item(distance <= TAG_TO_ADDRESS_MAX and facing == inward,
                        "tag %s %.2f um from the address pins of %s (at most %.0f), %s, pins face %s (inward: %s)"
                        % (ldb.unescape(component.name), distance, ldb.unescape(other.name), TAG_TO_ADDRESS_MAX,
                           component.orient, facing, inward))

    elif level == "ccsc_sched":
        payload = instances_of(design, "fakeregfile_64x64")
        report.item(len(payload) == 2, "%d payload macros (2)" % len(payload))
        issue_edge = PORT_EDGE[level]
        for component in payload:
            macro = lef.macros[component.master]
            box = ldb.instance_box(component, macro, dbu)
            distances = {"west": box[0] - die[0], "east": die[2] - box[2],
                         "south": box[1] - die[1], "north": die[3] - box[3]}
            side = min(distances, key=distances.get)
            pins = ldb.pins_box(component, macro, dbu, macro.signal_pins())
            facing = ldb.facing_side(box, pins)
            report.item(side == issue_edge and facing == "west",
                        "payload %s nearest the %s edge (%.2f um; issue edge: %s), %s, pins face %s (inward: west)"
                        % (ldb.unescape(component.name), side, distances[side], issue_edge, component.orient, facing))

    else:
        middle_y = (die[1] + die[3]) / 2.0
        banks = instances_of(design, "ccsc_bank")
        scheds = instances_of(design, "ccsc_sched")
        report.item(len(banks) == 4 and len(scheds) == 1, "%d banks and %d schedulers (4 and 1)" % (len(banks), len(scheds)))
        for component in banks:
            macro = lef.macros[component.master]
            box = ldb.instance_box(component, macro, dbu)
            pins = ldb.pins_box(component, macro, dbu, macro.signal_pins())
            facing = ldb.facing_side(box, pins)
            row = "north" if (box[1] + box[3]) / 2.0 > middle_y else "south"
            toward_band = "south" if row == "north" else "north"
            report.item(facing == toward_band, "%s in the %s row, %s, port edge faces %s (band: %s)"
                        % (component.name, row, component.orient, facing, toward_band))
        for component in scheds:
            macro = lef.macros[component.master]
            box = ldb.instance_box(component, macro, dbu)
            pins = ldb.pins_box(component, macro, dbu, [p for p in macro.pins if p.startswith("iss_")])
            facing = ldb.facing_side(box, pins)
            report.item(facing == "east", "%s %s, issue pins face %s (the band: east)" % (component.name, component.orient, facing))
        x1, y1, x2, y2 = die
        aspect = (x2 - x1) / (y2 - y1)
        report.item(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], "die %.3f x %.3f um, aspect %.3f (%.1f to %.1f)"
                    % (x2 - x1, y2 - y1, aspect, ASPECT_RANGE[0], ASPECT_RANGE[1]))


# Pins
# ----------------------------------------------------------------------------

def pin_side(design, pin):
    die = design.die
    if not pin["shapes"]:
        return None
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    distances = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    side = min(distances, key=distances.get)
    return side if distances[side] <= 0 else "inside"


def check_pins(report, design, level):
    report.section("Pin sides")
    signal = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if not pin["shapes"]]
    report.item(not unplaced, "%d signal pins, %d without a placed shape %s" % (len(signal), len(unplaced), unplaced[:5]))
    wrong = {}
    counts = {}
    for name, pin in sorted(signal.items()):
        side = pin_side(design, pin)
        counts[side] = counts.get(side, 0) + 1
        if level in ("ccsc_top", "ccsc_sched"):
            expected = None
            for pattern, edge in (TOP_PIN_SIDES if level == "ccsc_top" else SCHED_PIN_SIDES):
                if fnmatch.fnmatchcase(name, pattern):
                    expected = edge
                    break
        else:
            expected = PORT_EDGE[level]
        if expected is None:
            wrong.setdefault("no rule", []).append(name)
        elif side != expected:
            wrong.setdefault("%s instead of %s" % (side, expected), []).append(name)
    report.info("pins by edge: " + ", ".join("%s %d" % (side, count) for side, count in sorted(counts.items(), key=str)))
    if level in ("ccsc_top", "ccsc_sched"):
        for pattern, edge in (TOP_PIN_SIDES if level == "ccsc_top" else SCHED_PIN_SIDES):
            number = sum(1 for name in signal if fnmatch.fnmatchcase(name, pattern))
            report.info("%-12s %4d pins, %s edge" % (pattern, number, edge))
    else:
        report.info("port edge: %s" % PORT_EDGE[level])
    report.item(not wrong, "%d signal pins off their edge" % sum(len(names) for names in wrong.values()))
    for reason, names in sorted(wrong.items()):
        report.info("  %s: %d, e.g. %s" % (reason, len(names), " ".join(names[:6])))
    return signal


# Keep-out
# ----------------------------------------------------------------------------

def via_bottom(design, lef, via):
    layers = design.via_layers.get(via) or lef.vias.get(via)
    if not layers:
        return None
    indices = [ldb.metal_index(layer) for layer in layers if ldb.metal_index(layer)]
    return min(indices) if indices else None


def check_keep_out(report, design, lef, signal_pins):
    report.section("Keep-out")
    dbu = design.dbu
    size = int(round(KEEP_OUT * dbu))
    x1, y1, x2, y2 = design.die
    box = (x2 - size, y2 - size, x2, y2)
    report.info("monitor keep-out x %.3f to %.3f, y %.3f to %.3f um" % tuple(design.microns(v) for v in (box[0], box[2], box[1], box[3])))

    def covers(b):
        return b[0] <= box[0] and b[1] <= box[1] and b[2] >= box[2] and b[3] >= box[3]

    placement = [b for b in design.blockages if b[0] == "PLACEMENT" and covers(b[2:])]
    report.item(bool(placement), "placement blockage over the keep-out")
    for layer in KEEP_OUT_LAYERS:
        routing = [b for b in design.blockages if b[0] == "LAYER" and b[1] == layer and covers(b[2:])]
        report.item(bool(routing), "routing blockage on %s over the keep-out" % layer)

    inside = []
    for component in design.components.values():
        if component.x is None:
            continue
        macro = lef.macros[component.master]
        width, height = ldb.placed_size(macro.width, macro.height, component.orient)
        cbox = (component.x, component.y, component.x + int(round(width * dbu)), component.y + int(round(height * dbu)))
        if ldb.overlaps(cbox, box):
            inside.append(ldb.unescape(component.name))
    report.item(not inside, "%d instances overlap the keep-out %s" % (len(inside), inside[:5]))
    rows = [row for row in design.rows if ldb.overlaps(row, box)]
    report.item(not rows, "%d rows overlap the keep-out" % len(rows))
    pins = [name for name, pin in signal_pins.items()
            if any(ldb.overlaps(shape[1:], (box[0], box[1], box[2] + 1, box[3] + 1)) for shape in pin["shapes"])]
    report.item(not pins, "%d pins on the keep-out's edges %s" % (len(pins), pins[:5]))

    supply = [w for w in design.wires if w[1] and ldb.metal_index(w[2]) and ldb.metal_index(w[2]) < 5
              and ldb.overlaps(w[3:], box)]
    report.item(not supply, "%d supply wires below M5 inside the keep-out" % len(supply))
    signal_wires = [w for w in design.wires if not w[1]]
    if not signal_wires:
        report.skip("signal wires in the keep-out: the DEF holds no routed signal wire")
        return
    low = [w for w in signal_wires if ldb.metal_index(w[2]) and ldb.metal_index(w[2]) < 5 and ldb.overlaps(w[3:], box)]
    unknown = set()
    low_vias = []
    for net, special, via, vx, vy in design.vias:
        if special:
            continue
        bottom = via_bottom(design, lef, via)
        if bottom is None:
            unknown.add(via)
        elif bottom < 5 and box[0] < vx < box[2] and box[1] < vy < box[3]:
            low_vias.append(net)
    if unknown:
        cannot_run("vias without a definition: %s" % " ".join(sorted(unknown)[:5]))
    report.item(not low and not low_vias, "%d signal wires and %d vias below M5 inside the keep-out %s"
                % (len(low), len(low_vias), sorted({w[0] for w in low} | set(low_vias))[:5]))


# Channels
# ----------------------------------------------------------------------------

REPEATER = re.compile(r"^(BUF|INV|HB|TAPCELL|FILL|DECAP)")
TILE = 0.54


def check_channels(report, design, lef, placed=None):
    report.section("Channels and empty rectangles")
    regions = design.regions
    if not regions and placed is not None:
        # The top's clock.tcl removes the logic regions before the tree, so
        # a routed DEF holds none; they are the placed DEF's.
        regions = placed.regions
        report.info("logic regions from the placed DEF %s (the routed DEF holds none)" % placed.path)
    die = design.die_microns()
    columns = int(round((die[2] - die[0]) / TILE))
    rows = int(round((die[3] - die[1]) / TILE))
    covered = [bytearray(columns) for _ in range(rows)]

    def mark(box, shrink=0.0):
        c1 = max(0, int((box[0] - die[0] + shrink) / TILE))
        c2 = min(columns, int(-(-(box[2] - die[0] - shrink) // TILE)))
        r1 = max(0, int((box[1] - die[1] + shrink) / TILE))
        r2 = min(rows, int(-(-(box[3] - die[1] - shrink) // TILE)))
        for r in range(r1, r2):
            line = covered[r]
            line[c1:c2] = b"\x01" * max(0, c2 - c1)

    blocks = 0
    logic = 0
    for component in design.components.values():
        macro = lef.macros[component.master]
        box = ldb.instance_box(component, macro, design.dbu)
        if macro.cls.startswith("BLOCK"):
            mark(box)
            blocks += 1
        elif not REPEATER.match(component.master):
            mark(box)
            logic += 1
    placement = [b for b in design.blockages if b[0] == "PLACEMENT"]
    for blockage in placement:
        mark(tuple(design.microns(v) for v in blockage[2:]))
    for name, rects in regions:
        for rect in rects:
            mark(tuple(design.microns(v) for v in rect))
    report.info("covered: %d partitions, %d placement blockages, %d regions, tiles of %d top logic cells "
                "(%.2f um tiles; repeaters, taps and fill do not cover)"
                % (blocks, len(placement), len(regions), logic, TILE))
    if not regions:
        report.info("the DEF has no regions: the top's own logic regions are taken as the tiles that its cells occupy")

    # Largest empty square ending at each tile
    square = [[0] * columns for _ in range(rows)]
    best = []
    for r in range(rows):
        line = covered[r]
        here = square[r]
        above = square[r - 1] if r else None
        for c in range(columns):
            if line[c]:
                continue
            if r == 0 or c == 0:
                here[c] = 1
            else:
                here[c] = 1 + min(above[c], here[c - 1], above[c - 1])
    limit_tiles = int(CHANNEL_MAX / TILE + 1e-9)
    # Pockets: empty squares wider than the limit, grouped by overlap
    pockets = []
    for r in range(rows):
        for c in range(columns):
            size = square[r][c]
            if size > limit_tiles:
                box = (die[0] + (c - size + 1) * TILE, die[1] + (r - size + 1) * TILE,
                       die[0] + (c + 1) * TILE, die[1] + (r + 1) * TILE)
                for pocket in pockets:
                    if ldb.overlaps(pocket[0], box):
                        pocket[0] = (min(pocket[0][0], box[0]), min(pocket[0][1], box[1]),
                                     max(pocket[0][2], box[2]), max(pocket[0][3], box[3]))
                        pocket[1] = max(pocket[1], size * TILE)
                        break
                else:
                    pockets.append([box, size * TILE])
    largest = max((max(line) for line in square), default=0) * TILE
    report.item(not pockets, "widest empty rectangle %.2f um (at most %.0f um); %d areas wider than the limit"
                % (largest, CHANNEL_MAX, len(pockets)))
    for box, width in sorted(pockets, key=lambda p: -p[1])[:12]:
        report.info("  empty %.1f um wide within x %.1f to %.1f, y %.1f to %.1f" % (width, box[0], box[2], box[1], box[3]))

    # Channels between partitions and edges, as gaps along each side of each partition
    partitions = [(c.name, ldb.instance_box(c, lef.macros[c.master], design.dbu)) for c in design.components.values()
                  if lef.macros[c.master].cls.startswith("BLOCK")]
    keep = (die[2] - KEEP_OUT, die[3] - KEEP_OUT, die[2], die[3])
    obstacles = partitions + [("keep-out", keep)]
    for name, box in sorted(partitions):
        for side in ("west", "east", "south", "north"):
            gap, other = nearest_gap(box, side, obstacles, die)
            report.info("  %-8s %-5s %7.2f um to %s" % (name, side, gap, other))


def nearest_gap(box, side, obstacles, die):
    best = None
    for name, other in obstacles:
        if other == box:
            continue
        if side in ("west", "east"):
            if not (other[1] < box[3] and box[1] < other[3]):
                continue
            gap = box[0] - other[2] if side == "west" else other[0] - box[2]
        else:
            if not (other[0] < box[2] and box[0] < other[2]):
                continue
            gap = box[1] - other[3] if side == "south" else other[1] - box[3]
        if gap >= 0 and (best is None or gap < best[0]):
            best = (gap, name)
    edge = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}[side]
    if best is None or edge < best[0]:
        best = (edge, "die edge")
    return best


# Routing layers
# ----------------------------------------------------------------------------

def check_layers(report, design, settings, settings_path, level, lef, guide, routed):
    report.section("Routing layers")
    limit = MAX_LAYER[level]
    limit_index = ldb.metal_index(limit)
    for name in ("signal_layers", "clock_layers"):
        low, high = settings[name]
        report.item(ldb.metal_index(high) <= limit_index, "%s %s-%s in %s (at most %s)"
                    % (name, low, high, os.path.relpath(settings_path, REPO), limit))
        if ldb.metal_index(high) < limit_index:
            report.info("%s stops below %s" % (name, limit))
    pin_layers = sorted({shape[0] for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND")
                         for shape in pin["shapes"]}, key=lambda l: ldb.metal_index(l) or 0)
    high_pins = [l for l in pin_layers if (ldb.metal_index(l) or 0) > limit_index]
    report.item(not high_pins, "signal pins on %s (at most %s)" % (" ".join(pin_layers), limit))

    signal_wires = [w for w in design.wires if not w[1]]
    if signal_wires:
        used = {}
        for net, special, layer, *rest in signal_wires:
            used[layer] = used.get(layer, 0) + 1
        unknown = set()
        for net, special, via, vx, vy in design.vias:
            if special:
                continue
            layers = design.via_layers.get(via) or lef.vias.get(via)
            if not layers:
                unknown.add(via)
                continue
            for layer in layers:
                if ldb.metal_index(layer):
                    used[layer] = used.get(layer, 0) + 1
        if unknown:
            cannot_run("vias without a definition: %s" % " ".join(sorted(unknown)[:5]))
        above = [l for l in used if (ldb.metal_index(l) or 0) > limit_index]
        report.item(not above, "routed signal wires and vias on %s (at most %s)"
                    % (" ".join(sorted(used, key=lambda l: ldb.metal_index(l) or 0)), limit))
    elif routed:
        cannot_run("--routed given, but %s holds no routed signal wire" % design.path)
    else:
        report.skip("layers of routed wires: the DEF holds no routed signal wire")

    if guide:
        if not os.path.isfile(guide):
            cannot_run("missing guide file %s" % guide)
        used = {}
        with open(guide) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 5:
                    used[words[4]] = used.get(words[4], 0) + 1
        if not used:
            cannot_run("no route guide in %s" % guide)
        above = [l for l in used if (ldb.metal_index(l) or 0) > limit_index]
        report.item(not above, "global route guides on %s (at most %s)"
                    % (" ".join(sorted(used, key=lambda l: ldb.metal_index(l) or 0)), limit))


# Scan chains
# ----------------------------------------------------------------------------

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
PASS_CELL = re.compile(r"^(BUF|HB|INV)")


class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}                  # (instance, pin) -> net
        self.pin_net = {}                 # port -> net
        self.roots = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.pin_net[pin] = net
                else:
                    self.net_of[(instance, pin)] = net

    def master(self, instance):
        return self.lef.macros[self.design.components[instance].master]

    def direction(self, instance, pin):
        if instance == "PIN":
            return "PORT"
        macro = self.master(instance)
        if pin not in macro.pins:
            raise ldb.ParseError("%s has no pin %s" % (macro.name, pin))
        return macro.pins[pin]["direction"]

    def driver(self, net):
        drivers = [(i, p) for i, p in self.design.nets.get(net, [])
                   if (i == "PIN" and self.design.pins.get(p, {}).get("direction") == "INPUT")
                   or (i != "PIN" and self.direction(i, p) == "OUTPUT")]
        return drivers

    def root(self, net, through_gates):
        """Port or instance that drives NET, back through repeaters (and clock gates)."""
        key = (net, through_gates)
        if key not in self.roots:
            self.roots[key] = self._root(net, through_gates)
        return self.roots[key]

    def _root(self, net, through_gates):
        for _ in range(64):
            drivers = self.driver(net)
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin
            master = self.design.components[instance].master
            if PASS_CELL.match(master):
                net = self.net_of.get((instance, "A"))
            elif through_gates and master.startswith("ICG"):
                net = self.net_of.get((instance, "CLK"))
            else:
                return ldb.unescape(instance) + "/" + pin
            if net is None:
                return None
        return None

    def scan_sinks(self, net, seen=None):
        """Scan terminals reached from NET through repeaters: (kind, instance, pin, inversions)."""
        found = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            current, inversions = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in self.design.nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", "PIN", pin, inversions))
                    continue
                master = self.design.components[instance].master
                macro = self.lef.macros[master]
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance, pin, inversions))
                elif macro.cls.startswith("BLOCK") and pin.startswith("scan_in"):
                    found.append(("block", instance, pin, inversions))
                elif PASS_CELL.match(master) and pin == "A":
                    out = self.net_of.get((instance, "Y"))
                    if out is not None:
                        stack.append((out, inversions + (1 if master.startswith("INV") else 0)))
        return found


def is_first_stage(name):
    return re.search(r"(^|\.)stage1(\$|_reg\b|$|\[)", ldb.unescape(name)) is not None


def trace_chain(netlist, start_port, report):
    """Follows one chain from a scan_in port. Returns (flops, inversions, end, segments, error)."""
    net = netlist.pin_net.get(start_port)
    flops = []
    segments = []
    inversions = 0
    visited = set()
    if net is None:
        return flops, inversions, None, segments, "%s has no net" % start_port
    for _ in range(1000000):
        sinks = netlist.scan_sinks(net)
        if len(sinks) != 1:
            where = flops[-1] if flops else start_port
            what = "no scan input" if not sinks else "%d scan inputs (%s)" % (
                len(sinks), " ".join(ldb.unescape(s[1]) + "/" + s[2] for s in sinks[:4]))
            return flops, inversions, None, segments, "after %s the chain reaches %s" % (ldb.unescape(where), what)
        kind, instance, pin, extra = sinks[0]
        inversions += extra
        if kind == "port":
            return flops, inversions, pin, segments, None
        if kind == "block":
            out_pin = pin.replace("scan_in", "scan_out")
            segments.append((instance, pin))
            net = netlist.net_of.get((instance, out_pin))
            if net is None:
                return flops, inversions, None, segments, "%s/%s is not connected" % (instance, out_pin)
            continue
        if instance in visited:
            return flops, inversions, None, segments, "loop at %s" % ldb.unescape(instance)
        visited.add(instance)
        flops.append(instance)
        inversions += 1
        net = netlist.net_of.get((instance, "QN")) or netlist.net_of.get((instance, "Q"))
        if net is None:
            return flops, inversions, None, segments, "%s drives no net" % ldb.unescape(instance)
    return flops, inversions, None, segments, "chain longer than a million stages"


def check_scan(report, design, lef, level, settings):
    report.section("Scan chains")
    netlist = Netlist(design, lef)
    if design.scanchains is not None:
        report.info("the DEF has a SCANCHAINS section; chains are traced from the nets all the same")

    own = OWN_CHAINS[level]
    configured = sorted(int(re.search(r"\d+", si).group()) for si, so, clock in settings["scan_chains"])
    report.item(configured == own, "flow settings name chains %s (own chains of this level: %s)" % (configured, own))
    for si, so, clock in settings["scan_chains"]:
        if re.search(r"\d+", si).group() != re.search(r"\d+", so).group():
            report.item(False, "settings pair %s with %s" % (si, so))

    flops = {name for name, c in design.components.items() if SEQUENTIAL.match(c.master)}
    plain = sorted(name for name in flops if not design.components[name].master.startswith("SDF"))
    first_stages = {name for name in flops if is_first_stage(name)}
    membership = {}
    for index in own:
        start = "scan_in[%d]" % index
        chain, inversions, end, segments, error = trace_chain(netlist, start, report)
        if error:
            report.item(False, "chain %s: %s (%d flops traced)" % (start, error, len(chain)))
            continue
        ok = end == "scan_out[%d]" % index and not segments
        clocks = {}
        enables = set()
        for name in chain:
            membership[name] = membership.get(name, 0) + 1
            root = netlist.root(netlist.net_of.get((name, "CLK")), True)
            clocks[root] = clocks.get(root, 0) + 1
            enables.add(netlist.root(netlist.net_of.get((name, "SE")), False))
        last = chain[-1] if chain else None
        report.item(ok and len(clocks) == 1 and enables == {"scan_en"} and chain,
                    "chain %s to %s: %d flops, %d inversions, clock %s, scan enable from %s"
                    % (start, end, len(chain), inversions, " ".join("%s (%d)" % item for item in sorted(clocks.items(), key=str)),
                       " ".join(sorted(str(e) for e in enables))))
        if last is not None:
            report.item(not is_first_stage(last), "chain %s ends on %s, not a synchroniser's first stage" % (start, ldb.unescape(last)))
    if level == "ccsc_top":
        for index, (partition, inner) in sorted(THROUGH_CHAINS.items()):
            start = "scan_in[%d]" % index
            chain, inversions, end, segments, error = trace_chain(netlist, start, report)
            expected = [(partition, "scan_in[%d]" % inner)]
            ok = not error and not chain and segments == expected and end == "scan_out[%d]" % index
            report.item(ok, "chain %s through %s to %s%s" % (
                start, " ".join("%s/%s" % s for s in segments) or "nothing", end,
                (": " + error) if error else "" if ok else " (expected %s/scan_in[%d], no top flop)" % (partition, inner)))

    missing = sorted(name for name in flops if name not in membership and name not in first_stages)
    in_first = sorted(name for name in first_stages if name in membership)
    twice = sorted(name for name, count in membership.items() if count > 1)
    report.info("%d flops, %d scan flops, %d synchroniser first stages" % (len(flops), len(flops) - len(plain), len(first_stages)))
    report.item(not missing, "%d flops outside every chain %s" % (len(missing), [ldb.unescape(n) for n in missing[:5]]))
    report.item(not in_first, "%d synchroniser first stages inside a chain %s" % (len(in_first), [ldb.unescape(n) for n in in_first[:5]]))
    report.item(not twice, "%d flops in more than one chain" % len(twice))
    excluded = [p for p in settings["scan_exclude"]]
    wide = sorted({ldb.unescape(n) for n in flops for p in excluded
                   if fnmatch.fnmatchcase(ldb.unescape(n), p) and not is_first_stage(n)})
    report.item(not wide, "scan_exclude %s leaves out %d flops that are not first stages %s"
                % (excluded or "{}", len(wide), wide[:3]))


# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of one placed level")
    parser.add_argument("def_file")
    parser.add_argument("--level")
    parser.add_argument("--rev")
    parser.add_argument("--flow", default=os.path.join(REPO, "flow"))
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--guide")
    parser.add_argument("--routed", action="store_true", help="the DEF must hold routed wires")
    parser.add_argument("--placed", help="with --routed: the level's placed DEF, which the utilisation target "
                        "and the top's logic regions are read from (default 3_place.def beside the DEF)")
    args = parser.parse_args()

    print("check_floorplan: %s" % args.def_file)
    try:
        design = ldb.Def(args.def_file)
    except (ldb.ParseError, ValueError, IndexError) as error:
        cannot_run(str(error))
    level = args.level or design.design
    if level not in MAX_LAYER:
        cannot_run("unknown level %s" % level)
    rev = args.rev
    if rev is None:
        parts = os.path.normpath(os.path.abspath(args.def_file)).split(os.sep)
        rev = parts[-3] if len(parts) >= 3 and parts[-3] in ("base", "final") else None
    if rev is None:
        cannot_run("no revision: give --rev base or --rev final")
    print("level %s, revision %s" % (level, rev))

    lef_files = ldb.kit_lefs(ldb.platform_dir(), LEVEL_MACROS[level]) + args.lef
    if level == "ccsc_top" and not args.lef:
        # The scheduler's layout is the base revision's in both tops.
        results = os.path.dirname(os.path.dirname(os.path.abspath(args.def_file)))
        build = os.path.dirname(results)
        lef_files += [os.path.join(results, "ccsc_bank", "ccsc_bank.lef"),
                      os.path.join(build, "base", "ccsc_sched", "ccsc_sched.lef")]
    lef = ldb.Lef()
    try:
        for path in lef_files:
            lef.read(path)
    except (ldb.ParseError, ValueError, IndexError) as error:
        cannot_run(str(error))
    masters = {c.master for c in design.components.values()}
    unknown = sorted(m for m in masters if m not in lef.macros)
    if unknown:
        cannot_run("masters without a LEF view: %s" % " ".join(unknown[:5]))
    unplaced = [c.name for c in design.components.values() if c.x is None]
    if unplaced:
        cannot_run("%d instances are not placed, e.g. %s" % (len(unplaced), ldb.unescape(unplaced[0])))

    settings, settings_path = read_settings(args.flow, level)
    guide = args.guide
    if guide is None:
        beside = os.path.splitext(args.def_file)[0] + ".guide"
        guide = beside if os.path.isfile(beside) else None

    placed = None
    if args.routed:
        placed_file = args.placed or os.path.join(os.path.dirname(args.def_file), "3_place.def")
        if not os.path.isfile(placed_file):
            cannot_run("--routed needs the level's placed DEF: no %s (give --placed)" % placed_file)
        try:
            placed = ldb.Def(placed_file)
        except (ldb.ParseError, ValueError, IndexError) as error:
            cannot_run(str(error))
        if placed.design != design.design or placed.die_microns() != design.die_microns():
            cannot_run("%s is not a placed DEF of the same level and outline" % placed_file)

    report = Report()
    try:
        check_utilisation(report, design, lef, level, rev, placed)
        check_macros(report, design, lef, level)
        signal_pins = check_pins(report, design, level)
        if level == "ccsc_top":
            check_keep_out(report, design, lef, signal_pins)
            check_channels(report, design, lef, placed)
        check_layers(report, design, settings, settings_path, level, lef, guide, args.routed)
        check_scan(report, design, lef, level, settings)
    except (ldb.ParseError, KeyError, ValueError, IndexError) as error:
        cannot_run("%s: %s" % (type(error).__name__, error))

    print()
    if report.not_run:
        print("not checked at this stage: %d item(s), listed above" % len(report.not_run))
    if report.failures:
        print("FAIL: %d item(s) miss their target" % report.failures)
        sys.exit(1)
    print("PASS: every measured item meets its target")
    sys.exit(0)


if __name__ == "__main__":
    main()
