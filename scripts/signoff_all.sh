#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh
# Items of `make signoff`: one item with its log, wall time and verdict, and
# the summary of all items
# ============================================================================
# Called by signoff/signoff.mk from the repository root:
#
#   signoff_all.sh start LOGS
#   signoff_all.sh item LOGS NAME KIND [--says TEXT] [--report FILE]
#                  [--after ITEM] [--after-run ITEM] -- COMMAND ...
#   signoff_all.sh summary LOGS SUMMARY ITEM ...
#   signoff_all.sh eq-fault TARGET REV LEVEL BUILD COPY EQ_DIR THREADS
#   signoff_all.sh flat-fault TOP_DIR BANK_DIR SCHED_DIR WORK THREADS
#
# start clears the verdicts of an earlier call and notes the start time.
#
# item runs COMMAND with its output in LOGS/NAME.log and writes
# LOGS/status/NAME: the verdict, the wall time in seconds and the line that
# decided it. It exits 0 whatever the verdict, so that make goes on to the
# next item; the summary decides. KIND says how the outcome is read:
#
#   check    the project's checks: exit 0 PASS, 1 FAIL, any other CANNOT RUN
#   fails    a check run on a bad input: exit 1 with TEXT in its output is
#            PASS (the check is seen failing), exit 0 FAIL (it passed the bad
#            input), exit 1 without TEXT FAIL, any other CANNOT RUN
#   make     a make target: exit 0 PASS; otherwise CANNOT RUN where the log
#            says "cannot run" or make has no rule for a target, else FAIL
#   signoff  a whole sign-off run: PASS only where the run's last line is
#            "SIGNOFF PASS" and its report.json (--report) gives the verdict
#            PASS with no check left out; SIGNOFF OPEN, PARTIAL and FAIL are
#            FAIL; SIGNOFF ERROR, no verdict line or no report CANNOT RUN
#
# --after ITEM makes the item CANNOT RUN, without running it, unless ITEM
# passed (a layout that an item judges); --after-run ITEM unless ITEM ran to
# a verdict of its own, PASS or FAIL (a sign-off run whose output folder an
# item reads). Under make -n the command is run as it stands, so that a make
# call in it prints its own plan, and nothing is written.
#
# summary writes one line per item, in the order given, with its verdict,
# wall time and deciding line, then the total wall time since start, to
# SUMMARY and to the output; an item without a verdict was not run and is
# CANNOT RUN. It exits 0 only when every item passed.
#
# eq-fault runs the equivalence fault target TARGET-REV-LEVEL of
# tools/eqcheck.mk on a copy of the level's synthesis results (netlist,
# source list, key and the synthesis stages) in COPY, so that no make call of
# the check writes into BUILD. Where the synthesis key of the working tree
# differs from the copied one, make synthesizes the level again in COPY, and
# the last line says so.
#
# flat-fault makes the flat timing check's bad input from the top's sign-off
# output folder: the top's net on u_bank1's out_valid pin (found in
# layout/final.v) with its capacitance multiplied by 40
# (tests/faults/spef_cap_fault.py), and times it flat at the slow corner.
# Exit 0 when the check exits 1 with a setup miss, 1 when it passes, 2 when
# it can't run.

set -u

cannot_run() {
  echo "signoff_all: cannot run: $*"
  exit 2
}

dry_run() {
  # single-letter flags of make come first in MAKEFLAGS, without a dash
  local flags
  flags=${MAKEFLAGS:-}
  flags=${flags%% *}
  case "$flags" in
    -*|"") return 1 ;;
    *n*) return 0 ;;
  esac
  return 1
}

status_of() {
  local file=$1/status/$2
  if [ -f "$file" ]; then
    cut -f1 "$file"
  else
    echo "none"
  fi
}

# ----------------------------------------------------------------------------
# start LOGS
# ----------------------------------------------------------------------------
cmd_start() {
  local logs=$1
  mkdir -p "$logs/status" || cannot_run "cannot make $logs"
  rm -f "$logs"/status/*
  date +%s > "$logs/start"
  echo "make signoff: verdicts in $logs/status, logs in $logs (started $(date '+%Y-%m-%d %H:%M:%S'))"
}

# ----------------------------------------------------------------------------
# item LOGS NAME KIND [options] -- COMMAND ...
# ----------------------------------------------------------------------------
cmd_item() {
  local logs=$1 name=$2 kind=$3
  shift 3
  local says="" report="" after=() after_run=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    case "$1" in
      --says) says=$2; shift 2 ;;
      --report) report=$2; shift 2 ;;
      --after) after+=("$2"); shift 2 ;;
      --after-run) after_run+=("$2"); shift 2 ;;
      *) cannot_run "item $name: unknown option $1" ;;
    esac
  done
  [ "${1:-}" = "--" ] || cannot_run "item $name: no command after --"
  shift
  [ $# -gt 0 ] || cannot_run "item $name: empty command"

  if dry_run; then
    "$@"
    return
  fi

  mkdir -p "$logs/status"
  local log=$logs/$name.log
  local status_file=$logs/status/$name
  local verdict="" detail=""
  local item
  for item in "${after[@]}"; do
    if [ "$(status_of "$logs" "$item")" != PASS ]; then
      verdict="CANNOT RUN"
      detail="needs $item to pass, which it did not ($(status_of "$logs" "$item"))"
    fi
  done
  for item in "${after_run[@]}"; do
    case "$(status_of "$logs" "$item")" in
      PASS|FAIL) ;;
      *) verdict="CANNOT RUN"; detail="needs $item to have run, which it did not" ;;
    esac
  done
  if [ -n "$verdict" ]; then
    echo "$detail" > "$log"
    printf '%s\t%s\t%s\n' "$verdict" 0 "$detail" > "$status_file"
    echo "$(printf '%-10s' "$verdict") $name: $detail"
    return 0
  fi

  local started=$SECONDS
  echo "$(date '+%H:%M:%S') start $name"
  {
    echo "# $name ($kind), started $(date '+%Y-%m-%d %H:%M:%S')"
    printf '#'
    printf ' %q' "$@"
    printf '\n'
  } > "$log"
  "$@" >> "$log" 2>&1
  local code=$?
  local seconds=$((SECONDS - started))
  local last
  last=$(grep -v '^[[:space:]]*$' "$log" | tail -1 | cut -c1-160)

  case "$kind" in
    check)
      case $code in
        0) verdict=PASS ;;
        1) verdict=FAIL ;;
        *) verdict="CANNOT RUN" ;;
      esac
      detail="exit $code: $last"
      ;;
    fails)
      if [ $code -eq 1 ] && grep -qF -- "$says" "$log"; then
        verdict=PASS
        detail="seen failing (exit 1): $(grep -F -- "$says" "$log" | head -1 | cut -c1-120)"
      elif [ $code -eq 1 ]; then
        verdict=FAIL
        detail="exit 1 without '$says': $last"
      elif [ $code -eq 0 ]; then
        verdict=FAIL
        detail="the check passed its bad input: $last"
      else
        verdict="CANNOT RUN"
        detail="exit $code: $last"
      fi
      ;;
    make)
      if [ $code -eq 0 ]; then
        verdict=PASS
      elif grep -qiE 'cannot run|no rule to make target' "$log"; then
        verdict="CANNOT RUN"
        last=$(grep -iE 'cannot run|no rule to make target' "$log" | tail -1 | cut -c1-160)
      else
        verdict=FAIL
      fi
      detail="exit $code: $last"
      ;;
    signoff)
      local line
      line=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1 | cut -c1-160)
      local judged
      judged=$(python3 - "$report" <<'EOF'
import json, sys
try:
    report = json.load(open(sys.argv[1]))
    print("%s %d" % (report["verdict"], len(report.get("not_run") or [])))
except (OSError, ValueError, KeyError, TypeError) as error:
    print("unread %s" % type(error).__name__)
EOF
)
      if [ -z "$line" ] || [ "$last" != "$line" ]; then
        verdict="CANNOT RUN"
        detail="exit $code: the run did not end with a verdict line: $last"
      else
        case "$line" in
          "SIGNOFF PASS"*)
            if [ "$judged" = "PASS 0" ]; then
              verdict=PASS
            elif [ "${judged%% *}" = unread ]; then
              verdict="CANNOT RUN"
              line="$line (report.json not read: ${judged#unread })"
            else
              verdict=FAIL
              line="$line (report.json: $judged)"
            fi
            ;;
          "SIGNOFF ERROR"*) verdict="CANNOT RUN" ;;
          *) verdict=FAIL ;;
        esac
        detail=$line
      fi
      ;;
    *)
      cannot_run "item $name: unknown kind $kind"
      ;;
  esac
  printf '%s\t%s\t%s\n' "$verdict" "$seconds" "$detail" > "$status_file"
  echo "$(date '+%H:%M:%S') $(printf '%-10s' "$verdict") $name (${seconds} s): $detail"
  return 0
}

# ----------------------------------------------------------------------------
# summary LOGS SUMMARY ITEM ...
# ----------------------------------------------------------------------------
cmd_summary() {
  local logs=$1 summary=$2
  shift 2
  local started now total passed=0 failed=0 cannot=0
  now=$(date +%s)
  if [ -f "$logs/start" ]; then
    started=$(cat "$logs/start")
    total=$((now - started))
  else
    total="-"
  fi
  mkdir -p "$(dirname "$summary")"
  {
    echo "make signoff summary, $(date '+%Y-%m-%d %H:%M:%S'); logs in $logs"
    echo
    printf '%-10s  %-30s  %8s  %s\n' "verdict" "item" "wall s" "deciding line"
    local name verdict seconds detail
    for name in "$@"; do
      if [ -f "$logs/status/$name" ]; then
        IFS=$'\t' read -r verdict seconds detail < "$logs/status/$name"
      else
        verdict="CANNOT RUN"
        seconds="-"
        detail="not run: make stopped before this item"
      fi
      case "$verdict" in
        PASS) passed=$((passed + 1)) ;;
        FAIL) failed=$((failed + 1)) ;;
        *) cannot=$((cannot + 1)) ;;
      esac
      printf '%-10s  %-30s  %8s  %s\n' "$verdict" "$name" "$seconds" "$detail"
    done
    echo
    if [ "$total" != "-" ]; then
      printf 'total wall time: %d s (%d h %02d min)\n' "$total" $((total / 3600)) $((total % 3600 / 60))
    else
      echo "total wall time: unknown (no start time in $logs)"
    fi
    echo "$# items: $passed PASS, $failed FAIL, $cannot CANNOT RUN"
  } > "$summary"
  cat "$summary"
  [ $((failed + cannot)) -eq 0 ]
}

# ----------------------------------------------------------------------------
# eq-fault TARGET REV LEVEL BUILD COPY EQ_DIR THREADS
# ----------------------------------------------------------------------------
cmd_eq_fault() {
  local target=$1 rev=$2 level=$3 build=$4 copy=$5 eq_dir=$6 threads=$7
  local source=$build/$rev/$level
  local results=$copy/$rev/$level
  local file
  for file in 1_synth.v synth.files synth.key synth_stages; do
    [ -e "$source/$file" ] || cannot_run "missing $source/$file"
  done
  rm -rf "$copy"
  mkdir -p "$results" || cannot_run "cannot make $results"
  # -p keeps the dates, so that an unchanged key leaves the netlist as it is
  cp -pr "$source/1_synth.v" "$source/synth.files" "$source/synth.key" "$source/synth_stages" "$results/" \
    || cannot_run "cannot copy $source to $results"
  echo "synthesis results of $source copied to $results"
  local out=$copy/make.out
  make --no-print-directory "$target-$rev-$level" BUILD="$copy" EQ_DIR="$eq_dir" EQ_THREADS="$threads" 2>&1 | tee "$out"
  local code=${PIPESTATUS[0]}
  local last
  last=$(grep -v '^[[:space:]]*$' "$out" | tail -1)
  if grep -q "changed: $results/synth.key" "$out"; then
    echo "$last (netlist synthesized again from the working tree: its synthesis key differs from that of $source)"
  fi
  return "$code"
}

# ----------------------------------------------------------------------------
# flat-fault TOP_DIR BANK_DIR SCHED_DIR WORK THREADS
# ----------------------------------------------------------------------------
cmd_flat_fault() {
  local top=$1 bank=$2 sched=$3 work=$4 threads=$5
  local netlist=$top/layout/final.v
  [ -f "$netlist" ] || cannot_run "missing $netlist"
  local net
  net=$(python3 - "$netlist" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
instance = re.search(r"\bccsc_bank\s+u_bank1\s*\((.*?)\);", text, re.S)
pin = instance and re.search(r"\.out_valid\s*\(\s*(\\\S+|[^\s()]+)\s*\)", instance.group(1))
print(pin.group(1) if pin else "")
EOF
)
  [ -n "$net" ] || cannot_run "no net on u_bank1's out_valid pin in $netlist"
  echo "fault: the top's net $net on u_bank1/out_valid, capacitance x40"
  rm -rf "$work"
  mkdir -p "$work" || cannot_run "cannot make $work"
  python3 tests/faults/spef_cap_fault.py "$top" "$net" "$work/top" || cannot_run "spef_cap_fault.py failed"
  FLAT_TOP=$work/top FLAT_BANK=$bank FLAT_SCHED=$sched FLAT_CORNERS=slow FLAT_OUT=$work/report \
    FLAT_THREADS=$threads sta -no_splash -exit scripts/flat_timing.tcl 2>&1 | tee "$work/flat.out"
  local code=${PIPESTATUS[0]}
  case $code in
    1)
      if grep -q "MISS: setup_wns" "$work/flat.out"; then
        echo "caught: flat timing misses setup on the edited parasitics ($(grep -m1 'MISS: setup_wns' "$work/flat.out" | sed 's/^ *//'))"
        return 0
      fi
      echo "flat timing exited 1 without a setup miss"
      return 1
      ;;
    0)
      echo "MISSED: flat timing passed the edited parasitics"
      return 1
      ;;
    *)
      echo "flat timing could not run on the edited parasitics (exit $code)"
      return 2
      ;;
  esac
}

command=${1:-}
[ -n "$command" ] || cannot_run "no command; see the head of $0"
shift
case "$command" in
  start) [ $# -eq 1 ] || cannot_run "start LOGS"; cmd_start "$@" ;;
  item) [ $# -ge 5 ] || cannot_run "item LOGS NAME KIND [options] -- COMMAND"; cmd_item "$@" ;;
  summary) [ $# -ge 2 ] || cannot_run "summary LOGS SUMMARY ITEM ..."; cmd_summary "$@" ;;
  eq-fault) [ $# -eq 7 ] || cannot_run "eq-fault TARGET REV LEVEL BUILD COPY EQ_DIR THREADS"; cmd_eq_fault "$@" ;;
  flat-fault) [ $# -eq 5 ] || cannot_run "flat-fault TOP_DIR BANK_DIR SCHED_DIR WORK THREADS"; cmd_flat_fault "$@" ;;
  *) cannot_run "unknown command $command" ;;
esac
