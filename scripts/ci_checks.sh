#!/usr/bin/env bash
# ==============================================================================
# ci_checks.sh : checks run at every landing
# ==============================================================================
# Each step runs even when an earlier one failed, so one log shows every miss.
# A step that cannot run counts as failed.

set -u
cd "$(dirname "$0")/.."

# The level to check: vru, the base design, or vru512, the derivative
LEVEL=${1:-vru}
THREADS=${THREADS:-4}
LOG=build/ci/$LEVEL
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
  signoff run "signoff/$LEVEL.toml" -j "$THREADS" "$@" --out "$out"
}

# ------------------------------------------------------------------------------
# Derivative: function, synthesis, equivalence, flow through placement
# ------------------------------------------------------------------------------
# The derivative shares the RTL, the bench and the flow scripts with the
# base, so the base's claims, trace, respin and bad-input steps stand for
# both; the derivative gets its own design, bench, layout and early checks.
if [ "$LEVEL" = vru512 ]; then
  step signoff_function run_signoff build/signoff/ci_vru512_function --only lock,design,bench
  step trace_against_model env DESIGN_JSON=designs/vru512.json BUILD=build/vru512 bash scripts/bench_trace.sh
  step synthesis make synth LEVEL=vru512 THREADS="$THREADS"
  step equivalence make eq LEVEL=vru512 THREADS="$THREADS"
  step placement make place LEVEL=vru512 THREADS="$THREADS"
  step placed_constraints make check-placed LEVEL=vru512
  step floorplan_targets make check-floorplan LEVEL=vru512
  step scan_chains make scan-chains LEVEL=vru512
  step xprop make xprop LEVEL=vru512 THREADS="$THREADS"
  step_fails grt_overflow_bad_input "GRT OVERFLOW FAIL" make grt-overflow-bad LEVEL=vru512
  step signoff_early run_signoff build/signoff/ci_vru512_early --early build/vru512/place/vru.def

  echo
  if [ "$failed" -gt 0 ]; then
    echo "missed: ${missed[*]}"
  fi
  echo "$LEVEL: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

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
# Respin bench on the patched copy of respin (a), its runs on the base RTL,
# where they must fail, and its transcripts
# ------------------------------------------------------------------------------
step respin_bench_a bash scripts/bench_respin.sh a
step_fails respin_bench_a_base_rtl "before the vote" bash scripts/bench_respin.sh a base
step respin_trace bash scripts/bench_trace.sh a

# ------------------------------------------------------------------------------
# Equivalence of the respin's synthesis with its patched RTL, and of
# revision a's synthesis with the base RTL, where the proof must fail
# ------------------------------------------------------------------------------
step respin_equivalence make respin-synth-eq-a THREADS="$THREADS"
step respin_equivalence_wrong_rtl make respin-synth-eq-bad THREADS="$THREADS"

# ------------------------------------------------------------------------------
# Assertion on one log entry read and written at one edge
# ------------------------------------------------------------------------------
step log_collision make log-collision
step_fails log_collision_bad_input "read on port 1 at one edge" make log-collision-bad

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
echo "$LEVEL: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
