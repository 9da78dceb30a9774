#!/usr/bin/env python3
# ============================================================================
# change1_cones.py
# Fan-in cones of changed registers as a layout patch
# ============================================================================
"""Usage:
  change1_cones.py patch NETLIST REGISTERS START_NETLIST OUT.tcl --lib LIB...
  change1_cones.py structural REFERENCE_JSON RECORD REGISTERS OUT.txt

patch: reads the patched synthesised netlist (flat) and the list of changed
registers (instance names, one a line), and writes the edit for the layout
stage as Tcl data. For each changed register the combinational fan-in cone
of its D pin is copied, stopping at register outputs, input ports and macro
outputs (the cone's leaves). Gates shared by several cones are copied once.
New instances are named change1_g<N> and new nets change1_n<N>, numbered in
the order of a depth-first walk from the registers in list order, so that
the same inputs give the same names.

Each leaf register must stand in the start netlist (the layout's netlist,
START_NETLIST) under the same instance name, with an output pin of the same
name whose value follows D with the same polarity in functional mode (scan
enable low), by the Liberty of both masters. Each changed register is
checked in the same way for its D pin. Any mismatch stops the script.

structural: reads the word-level reference of the patched RTL (JSON) and
lists every register whose next-state logic passes through a combinational
cell of the RTT unit (a cell with an output bit on a net of u_rtt), with
the difference against REGISTERS. Register bits are named as in the
synthesis register record (RECORD), whose first column gives the RTL name.

Exit 0 on success, 1 on a mismatch, 2 on an input that can't be read.
"""

import gzip
import json
import re
import sys


class InputError(Exception):
    pass


# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin -> direction
        self.functions = {}     # output pin -> function
        self.next_state = None  # flop: (state, inverted state, next_state)
        self.sequential = False
        self.macro = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise InputError("cannot read %s: %s" % (path, error))
        cell = None
        pin = None
        bus = False
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
            if match:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                bus = match.group(1) == "bus"
                if bus:
                    cell.macro = True
                continue
            match = re.match(r"direction\s*:\s*(\w+)", line)
            if match and pin is not None:
                cell.pins.setdefault(pin, match.group(1))
                continue
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None:
                cell.functions[pin] = match.group(1)
                continue
            match = re.match(r"(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", line)
            if match:
                cell.sequential = True
                cell.next_state = [match.group(2), match.group(3), None]
                continue
            match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", line)
            if match and cell.next_state is not None:
                cell.next_state[2] = match.group(1)
                continue
            if line.startswith("clock_gating_integrated_cell"):
                cell.sequential = True
    return cells


def evaluate(expression, values):
    """Liberty Boolean expression with ! * + ^ ' and parentheses."""
    text = expression.replace("'", " NOT_POST ")
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|]|[01]", text)
    python = []
    for token in tokens:
        if token in ("!",):
            python.append(" not ")
        elif token in ("*", "&"):
            python.append(" and ")
        elif token in ("+", "|"):
            python.append(" or ")
        elif token == "^":
            python.append(" != ")
        elif token in ("(", ")"):
            python.append(token)
        elif token in ("0", "1"):
            python.append(" %s " % bool(int(token)))
        elif token == "NOT_POST":
            raise InputError("postfix negation in '%s' is not read" % expression)
        else:
            if token not in values:
                raise InputError("unknown variable %s in '%s'" % (token, expression))
            python.append(" %s " % bool(values[token]))
    return bool(eval("".join(python)))


def output_after_clock(cell, pin, d_value):
    """Value of an output pin after a clock edge with D = d_value, scan off."""
    if not cell.sequential or cell.next_state is None or cell.next_state[2] is None:
        raise InputError("%s is not a flip-flop with a next state" % cell.name)
    state, inverted, next_state = cell.next_state
    results = set()
    for si in (0, 1):
        values = {"D": d_value, "SE": 0, "SI": si}
        q = evaluate(next_state, values)
        function = cell.functions.get(pin)
        if function is None:
            raise InputError("%s/%s has no function" % (cell.name, pin))
        results.add(evaluate(function, {state: q, inverted: not q}))
    if len(results) != 1:
        raise InputError("%s/%s depends on SI with scan off" % (cell.name, pin))
    return results.pop()


def same_register_behaviour(cells, master_a, master_b, pin):
    for master in (master_a, master_b):
        if master not in cells:
            raise InputError("no Liberty view of %s" % master)
        if pin not in cells[master].pins or "D" not in cells[master].pins:
            return False
    return all(output_after_clock(cells[master_a], pin, d) == output_after_clock(cells[master_b], pin, d)
               for d in (0, 1))


# Netlists
# ----------------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Flat gate-level netlist: ports, and instances with their connections.

    Returns (inputs, outputs, instances) where instances maps a name to
    (master, {pin: [net, ...]}), a bus pin's nets listed from its highest
    bit down, as in a concatenation.
    """
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise InputError("no module in %s" % path)
    body = module.group(1)
    inputs = set()
    outputs = set()
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if match:
            kind = match.group(1)
            names = [unescape(name) for name in match.group(5).split(",") if name.strip()]
            for name in names:
                bits = [name]
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    step = 1 if high >= low else -1
                    bits = ["%s[%d]" % (name, index) for index in range(low, high + step, step)]
                if kind == "input":
                    inputs.update(bits)
                elif kind == "output":
                    outputs.update(bits)
                elif kind == "inout":
                    raise InputError("inout port %s in %s" % (name, path))
            continue
        if statement.startswith("assign"):
            raise InputError("continuous assignment in %s: %s" % (path, statement[:80]))
        if statement.startswith("module") or statement.startswith("("):
            continue
        match = re.match(r"([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            if re.match(r"[A-Za-z_][A-Za-z0-9_$]*\s*\(", statement):
                continue  # the module header's port list
            raise InputError("unread statement in %s: %s" % (path, statement[:80]))
        master, name, pins_text = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, net_text in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*((?:\{[^}]*\})|(?:[^()]*?))\s*\)", pins_text):
            net_text = net_text.strip()
            if not net_text:
                continue
            if net_text.startswith("{"):
                nets = [unescape(net) for net in net_text[1:-1].split(",")]
            else:
                nets = [unescape(net_text)]
            for net in nets:
                if re.match(r"\d+'[bhd]", net):
                    raise InputError("constant %s on %s/%s in %s" % (net, name, pin, path))
            pins[pin] = nets
        instances[name] = (master, pins)
    return inputs, outputs, instances


def pin_bits(pin, nets):
    """(pin bit name, net) pairs; a bus pin's nets run from the highest bit."""
    if len(nets) == 1:
        return [(pin, nets[0])]
    width = len(nets)
    return [("%s[%d]" % (pin, width - 1 - index), net) for index, net in enumerate(nets)]


def tcl_word(text):
    if re.search(r"[{}\\\s\"]", text):
        raise InputError("name not fit for a Tcl word: %s" % text)
    return "{%s}" % text


# Patch
# ----------------------------------------------------------------------------

def make_patch(netlist_path, registers_path, start_path, out_path, libs):
    cells = read_liberty(libs)
    inputs, outputs, instances = read_netlist(netlist_path)
    _, _, start_instances = read_netlist(start_path)
    try:
        registers = [line.strip() for line in open(registers_path) if line.strip()]
    except OSError as error:
        raise InputError("cannot read %s: %s" % (registers_path, error))
    if not registers:
        raise InputError("%s lists no register" % registers_path)

    # Driver of each net
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in cells:
            raise InputError("no Liberty view of %s (%s)" % (master, name))
        for pin, nets in pins.items():
            direction = cells[master].pins.get(pin)
            if direction is None:
                raise InputError("%s has no pin %s (%s)" % (master, pin, name))
            if direction == "output":
                for bit, net in pin_bits(pin, nets):
                    if net in driver:
                        raise InputError("net %s has two drivers" % net)
                    driver[net] = (name, bit)

    new_cells = {}     # source instance -> new name
    new_nets = {}      # source net -> new name
    leaves = {}        # source net -> leaf id
    leaf_list = []
    mismatches = []

    def leaf_of(net):
        if net in leaves:
            return leaves[net]
        if net in driver:
            name, bit = driver[net]
            master = instances[name][0]
            cell = cells[master]
            if cell.macro:
                leaf = ("macro", name, bit, master)
            else:
                start = start_instances.get(name)
                if start is None:
                    mismatches.append("leaf register %s is not in the start netlist" % name)
                elif not same_register_behaviour(cells, master, start[0], bit):
                    mismatches.append("leaf register %s: %s/%s and the start's %s/%s differ in polarity or pins"
                                      % (name, master, bit, start[0], bit))
                leaf = ("register", name, bit, master)
        elif net in inputs:
            leaf = ("port", net, "", "")
        else:
            raise InputError("net %s has no driver and is no input" % net)
        leaves[net] = "leaf%d" % len(leaf_list)
        leaf_list.append((leaves[net],) + leaf)
        return leaves[net]

    def is_leaf_driver(net):
        if net not in driver:
            return True
        cell = cells[instances[driver[net][0]][0]]
        return cell.sequential or cell.macro

    def walk(net):
        """Reference of a cone net in the patch: a new net or a leaf."""
        if is_leaf_driver(net):
            return ("leaf", leaf_of(net))
        if net in new_nets:
            return ("net", new_nets[net])
        # iterative depth-first copy, so that deep cones need no recursion
        stack = [net]
        while stack:
            current = stack[-1]
            if current in new_nets:
                stack.pop()
                continue
            name = driver[current][0]
            master, pins = instances[name]
            pending = []
            for pin, nets in pins.items():
                if cells[master].pins[pin] == "output":
                    continue
                for _, input_net in pin_bits(pin, nets):
                    if not is_leaf_driver(input_net) and input_net not in new_nets and input_net not in stack:
                        pending.append(input_net)
            if pending:
                stack.extend(reversed(pending))
                continue
            stack.pop()
            if name not in new_cells:
                new_cells[name] = "change1_g%d" % (len(new_cells) + 1)
            for pin, nets in pins.items():
                if cells[master].pins[pin] == "output":
                    for _, output_net in pin_bits(pin, nets):
                        if output_net not in new_nets:
                            new_nets[output_net] = "change1_n%d" % (len(new_nets) + 1)
                else:
                    for _, input_net in pin_bits(pin, nets):
                        if is_leaf_driver(input_net):
                            leaf_of(input_net)
        return ("net", new_nets[net])

    targets = []
    for register in registers:
        if register not in instances:
            raise InputError("changed register %s is not in %s" % (register, netlist_path))
        master, pins = instances[register]
        if not cells[master].sequential or "D" not in pins:
            raise InputError("changed register %s (%s) has no D pin" % (register, master))
        start = start_instances.get(register)
        if start is None:
            mismatches.append("changed register %s is not in the start netlist" % register)
        else:
            outputs_of = [pin for pin, direction in cells[master].pins.items() if direction == "output"]
            for pin in outputs_of:
                if not same_register_behaviour(cells, master, start[0], pin):
                    mismatches.append("changed register %s: %s/%s and the start's %s/%s differ"
                                      % (register, master, pin, start[0], pin))
        kind, reference = walk(pins["D"][0])
        targets.append((register, master, start[0] if start else "", kind, reference))

    if mismatches:
        for line in mismatches:
            print("change1_cones: %s" % line, file=sys.stderr)
        return 1

    # Connections of the new cells: every pin, cone nets and leaves; output
    # bits that no cone reads stay open.
    lines = []
    lines.append("# generated by scripts/change1_cones.py from %s and %s" % (netlist_path, registers_path))
    lines.append("# cells %d, nets %d, leaves %d, registers %d"
                 % (len(new_cells), len(new_nets), len(leaf_list), len(targets)))
    lines.append("set patch_cells {")
    for source, name in sorted(new_cells.items(), key=lambda item: int(item[1][len("change1_g"):])):
        lines.append("  {%s %s %s}" % (name, instances[source][0], tcl_word(source)))
    lines.append("}")
    lines.append("set patch_nets {")
    for source, name in sorted(new_nets.items(), key=lambda item: int(item[1][len("change1_n"):])):
        lines.append("  {%s %s}" % (name, tcl_word(source)))
    lines.append("}")
    lines.append("set patch_leaves {")
    for leaf_id, kind, name, bit, master in leaf_list:
        lines.append("  {%s %s %s %s %s}" % (leaf_id, kind, tcl_word(name), tcl_word(bit) if bit else "{}",
                                          master or "{}"))
    lines.append("}")
    lines.append("set patch_pins {")
    for source, name in sorted(new_cells.items(), key=lambda item: int(item[1][len("change1_g"):])):
        master, pins = instances[source]
        for pin, nets in sorted(pins.items()):
            for bit, net in pin_bits(pin, nets):
                if cells[master].pins[pin] == "output":
                    if net in new_nets:
                        lines.append("  {%s %s net %s}" % (name, bit, new_nets[net]))
                elif is_leaf_driver(net):
                    lines.append("  {%s %s leaf %s}" % (name, bit, leaves[net]))
                else:
                    lines.append("  {%s %s net %s}" % (name, bit, new_nets[net]))
    lines.append("}")
    lines.append("set patch_registers {")
    for register, master, start_master, kind, reference in targets:
        lines.append("  {%s %s %s %s %s}" % (tcl_word(register), master, start_master, kind, reference))
    lines.append("}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("change1_cones: %d registers, %d cells, %d nets, %d leaves (%d registers, %d ports, %d macro pins)"
          % (len(targets), len(new_cells), len(new_nets), len(leaf_list),
             sum(1 for leaf in leaf_list if leaf[1] == "register"),
             sum(1 for leaf in leaf_list if leaf[1] == "port"),
             sum(1 for leaf in leaf_list if leaf[1] == "macro")))
    return 0


# Structural cross-check
# ----------------------------------------------------------------------------

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$buf", "$pos", "$_AND_", "$_OR_", "$_NOT_"}
FLOPS = ("$dff", "$sdff", "$adff", "$dffe", "$sdffe", "$adffe", "$sdffce", "$aldff", "$dffsr", "$dlatch")


def structural(json_path, record_path, registers_path, out_path):
    try:
        module_set = json.load(open(json_path))["modules"]
        registers = {line.strip() for line in open(registers_path) if line.strip()}
        recorded = {line.split("\t")[0] for line in open(record_path) if not line.startswith("#")}
    except (OSError, ValueError, KeyError) as error:
        raise InputError("cannot read %s or %s: %s" % (json_path, registers_path, error))
    if len(module_set) != 1:
        raise InputError("%s is not flat" % json_path)
    module = next(iter(module_set.values()))
    names = {}
    rtt_bits = set()
    for name, net in module["netnames"].items():
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                bit_name = name if len(bits) == 1 else "%s[%d]" % (name, index)
                if bit_name in recorded:
                    names[bit] = bit_name
                if name.startswith("u_rtt."):
                    rtt_bits.add(bit)
    if not rtt_bits:
        raise InputError("no net of u_rtt in %s" % json_path)
    driver = {}
    flops = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        driver[bit] = (name, pin, index)
        if kind.startswith(FLOPS):
            flops.append(name)

    def inputs_for(cell, pin, index):
        kind = cell["type"]
        connections = cell["connections"]
        if kind in BITWISE:
            return [bits[index] for input_pin, bits in connections.items()
                    if cell["port_directions"][input_pin] == "input" and index < len(bits)]
        if kind == "$mux":
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        return [bit for input_pin, bits in connections.items()
                if cell["port_directions"][input_pin] == "input" for bit in bits]

    memo = {}

    def sources(bit):
        if bit not in driver:
            return None
        name, pin, index = driver[bit]
        cell = module["cells"][name]
        if not cell["type"].startswith("$") or cell["type"].startswith(FLOPS):
            return None
        return [source for source in inputs_for(cell, pin, index) if isinstance(source, int)]

    def reaches_rtt(start):
        # post-order walk through combinational cells; a bit reaches the
        # unit's logic if a cell of the unit drives it or one of its sources
        stack = [(start, False)]
        while stack:
            bit, expanded = stack.pop()
            if bit in memo:
                continue
            inputs = sources(bit)
            if inputs is None:
                memo[bit] = False
            elif expanded:
                memo[bit] = bit in rtt_bits or any(memo.get(source, False) for source in inputs)
            else:
                stack.append((bit, True))
                stack.extend((source, False) for source in inputs if source not in memo)
        return memo[start]

    found = set()
    for name in flops:
        cell = module["cells"][name]
        for index, bit in enumerate(cell["connections"]["D"]):
            if reaches_rtt(bit):
                q = cell["connections"]["Q"][index]
                found.add(names.get(q, "%s[%d]" % (name, index)))
    listed = {re.sub(r"\$_[A-Z0-9_]+_$", "", register) for register in registers}
    with open(out_path, "w") as handle:
        handle.write("# registers whose next-state logic passes through a combinational cell of u_rtt\n")
        for name in sorted(found):
            handle.write("%s %s\n" % ("both" if name in listed else "structural_only", name))
        for name in sorted(listed - found):
            handle.write("equivalence_only %s\n" % name)
    print("change1_cones: structural %d, equivalence %d, in both %d, structural only %d, equivalence only %d"
          % (len(found), len(listed), len(found & listed), len(found - listed), len(listed - found)))
    if listed - found:
        print("FAIL: equivalence names registers whose next state does not reach the RTT unit: %s"
              % " ".join(sorted(listed - found)[:10]))
        return 1
    return 0


def main(argv):
    try:
        if len(argv) >= 6 and argv[1] == "patch" and "--lib" in argv:
            at = argv.index("--lib")
            positional = argv[2:at]
            libs = argv[at + 1:]
            if len(positional) != 4 or not libs:
                raise InputError(__doc__)
            return make_patch(*positional, libs)
        if len(argv) == 6 and argv[1] == "structural":
            return structural(*argv[2:])
        print(__doc__, file=sys.stderr)
        return 2
    except InputError as error:
        print("change1_cones: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
