#!/usr/bin/env python3
# ============================================================================
# excerpt_flat.py
# Short excerpt of the flat timing reports for a run record
# ============================================================================
"""Usage: excerpt_flat.py RUN REV REPORT_DIR OUT

Reads REPORT_DIR/slow.rpt and REPORT_DIR/fast.rpt, written by
scripts/flat_timing.tcl, and writes OUT: each corner's report without the
Liberty list and the detailed path reports, with the first ten crossing
paths of each table, and with paths under the build folder written from
the repository's root. Exit 2 when a report is missing.
"""

import os
import re
import sys


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    run, rev, folder, out = sys.argv[1:5]
    lines = [
        "Excerpt of the flat timing reports of run %s (%s), written by scripts/flat_timing.tcl" % (run, rev),
        "(FLAT_TOP, FLAT_BANK, FLAT_SCHED: the whole sign-off runs' output folders of "
        "ccsc_top-%s, ccsc_bank-%s, ccsc_sched); the Liberty list is left out; "
        "selected by scripts/excerpt_flat.py." % (rev, rev),
        "",
    ]
    for corner in ("slow", "fast"):
        path = os.path.join(folder, corner + ".rpt")
        if not os.path.isfile(path):
            print("excerpt_flat: cannot run: missing %s" % path)
            return 2
        lines.append("==== " + corner)
        in_table = False
        in_path = False
        count = 0
        for line in open(path).read().splitlines():
            if line.startswith("Liberty:"):
                continue
            if line.startswith("Worst crossing path,"):
                in_path = True
                continue
            if line.startswith("Worst crossing paths"):
                in_path = False
                in_table = True
                count = 0
                lines.append(line)
                continue
            if in_path:
                continue
            line = re.sub(r"/\S*?/build/", "build/", line)
            line = line.replace(os.getcwd() + "/", "")
            if in_table:
                if line.strip().startswith("slack"):
                    lines.append(line)
                    continue
                if re.match(r"^\s+-?\d", line):
                    count += 1
                    if count <= 10:
                        lines.append(line)
                    continue
                in_table = False
                if not line.strip():
                    continue
            lines.append(line)
        while lines and not lines[-1].strip():
            lines.pop()
        lines.append("")
    with open(out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
