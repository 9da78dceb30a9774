#!/usr/bin/env python3
# ============================================================================
# clock_arrival_fault.py
# Bank copy with one clock leaf net slowed
# ============================================================================
"""Usage: clock_arrival_fault.py SIGNOFF_BANK OUT_DIR [--net NAME] [--factor F]

Makes OUT_DIR/changed a sign-off output folder of the bank as the clock
arrival comparison of clock_insertion.tcl reads it: links to
SIGNOFF_BANK/layout/final.v and parasitics/FF.spef, and a copy of
parasitics/SS.spef in which every capacitance of clock net NAME (to ground
and coupling, in the net's own section, and its total) is multiplied by F
(default 4). NAME is by default the net on the clock pin of the first
register in the netlist, a leaf net of the clock tree.

The check then compares SIGNOFF_BANK (release side) with the copy (changed
side), with its reports in OUT_DIR/report:

    INSERTION_RELEASE=SIGNOFF_BANK INSERTION_CHANGED=OUT_DIR/changed
    INSERTION_OUT=OUT_DIR/report sta -no_splash -exit scripts/clock_insertion.tcl

INSERTION_THREADS is passed on from the environment (default 2); the
bound is the default, 1 ps. The check must exit 1; at the slow corner its
comparison must list as moved exactly the clock pins on net NAME, and its
summary must name them; at the fast corner, whose parasitics are the same
file on both sides, it must pass with every difference 0.000 ps. OUT_DIR
must lie under build/.

Exits 0 when the check fails as it must, 1 when it passes the copy, exits
otherwise or names other pins, 2 when a file or the net is missing or the
check cannot run.

    python3 tests/faults/clock_arrival_fault.py SIGNOFF_BANK build/clock-insertion/fault/arrival
"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spef_cap_fault import scale_net  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(REPO, "scripts", "clock_insertion.tcl")
HEADER = ["pin", "release_late_ps", "changed_late_ps", "late_difference_ps",
          "release_early_ps", "changed_early_ps", "early_difference_ps", "status"]
# Instance statement: master, name, connections up to ');'.
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
CLOCK_PINS = ("CLK", "clk")
REGISTER = re.compile(r"^(SDFH|DFF)\w*_ASAP7_75t_[A-Z]+$")


def cannot_run(text):
    print("clock_arrival_fault: cannot run: %s" % text)
    sys.exit(2)


def plain(name):
    """Netlist or report name without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def clock_pins(netlist):
    """Clock pins (CLK of kit cells, clk of macros) by net, and the net on the
    clock pin of the first register."""
    with open(netlist) as handle:
        text = handle.read()
    by_net = {}
    first = None
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), plain(match.group(2))
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        for pin, net in CONNECTION.findall(match.group(3)):
            if pin not in CLOCK_PINS or not net:
                continue
            net = plain(net)
            by_net.setdefault(net, []).append("%s/%s" % (name, pin))
            if first is None and REGISTER.match(master):
                first = net
    if first is None:
        cannot_run("no register in %s" % netlist)
    return by_net, first


def make_copy(source, out, net, factor):
    """Writes OUT/changed; SS.spef with the net's capacitances scaled."""
    changed = os.path.join(out, "changed")
    os.makedirs(os.path.join(changed, "layout"), exist_ok=True)
    os.makedirs(os.path.join(changed, "parasitics"), exist_ok=True)
    for part in (("layout", "final.v"), ("parasitics", "FF.spef")):
        path = os.path.join(source, *part)
        if not os.path.exists(path):
            cannot_run("missing input %s" % path)
        link = os.path.join(changed, *part)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.realpath(path), link)
    path = os.path.join(source, "parasitics", "SS.spef")
    if not os.path.exists(path):
        cannot_run("missing input %s" % path)
    with open(path) as handle:
        lines = handle.readlines()
    count = scale_net(lines, net, factor)
    with open(os.path.join(changed, "parasitics", "SS.spef"), "w") as handle:
        handle.writelines(lines)
    print("clock_arrival_fault: SS.spef: %d capacitances of %s multiplied by %g, in %s" % (count, net, factor, changed))
    return changed


def read_compare(path):
    """Rows of a CORNER-compare.tsv by plain pin name."""
    if not os.path.exists(path):
        cannot_run("the check wrote no %s" % path)
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        cannot_run("unparsed header in %s" % path)
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            cannot_run("unparsed line in %s: %s" % (path, line))
        rows[plain(fields[0])] = dict(zip(HEADER, fields))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("bank")
    parser.add_argument("out")
    parser.add_argument("--net", help="clock net whose capacitance is raised (default: on the first register)")
    parser.add_argument("--factor", type=float, default=4.0, help="capacitance factor (default 4)")
    args = parser.parse_args()

    build = os.path.realpath(os.path.join(REPO, "build"))
    if not os.path.realpath(args.out).startswith(build + os.sep):
        cannot_run("%s is not under build/" % args.out)
    netlist = os.path.join(args.bank, "layout", "final.v")
    if not os.path.exists(netlist):
        cannot_run("missing input %s" % netlist)
    by_net, first = clock_pins(netlist)
    net = args.net if args.net is not None else first
    wanted = set(by_net.get(net, []))
    if not wanted:
        cannot_run("net %s drives no clock pin in %s" % (net, netlist))
    print("clock_arrival_fault: net %s, %d clock pins" % (net, len(wanted)))
    changed = make_copy(args.bank, args.out, net, args.factor)

    report = os.path.join(args.out, "report")
    for name in ("slow-compare.tsv", "fast-compare.tsv", "summary.txt"):
        path = os.path.join(report, name)
        if os.path.exists(path):
            os.remove(path)
    env = dict(os.environ)
    for name in ("INSERTION_TOP", "INSERTION_BANK", "INSERTION_SCHED", "INSERTION_MAX_SKEW",
                 "INSERTION_MAX_DIFFERENCE", "INSERTION_CORNER", "INSERTION_SIDE"):
        env.pop(name, None)
    env.update({
        "INSERTION_RELEASE": args.bank,
        "INSERTION_CHANGED": changed,
        "INSERTION_OUT": report,
        "INSERTION_CORNERS": "slow fast",
        "INSERTION_THREADS": os.environ.get("INSERTION_THREADS", "2"),
    })
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", CHECK], cwd=REPO, env=env,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        cannot_run("the check could not be started: %s" % error)
    print(result.stdout, end="")
    if result.returncode == 2:
        cannot_run("the check did not run on the copy (exit 2)")
    slow = read_compare(os.path.join(report, "slow-compare.tsv"))
    fast = read_compare(os.path.join(report, "fast-compare.tsv"))

    faults = []
    if result.returncode != 1:
        faults.append("the check exits %d, not 1" % result.returncode)
    missing = wanted - set(slow)
    if missing:
        cannot_run("%d clock pins of %s are not among the check's pins, e.g. %s"
                   % (len(missing), net, sorted(missing)[0]))
    listed = {name for name, row in slow.items() if row["status"] != "ok"}
    if listed != wanted:
        faults.append("at the slow corner it lists %d pins, %d of them not on %s; %d pins of %s not listed"
                      % (len(listed), len(listed - wanted), net, len(wanted - listed), net))
    statuses = {slow[name]["status"] for name in listed}
    if statuses - {"moved"}:
        faults.append("at the slow corner it gives %s, not only moved" % ", ".join(sorted(statuses)))
    moved_fast = [name for name, row in fast.items()
                  if row["status"] != "ok" or row["late_difference_ps"] != "0.000" or row["early_difference_ps"] != "0.000"]
    if moved_fast or len(fast) != len(slow):
        faults.append("at the fast corner, with the same parasitics on both sides, %d pins differ" % len(moved_fast))
    # The summary names the first 20 moved pins and counts the rest.
    named = set()
    for line in result.stdout.splitlines():
        match = re.match(r"^  (\S+): moved, late ", line)
        if match:
            named.add(plain(match.group(1)))
    if not named or not named <= wanted or len(named) != min(20, len(wanted)):
        faults.append("its summary names %d pins, %d of them not on %s" % (len(named), len(named - wanted), net))
    lines = result.stdout.splitlines()
    for verdict in ("clock arrival, slow: FAIL", "clock arrival, fast: PASS", "clock arrival: FAIL"):
        if not any(line == verdict or line.startswith(verdict + ",") for line in lines):
            faults.append("no line '%s'" % verdict)

    if not faults:
        smallest = min(max(abs(float(slow[name]["late_difference_ps"])), abs(float(slow[name]["early_difference_ps"])))
                       for name in wanted)
        print("clock_arrival_fault: PASS, the check exits 1 and lists the %d clock pins of %s as moved, and no other"
              " (smallest move %.3f ps); the fast corner passes at 0.000 ps" % (len(wanted), net, smallest))
        return 0
    print("clock_arrival_fault: FAIL, %s" % "; ".join(faults))
    return 1


if __name__ == "__main__":
    sys.exit(main())
