#!/usr/bin/env python3
# ============================================================================
# scan_flush.py
# Gate-level scan shift simulation through every chain
# ============================================================================
"""Usage: scan_flush.py NETLIST [--block NETLIST ...] [--top MODULE] [--work DIR]

Simulates the stitched netlist in verilator with scan_en high and both clocks
at the shift period, shifts a random pattern into every scan_in bit and
compares each scan_out bit with the pattern delayed by the chain's length and
inverted by its parity. Length and parity come from a trace of the netlist;
SDFH has only QN, so each stage inverts. Cell models are generated from the
kit's Liberty functions; macros take their models from tb/models.

Each chain is traced twice. The trace from scan_in[N] must reach scan_out[N]
through one scan input after another, without a branch into a second scan
input; the trace back from scan_out[N], through the one driver of each net,
gives the chain's source, length and parity, which the simulation expects.
Where both traces complete they must agree.

With --block, the top is checked with its partitions, and the scan balance
is checked as well: no chain that passes through no partition instance may
be longer than the longest chain that passes through one (Specification,
Scan), so that the longest partition chain sets the shift length. The
balance verdict is printed after the shift verdict.

Exit 0 when every chain shifts and, with --block, the balance is met; 1 when
a chain is broken in the netlist, a chain doesn't shift or the balance is not
met; 2 when a netlist can't be read, the simulation can't be built or run,
the two traces disagree, or the balance can't be judged because no chain
passes through a partition or none through the top alone.
"""

import argparse
import gzip
import glob
import os
import random
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SHIFT_HALF_PERIOD_NS = 5


def cannot_run(message):
    print("scan_flush: cannot run: %s" % message)
    sys.exit(2)


# Netlist
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []             # (direction, width, name)
        self.instances = []         # (cell, name, {pin: net})


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path):
    if not os.path.isfile(path):
        cannot_run("missing netlist %s" % path)
    text = strip_comments(open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        body = match.group(3)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split()[0]
            if head in ("input", "output", "inout"):
                declaration = re.match(r"(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", statement, re.S)
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
                for name in declaration.group(5).split(","):
                    module.ports.append((head, width, name.strip()))
                continue
            if head in ("wire", "assign", "supply0", "supply1", "tri"):
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                cannot_run("unparsed statement in %s: %s" % (path, statement[:80]))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", instance.group(3)):
                pins[pin] = net.strip()
            module.instances.append((instance.group(1), instance.group(2), pins))
        modules[module.name] = module
    if not modules:
        cannot_run("no module in %s" % path)
    return modules


def assigns(path):
    """Plain 'assign a = b;' aliases of a flat netlist."""
    text = strip_comments(open(path).read())
    alias = {}
    for left, right in re.findall(r"\bassign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text):
        alias[left.strip()] = right.strip()
    return alias


class ChainError(Exception):
    pass


# Cell models from Liberty
# ----------------------------------------------------------------------------

def liberty_files(platform):
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        for vt in ("RVT", "LVT", "SLVT"):
            files += glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (group, vt)))
    for vt in ("RVT", "LVT", "SLVT"):
        files += glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_SEQ_%s_TT_nldm_*.lib" % vt))
    return files


def read_liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            start = match.end()
            depth = 1
            index = start
            while depth:
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            cells[name] = text[start:index - 1]
    return cells


def verilog_expression(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*+^&|']", function)
    out = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_\d(!]", token)
        if previous is not None and operand_start and (re.match(r"[A-Za-z_\d)']", previous)):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token == "'":
            out[-1:] = ["~(%s)" % out[-1]]
        elif token in ("0", "1"):
            out.append("1'b" + token)
        else:
            out.append(token)
        previous = token
    return " ".join(out)


def cell_model(name, body):
    pins = []
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        start = match.end()
        depth = 1
        index = start
        while depth:
            depth += {"{": 1, "}": -1}.get(body[index], 0)
            index += 1
        group = body[start:index - 1]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", group)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
        state = re.search(r"state_function\s*:\s*\"([^\"]*)\"", group)
        pins.append((match.group(1), direction.group(1) if direction else "", function.group(1) if function else None,
                     state.group(1) if state else None))
    ports = [p for p in pins if p[1] in ("input", "output")]
    lines = ["module %s (%s);" % (name, ", ".join(p[0] for p in ports))]
    for pin, direction, function, state in ports:
        lines.append("  %s %s;" % (direction, pin))
    flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
    latch = re.search(r"\blatch\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
    gate = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
    if flop:
        state, inverse, group = flop.groups()
        clocked = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", group).group(1)
        next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", group).group(1)
        if re.search(r"\b(clear|preset)\b", group):
            raise ChainError("%s: flops with clear or preset are not modelled" % name)
        lines += ["  reg %s;" % state, "  wire %s = ~%s;" % (inverse, state),
                  "  always @(posedge %s) %s <= %s;" % (verilog_expression(clocked), state, verilog_expression(next_state))]
    elif latch:
        state, inverse, group = latch.groups()
        enable = re.search(r"enable\s*:\s*\"([^\"]*)\"", group).group(1)
        data = re.search(r"data_in\s*:\s*\"([^\"]*)\"", group).group(1)
        lines += ["  reg %s;" % state, "  wire %s = ~%s;" % (inverse, state),
                  "  always @* if (%s) %s = %s;" % (verilog_expression(enable), state, verilog_expression(data))]
    elif gate:
        if gate.group(1) != "latch_posedge_precontrol":
            raise ChainError("%s: clock gate kind %s is not modelled" % (name, gate.group(1)))
        lines += ["  reg IQ;", "  always @* if (!CLK) IQ = ENA | SE;"]
    for pin, direction, function, state in ports:
        if direction != "output":
            continue
        expression = function or state
        if expression is None:
            raise ChainError("%s: output %s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, verilog_expression(expression)))
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(modules, platform, path):
    used = set()
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell not in modules:
                used.add(cell)
    macros = {os.path.splitext(os.path.basename(p))[0]: p for p in glob.glob(os.path.join(REPO, "tb", "models", "*.v"))}
    kit = sorted(c for c in used if c not in macros)
    bodies = read_liberty_cells(liberty_files(platform), set(kit))
    lines = ["// Generated by scripts/scan_flush.py from the kit's Liberty functions", "`timescale 1ns/1ps"]
    physical = []
    for cell in kit:
        if cell in bodies:
            lines.append(cell_model(cell, bodies[cell]))
        elif re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
            lines.append("module %s ();\nendmodule" % cell)
            physical.append(cell)
        else:
            raise ChainError("cell %s has neither a Liberty function nor a model" % cell)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return [macros[c] for c in sorted(used) if c in macros]


# Bench
# ----------------------------------------------------------------------------

def write_bench(module, path, cycles, pattern_file, result_file):
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    connections = []
    clocks = []
    for direction, width, name in module.ports:
        declaration = "[%d:0] " % (width - 1) if width > 1 else ""
        if name in ("clk", "aclk"):
            clocks.append(name)
            lines.append("  reg %s = 1'b0;" % name)
        elif direction == "input":
            lines.append("  reg %s%s = '0;" % (declaration, name))
        else:
            lines.append("  wire %s%s;" % (declaration, name))
        connections.append(".%s(%s)" % (name, name))
    if not clocks:
        raise ChainError("%s has no clk or aclk port" % module.name)
    scan_width = [w for d, w, n in module.ports if n == "scan_in"][0]
    lines += [
        "  %s dut (%s);" % (module.name, ", ".join(connections)),
        "  reg [%d:0] pattern [0:%d];" % (scan_width - 1, cycles - 1),
        "  integer cycle;",
        "  integer out;",
        "  always #%d begin" % SHIFT_HALF_PERIOD_NS,
    ] + ["    %s = ~%s;" % (c, c) for c in clocks] + [
        "  end",
        "  initial begin",
        "    $readmemb(\"%s\", pattern);" % pattern_file,
        "    out = $fopen(\"%s\", \"w\");" % result_file,
        "    scan_en = 1'b1;",
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "      scan_in = pattern[cycle];",
        "      #%d;" % (SHIFT_HALF_PERIOD_NS - 1),
        "      $fdisplay(out, \"%b\", scan_out);",
        "      #%d;" % (SHIFT_HALF_PERIOD_NS + 1),
        "    end",
        "    $fclose(out);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a partition the top instantiates")
    parser.add_argument("--top")
    parser.add_argument("--work")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print("scan_flush: %s" % args.netlist)
    modules = {}
    path = {}
    for netlist in [args.netlist] + args.block:
        for name, module in read_netlist(netlist).items():
            if name in modules:
                cannot_run("module %s defined twice" % name)
            modules[name] = module
            path[name] = netlist
    top = args.top or list(read_netlist(args.netlist))[-1]
    if top not in modules:
        cannot_run("no module %s" % top)
    scan_ports = [w for d, w, n in modules[top].ports if n == "scan_in"]
    if not scan_ports:
        cannot_run("%s has no scan_in port" % top)
    width = scan_ports[0]
    work = os.path.abspath(args.work or os.path.join(REPO, "build", "checks", "scan_flush", top))
    os.makedirs(work, exist_ok=True)

    # Expected source, length and parity of every chain, from the netlist.
    # The forward trace holds each chain to its own ports without a branch;
    # the trace back from scan_out gives what the simulation expects, even
    # where the forward trace finds a branch.
    forward = {}
    broken = []
    for index in range(width):
        try:
            forward[index] = follow_through(modules, path, top, index)
        except ChainError as error:
            print("FAIL chain trace: %s" % error)
            broken.append(index)
    expected = {}
    cache = {}
    unreadable = False
    for index in range(width):
        try:
            expected[index] = trace_back(modules, path, top, index, cache)
        except ChainError as error:
            print("FAIL chain trace back from scan_out[%d]: %s" % (index, error))
            unreadable = True
    if unreadable:
        print("scan balance: not judged, a chain cannot be traced back from its scan_out")
        print("FAIL: a chain is broken in the netlist")
        sys.exit(1)
    for index in range(width):
        source, length, parity, owners = expected[index]
        print("chain %2d: %5d flops, output %s, through %s%s" % (
            index, length, "inverted" if parity else "true", owner_text(owners, top),
            "" if source == index else ", from scan_in[%d]" % source))
    for index, (length, parity, owners) in forward.items():
        source, back_length, back_parity, back_owners = expected[index]
        if (source, back_length, back_parity, owner_text(back_owners, top)) != (index, length, parity, owners):
            cannot_run("chain %d: the trace from scan_in (%d flops, parity %d, through %s) and the trace back from "
                       "scan_out (from scan_in[%d], %d flops, parity %d, through %s) disagree" % (
                           index, length, parity, owners, source, back_length, back_parity,
                           owner_text(back_owners, top)))

    # Scan balance, judged before the simulation and printed after it
    balance = None
    if args.block:
        balance = scan_balance(expected, top)

    # Simulation
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    try:
        macro_models = write_models(modules, platform, os.path.join(work, "cells.v"))
    except ChainError as error:
        cannot_run(str(error))
    longest = max(length for source, length, parity, owners in expected.values())
    cycles = longest + 256
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(os.path.join(work, "pattern.txt"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    result_file = os.path.join(work, "scan_out.txt")
    if os.path.exists(result_file):
        os.remove(result_file)
    write_bench(modules[top], os.path.join(work, "tb.v"), cycles, os.path.join(work, "pattern.txt"), result_file)
    sources = [os.path.join(work, "tb.v"), os.path.join(work, "cells.v")] + macro_models + [args.netlist] + args.block
    command = ["verilator", "--binary", "--timing", "-j", "8", "--build-jobs", "8", "-O1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--top-module", "scan_flush_tb", "-Mdir", os.path.join(work, "obj"), "-o", "sim"] + sources
    with open(os.path.join(work, "build.log"), "w") as log:
        build = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if build.returncode != 0:
        cannot_run("verilator build failed, see %s" % os.path.join(work, "build.log"))
    with open(os.path.join(work, "run.log"), "w") as log:
        run = subprocess.run([os.path.join(work, "obj", "sim")], stdout=log, stderr=subprocess.STDOUT, cwd=work, timeout=3600)
    if run.returncode != 0 or not os.path.isfile(result_file):
        cannot_run("simulation failed, see %s" % os.path.join(work, "run.log"))
    rows = [line.strip() for line in open(result_file) if line.strip()]
    if len(rows) != cycles or any(not re.fullmatch(r"[01]{%d}" % width, row) for row in rows):
        cannot_run("%s holds %d lines or unknown values, expected %d lines of %d bits" % (result_file, len(rows), cycles, width))
    observed = [[int(row[width - 1 - index]) for index in range(width)] for row in rows]

    # Output sampled before edge j carries the input of edge j - length, taken
    # at the scan_in bit that the trace back reached.
    failures = 0
    for index in range(width):
        source, length, parity, owners = expected[index]
        checked = 0
        wrong = 0
        first_wrong = None
        for cycle in range(length, cycles):
            want = pattern[cycle - length][source] ^ parity
            got = observed[cycle][index]
            checked += 1
            if got != want:
                wrong += 1
                if first_wrong is None:
                    first_wrong = cycle
        ok = wrong == 0 and checked >= 256
        if not ok:
            failures += 1
        print("%-4s chain %2d: %d of %d shifted bits wrong%s" % (
            "ok" if ok else "FAIL", index, wrong, checked,
            "" if first_wrong is None else " (first at cycle %d)" % first_wrong))

    # Verdicts: the passes first, the failures last
    passed = []
    failed = []
    if failures:
        failed.append("FAIL: %d chain(s) do not shift" % failures)
    else:
        passed.append("PASS: %d chains shift %d cycles each" % (width, cycles))
    if broken:
        failed.append("FAIL: %d chain(s) broken in the netlist: %s do not run from their scan_in to their "
                      "scan_out without a branch" % (len(broken), ", ".join(str(i) for i in broken)))
    if balance is None:
        print("scan balance: not checked, no partition netlist given (--block)")
    else:
        summary, verdict = balance
        print(summary)
        (failed if verdict.startswith("FAIL") else passed).append(verdict)
    for line in passed + failed:
        print(line)
    if failed:
        sys.exit(1)


def owner_text(owners, top):
    return " ".join("%s (%d)" % owner for owner in owners) or top


def scan_balance(expected, top):
    """Summary line and verdict of the balance between the top's own chains and the partition chains."""
    partition = sorted(((length, index, owners) for index, (source, length, parity, owners) in expected.items()
                        if owners), key=lambda item: (-item[0], item[1]))
    own = sorted(((length, index) for index, (source, length, parity, owners) in expected.items() if not owners),
                 key=lambda item: (-item[0], item[1]))
    if not partition:
        cannot_run("scan balance: no chain passes through a partition instance")
    if not own:
        cannot_run("scan balance: every chain passes through a partition instance, none through %s alone" % top)
    limit, limit_index, limit_owners = partition[0]
    shift = max(length for source, length, parity, owners in expected.values())
    summary = ("scan balance: longest top chain %d with %d flops, longest partition chain %d with %d flops, "
               "through %s; shift length %d cycles" % (own[0][1], own[0][0], limit_index, limit,
                                                       " ".join(name for name, length in limit_owners), shift))
    over = [(length, index) for length, index in own if length > limit]
    if over:
        verdict = ("FAIL: scan balance: %s through no partition longer than the longest partition chain "
                   "(chain %d, %d flops)" % (", ".join("chain %d (%d flops)" % (index, length) for length, index in
                                                      sorted(over, key=lambda item: item[1])), limit_index, limit))
    else:
        verdict = ("PASS: scan balance: no chain through %s alone longer than the longest partition chain "
                   "(chain %d, %d flops)" % (top, limit_index, limit))
    return summary, verdict


def trace_back(modules, path, top, index, cache):
    """Source bit, length, parity and partition owners of the chain that ends at scan_out[INDEX] of TOP.

    Walks from the output port through the one driver of each net: a buffer
    or inverter to its input, a scan flop to its scan input, a partition
    instance's scan_out to the scan_in that the partition's own chain comes
    from. It ends at a scan_in bit of TOP.
    """
    key = (top, index)
    if key in cache:
        return cache[key]
    module = modules[top]
    if ("drivers", top) not in cache:
        alias = assigns(path[top])
        drivers = {}
        for cell, name, pins in module.instances:
            if cell.startswith("SDF") and pins.get("QN"):
                drivers[resolve(alias, pins["QN"])] = ("flop", cell, name, pins, None)
            elif re.match(r"^(BUF|HB|INV)", cell) and pins.get("Y"):
                drivers[resolve(alias, pins["Y"])] = ("buffer", cell, name, pins, None)
            elif cell in modules:
                for direction, port_width, port in modules[cell].ports:
                    if direction == "output" and pins.get(port):
                        for bit, net in split_bus(pins[port]):
                            drivers[resolve(alias, net)] = ("block", cell, name, pins, (port, bit))
        inputs = {}
        for direction, port_width, port in module.ports:
            if direction == "input":
                for bit in range(port_width):
                    inputs[port if port_width == 1 else "%s[%d]" % (port, bit)] = (port, bit)
        cache[("drivers", top)] = (alias, drivers, inputs)
    alias, drivers, inputs = cache[("drivers", top)]
    end = "scan_out[%d]" % index
    net = resolve(alias, end)
    length = 0
    parity = 0
    owners = []
    seen = set()
    while True:
        if net in inputs:
            port, bit = inputs[net]
            if port != "scan_in":
                raise ChainError("%s: the chain to %s comes from input %s" % (top, end, net))
            result = (bit, length, parity, list(reversed(owners)))
            cache[key] = result
            return result
        if net in seen:
            raise ChainError("%s: the chain to %s runs in a loop at %s" % (top, end, net))
        seen.add(net)
        if net not in drivers:
            raise ChainError("%s: on the chain to %s, net %s is driven by no scan flop, buffer, inverter, "
                             "partition or input" % (top, end, net))
        kind, cell, name, pins, block_pin = drivers[net]
        if kind == "flop":
            length += 1
            parity ^= 1
            following = pins.get("SI")
        elif kind == "buffer":
            parity ^= 1 if cell.startswith("INV") else 0
            following = pins.get("A")
        else:
            port, bit = block_pin
            if port != "scan_out":
                raise ChainError("%s: the chain to %s comes from %s pin %s[%d]" % (top, end, name, port, bit))
            inner_source, inner_length, inner_parity, inner_owners = trace_back(modules, path, cell, bit, cache)
            length += inner_length
            parity ^= inner_parity
            owners.append((name, inner_length))
            match = [n for b, n in split_bus(pins.get("scan_in", "")) if b == inner_source]
            following = match[0] if match else None
        if not following:
            raise ChainError("%s: on the chain to %s, %s has no input connected" % (top, end, name))
        net = resolve(alias, following)


def resolve(alias, net):
    """The net that NET is assigned from, through plain assigns."""
    net = net.strip()
    for _ in range(len(alias) + 1):
        if net not in alias:
            return net
        net = alias[net]
    raise ChainError("assign loop at %s" % net)


def follow_through(modules, path, top, index):
    """Length and parity of chain INDEX of TOP, entering blocks by their own netlists."""
    return follow_with_blocks(modules, path, top, "scan_in[%d]" % index, "scan_out[%d]" % index)


def follow_with_blocks(modules, path, top, start, end):
    module = modules[top]
    loads = {}
    drivers = {}
    for cell, name, pins in module.instances:
        for pin, net in pins.items():
            for bit_net in split_bus(net):
                loads.setdefault(bit_net[1], []).append((cell, name, pin, bit_net[0], pins))
    alias = assigns(path[top])
    reverse = {}
    for left, right in alias.items():
        reverse.setdefault(right, []).append(left)
    length = 0
    parity = 0
    owners = []
    net = start
    seen = set()
    for _ in range(1000000):
        if net == end or end in reverse.get(net, []):
            return length, parity, " ".join(owners) or top
        terminals = scan_terminals(modules, loads, reverse, net, end, seen)
        if len(terminals) != 1:
            raise ChainError("%s: after %s the chain reaches %d scan inputs" % (top, net, len(terminals)))
        kind, cell, name, pins, bit, inversions = terminals[0]
        parity ^= inversions & 1
        if kind == "end":
            return length, parity, " ".join(owners) or top
        seen.add(name)
        if kind == "flop":
            length += 1
            parity ^= 1
            net = pins.get("QN")
        else:
            inner = follow_with_blocks(modules, path, cell, "scan_in[%d]" % bit, "scan_out[%d]" % bit)
            length += inner[0]
            parity ^= inner[1]
            owners.append("%s (%d)" % (name, inner[0]))
            outputs = split_bus(pins.get("scan_out", ""))
            match = [n for b, n in outputs if b == bit]
            if not match:
                raise ChainError("%s: %s scan_out[%d] is not connected" % (top, name, bit))
            net = match[0]
            continue
        if net is None:
            raise ChainError("%s: %s drives no net" % (top, name))
        net = net.strip()
    raise ChainError("%s: chain from %s has no end" % (top, start))


def scan_terminals(modules, loads, reverse, net, end, seen):
    """Scan inputs and the chain's end reached from NET through buffers and inverters."""
    found = []
    stack = [(net, 0)]
    visited = set()
    while stack:
        current, inversions = stack.pop()
        if current in visited:
            continue
        visited.add(current)
        if current != net and (current == end or end in reverse.get(current, [])):
            found.append(("end", None, None, None, 0, inversions))
        for candidate in [current] + reverse.get(current, []):
            for cell, name, pin, bit, pins in loads.get(candidate, []):
                if name in seen:
                    continue
                if cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", cell, name, pins, bit, inversions))
                elif cell in modules and pin == "scan_in":
                    found.append(("block", cell, name, pins, bit, inversions))
                elif re.match(r"^(BUF|HB|INV)", cell) and pin == "A" and pins.get("Y"):
                    stack.append((pins["Y"].strip(), inversions + (1 if cell.startswith("INV") else 0)))
    return found


def split_bus(net):
    """Bits of a connection: a plain net is bit 0; {a, b, c} lists the highest bit first."""
    net = net.strip()
    if net.startswith("{"):
        parts = [p.strip() for p in net[1:-1].split(",")]
        return [(len(parts) - 1 - i, p) for i, p in enumerate(parts)]
    return [(0, net)]


if __name__ == "__main__":
    main()
