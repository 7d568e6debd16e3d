#!/usr/bin/env bash
# ==============================================================================
# bench_respin.sh : respin bench runs on the patched RTL
# ==============================================================================
# Copies the RTL, applies the respin (a) patch to the copy and runs the runs
# of tb/plusargs_respin.txt on it. With "base" the same runs go on the RTL as
# it is, where they must fail, because the base revision lets an I/O store
# leave before its vote.

set -euo pipefail
cd "$(dirname "$0")/.."
ROOT=$PWD

REVISION=${1:-patched}
OUT=build/vru/respin_a/$REVISION
rm -rf "$OUT"
mkdir -p "$OUT"

cp -r rtl "$OUT/rtl"
if [ "$REVISION" = patched ]; then
  (cd "$OUT" && patch -p1 --no-backup-if-mismatch < "$ROOT/eco/respin_a.patch")
fi

rtl=$(python3 -c "import json,sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open('design.json'))['files']))" "$OUT")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module vru_tb -Itb -Mdir "$OUT/obj" -o vru_tb \
  sim/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
  $rtl $bench > "$OUT/build.log" 2>&1

status=0
while read -r run; do
  [ -z "$run" ] && continue
  name=$(echo "$run" | tr -d '+' | tr ' =' '__')
  # shellcheck disable=SC2086
  "$OUT/obj/vru_tb" $run +period_ns=13.333 > "$OUT/$name.log" 2>&1 || true
  if grep -q '^BENCH PASS' "$OUT/$name.log" && ! grep -q 'BENCH FAIL' "$OUT/$name.log"; then
    echo "pass $run on the $REVISION RTL"
  else
    echo "FAIL $run on the $REVISION RTL: $(grep -m 1 'ERROR' "$OUT/$name.log" || tail -n 1 "$OUT/$name.log")"
    status=1
  fi
done < tb/plusargs_respin.txt
exit $status
