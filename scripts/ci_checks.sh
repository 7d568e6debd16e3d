#!/usr/bin/env bash
# ==============================================================================
# ci_checks.sh : checks run at every landing
# ==============================================================================
# Each step runs even when an earlier one failed, so one log shows every miss.
# A step that cannot run counts as failed.

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
LOG=build/ci
mkdir -p "$LOG"

passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$LOG/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ok   $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOG/$name.log:"
    tail -n 25 "$LOG/$name.log"
  fi
}

# expects the command to fail and to print the given text
step_fails() {
  local name=$1
  local text=$2
  shift 2
  local start=$SECONDS
  echo "=== $name (bad input, must fail)"
  if "$@" > "$LOG/$name.log" 2>&1; then
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL $name: the check passed on a bad input"
  elif grep -q -- "$text" "$LOG/$name.log"; then
    passed=$((passed + 1))
    echo "ok   $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL $name: failed without the expected message '$text'"
    tail -n 15 "$LOG/$name.log"
  fi
}

# signoff exits non-zero on FAIL and ERROR; OPEN and PARTIAL exit 0
run_signoff() {
  local out=$1
  shift
  signoff run signoff/vru.toml -j "$THREADS" "$@" --out "$out"
}

# ------------------------------------------------------------------------------
# Function: lock, design, bench, coverage, mutants
# ------------------------------------------------------------------------------
step signoff_function run_signoff build/signoff/ci_function --only lock,design,bench,coverage,mutants

# ------------------------------------------------------------------------------
# Internal claims on the RTL, and an RTL variant that breaks one
# ------------------------------------------------------------------------------
step bench_claims bash scripts/bench_claims.sh
step_fails claims_bad_rtl "claim:" bash scripts/bench_claims.sh tests/cases/claims_resync_second_strike.patch +test=device

# ------------------------------------------------------------------------------
# Reference model against the bench transcript
# ------------------------------------------------------------------------------
step trace_checker_cases python3 scripts/check_trace_cases.py
step trace_against_model bash scripts/bench_trace.sh

# ------------------------------------------------------------------------------
# Respin bench on the patched copy of the respin, the runs of (a) and (b) on
# the base RTL and those of (c) on the RTL without it, where they must fail,
# and the respin's transcripts
# ------------------------------------------------------------------------------
step respin_bench_abc bash scripts/bench_respin.sh abc
step_fails respin_bench_a_base_rtl "before the vote" bash scripts/bench_respin.sh a base
step_fails respin_bench_b_base_rtl "escalated-rollback flag" bash scripts/bench_respin.sh b base
step_fails respin_bench_c_ab_rtl "in a resync that drops core" bash scripts/bench_respin.sh abc ab
step respin_trace bash scripts/bench_trace.sh abc

# ------------------------------------------------------------------------------
# Equivalence of the respin's synthesis with its patched RTL, and of
# revision bc's synthesis with revision abc's RTL, where the proof must fail
# ------------------------------------------------------------------------------
step respin_equivalence make respin-synth-eq-abc THREADS="$THREADS"
step respin_equivalence_wrong_rtl make respin-synth-eq-bad THREADS="$THREADS"

# ------------------------------------------------------------------------------
# Synthesis, equivalence, flow through placement
# ------------------------------------------------------------------------------
step synthesis make synth THREADS="$THREADS"
step equivalence make eq THREADS="$THREADS"
step placement make place THREADS="$THREADS"
step placed_constraints make check-placed
step_fails placed_bad_input "CHECK PLACED FAIL" make check-placed-bad
step floorplan_targets make check-floorplan
step_fails floorplan_bad_input "FAIL" make check-floorplan-bad
step scan_chains make scan-chains
step_fails scan_chains_bad_input "chain breaks" make scan-chains-bad
step scan_chains_unused_spare make scan-chains-unused-bad
step xprop make xprop THREADS="$THREADS"
step_fails xprop_bad_input "XPROP FAIL" make xprop-bad THREADS="$THREADS"
step signoff_early run_signoff build/signoff/ci_early --early build/vru/place/vru.def

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
echo
if [ "$failed" -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
