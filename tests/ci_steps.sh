#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh
# Runs the integration steps and counts passes and failures
# ============================================================================
# Each step runs in order with its log in build/ci/; a step that fails does
# not stop the later ones. The last line is the count.

set -u
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "FAIL  $name  ($((SECONDS - start)) s)"
    tail -25 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# bench on the RTL at every level and revision, with coverage and mutants;
# misses listed in signoff/pending leave a run open, not failed
step function-top-base     signoff run signoff/ccsc_top.toml   -j 4 --only lock,design,bench,coverage,mutants --out build/ci/function-top-base
step function-top-final    signoff run signoff/ccsc_top.toml   -j 4 --only lock,design,bench -D rev=final --out build/ci/function-top-final
step function-sched        signoff run signoff/ccsc_sched.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/function-sched
step function-bank-base    signoff run signoff/ccsc_bank.toml  -j 4 --only lock,design,bench,coverage,mutants --out build/ci/function-bank-base
step function-bank-final   signoff run signoff/ccsc_bank.toml  -j 4 --only lock,design,bench,coverage,mutants -D rev=final --out build/ci/function-bank-final

# synthesis of every level, and the SLVT share
step synth-and-vt                   make vt-all

# main partition through global placement, its equivalence, its targets
step place-bank-base                make place-base-ccsc_bank
step eq-synth-all                   make eq-synth-all
step eq-place-bank-base             make eq-place-base-ccsc_bank
step eq-fault-bank-base             make eq-fault-base-ccsc_bank
step floorplan-targets-bank-base    python3 scripts/check_floorplan.py build/base/ccsc_bank/3_place.def --rev base

# constraints and taps of every level, before routing
step early-bank-base                signoff run signoff/ccsc_bank.toml  --early build/base/ccsc_bank/3_place.def --out build/ci/early-bank-base
step early-bank-final               signoff run signoff/ccsc_bank.toml  --early build/final/ccsc_bank/1_synth.v -D rev=final --out build/ci/early-bank-final
step early-sched                    signoff run signoff/ccsc_sched.toml --early build/base/ccsc_sched/1_synth.v --out build/ci/early-sched
step early-top-base                 signoff run signoff/ccsc_top.toml   --early build/base/ccsc_top/1_synth.v --out build/ci/early-top-base
step early-top-final                signoff run signoff/ccsc_top.toml   --early build/final/ccsc_top/1_synth.v -D rev=final --out build/ci/early-top-final

# four-state reset check of the RTL
step reset-xcheck                   make reset-xcheck

if [ -n "$failed_steps" ]; then
  echo "failed:$failed_steps"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
