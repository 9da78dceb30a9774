#!/usr/bin/env python3
# ============================================================================
# floorplan_faults.py
# Edited placed DEFs that the floorplan check must fail
# ============================================================================
"""Usage: floorplan_faults.py RESULTS [WORK]

RESULTS holds <level>/3_place.def of a placed base revision; WORK (default
build/checks/faults) receives the edited copies. Each copy carries one fault,
and the check must exit 1 with the named item among its failures. Exits 1 when
a fault goes undetected, 2 when an input is missing or an edit finds nothing
to change.
"""

import os
import re
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(REPO, "scripts", "check_floorplan.py")


class EditError(Exception):
    pass


def sub_once(pattern, replacement, text, flags=re.M):
    new, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        raise EditError("no match for %s" % pattern)
    return new


def component_line(name):
    return r"^(\s+- %s \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )(\S+)" % re.escape(name)


# Bank faults
def flip_data_macro(text):
    return sub_once(component_line("u_data_low.u_macro"), lambda m: m.group(1) + m.group(2) + " " + m.group(3) + m.group(4) + "N", text)


def move_tag_macro(text):
    return sub_once(component_line(r"g_tag\[0\].u_tag.u_macro"),
                    lambda m: m.group(1) + m.group(2) + " " + str(int(m.group(3)) - 30000) + m.group(4) + m.group(5), text)


def pin_to_north(text):
    die_top = int(re.search(r"^DIEAREA \( \S+ \S+ \) \( \S+ (\d+) \)", text, re.M).group(1))
    block = re.search(r"^    - in_valid \+ NET.*?;\n", text, re.M | re.S)
    if not block:
        raise EditError("no pin in_valid")
    moved = re.sub(r"\+ (PLACED|FIXED) \( (\d+) (\d+) \) N",
                   lambda m: "+ %s ( %s %d ) N" % (m.group(1), m.group(2), die_top - int(m.group(3))), block.group(0))
    if moved == block.group(0):
        raise EditError("pin in_valid has no placement")
    return text.replace(block.group(0), moved)


def cut_scan_link(text):
    # The 500th scan input in the nets loses its connection: one link of a chain is cut.
    start = text.index("\nNETS ")
    links = [m for m in re.finditer(r"\( \S+ SI \) ", text[start:])]
    if len(links) < 500:
        raise EditError("fewer than 500 scan inputs")
    link = links[499]
    return text[:start + link.start()] + text[start + link.end():]


def grow_die(text):
    return sub_once(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;",
                    lambda m: "DIEAREA ( 0 0 ) ( %s %d ) ;" % (m.group(1), int(m.group(2)) + 20000), text)


# Scheduler fault
def payload_to_west(text):
    return sub_once(component_line(r"u_payload.u_payload_low.u_macro"),
                    lambda m: m.group(1) + "0 " + m.group(3) + m.group(4) + m.group(5), text)


# Top faults
def cell_in_keep_out(text):
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text, re.M)
    x, y = int(die.group(1)) - 10000, int(die.group(2)) - 10000
    # The first placed standard cell of the COMPONENTS section moves in.
    return sub_once(r"^(\s+- \S+ \w+_ASAP7_75t_\w+ \+ PLACED \( )(-?\d+) (-?\d+)",
                    lambda m: "%s%d %d" % (m.group(1), x, y), text)


def drop_placement_blockage(text):
    text = sub_once(r"^\s+- PLACEMENT RECT .*\n", "", text)
    return sub_once(r"^BLOCKAGES (\d+) ;", lambda m: "BLOCKAGES %d ;" % (int(m.group(1)) - 1), text)


def widen_die(text):
    return sub_once(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;",
                    lambda m: "DIEAREA ( 0 0 ) ( %d %s ) ;" % (int(m.group(1)) + 60000, m.group(2)), text)


def wire_in_keep_out(text):
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text, re.M)
    x, y = int(die.group(1)) - 20000, int(die.group(2)) - 12000
    route = "+ ROUTED M3 ( %d %d ) ( %d * ) VIA34 NEW M8 ( %d %d ) ( * %d ) + USE SIGNAL ;" % (x, y, x + 15000, 2000, 2000, 30000)
    return sub_once(r"^(    - scan_in\[10\] \( PIN scan_in\[10\] \) \( \S+ (?:SI|A) \) )\+ USE SIGNAL ;", lambda m: m.group(1) + route, text)


def break_through_chain(text):
    return sub_once(r"\( u_bank1 scan_in\[0\] \)", "", text)


def first_stage_at_chain_end(text):
    # The flop that drives scan_out[10], back through repeaters, is renamed
    # to the first stage of a synchroniser.
    net = re.search(r"^\s+- \S+ \( PIN scan_out\[10\] \).*$", text, re.M)
    for _ in range(8):
        if not net:
            raise EditError("no net on scan_out[10]")
        flop = re.search(r"\( (\S+) QN \)", net.group(0))
        if flop:
            break
        repeater = re.search(r"\( (\S+) Y \)", net.group(0))
        if not repeater:
            raise EditError("scan_out[10] has no driver")
        net = re.search(r"^\s+- \S+ .*\( %s A \).*$" % re.escape(repeater.group(1)), text, re.M)
    else:
        raise EditError("no flop drives scan_out[10]")
    old = flop.group(1)
    return re.sub(r"(?<=[ (])%s(?= )" % re.escape(old), "u_axi.u_b_sync.stage1", text)


def cover_with_regions(text, gap):
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text, re.M)
    width, height = int(die.group(1)), int(die.group(2))
    if gap:
        # A 40 um square at the south-west corner is left out.
        rects = "( 40000 0 ) ( %d %d ) ( 0 40000 ) ( 40000 %d )" % (width, height, height)
    else:
        rects = "( 0 0 ) ( %d %d )" % (width, height)
    section = "REGIONS 1 ;\n    - top_logic %s + TYPE FENCE ;\nEND REGIONS\n" % rects
    # The placed top's own regions give way to this one.
    text = re.sub(r"^REGIONS \d+ ;\n.*?^END REGIONS\n", "", text, count=1, flags=re.M | re.S)
    return sub_once(r"^(COMPONENTS \d+ ;)", lambda m: section + m.group(1), text)


def settings_layers(flow, level, layers):
    path = os.path.join(flow, level, "setup.tcl")
    text = open(path).read()
    text = sub_once(r"^set signal_layers \S+", "set signal_layers %s" % layers, text)
    open(path, "w").write(text)


FAULTS = [
    # name, level, edit, settings edit, expected failure text
    ("bank_data_flipped", "ccsc_bank", flip_data_macro, None, "data u_data_low.u_macro at the west edge"),
    ("bank_tag_far", "ccsc_bank", move_tag_macro, None, "tag g_tag[0].u_tag.u_macro"),
    ("bank_pin_north", "ccsc_bank", pin_to_north, None, "1 signal pins off their edge"),
    ("bank_scan_cut", "ccsc_bank", cut_scan_link, None, "the chain reaches no scan input"),
    ("bank_utilisation", "ccsc_bank", grow_die, None, "utilisation"),
    ("bank_layers", "ccsc_bank", None, ("ccsc_bank", "M2-M7"), "signal_layers M2-M7"),
    ("sched_payload_west", "ccsc_sched", payload_to_west, None, "payload u_payload.u_payload_low.u_macro nearest the west"),
    ("top_cell_in_keep_out", "ccsc_top", cell_in_keep_out, None, "1 instances overlap the keep-out"),
    ("top_no_placement_blockage", "ccsc_top", drop_placement_blockage, None, "placement blockage over the keep-out"),
    ("top_aspect", "ccsc_top", widen_die, None, "(1.3 to 1.5)"),
    ("top_wire_in_keep_out", "ccsc_top", wire_in_keep_out, None, "below M5 inside the keep-out"),
    ("top_wire_on_m8", "ccsc_top", wire_in_keep_out, None, "routed signal wires and vias on"),
    ("top_layers", "ccsc_top", None, ("ccsc_top", "M2-M8"), "signal_layers M2-M8"),
    ("top_through_chain", "ccsc_top", break_through_chain, None, "chain scan_in[4]"),
    ("top_first_stage_last", "ccsc_top", first_stage_at_chain_end, None, "not a synchroniser's first stage"),
    ("top_regions_gap", "ccsc_top", lambda t: cover_with_regions(t, True), None, "widest empty rectangle"),
]

# Passing counterpart: regions over the whole free area leave no empty rectangle.
PASSES = [
    ("top_regions_full", "ccsc_top", lambda t: cover_with_regions(t, False), "widest empty rectangle 0.00 um"),
]


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        sys.exit(2)
    results = sys.argv[1]
    work = sys.argv[2] if len(sys.argv) == 3 else os.path.join(REPO, "build", "checks", "faults")
    sources = {}
    for level in ("ccsc_bank", "ccsc_sched", "ccsc_top"):
        path = os.path.join(results, level, "3_place.def")
        if not os.path.isfile(path):
            print("floorplan_faults: cannot run: missing %s" % path)
            sys.exit(2)
        sources[level] = open(path).read()

    missed = 0
    for name, level, edit, settings, expected in FAULTS + [(n, l, e, None, x) for n, l, e, x in PASSES]:
        passing = name in [p[0] for p in PASSES]
        folder = os.path.join(work, "base", name)
        level_dir = os.path.join(folder, level)
        os.makedirs(level_dir, exist_ok=True)
        try:
            text = edit(sources[level]) if edit else sources[level]
        except EditError as error:
            print("floorplan_faults: cannot run: %s: %s" % (name, error))
            sys.exit(2)
        def_path = os.path.join(level_dir, "3_place.def")
        open(def_path, "w").write(text)
        command = [sys.executable, CHECK, def_path, "--rev", "base"]
        if level == "ccsc_top":
            for partition in ("ccsc_bank", "ccsc_sched"):
                command += ["--lef", os.path.join(results, partition, partition + ".lef")]
        if settings:
            flow = os.path.join(folder, "flow")
            if os.path.isdir(flow):
                shutil.rmtree(flow)
            shutil.copytree(os.path.join(REPO, "flow"), flow)
            settings_layers(flow, *settings)
            command += ["--flow", flow]
        run = subprocess.run(command, capture_output=True, text=True)
        lines = run.stdout.splitlines()
        if passing:
            hit = [line for line in lines if line.startswith("ok ") and expected in line]
            detected = bool(hit)
            verdict = "seen passing" if detected else "NOT PASSING"
        else:
            hit = [line for line in lines if line.startswith("FAIL") and expected in line]
            detected = run.returncode == 1 and bool(hit)
            verdict = "caught" if detected else "MISSED"
        print("%-28s exit %d  %-12s %s" % (name, run.returncode, verdict, (hit[0] if hit else "")[:110]))
        if run.returncode == 2:
            print("   " + "\n   ".join(lines[-3:]))
        if not detected:
            missed += 1
    if missed:
        print("FAIL: %d fault(s) not detected" % missed)
        sys.exit(1)
    print("PASS: every fault detected")


if __name__ == "__main__":
    main()
