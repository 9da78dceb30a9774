#!/usr/bin/env python3
# ============================================================================
# handoff_signoff.py
# Sign-off results of a level for its hand-off
# ============================================================================
"""Usage: handoff_signoff.py RUN OUT SOURCE CONSTRAINTS

RUN is the sign-off output folder of the level and revision. OUT receives
its report.json and the worst-path reports of the slow (SS) and fast (FF)
corners of each mode (MODE_CORNER_setup.rpt and MODE_CORNER_hold.rpt), and
inputs.tsv, which sets each layout and constraint file that report.json
lists among the run's inputs beside the file handed over:
<rev>/<level>/<file> (rev base or final, or change1 for change 1's bank and
top files) is looked up under SOURCE, constraints/<file> under
CONSTRAINTS; other inputs (RTL, design descriptions) are listed as not
compared.

Exits 0 when the run's verdict is PASS and every compared file has the
checksum that the run read; 1 when the verdict is not PASS or a compared
file differs, except a GDS: each stream writes its date into the file, so
a GDS whose checksum differs is listed, and the DEF it was streamed from
decides. Exits 2 when the run folder, its report.json or a report is
missing or unreadable.
"""

import hashlib
import json
import os
import re
import shutil
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
REPORTS = ("setup", "hold")
LAYOUT_INPUT = re.compile(r"(?:^|/)((?:base|final|change1)/ccsc_\w+/.+)$")


def fail(text):
    print("handoff_signoff: cannot run: %s" % text)
    sys.exit(2)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 5:
        fail("usage: handoff_signoff.py RUN OUT SOURCE CONSTRAINTS")
    run, out, source, constraints = sys.argv[1:]
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        fail("missing %s" % report_path)
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        inputs = report["inputs"]
    except (ValueError, KeyError) as error:
        fail("%s: %s" % (report_path, error))
    copies = [(report_path, "report.json")]
    for mode in MODES:
        for corner in CORNERS:
            for name in REPORTS:
                path = os.path.join(run, "timing", mode, corner, name + ".rpt")
                if not os.path.isfile(path):
                    fail("missing %s" % path)
                copies.append((path, "%s_%s_%s.rpt" % (mode, corner, name)))
    os.makedirs(out, exist_ok=True)
    for path, name in copies:
        shutil.copyfile(path, os.path.join(out, name))

    rows = []
    misses = []
    for path, signed in sorted(inputs.items()):
        layout = LAYOUT_INPUT.search(path)
        if layout:
            here = os.path.join(source, layout.group(1))
        elif path.startswith("constraints/"):
            here = os.path.join(constraints, path[len("constraints/"):])
        else:
            rows.append((path, signed, "-", "not compared"))
            continue
        if not os.path.isfile(here):
            rows.append((path, signed, "-", "not in the hand-off source (%s)" % here))
            misses.append("%s: no %s" % (path, here))
            continue
        handed = sha256(here)
        if handed == signed:
            rows.append((path, signed, handed, "same"))
        elif path.endswith(".gds"):
            rows.append((path, signed, handed, "differs, not judged: the stream writes its date into the file"))
        else:
            rows.append((path, signed, handed, "DIFFERS"))
            misses.append("%s differs from the file that the run read" % here)
    with open(os.path.join(out, "inputs.tsv"), "w") as handle:
        handle.write("input\tsigned-off sha256\thanded-over sha256\tresult\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    name = report.get("name", os.path.basename(run.rstrip("/")))
    compared = sum(1 for row in rows if row[3] == "same")
    print("sign-off %s (%s): verdict %s, %d inputs the same as handed over, %d not compared"
          % (name, run, verdict, compared, sum(1 for row in rows if row[3] == "not compared")))
    for row in rows:
        if row[3] not in ("same", "not compared"):
            print("  %s: %s" % (row[0], row[3]))
    if verdict != "PASS":
        misses.insert(0, "verdict %s" % verdict)
    if misses:
        print("handoff_signoff: FAIL: " + "; ".join(misses))
        sys.exit(1)


if __name__ == "__main__":
    main()
