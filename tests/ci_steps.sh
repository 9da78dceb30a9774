#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh
# Runs the integration steps side by side and counts passes and failures
# ============================================================================
# Every step runs in the background with its log in build/ci/<step>.log. A
# step starts once the steps that it needs have passed and its share of the
# cores fits; among the steps that are ready, the one higher in the list
# below starts first: synthesis, which most short steps wait for, and then
# the longest. A step whose
# prerequisite failed fails without running, a step that fails does not
# stop the others, and a step past CI_STEP_LIMIT_S seconds is stopped and
# fails. Each step ends in a PASS or FAIL line with its wall time, its start
# and its processor time; the last line is the count, and the exit status is
# non-zero on any failure.
#
# Threads: every tool runs at a pinned thread count (signoff -j 4 or -j 8,
# and 4 threads in synthesis, layout and equivalence). A step is counted
# for its share of the cores, the second field of its entry: the cores that
# it used on average in the CI run at 8d2fd36 on a free machine of 15 cores
# (processor time over wall time), rounded to the nearest core for the five
# bench steps with coverage and mutants, which run for 4 to 14 minutes, and
# up for the short steps. Those bench steps keep their threads busy only
# part of the time: base top 3,325 s of processor time over 773 s at -j 8,
# banks 1,880 and 1,916 s over 823 and 834 s at -j 4, scheduler 1,313 s
# over 692 s, final top 354 s over 226 s. The shares of the steps that run
# together add up to at most CI_THREADS, by default the cores that nproc
# gives, and fewer when the memory is short of step_mem_gb for each four
# cores of share.

# Folders: no two steps write the same folder. Each signoff run has its own
# --out folder. Synthesis of every level is one make call (synth-and-vt)
# before any step that reads a netlist; the make calls after it name the
# netlists that they read with make's -o, so that make takes those files as
# they are and rewrites no key beside them while another step reads them.
# eq-fault-bank-base calls make once more without -o, which rewrites the
# bank's synthesis keys with their unchanged content, so it runs after
# place-bank-base, the only other step that writes into build/base/ccsc_bank.

set -u
# Each make below is a make of its own, with its own thread counts.
unset MAKEFLAGS MFLAGS MAKELEVEL

log_dir=build/ci
step_limit_s=${CI_STEP_LIMIT_S:-3600}

# Peak memory of the steps together, per four threads of them: see the
# measurement in the header of the step list.
step_mem_gb=4
cores=$(nproc)
mem_gb=$(awk '/^MemTotal:/ {print int($2 / 1048576)}' /proc/meminfo)
budget=$cores
if [ $((mem_gb / step_mem_gb * 4)) -lt "$budget" ]; then
  budget=$((mem_gb / step_mem_gb * 4))
fi
budget=${CI_THREADS:-$budget}

# ----------------------------------------------------------------------------
# Step list
# ----------------------------------------------------------------------------
# step NAME SHARE "PREREQUISITES" COMMAND...
# SHARE is the cores the step is counted for (see Threads above). The
# command is plain words, run by bash from the repository root.

names=()
declare -A threads_of needs_of command_of state_of start_of cpu_of

step() {
  local name=$1
  names+=("$name")
  threads_of[$name]=$2
  needs_of[$name]=$3
  shift 3
  command_of[$name]="$*"
  state_of[$name]=waiting
}

# The netlists of synth-and-vt, as make's -o options
synth_netlists=""
for rev in base final; do
  for level in ccsc_sched ccsc_bank ccsc_top; do
    synth_netlists="$synth_netlists -o build/$rev/$level/1_synth.v"
  done
done

# Synthesis of every level, and the SLVT share: first, since most short
# steps read its netlists
step synth-and-vt         2 "" make vt-all

# Bench on the RTL at every level and revision, with coverage and mutants;
# misses listed in signoff/pending leave a run open, not failed. These five
# steps are the longest and start at once; the base top's run takes eight
# threads.
step function-top-base    4 "" signoff run signoff/ccsc_top.toml   -j 8 --only lock,design,bench,coverage,mutants --out $log_dir/function-top-base
step function-bank-base   2 "" signoff run signoff/ccsc_bank.toml  -j 4 --only lock,design,bench,coverage,mutants --out $log_dir/function-bank-base
step function-bank-final  2 "" signoff run signoff/ccsc_bank.toml  -j 4 --only lock,design,bench,coverage,mutants -D rev=final --out $log_dir/function-bank-final
step function-sched       2 "" signoff run signoff/ccsc_sched.toml -j 4 --only lock,design,bench,coverage,mutants --out $log_dir/function-sched
step function-top-final   2 "" signoff run signoff/ccsc_top.toml   -j 4 --only lock,design,bench -D rev=final --out $log_dir/function-top-final

# Change 1 of the final revision: the patched copy of the sources, its bench
# on the changed bank with coverage and mutants and on the top, and the
# patched bench seen failing on release 1.0's RTT unit and on dispatch
# entries that keep release 1.0's field. Later steps take the copy as it is
# (make -o), since remaking it removes it first.
step change1-src            1 ""            make change1-src
step function-bank-change1  2 "change1-src" signoff run signoff/ccsc_bank-change1.toml -j 4 --only lock,design,bench,coverage,mutants --out $log_dir/function-bank-change1
step function-top-change1   2 "change1-src" signoff run signoff/ccsc_top-change1.toml  -j 4 --only lock,design,bench --out $log_dir/function-top-change1
step change1-bench-fault    1 "change1-src" make -o build/change1/src/change1.applied change1-bench-fault change1-bench-fault-entries

# Main partition through global placement
step place-bank-base      2 "synth-and-vt" make place-base-ccsc_bank

# Equivalence of the netlists to the RTL, and the bank's floorplan and scan
# targets
step eq-synth-all                 3 "synth-and-vt"    make $synth_netlists eq-synth-all
step eq-place-bank-base           3 "place-bank-base" make -o build/base/ccsc_bank/3_place.odb eq-place-base-ccsc_bank
step eq-fault-bank-base           3 "place-bank-base" make $synth_netlists eq-fault-base-ccsc_bank
# The state fault of the bank's equivalence check calls make again as
# eq-fault does, so it follows eq-fault-bank-base.
step eq-state-fault-bank-base     3 "eq-fault-bank-base" make $synth_netlists -o build/base/ccsc_bank/3_place.odb eq-state-fault-base-ccsc_bank
step eq-assign-fault-bank-base    1 "place-bank-base" python3 tests/faults/netlist_assign_fault.py build/base/ccsc_bank/3_place.v $log_dir/eq-assign-fault
step floorplan-targets-bank-base  1 "place-bank-base" python3 scripts/check_floorplan.py build/base/ccsc_bank/3_place.def --rev base

# Constraints and taps of every level, before routing
step early-bank-base   3 "place-bank-base" signoff run signoff/ccsc_bank.toml  -j 4 --early build/base/ccsc_bank/3_place.def --out $log_dir/early-bank-base
step early-bank-final  3 "synth-and-vt"    signoff run signoff/ccsc_bank.toml  -j 4 --early build/final/ccsc_bank/1_synth.v -D rev=final --out $log_dir/early-bank-final
step early-sched       3 "synth-and-vt"    signoff run signoff/ccsc_sched.toml -j 4 --early build/base/ccsc_sched/1_synth.v --out $log_dir/early-sched
step early-top-base    2 "synth-and-vt"    signoff run signoff/ccsc_top.toml   -j 4 --early build/base/ccsc_top/1_synth.v --out $log_dir/early-top-base
step early-top-final   2 "synth-and-vt"    signoff run signoff/ccsc_top.toml   -j 4 --early build/final/ccsc_top/1_synth.v -D rev=final --out $log_dir/early-top-final

# Four-state reset check of the RTL, its faults (a removed reset, and rst_n
# low for 3.4 ns), the top bench's resets at the port at the minimum low
# time of rst_n and at 3.4 ns, and the top bench's rate output part on a rate
# unit in which responses always go ahead of rate updates
step reset-xcheck      2 "" make reset-xcheck
step reset-faults      1 "" python3 tests/faults/reset_faults.py base
step reset-bench-fault 1 "" make reset-bench-fault
step rate-output-fault 1 "" make rate-output-fault

# ----------------------------------------------------------------------------
# Scheduler
# ----------------------------------------------------------------------------

used=0
passed=0
failed=0
failed_steps=""
declare -A name_of_pid

# Ends a step: report NAME STATUS
report() {
  local name=$1
  local status=$2
  local seconds=$((SECONDS - start_of[$name]))
  local line="($seconds s)  from +${start_of[$name]} s, cpu ${cpu_of[$name]:-?} s"
  if [ "$status" -eq 0 ]; then
    state_of[$name]=passed
    passed=$((passed + 1))
    echo "PASS  $name  $line"
  else
    state_of[$name]=failed
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
      echo "ci: $name stopped after $step_limit_s s" >> "$log_dir/$name.log"
    fi
    echo "FAIL  $name  $line"
    tail -25 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# Starts a step in the background under a time limit; GNU time writes its
# processor time and peak memory to build/ci/<step>.time.
start() {
  local name=$1
  start_of[$name]=$SECONDS
  state_of[$name]=running
  used=$((used + threads_of[$name]))
  timeout -k 60 "$step_limit_s" \
    "$(type -P time)" -o "$log_dir/$name.time" -f "cpu %U %S peak_kb %M" \
    bash -c "${command_of[$name]}" > "$log_dir/$name.log" 2>&1 &
  name_of_pid[$!]=$name
}

# Processor seconds of a finished step from its time file
cpu_seconds() {
  awk '$1 == "cpu" {printf "%d", $2 + $3}' "$log_dir/$1.time" 2>/dev/null
}

# Starts every step that is ready and fits, and fails every step whose
# prerequisite failed, until nothing changes.
schedule() {
  local changed=yes
  local name need blocked ready
  while [ "$changed" = yes ]; do
    changed=no
    for name in "${names[@]}"; do
      [ "${state_of[$name]}" = waiting ] || continue
      blocked=""
      ready=yes
      for need in ${needs_of[$name]}; do
        case ${state_of[$need]:-unknown} in
          passed) ;;
          failed) blocked="$blocked $need" ;;
          *) ready=no ;;
        esac
      done
      if [ -n "$blocked" ]; then
        start_of[$name]=$SECONDS
        echo "ci: cannot run: prerequisite failed:$blocked" > "$log_dir/$name.log"
        report "$name" 1
        changed=yes
        continue
      fi
      [ "$ready" = yes ] || continue
      if [ "$used" -gt 0 ] && [ $((used + threads_of[$name])) -gt "$budget" ]; then
        continue
      fi
      start "$name"
      changed=yes
    done
  done
}

# Stops the running steps when the run itself is stopped
stop_all() {
  local pid
  for pid in "${!name_of_pid[@]}"; do
    kill -TERM "$pid" 2>/dev/null
  done
  echo "ci: stopped"
  exit 130
}
trap stop_all INT TERM

mkdir -p "$log_dir"
for name in "${names[@]}"; do
  rm -f "$log_dir/$name.log" "$log_dir/$name.time"
done
echo "ci: ${#names[@]} steps, shares of at most $budget cores at once ($cores cores, $mem_gb GB), limit $step_limit_s s a step"

while :; do
  schedule
  [ "$used" -gt 0 ] || break
  wait -n -p pid
  status=$?
  name=${name_of_pid[$pid]}
  unset "name_of_pid[$pid]"
  used=$((used - threads_of[$name]))
  cpu_of[$name]=$(cpu_seconds "$name")
  report "$name" "$status"
done

# A step still waiting needs a step that is not in the list.
for name in "${names[@]}"; do
  if [ "${state_of[$name]}" = waiting ]; then
    start_of[$name]=$SECONDS
    echo "ci: cannot run: a prerequisite is not a step: ${needs_of[$name]}" > "$log_dir/$name.log"
    report "$name" 1
  fi
done

if [ -n "$failed_steps" ]; then
  echo "failed:$failed_steps"
fi
echo "$passed passed, $failed failed, $SECONDS s"
[ "$failed" -eq 0 ]
