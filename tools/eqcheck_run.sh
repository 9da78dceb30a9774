#!/usr/bin/env bash
# ============================================================================
# eqcheck_run.sh
# Equivalence check of one netlist against the RTL
# ============================================================================
# Run by tools/eqcheck.mk from the repository root. The environment names
#   EQ_TOP        the level (top module)
#   EQ_DESIGN     the design description, whose "clocks" give the clock ports
#   EQ_FILES      the source list that synthesis read (one path a line)
#   EQ_BLACKBOXES the partitions that synthesis kept as black boxes
#   EQ_LIBS       the Liberty files of synthesis (standard cells, then macros)
#   EQ_NETLIST    the netlist to prove
#   EQ_STAGES     gatesyn's --stages folder of that synthesis (search hints)
#   EQ_SCAN_OUT   scan output ports, taken off both designs (stitched netlists)
#   EQ_SCAN_EN    scan enable port, held at 0 (stitched netlists)
#   EQ_WORK       the check's folder
#   EQ_WALL_S     eqcheck's wall budget in seconds
#   EQ_THREADS    eqcheck's threads
#   EQ_GATESYN    synthesis command (gatesyn), EQ_EQCHECK check command (eqcheck)
#
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real path of EQ_WORK with its inputs in in/.
# The exit status is eqcheck's own: 0 equivalent, 1 not equivalent, 2 no
# answer, 3 candidate refused, 4 job, library or reference refused, 5 tool
# could not run. A step before eqcheck that fails exits 5 too (the netlist
# copy of a stitched netlist among them, which refuses an assignment), a
# run past the wall budget by 300 s is stopped and exits 124, and a pass
# exits 7 where its report is missing or does not say EQUIVALENT, or where,
# without no_guess, it counts anything dropped or let off. Only 0 passes.

set -u

fail() {
  echo "eq $EQ_TOP: cannot run: $*"
  exit 5
}

for name in EQ_TOP EQ_DESIGN EQ_FILES EQ_LIBS EQ_NETLIST EQ_STAGES EQ_WORK EQ_WALL_S EQ_THREADS; do
  test -n "${!name:-}" || fail "$name is not set"
done
EQ_BLACKBOXES=${EQ_BLACKBOXES:-}
EQ_SCAN_OUT=${EQ_SCAN_OUT:-}
EQ_SCAN_EN=${EQ_SCAN_EN:-}
gatesyn=${EQ_GATESYN:-gatesyn}
eqcheck=${EQ_EQCHECK:-eqcheck}
template=tools/eqcheck_job.tmpl

command -v "${gatesyn%% *}" >/dev/null || fail "$gatesyn is not on PATH"
command -v "${eqcheck%% *}" >/dev/null || fail "$eqcheck is not on PATH"
for file in "$template" "$EQ_DESIGN" "$EQ_FILES" "$EQ_NETLIST" $EQ_LIBS; do
  test -f "$file" || fail "missing $file"
done
test -d "$EQ_STAGES" || fail "missing $EQ_STAGES"
sources=$(cat "$EQ_FILES")
test -n "$sources" || fail "$EQ_FILES lists no source"
for file in $sources; do
  test -f "$file" || fail "missing source $file"
done

# Clock ports of the design description
clocks=$(python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$EQ_DESIGN") \
  || fail "no clocks in $EQ_DESIGN"
test -n "$clocks" || fail "no clocks in $EQ_DESIGN"

mkdir -p "$EQ_WORK" || fail "cannot make $EQ_WORK"
work=$(realpath "$EQ_WORK")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out" "$work/status"
mkdir -p "$work/in"

# Reference: the RTL as word-level cells, partitions as boxes, scan outputs
# taken off for a stitched netlist
ref_args=(--top "$EQ_TOP" -o "$work/in/ref.v" --findings "$work/in/ref.findings" --json "$work/ref.json")
for lib in $EQ_LIBS; do
  ref_args+=(--lib "$(realpath "$lib")")
done
for box in $EQ_BLACKBOXES; do
  ref_args+=(--blackbox "$box")
done
for port in $EQ_SCAN_OUT; do
  ref_args+=(--remove-port "$port")
done
$gatesyn ref "${ref_args[@]}" $sources > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; fail "gatesyn ref failed (see $work/ref.log)"; }
test -f "$work/in/ref.v" -a -f "$work/in/ref.v.boxes" || fail "gatesyn ref wrote no reference"
# A --remove-port that names no output is only a warning of gatesyn
if grep -q "remove-port names no output" "$work/ref.log"; then
  grep "remove-port" "$work/ref.log"
  fail "a scan output to take off is not an output of the reference"
fi

# Candidate: a copy, without unconnected cells and scan outputs when stitched
if [ -n "$EQ_SCAN_OUT" ]; then
  tclsh tools/eq_netlist_copy.tcl "$EQ_NETLIST" "$work/in/net.v" $EQ_SCAN_OUT > "$work/copy.log" 2>&1 \
    || { cat "$work/copy.log"; fail "netlist copy failed"; }
  cat "$work/copy.log"
else
  cp "$EQ_NETLIST" "$work/in/net.v" || fail "cannot copy $EQ_NETLIST"
fi
cp -r "$EQ_STAGES" "$work/in/stages" || fail "cannot copy $EQ_STAGES"

# Job
quote_list() {
  local out="" item
  for item in "$@"; do
    out="$out${out:+, }'$item'"
  done
  echo "$out"
}
libs=""
for lib in $EQ_LIBS; do
  libs="$libs $(realpath "$lib")"
done
set -- $clocks
control_rule=on
if [ $# -gt 1 ]; then
  # Several clocks: the control rule refuses free registers beside several
  # clocks; glitches and crossings are then unchecked.
  control_rule=off
fi
constants=""
no_guess=true
if [ -n "$EQ_SCAN_EN" ]; then
  constants="$EQ_SCAN_EN: 0"
  # eqcheck refuses under no_guess to hold an input that the RTL does not
  # read; where the RTL leaves the scan enable unread (the netlist reads it at
  # every scan flop), the job runs without no_guess, and a pass counts only
  # if the report shows nothing dropped or let off (below).
  read=$(python3 - "$work/ref.json" "$EQ_TOP" "$EQ_SCAN_EN" <<'EOF'
import json
import sys

module = json.load(open(sys.argv[1]))["modules"][sys.argv[2]]
bits = set(module["ports"][sys.argv[3]]["bits"])
read = any(set(bits_of_pin) & bits
           for cell in module["cells"].values()
           for pin, bits_of_pin in cell["connections"].items()
           if cell["port_directions"].get(pin) != "output")
read = read or any(set(port["bits"]) & bits for port in module["ports"].values()
                   if port["direction"] == "output")
print("read" if read else "unread")
EOF
) || fail "cannot find $EQ_SCAN_EN in the reference"
  if [ "$read" = unread ]; then
    no_guess=false
  fi
fi
sed -e "s|@TOP@|$EQ_TOP|g" \
    -e "s|@LIBS@|$(quote_list $libs)|" \
    -e "s|@CLOCKS@|$(quote_list $clocks)|" \
    -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@NO_GUESS@|$no_guess|" \
    -e "s|@THREADS@|$EQ_THREADS|" \
    -e "s|@WALL_S@|$EQ_WALL_S|" \
    "$template" > "$work/job.yaml" || fail "cannot write $work/job.yaml"
if grep -v "^#" "$work/job.yaml" | grep -q "@[A-Z_]*@"; then
  fail "unfilled field in $work/job.yaml"
fi

# Check
start=$(date +%s)
(cd "$work" && timeout $((EQ_WALL_S + 300)) $eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?

# Without no_guess, a pass has to show that nothing was dropped or let off
if [ "$status" = 0 ] && [ "$no_guess" = false ]; then
  python3 - "$work/report.json" <<'EOF' || status=7
import json
import sys

counted = json.load(open(sys.argv[1]))["counted"]
clean = (counted["instances_dropped"] == [0, 0] and counted["sinks_let_off"] == 0
         and counted["ports_for_bits"] == 0 and counted["no_source_let_off"] == [False, False])
print("eq: without no_guess: %s" % ("nothing dropped or let off" if clean else "FAIL: %s" % counted))
sys.exit(0 if clean else 1)
EOF
fi
# A pass has to be written down: a report whose verdict is EQUIVALENT
if [ "$status" = 0 ]; then
  python3 - "$work/report.json" <<'EOF' || status=7
import json
import sys

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    print("eq: FAIL: exit 0 without a readable report: %s" % error)
    sys.exit(1)
if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
    print("eq: FAIL: exit 0, but the report says %s (exit %s)" % (report.get("verdict"), report.get("exit_code")))
    sys.exit(1)
EOF
fi
echo "$status" > "$work/status"
verdict=$(grep -h "Verdict:" "$work/eqcheck.out" | tail -1 | sed 's/^.*Verdict: //')
echo "eq $EQ_TOP: $EQ_NETLIST, exit $status in $(( $(date +%s) - start )) s: ${verdict:-no verdict printed}"
echo "eq $EQ_TOP: job $work/job.yaml, report $work/report.json"
exit $status
