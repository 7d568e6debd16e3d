#!/usr/bin/env bash
# ==============================================================================
# bench_claims.sh : bench runs with the internal claims bound to the RTL
# ==============================================================================
# bench_claims.sh [PATCH [PLUSARGS...]]
#
# Builds the bench with tb/vru_tb_claims.sv on the RTL and runs every line of
# tb/plusargs.txt, or only the PLUSARGS given. With PATCH, the RTL is a copy
# with that patch applied, and the run must fail on a claim.

set -euo pipefail
cd "$(dirname "$0")/.."
ROOT=$PWD

PATCH=${1:-}
shift || true
OUT=build/vru/claims/${PATCH:+$(basename "$PATCH" .patch)}
OUT=${OUT%/}
rm -rf "$OUT"
mkdir -p "$OUT"

RTL_ROOT=.
if [ -n "$PATCH" ]; then
  cp -r rtl "$OUT/rtl"
  patch -d "$OUT" -p1 --no-backup-if-mismatch --quiet < "$PATCH"
  RTL_ROOT=$OUT
fi

rtl=$(python3 -c "import json,sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open('design.json'))['files']))" "$RTL_ROOT")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module vru_tb -Itb -Mdir "$OUT/obj" -o vru_tb \
  sim/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
  $rtl $bench tb/vru_tb_claims.sv > "$OUT/build.log" 2>&1

if [ $# -gt 0 ]; then
  printf '%s\n' "$*" > "$OUT/runs.txt"
else
  cp tb/plusargs.txt "$OUT/runs.txt"
fi

status=0
while read -r run; do
  [ -z "$run" ] && continue
  name=$(echo "$run" | tr -d '+' | tr ' =' '__')
  # shellcheck disable=SC2086
  "$OUT/obj/vru_tb" $run +period_ns=13.333 > "$OUT/$name.log" 2>&1 || true
  if grep -q '^BENCH PASS' "$OUT/$name.log" && ! grep -q -E 'BENCH FAIL|claim:|%Error' "$OUT/$name.log"; then
    echo "pass $run with the claims"
  else
    echo "FAIL $run with the claims: $(grep -m 1 -E 'claim:|ERROR|%Error' "$OUT/$name.log" || tail -n 1 "$OUT/$name.log")"
    status=1
  fi
done < "$OUT/runs.txt"
exit $status
