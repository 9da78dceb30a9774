#!/usr/bin/env python3
# ============================================================================
# ir_sum.py
# Static IR drop of the top and partitions added per rail
# ============================================================================
"""Usage: ir_sum.py TOP_DIR --def TOP_DEF --lef PARTITION_LEF ... --part MASTER=DIR ...

TOP_DIR and each partition DIR are sign-off output folders: report.json and
ir/<net>.voltage.csv. The top's drop at a partition's supply pins is the worst
drop of the top's map inside the partition's outline, taken from TOP_DEF. A
cell inside the partition sees that drop plus the partition's own worst drop;
the sum must stay within 3% of the supply on every rail. The supply is the one
that the sign-off report states (its drop in mV over its drop in percent).

Exit 0 within the limit, 1 above it, 2 when an input is missing or can't be
parsed.
"""

import argparse
import csv
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db as ldb  # noqa: E402

LIMIT_PCT = 3.0
SHARE_TOP_PCT = 1.0
SHARE_PARTITION_PCT = 2.0
RAILS = {"VDD": "power", "VSS": "ground"}


def cannot_run(message):
    print("ir_sum: cannot run: %s" % message)
    sys.exit(2)


def supply_volts(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        cannot_run("missing %s" % path)
    try:
        report = json.load(open(path))
        figures = report["checks"]["ir"]["figures"]
        millivolts = float(figures["ir_drop_mv"]["value"])
        percent = float(figures["ir_drop_pct"]["value"])
    except (KeyError, TypeError, ValueError) as error:
        cannot_run("%s has no ir figures ir_drop_mv and ir_drop_pct (%s)" % (path, error))
    if percent <= 0:
        cannot_run("%s: ir_drop_pct is %s, so the supply can't be derived" % (path, percent))
    return millivolts / percent * 100.0 / 1000.0


def read_map(folder, net):
    """Points (x, y, volts) of a drop map; the columns are found by their header."""
    path = os.path.join(folder, "ir", "%s.voltage.csv" % net)
    if not os.path.isfile(path):
        cannot_run("missing drop map %s" % path)
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        cannot_run("%s holds no data" % path)
    header = [cell.strip().lower() for cell in rows[0]]

    def column(names):
        for index, cell in enumerate(header):
            if cell in names:
                return index
        cannot_run("%s: no column named %s in header %s" % (path, " or ".join(names), rows[0]))

    x_column = column(("x", "x_um", "x location"))
    y_column = column(("y", "y_um", "y location"))
    v_column = column(("voltage", "voltage_v", "v", "volts"))
    points = []
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        try:
            points.append((float(row[x_column]), float(row[y_column]), float(row[v_column])))
        except (IndexError, ValueError):
            cannot_run("%s line %d is not parsed: %s" % (path, number, ",".join(row)))
    return points, path


def drop(volts, supply, rail):
    return supply - volts if RAILS[rail] == "power" else volts


def main():
    parser = argparse.ArgumentParser(description="Summed static drop of the top and its partitions")
    parser.add_argument("top_dir")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--part", action="append", default=[], help="MASTER=DIR of a partition's sign-off output")
    args = parser.parse_args()

    print("ir_sum: top %s" % args.top_dir)
    if not os.path.isdir(args.top_dir):
        cannot_run("no sign-off output folder %s (the top has no routed sign-off run yet)" % args.top_dir)
    parts = {}
    for item in args.part:
        if "=" not in item:
            cannot_run("--part takes MASTER=DIR, not %s" % item)
        master, folder = item.split("=", 1)
        if not os.path.isdir(folder):
            cannot_run("no sign-off output folder %s for %s" % (folder, master))
        parts[master] = folder
    if not parts:
        cannot_run("no partition given (--part MASTER=DIR)")

    try:
        design = ldb.Def(args.def_file)
        lef = ldb.Lef()
        for path in args.lef:
            lef.read(path)
    except (ldb.ParseError, ValueError, IndexError) as error:
        cannot_run(str(error))
    instances = sorted((c for c in design.components.values() if c.master in parts), key=lambda c: c.name)
    missing = sorted(set(parts) - {c.master for c in instances})
    if missing:
        cannot_run("%s has no instance of %s" % (args.def_file, " ".join(missing)))
    for component in instances:
        if component.master not in lef.macros:
            cannot_run("no LEF view of %s" % component.master)

    supply = supply_volts(args.top_dir)
    print("supply %.3f V (from the top's sign-off report); limit %.1f %% = %.1f mV per rail"
          % (supply, LIMIT_PCT, supply * LIMIT_PCT * 10.0))
    part_supply = {}
    for master, folder in parts.items():
        part_supply[master] = supply_volts(folder)
        if abs(part_supply[master] - supply) > 0.001:
            cannot_run("%s was signed off at %.3f V and the top at %.3f V" % (master, part_supply[master], supply))

    failures = 0
    print("\n%-10s %-4s %11s %11s %11s %8s" % ("instance", "rail", "top (mV)", "own (mV)", "sum (mV)", "sum (%)"))
    for rail in RAILS:
        top_points, top_path = read_map(args.top_dir, rail)
        own_worst = {}
        for master, folder in parts.items():
            points, path = read_map(folder, rail)
            own_worst[master] = max(drop(v, supply, rail) for x, y, v in points)
        for component in instances:
            box = ldb.instance_box(component, lef.macros[component.master], design.dbu)
            inside = [drop(v, supply, rail) for x, y, v in top_points
                      if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not inside:
                cannot_run("%s: no point of %s inside %s" % (rail, top_path, component.name))
            top_drop = max(inside)
            # A partition whose power the top's analysis left out shows no
            # drop at all; that is a missing input, not a pass.
            if top_drop <= 0.0:
                cannot_run("%s: the top's map shows no drop inside %s; its power is not in the top's analysis"
                           % (rail, component.name))
            own = own_worst[component.master]
            total = top_drop + own
            percent = 100.0 * total / supply
            ok = percent <= LIMIT_PCT
            failures += 0 if ok else 1
            notes = []
            if round(100.0 * top_drop / supply, 3) > SHARE_TOP_PCT:
                notes.append("top above its %.0f %% share" % SHARE_TOP_PCT)
            if round(100.0 * own / supply, 3) > SHARE_PARTITION_PCT:
                notes.append("partition above its %.0f %% share" % SHARE_PARTITION_PCT)
            print("%-10s %-4s %11.2f %11.2f %11.2f %7.2f%%  %s%s" % (
                component.name, rail, top_drop * 1000, own * 1000, total * 1000, percent,
                "ok" if ok else "FAIL", ("  (" + ", ".join(notes) + ")") if notes else ""))
    if failures:
        print("FAIL: %d instance rail(s) above %.1f %% of the supply" % (failures, LIMIT_PCT))
        sys.exit(1)
    print("PASS: every partition's summed drop is within %.1f %% of the supply" % LIMIT_PCT)


if __name__ == "__main__":
    main()
