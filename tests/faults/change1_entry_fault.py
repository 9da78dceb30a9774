#!/usr/bin/env python3
# ============================================================================
# change1_entry_fault.py
# Change 1 copy whose FIFO entries keep the old field
# ============================================================================
# Writes a copy of the patched RTL in which the dispatch FIFO entries load
# the RTT field of release 1.0's RTT unit while the head, loaded straight
# from the pipeline, takes change 1's: the fault of a change that replaces
# the head's logic but not the entries'. The patched bench must fail on it,
# which shows that its records with empty slots pass through the entries.
# Also writes the copy's bank design description.
#
#   change1_entry_fault.py SRC_DIR RELEASE_RTT OUT_DIR

import json
import os
import re
import shutil
import sys


def edit(path, old, new):
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit("change1_entry_fault: %s: expected one '%s'" % (path, old.splitlines()[0]))
    open(path, "w").write(text.replace(old, new))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: change1_entry_fault.py SRC_DIR RELEASE_RTT OUT_DIR")
    src, release_rtt, out = sys.argv[1:4]
    if os.path.exists(out):
        shutil.rmtree(out)
    shutil.copytree(os.path.join(src, "rtl"), os.path.join(out, "rtl"))

    # release 1.0's RTT unit under a name of its own
    text = open(release_rtt).read()
    text, count = re.subn(r"\bmodule ccsc_bank_rtt\b", "module ccsc_bank_rtt_release", text)
    if count != 1:
        sys.exit("change1_entry_fault: %s: no module ccsc_bank_rtt" % release_rtt)
    open(os.path.join(out, "rtl/final/ccsc_bank_rtt_release.v"), "w").write(text)

    # the bank runs it beside change 1's unit and feeds the entries from it
    bank = os.path.join(out, "rtl/ccsc_bank.v")
    edit(bank, "  ccsc_bank_disp u_disp (\n",
         "  wire [383:0] release_data;\n"
         "\n"
         "  ccsc_bank_rtt_release u_rtt_release (\n"
         "    .clk        (clk),\n"
         "    .rst_n      (rst_reg_n),\n"
         "    .in_valid   (rtt_in_valid),\n"
         "    .in_engine  (s2_engine),\n"
         "    .in_record  ({data_rd_high, data_rd_low}),\n"
         "    .in_payload (rtt_in_payload),\n"
         "    .out_valid  (),\n"
         "    .out_engine (),\n"
         "    .out_data   (release_data),\n"
         "    .busy       ()\n"
         "  );\n"
         "\n"
         "  ccsc_bank_disp u_disp (\n")
    edit(bank, "    .in_data    (result_data),\n",
         "    .in_data    (result_data),\n"
         "    .in_entry_data (release_data),\n")

    disp = os.path.join(out, "rtl/ccsc_bank_disp.v")
    edit(disp, "  input  wire [383:0] in_data,\n",
         "  input  wire [383:0] in_data,\n"
         "  input  wire [383:0] in_entry_data,\n")
    edit(disp, "        data_q <= in_data;\n", "        data_q <= in_entry_data;\n")

    # design description: the copy's bank with the faulted RTL
    design = json.load(open(os.path.join(src, "designs/ccsc_bank-final.json")))
    rtl_src = os.path.join(src, "rtl") + "/"
    rtl_out = os.path.join(out, "rtl") + "/"
    design["files"] = [p.replace(rtl_src, rtl_out) for p in design["files"]]
    design["files"].append(rtl_out + "final/ccsc_bank_rtt_release.v")
    design["bench"]["files"] = [p.replace(rtl_src, rtl_out) for p in design["bench"]["files"]]
    with open(os.path.join(out, "ccsc_bank-final-entry_fault.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("change1_entry_fault: faulted copy in %s" % out)


if __name__ == "__main__":
    main()
