#!/usr/bin/env python3
# ============================================================================
# netlist_state_fault.py
# Netlist copy with one register's next state changed, for the equivalence
# check
# ============================================================================
"""Usage: netlist_state_fault.py IN.v OUT.v [REGISTER [SOURCE]]

Writes a copy of a gate-level netlist in which the D pin of one flip-flop,
REGISTER, is moved from its own net to the net on the D pin of another
flip-flop, SOURCE. REGISTER then loads the next state of SOURCE: its own
next-state function is changed, while every gate, every clock pin and every
other register stay as they were. Where REGISTER reaches an output only
through further registers, the difference shows at an output only cycles
later, so the equivalence check of the copy has to follow the register's
state, not a single frame.

A register is named by its instance name without the backslash and without
the suffix that synthesis adds after '$' (for instance
'u_miss.g_entry[0].record_high_q[29]'). Without SOURCE the register of the
next lower bit of the same name is taken ('[28]' for '[29]'); in a netlist
with a clock tree the two may sit on different leaves of one clock, and the
clock nets of both are printed. Without REGISTER the first flip-flop of the
file whose name ends in a bit index above 0, and whose next lower bit is a
flip-flop with another D net, is changed. The flip-flops are the cells
whose name starts with DFF or SDF (the plain and scan flops of the library),
with a D pin and a CLK pin; on a scan flop D is the functional data. OUT.v
must lie under build/. Exits 2 when nothing can be changed.
"""

import os
import re
import sys

# An instance: cell, name (plain or escaped), then its connections up to ');'
INSTANCE = re.compile(r"^[ \t]*((?:DFF|SDF)[A-Za-z0-9]*x[0-9p]+_ASAP7_75t_[A-Z]+)[ \t]+"
                      r"(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);",
                      re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(\s*([^()]*?)\s*\)")
BIT = re.compile(r"^(.*)\[([0-9]+)\]$")


def register_name(instance):
    """The RTL name of a flip-flop instance: no backslash, no '$' suffix."""
    name = instance[1:] if instance.startswith("\\") else instance
    return name.split("$", 1)[0]


def fail(message):
    print("netlist_state_fault: cannot run: %s" % message)
    sys.exit(2)


def main():
    if len(sys.argv) not in (3, 4, 5):
        print(__doc__)
        sys.exit(2)
    in_file, out_file = sys.argv[1], sys.argv[2]
    wanted = sys.argv[3] if len(sys.argv) >= 4 else None
    source = sys.argv[4] if len(sys.argv) == 5 else None
    repo = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    build = os.path.realpath(os.path.join(repo, "build"))
    if not os.path.realpath(out_file).startswith(build + os.sep):
        fail("%s is not under build/" % out_file)
    text = open(in_file).read()

    # Flip-flops by RTL name: cell, D net and its span in the text, CLK net
    flops = {}
    order = []
    for match in INSTANCE.finditer(text):
        pins = {}
        for pin in PIN.finditer(match.group(3)):
            pins[pin.group(1)] = (pin.group(2), match.start(3) + pin.start(2), match.start(3) + pin.end(2))
        if "D" not in pins or "CLK" not in pins:
            continue
        name = register_name(match.group(2))
        if name in flops:
            fail("two flip-flops named %s in %s" % (name, in_file))
        flops[name] = {"cell": match.group(1), "d": pins["D"], "clk": pins["CLK"][0]}
        order.append(name)
    if not flops:
        fail("no flip-flop in %s" % in_file)

    def lower_bit(name):
        bit = BIT.match(name)
        if bit is None or int(bit.group(2)) == 0:
            return None
        return "%s[%d]" % (bit.group(1), int(bit.group(2)) - 1)

    if wanted is None:
        for name in order:
            lower = lower_bit(name)
            if lower in flops and flops[lower]["d"][0] != flops[name]["d"][0]:
                wanted, source = name, lower
                break
        if wanted is None:
            fail("no flip-flop with a lower bit in %s" % in_file)
    if wanted not in flops:
        fail("no flip-flop %s in %s" % (wanted, in_file))
    if source is None:
        source = lower_bit(wanted)
        if source is None:
            fail("%s has no lower bit; name the source register" % wanted)
    if source not in flops:
        fail("no flip-flop %s in %s" % (source, in_file))
    target = flops[wanted]
    origin = flops[source]
    old_net, start, end = target["d"]
    new_net = origin["d"][0]
    if old_net == new_net:
        fail("%s and %s share the D net %s" % (wanted, source, old_net))

    # An escaped name ends at white space
    edited = text[:start] + new_net + (" " if new_net.startswith("\\") else "") + text[end:]
    os.makedirs(os.path.dirname(os.path.abspath(out_file)), exist_ok=True)
    open(out_file, "w").write(edited)
    line = text.count("\n", 0, start) + 1
    print("netlist_state_fault: %s line %d: D of %s %s (clock net %s) moved from %s to %s, the D net of %s (clock net %s)"
          % (out_file, line, target["cell"], wanted, target["clk"], old_net, new_net, source, origin["clk"]))


if __name__ == "__main__":
    main()
