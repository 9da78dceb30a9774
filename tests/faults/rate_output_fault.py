#!/usr/bin/env python3
# ============================================================================
# rate_output_fault.py
# Edited RTL copy that the top bench's rate output part must fail
# ============================================================================
"""Usage: rate_output_fault.py --json DESIGN_JSON --work DIR --sim "COMMAND"
                               [--cell FILE]...

Runs the top bench's configuration test (+test=config) in the simulator
twice: on rtl/ as it is, which must pass, and on a copy of rtl/ in
DIR/rtl in which the rate unit's record of the last word kind is written
only in cycles without a word (ccsc_rate.v: "if (take_resp | take_rate)"
becomes "if (!(take_resp | take_rate))"). In the copy a configuration
response always goes ahead of a waiting rate update, and the run must fail
with at least one error of the rate output part: a rate update that waited
behind more than one response. The file list, defines and clock period come
from DESIGN_JSON; --cell names a kit cell model for the clock gate wrapper.

Exits 0 when the clean run passes and the edited run fails that way, 1
otherwise, 2 when the edit finds nothing to change.
"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

FAULT_FILE = "ccsc_rate.v"
FAULT_OLD = "if (take_resp | take_rate) begin"
FAULT_NEW = "if (!(take_resp | take_rate)) begin"
MACRO_MODELS = ["tb/models/fakeram7_64x28.v", "tb/models/fakeram_256x128.v", "tb/models/fakeregfile_64x64.v"]

WAITED = re.compile(r"^ERROR .*\[bench\] rate output: rate update [0-9a-f]+ waited behind \d+ configuration responses")
SUMMARY = re.compile(r"^rate output: \d+ returns in a stream of \d+ configuration reads")


def run_bench(design, rtl, work, name, sim, cells):
    files = [re.sub(r"^rtl/", rtl + "/", path) for path in design["files"]]
    files += MACRO_MODELS + design["bench"]["files"]
    for path in files + cells:
        if not os.path.isfile(os.path.join(REPO, path)):
            return None, "cannot run: missing %s" % path
    list_path = os.path.join(work, name + ".f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = shlex.split(sim) + ["-f", list_path]
    for cell in cells:
        command += ["-v", cell]
    command += ["--top", design["bench"]["top"], "--timescale", design["bench"]["timescale"]]
    command += ["-D" + define for define in design["bench"]["defines"]]
    command += ["--seed", "1", "+test=config", "+period_ns=%s" % design["clocks"][0]["period_ns"]]
    log_path = os.path.join(work, name + ".log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=REPO, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = open(log_path, errors="replace").read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    return {
        "status": status,
        "verdict": verdicts[-1] if verdicts else "",
        "errors": [line for line in lines if line.startswith("ERROR ")],
        "waited": [line for line in lines if WAITED.match(line)],
        "summary": [line for line in lines if SUMMARY.match(line)],
        "log": log_path,
    }, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--cell", action="append", default=[])
    args = parser.parse_args()

    design = json.load(open(os.path.join(REPO, args.json)))
    work = os.path.join(REPO, args.work)
    rtl = os.path.join(args.work, "rtl")
    if os.path.isdir(os.path.join(REPO, rtl)):
        shutil.rmtree(os.path.join(REPO, rtl))
    os.makedirs(work, exist_ok=True)
    shutil.copytree(os.path.join(REPO, "rtl"), os.path.join(REPO, rtl))

    path = os.path.join(REPO, rtl, FAULT_FILE)
    text = open(path).read()
    if text.count(FAULT_OLD) != 1:
        print("rate output fault: cannot run: %d lines of %s read '%s', not one" %
              (text.count(FAULT_OLD), FAULT_FILE, FAULT_OLD))
        return 2
    open(path, "w").write(text.replace(FAULT_OLD, FAULT_NEW))

    problems = []
    runs = {}
    for name, source in (("clean", "rtl"), ("edited", rtl)):
        run, reason = run_bench(design, source, work, name, args.sim, args.cell)
        if run is None:
            print("rate output fault: FAIL: %s" % reason)
            return 1
        runs[name] = run
        if run["status"] not in (0, 1):
            problems.append("%s: the simulator ended with status %d (crash or no run)" % (name, run["status"]))
        if not run["verdict"]:
            problems.append("%s: the bench printed no verdict" % name)
        if not run["summary"]:
            problems.append("%s: the rate output part printed no summary" % name)
        print("rate output fault: %s: %s; %d errors, %d on a rate update that waited behind responses (%s)" %
              (name, run["verdict"] or "no verdict", len(run["errors"]), len(run["waited"]), run["log"]))
        for line in run["summary"]:
            print("  " + line[:300])
    clean = runs["clean"]
    edited = runs["edited"]
    if not clean["verdict"].startswith("BENCH PASS"):
        problems.append("the run on rtl/ did not pass")
        for line in clean["errors"][:5]:
            print("  clean: " + line[:300])
    if not edited["verdict"].startswith("BENCH FAIL"):
        problems.append("the run on the edited copy passed")
    if not edited["waited"]:
        problems.append("no error of the edited run names a rate update that waited behind responses")
    for line in edited["waited"][:3]:
        print("  edited: " + line[:300])
    if problems:
        for problem in problems:
            print("rate output fault: FAIL: " + problem)
        return 1
    print("rate output fault: PASS: the bench passes on rtl/ and fails on the copy in which responses "
          "always go ahead of rate updates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
