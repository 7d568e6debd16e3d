#!/usr/bin/env bash
# ==============================================================================
# bench_trace.sh : bench transcripts compared with the reference model
# ==============================================================================
# bench_trace.sh [a]
#
# Without an argument, builds the top-level bench in Verilator, runs every
# run of tb/plusargs.txt but the sustained workload with +trace and compares
# every restore command and STATUS read with the reference model. With a,
# runs the runs of tb/plusargs_respin_a.txt with +trace on the patched copy
# that scripts/bench_respin.sh a has built, and the model holds the I/O
# store as respin (a) does. A run whose bench fails, or whose transcript the
# checker rejects, fails the script.

set -euo pipefail
cd "$(dirname "$0")/.."

REVISION=${1:-}
case $REVISION in
  ""|a) ;;
  *) echo "FAIL unknown revision $REVISION, only a is a respin"; exit 2 ;;
esac

if [ -z "$REVISION" ]; then
  OUT=build/vru/trace
  BENCH=$OUT/obj/vru_tb
  RESPIN=""
  mkdir -p "$OUT"

  rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module vru_tb -Itb -Mdir "$OUT/obj" -o vru_tb \
    sim/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
    $rtl $bench > "$OUT/build.log" 2>&1

  mapfile -t runs < <(grep -v -e '^ *$' -e 'test=workload' tb/plusargs.txt)
else
  OUT=build/vru/respin/$REVISION/trace
  BENCH=build/vru/respin/$REVISION/obj/vru_tb
  RESPIN=a
  if [ ! -x "$BENCH" ]; then
    echo "FAIL no bench in build/vru/respin/$REVISION, run scripts/bench_respin.sh $REVISION first"
    exit 1
  fi
  rm -rf "$OUT"
  mkdir -p "$OUT"
  mapfile -t runs < <(grep -v '^ *$' "tb/plusargs_respin_$REVISION.txt")
fi

status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '__')
  # shellcheck disable=SC2086
  "$BENCH" $run +trace +period_ns=13.333 > "$OUT/$name.log" 2>&1 || true
  if ! grep -q '^BENCH PASS' "$OUT/$name.log" || grep -q 'BENCH FAIL' "$OUT/$name.log"; then
    echo "FAIL $run: the bench run did not pass"
    status=1
    continue
  fi
  if python3 scripts/check_trace.py --respin "$RESPIN" "$OUT/$name.log" > "$OUT/$name.check" 2>&1; then
    echo "pass $run: $(tail -n 1 "$OUT/$name.check")"
  else
    echo "FAIL $run: $(grep -m 1 'TRACE CHECK FAIL' "$OUT/$name.check")"
    status=1
  fi
done
exit $status
