#!/usr/bin/env bash
# ==============================================================================
# bench_respin.sh : respin bench runs on a patched copy of the RTL
# ==============================================================================
# bench_respin.sh a [base]
#
# The RTL and the bench are copied to BUILD/respin/a, eco/respin_a.patch is
# applied to the copy, and the runs of tb/plusargs_respin_a.txt are run on
# it. The folder also gets a design.json for the sign-off of the copy, made
# from DESIGN_JSON with its defines and macros. DESIGN_JSON and BUILD give
# the level and default to the base (design.json, build/vru).
#
# With base, the runs of revision a are run on the unpatched RTL in
# BUILD/respin/a_on_base, where the runs that check the held I/O store
# must fail.

set -euo pipefail
cd "$(dirname "$0")/.."

REVISION=${1:?revision a}
RTL_REVISION=${2:-$REVISION}

case $REVISION/$RTL_REVISION in
  a/a | a/base) ;;
  *) echo "unknown revision $REVISION on $RTL_REVISION, expected a or a base" >&2; exit 2 ;;
esac

DESIGN_JSON=${DESIGN_JSON:-design.json}
BUILD=${BUILD:-build/vru}
RUNS=tb/plusargs_respin_$REVISION.txt
OUT=$BUILD/respin/$REVISION
if [ "$RTL_REVISION" != "$REVISION" ]; then
  OUT=${OUT}_on_$RTL_REVISION
fi
rm -rf "$OUT"
mkdir -p "$OUT"
cp -r rtl tb "$OUT/"
if [ "$RTL_REVISION" = a ]; then
  patch -d "$OUT" -p1 --no-backup-if-mismatch --quiet < eco/respin_a.patch
fi

# ------------------------------------------------------------------------------
# Design description of the copy
# ------------------------------------------------------------------------------
python3 - "$OUT" "$RUNS" "$DESIGN_JSON" <<'EOF'
import json, sys
out, runs, source = sys.argv[1:4]
design = json.load(open(source))
design["files"] = [out + "/" + name for name in design["files"]]
bench = design["bench"]
bench["files"] = [out + "/" + name for name in bench["files"]]
bench["inc"] = [out + "/" + name for name in bench["inc"]]
bench["plusargs"] = [line.strip() for line in open(runs) if line.strip()]
json.dump(design, open(out + "/design.json", "w"), indent=2)
EOF

# ------------------------------------------------------------------------------
# Build and runs
# ------------------------------------------------------------------------------
read -r -a rtl_files < <(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$OUT/design.json")
read -r -a bench_files < <(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$OUT/design.json")
read -r -a macro_models < <(python3 -c "import json,sys; print(' '.join('sim/' + name + '.v' for name in json.load(open(sys.argv[1]))['macros']))" "$OUT/design.json")
read -r -a defines < <(python3 -c "import json,sys; print(' '.join('-D%s=%s' % item for item in json.load(open(sys.argv[1])).get('defines', {}).items()))" "$OUT/design.json")

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module vru_tb -I"$OUT/tb" -Mdir "$OUT/obj" -o vru_tb ${defines[@]+"${defines[@]}"} \
  "${macro_models[@]}" tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
  "${rtl_files[@]}" "${bench_files[@]}" > "$OUT/build.log" 2>&1

status=0
while read -r run; do
  [ -z "$run" ] && continue
  name=$(echo "$run" | tr -d '+' | tr ' =,' '___')
  # shellcheck disable=SC2086
  "$OUT/obj/vru_tb" $run +period_ns=13.333 > "$OUT/$name.log" 2>&1 || true
  if grep -q '^BENCH PASS' "$OUT/$name.log" && ! grep -q 'BENCH FAIL' "$OUT/$name.log"; then
    echo "pass $run, revision $REVISION on the $RTL_REVISION RTL"
  else
    echo "FAIL $run, revision $REVISION on the $RTL_REVISION RTL: $(grep -m 1 'ERROR' "$OUT/$name.log" || tail -n 1 "$OUT/$name.log")"
    status=1
  fi
done < "$RUNS"
exit $status
