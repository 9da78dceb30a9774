#!/usr/bin/env python3
# ============================================================================
# change1_designs.py
# Design descriptions of change 1's patched copy
# ============================================================================
# Generates, from the final revision's design descriptions, the descriptions
# whose sources lie in the patched copy:
#   ccsc_bank-final.json               bank, patched RTL, bench and model
#   ccsc_top-final.json                top, patched RTL, bench and model
#   ccsc_bank-final-release_rtl.json   bank, patched bench and model on the
#                                      release 1.0 RTT unit
# A path under one of the copied folders is moved into the copy; other paths
# (plan, flow settings, constraints) stay those of the repository. The bench
# runs the empty slot test after the cold test, in the cold test's run, so
# that the number of runs stays twelve.
#
#   change1_designs.py DESIGNS_DIR COPY_DIR OUT_DIR FOLDER...

import json
import sys

RELEASE_RTT = "rtl/final/ccsc_bank_rtt.v"
COLD_RUN = "+test=cold"
COLD_THEN_EMPTY = "+test=cold +then=empty_slots"


def moved(path, copy_dir, folders, keep=()):
    if path in keep:
        return path
    if path.split("/", 1)[0] in folders:
        return copy_dir + "/" + path
    return path


def rewrite(design, copy_dir, folders, keep=()):
    out = json.loads(json.dumps(design))
    out["files"] = [moved(p, copy_dir, folders, keep) for p in design["files"]]
    out["inc"] = [moved(p, copy_dir, folders, keep) for p in design["inc"]]
    if design.get("model"):
        out["model"] = moved(design["model"], copy_dir, folders, keep)
    bench = out["bench"]
    bench["files"] = [moved(p, copy_dir, folders, keep) for p in design["bench"]["files"]]
    bench["inc"] = [moved(p, copy_dir, folders, keep) for p in design["bench"]["inc"]]
    bench["data"] = [moved(p, copy_dir, folders, keep) for p in design["bench"]["data"]]
    runs = bench["plusargs"]
    if runs.count(COLD_RUN) != 1:
        sys.exit("change1_designs: %s has no single %s run" % (design["top"], COLD_RUN))
    runs[runs.index(COLD_RUN)] = COLD_THEN_EMPTY
    return out


def write(path, design):
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__ or "usage: change1_designs.py DESIGNS_DIR COPY_DIR OUT_DIR FOLDER...")
    designs_dir, copy_dir, out_dir = sys.argv[1:4]
    folders = set(sys.argv[4:])
    for level in ("ccsc_bank", "ccsc_top"):
        with open("%s/%s-final.json" % (designs_dir, level)) as handle:
            design = json.load(handle)
        if RELEASE_RTT not in design["files"]:
            sys.exit("change1_designs: %s-final lists no %s" % (level, RELEASE_RTT))
        write("%s/%s-final.json" % (out_dir, level), rewrite(design, copy_dir, folders))
        if level == "ccsc_bank":
            write("%s/%s-final-release_rtl.json" % (out_dir, level),
                  rewrite(design, copy_dir, folders, keep=(RELEASE_RTT,)))


if __name__ == "__main__":
    main()
