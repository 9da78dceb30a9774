#!/usr/bin/env python3
# ============================================================================
# scan_balance_fault.py
# A top netlist with two of its own chains joined, which the scan balance
# check must fail
# ============================================================================
"""Usage: scan_balance_fault.py TOP_NETLIST PARTITION_NETLIST ... [--work DIR]

Writes a copy of the stitched top netlist in which the first scan flop of
chain 11 takes its scan input from the last flop of chain 10 instead of from
scan_in[11]. Both are chains of the top's own clk flops. The first flop is
found from scan_in[11] and the last from scan_out[10], through any buffers
and inverters on the way. Chain 10 still ends at scan_out[10]; chain 11 now
shifts from scan_in[10] through the flops of both chains, so it is longer
than the longest partition chain, which the scan balance check of
scripts/scan_flush.py must report.

The copy goes to DIR/7_eco.v (default build/checks/faults/scan_balance) and
the check runs with DIR/sim as its work folder. Exit 0 when the check exits 1
with a "FAIL: scan balance" line that names chain 11, 1 when it does not,
2 when the edit finds nothing to change or the check cannot run.
"""

import argparse
import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(REPO, "scripts", "scan_flush.py")
JOIN_FROM = 10
JOIN_INTO = 11


def cannot_run(message):
    print("scan_balance_fault: cannot run: %s" % message)
    sys.exit(2)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", lambda m: " " * len(m.group(0)), text)


def read_top(text):
    """Instances of the last module in TEXT: (cell, name, {pin: net}, start, end), offsets into TEXT."""
    plain = strip_comments(text)
    modules = list(re.finditer(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", plain, re.S))
    if not modules:
        cannot_run("no module in the top netlist")
    module = modules[-1]
    instances = []
    for statement in re.finditer(r"[^;]+;", module.group(2)):
        body = statement.group(0)[:-1].strip()
        if not body or body.split()[0] in ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", body, re.S)
        if not match:
            cannot_run("unparsed statement: %s" % body[:80])
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(3)):
            pins[pin] = net.strip()
        start = module.start(2) + statement.start()
        instances.append((match.group(1), match.group(2), pins, start, module.start(2) + statement.end()))
    alias = {}
    for left, right in re.findall(r"\bassign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", module.group(2)):
        alias[left.strip()] = right.strip()
    return module.group(1), instances, alias


def resolve(alias, net):
    net = net.strip()
    for _ in range(len(alias) + 1):
        if net not in alias:
            return net
        net = alias[net]
    cannot_run("assign loop at %s" % net)


def is_buffer(cell):
    return re.match(r"^(BUF|HB|INV)", cell) is not None


def last_flop(instances, alias, port):
    """The scan flop whose output reaches PORT through buffers and inverters alone."""
    drivers = {}
    for instance in instances:
        cell, name, pins = instance[:3]
        for pin in ("Y", "QN"):
            if pins.get(pin):
                drivers[resolve(alias, pins[pin])] = (instance, pin)
    net = resolve(alias, port)
    for _ in range(len(instances) + 1):
        if net not in drivers:
            cannot_run("%s: net %s is driven by no buffer, inverter or scan flop" % (port, net))
        instance, pin = drivers[net]
        cell, name, pins = instance[:3]
        if cell.startswith("SDF") and pin == "QN":
            return instance
        if not is_buffer(cell):
            cannot_run("%s: net %s is driven by %s (%s), not a buffer or scan flop" % (port, net, name, cell))
        net = resolve(alias, pins.get("A", ""))
    cannot_run("%s: no scan flop found" % port)


def first_flop(instances, alias, port):
    """The one scan flop whose scan input PORT reaches through buffers and inverters alone."""
    loads = {}
    for instance in instances:
        cell, name, pins = instance[:3]
        for pin, net in pins.items():
            loads.setdefault(resolve(alias, net), []).append((instance, pin))
    found = []
    stack = [resolve(alias, port)]
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in loads.get(net, []):
            cell, name, pins = instance[:3]
            if cell.startswith("SDF") and pin == "SI":
                found.append(instance)
            elif is_buffer(cell) and pin == "A" and pins.get("Y"):
                stack.append(resolve(alias, pins["Y"]))
            elif pin == "scan_in":
                cannot_run("%s enters partition instance %s, not a flop of the top" % (port, name))
    if len(found) != 1:
        cannot_run("%s reaches %d scan flop inputs, expected one" % (port, len(found)))
    return found[0]


def net_text(net):
    """A net as written in a connection; an escaped name ends with a space."""
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description="Top netlist with two own scan chains joined")
    parser.add_argument("top")
    parser.add_argument("partitions", nargs="+")
    parser.add_argument("--work", default=os.path.join(REPO, "build", "checks", "faults", "scan_balance"))
    args = parser.parse_args()
    for netlist in [args.top] + args.partitions:
        if not os.path.isfile(netlist):
            cannot_run("missing netlist %s" % netlist)

    text = open(args.top).read()
    top, instances, alias = read_top(text)
    tail = last_flop(instances, alias, "scan_out[%d]" % JOIN_FROM)
    head = first_flop(instances, alias, "scan_in[%d]" % JOIN_INTO)
    if tail is head:
        cannot_run("the last flop of chain %d is the first of chain %d" % (JOIN_FROM, JOIN_INTO))
    tail_output = tail[2].get("QN")
    if not tail_output:
        cannot_run("%s has no QN connection" % tail[1])
    cell, name, pins, start, end = head
    statement = text[start:end]
    connections = list(re.finditer(r"\.SI\s*\(\s*(?:\\\S+\s|[^()]*?)\s*\)", statement))
    if len(connections) != 1:
        cannot_run("%s has %d SI connections" % (name, len(connections)))
    connection = connections[0]
    edited = (text[:start] + statement[:connection.start()] + ".SI(%s)" % net_text(tail_output)
              + statement[connection.end():] + text[end:])
    print("scan_balance_fault: %s: %s (%s), first flop of chain %d, takes SI from %s, the QN of %s (%s), "
          "last flop of chain %d, instead of %s" % (top, name, cell, JOIN_INTO, tail_output, tail[1], tail[0],
                                                   JOIN_FROM, pins.get("SI")))

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "7_eco.v")
    with open(netlist, "w") as handle:
        handle.write("// Written by tests/faults/scan_balance_fault.py from %s: chain %d joined to chain %d\n"
                     % (args.top, JOIN_INTO, JOIN_FROM))
        handle.write(edited)
    command = [sys.executable, CHECK, netlist, "--work", os.path.join(work, "sim")]
    for partition in args.partitions:
        command += ["--block", partition]
    run = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, "check.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    for line in lines:
        if re.match(r"chain +(%d|%d):" % (JOIN_FROM, JOIN_INTO), line) or line.startswith(("scan balance", "PASS", "FAIL")) \
                or "cannot run" in line:
            print("  " + line)
    verdicts = [line for line in lines if line.startswith("FAIL: scan balance")]
    if run.returncode not in (0, 1):
        cannot_run("the check exited %d (log in %s)" % (run.returncode, os.path.join(work, "check.log")))
    if run.returncode == 1 and any("chain %d (" % JOIN_INTO in line for line in verdicts):
        print("PASS: the joined chains are caught by the scan balance check (exit 1)")
        return
    print("FAIL: the joined chains are not caught by the scan balance check (exit %d)" % run.returncode)
    sys.exit(1)


if __name__ == "__main__":
    main()
