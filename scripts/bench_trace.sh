#!/usr/bin/env bash
# ==============================================================================
# bench_trace.sh : bench transcripts compared with the reference model
# ==============================================================================
# bench_trace.sh [a]
#
# Without an argument, builds the top-level bench in Verilator at the log
# depth of DESIGN_JSON (default design.json) in BUILD (default build/vru),
# runs every run of tb/plusargs.txt but the sustained workload with +trace
# and compares every restore command and STATUS read with the reference
# model at that depth. With a,
# runs the runs of tb/plusargs_respin_a.txt with +trace on the patched copy
# that scripts/bench_respin.sh a has built in BUILD (default build/vru), and
# the model, at the copy's log depth, holds the I/O store as respin (a)
# does. A run whose bench fails, or whose transcript the checker rejects,
# fails the script.

set -euo pipefail
cd "$(dirname "$0")/.."

REVISION=${1:-}
case $REVISION in
  ""|a) ;;
  *) echo "FAIL unknown revision $REVISION, only a is a respin"; exit 2 ;;
esac

if [ -z "$REVISION" ]; then
  DESIGN_JSON=${DESIGN_JSON:-design.json}
  BUILD=${BUILD:-build/vru}
  OUT=$BUILD/trace
  BENCH=$OUT/obj/vru_tb
  RESPIN=""
  DEPTH=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1])).get('defines', {}).get('VRU_LOG_DEPTH', ''))" \
    "$DESIGN_JSON")
  mkdir -p "$OUT"

  rtl=$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$DESIGN_JSON")
  bench=$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$DESIGN_JSON")
  models=$(python3 -c "import json,sys; print(' '.join('sim/' + name + '.v' for name in json.load(open(sys.argv[1]))['macros']))" "$DESIGN_JSON")
  defines=$(python3 -c "import json,sys; print(' '.join('-D%s=%s' % item for item in json.load(open(sys.argv[1])).get('defines', {}).items()))" "$DESIGN_JSON")

  # shellcheck disable=SC2086
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module vru_tb -Itb -Mdir "$OUT/obj" -o vru_tb $defines \
    $models tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
    $rtl $bench > "$OUT/build.log" 2>&1

  mapfile -t runs < <(grep -v -e '^ *$' -e 'test=workload' tb/plusargs.txt)
else
  BUILD=${BUILD:-build/vru}
  OUT=$BUILD/respin/$REVISION/trace
  BENCH=$BUILD/respin/$REVISION/obj/vru_tb
  RESPIN=a
  if [ ! -x "$BENCH" ]; then
    echo "FAIL no bench in $BUILD/respin/$REVISION, run scripts/bench_respin.sh $REVISION first"
    exit 1
  fi
  DEPTH=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1])).get('defines', {}).get('VRU_LOG_DEPTH', ''))" \
    "$BUILD/respin/$REVISION/design.json")
  rm -rf "$OUT"
  mkdir -p "$OUT"
  mapfile -t runs < <(grep -v '^ *$' "tb/plusargs_respin_$REVISION.txt")
fi

# The model restarts at the reset PC that the RTL is hardened with
RESET_PC=$(sed -n "s/.*parameter logic \[31:0\] RESET_PC *= *32'h\([0-9a-fA-F_]*\).*/\1/p" rtl/vru.sv | tr -d _)
if [ -z "$RESET_PC" ]; then
  echo "FAIL no RESET_PC parameter in rtl/vru.sv"
  exit 1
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
  if python3 scripts/check_trace.py --respin "$RESPIN" --reset-pc "$RESET_PC" ${DEPTH:+--depth "$DEPTH"} \
      "$OUT/$name.log" > "$OUT/$name.check" 2>&1; then
    echo "pass $run: $(tail -n 1 "$OUT/$name.check")"
  else
    echo "FAIL $run: $(grep -m 1 'TRACE CHECK FAIL' "$OUT/$name.check")"
    status=1
  fi
done
exit $status
