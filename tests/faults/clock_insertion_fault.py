#!/usr/bin/env python3
# ============================================================================
# clock_insertion_fault.py
# Copy of the top's sign-off output folder with one register's clock pin
# left open or tied low, which the clock insertion check must fail
# ============================================================================
"""Usage: clock_insertion_fault.py SIGNOFF_TOP SIGNOFF_BANK SIGNOFF_SCHED OUT_DIR
                                [--inst NAME] [--tie] [--corner CORNER]

Makes OUT_DIR/top a sign-off output folder as clock_insertion.tcl reads it:
a copy of SIGNOFF_TOP/layout/final.v in which the clock pin (CLK) of one
register is left unconnected, or tied to 1'b0 with --tie, and links to the
folder's parasitics/SS.spef and parasitics/FF.spef. The register is
instance NAME, or by default the first scan flop (SDFH) in the netlist.

The check is then run on that folder with the partitions' folders
SIGNOFF_BANK and SIGNOFF_SCHED, at CORNER (default slow), with its reports
in OUT_DIR/report:

    INSERTION_TOP=OUT_DIR/top INSERTION_BANK=SIGNOFF_BANK
    INSERTION_SCHED=SIGNOFF_SCHED INSERTION_OUT=OUT_DIR/report
    INSERTION_CORNERS=CORNER sta -no_splash -exit scripts/clock_insertion.tcl

INSERTION_THREADS is passed on from the environment (default 2). The check
must exit 1, and its figures must list exactly one clock pin without a
clock, NAME/CLK. OUT_DIR must lie under build/.

Exits 0 when the check fails as it must, 1 when it passes the copy, exits
otherwise or names anything else, 2 when a file or the instance is missing.

    python3 tests/faults/clock_insertion_fault.py build/signoff/ccsc_top-base \\
        build/signoff/ccsc_bank-base build/signoff/ccsc_sched build/clock-insertion/fault/open
"""

import argparse
import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(REPO, "scripts", "clock_insertion.tcl")
CORNERS = ("SS.spef", "FF.spef")
REGISTER = re.compile(r"^(\s*)(SDFH\w*|DFF\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")


def cannot_run(text):
    print("clock_insertion_fault: cannot run: %s" % text)
    sys.exit(2)


def instance_name(token):
    """Netlist token of an instance name, without the escape and its space."""
    return token[1:] if token.startswith("\\") else token


def cut_clock(lines, wanted, tie):
    """Rewrites the CLK connection of one register in place.

    Returns the instance name and the net it was on."""
    for number, line in enumerate(lines):
        match = REGISTER.match(line)
        if not match:
            continue
        name = instance_name(match.group(3))
        if wanted is not None and name != wanted:
            continue
        # The instance statement runs to the line that ends with ');'.
        for inner in range(number, len(lines)):
            pin = re.search(r"\.CLK\(([^()]*)\)", lines[inner])
            if pin:
                net = pin.group(1).strip()
                if not net:
                    cannot_run("the clock pin of %s is already unconnected" % name)
                replacement = ".CLK(1'b0)" if tie else ".CLK()"
                lines[inner] = lines[inner][:pin.start()] + replacement + lines[inner][pin.end():]
                return name, net
            if lines[inner].rstrip().endswith(");"):
                break
        cannot_run("register %s has no CLK connection" % name)
    cannot_run("no register %s in the netlist" % (wanted if wanted is not None else "(SDFH or DFF)"))


def make_copy(source, out, wanted, tie):
    """Writes the faulty folder OUT; returns the register and its old net."""
    netlist = os.path.join(source, "layout", "final.v")
    if not os.path.exists(netlist):
        cannot_run("missing input %s" % netlist)
    with open(netlist) as handle:
        lines = handle.readlines()
    name, net = cut_clock(lines, wanted, tie)
    os.makedirs(os.path.join(out, "layout"), exist_ok=True)
    os.makedirs(os.path.join(out, "parasitics"), exist_ok=True)
    with open(os.path.join(out, "layout", "final.v"), "w") as handle:
        handle.writelines(lines)
    for corner in CORNERS:
        path = os.path.join(source, "parasitics", corner)
        if not os.path.exists(path):
            cannot_run("missing input %s" % path)
        link = os.path.join(out, "parasitics", corner)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.realpath(path), link)
    return name, net


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != 2:
                cannot_run("unparsed line in %s: %s" % (path, line))
            figures[fields[0]] = fields[1]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("top")
    parser.add_argument("bank")
    parser.add_argument("sched")
    parser.add_argument("out")
    parser.add_argument("--inst", help="register instance whose clock pin is cut")
    parser.add_argument("--tie", action="store_true", help="tie the clock pin to 1'b0 instead of leaving it open")
    parser.add_argument("--corner", default="slow", choices=("slow", "fast"))
    args = parser.parse_args()

    build = os.path.realpath(os.path.join(REPO, "build"))
    if not os.path.realpath(args.out).startswith(build + os.sep):
        cannot_run("%s is not under build/" % args.out)
    for path in (args.bank, args.sched):
        if not os.path.isdir(path):
            cannot_run("missing sign-off output folder %s" % path)
    top = os.path.join(args.out, "top")
    report = os.path.join(args.out, "report")
    name, net = make_copy(args.top, top, args.inst, args.tie)
    print("clock_insertion_fault: %s/CLK %s (was on %s), in %s"
          % (name, "tied to 1'b0" if args.tie else "left unconnected", net, top))

    tsv = os.path.join(report, "%s.tsv" % args.corner)
    if os.path.exists(tsv):
        os.remove(tsv)
    env = dict(os.environ)
    env.update({
        "INSERTION_TOP": top,
        "INSERTION_BANK": args.bank,
        "INSERTION_SCHED": args.sched,
        "INSERTION_OUT": report,
        "INSERTION_CORNERS": args.corner,
        "INSERTION_THREADS": os.environ.get("INSERTION_THREADS", "2"),
    })
    env.pop("INSERTION_MAX_SKEW", None)
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", CHECK], cwd=REPO, env=env,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        cannot_run("the check could not be started: %s" % error)
    print(result.stdout, end="")
    if result.returncode == 2 or not os.path.exists(tsv):
        cannot_run("the check did not run on the copy (exit %d)" % result.returncode)
    figures = read_figures(tsv)
    if figures.get("complete") != "1" or "unclocked" not in figures:
        cannot_run("the check's figures in %s are incomplete" % tsv)
    count = int(figures["unclocked"])
    listed = [figures.get("unclocked.%d" % index, "").replace("\\", "") for index in range(count)]
    wanted = "%s/CLK" % name
    if result.returncode == 1 and listed == [wanted]:
        print("clock_insertion_fault: PASS, the check exits 1 and names %s alone" % wanted)
        return 0
    print("clock_insertion_fault: FAIL, the check exits %d with %d clock pins without a clock%s"
          % (result.returncode, count, (": " + ", ".join(listed[:5])) if listed else ""))
    return 1


if __name__ == "__main__":
    sys.exit(main())
