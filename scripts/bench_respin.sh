#!/usr/bin/env bash
# ==============================================================================
# bench_respin.sh : respin bench runs on patched copies of the RTL
# ==============================================================================
# bench_respin.sh REVISION [RTL]
#
# REVISION is a, b, ab, bc or abc. The RTL and the bench are copied to
# build/vru/respin/REVISION, the revision's patches from eco/ are applied to
# the copy, and the runs of tb/plusargs_respin_REVISION.txt are run on it.
# The folder also gets a design.json for the sign-off of the copy.
#
# With RTL (base or another revision), the copy keeps the revision's bench
# but takes the RTL of that other revision, in
# build/vru/respin/REVISION_on_RTL. The runs that check a change which that
# RTL lacks must then fail.

set -euo pipefail
cd "$(dirname "$0")/.."
ROOT=$PWD

REVISION=${1:?revision a, b, ab, bc or abc}
RTL_REVISION=${2:-$REVISION}

# Patches of each revision, in the order of the respin
patches() {
  case $1 in
    base) ;;
    a)    echo eco/respin_a.patch ;;
    b)    echo eco/respin_b.patch ;;
    ab)   echo eco/respin_b.patch eco/respin_a.patch ;;
    bc)   echo eco/respin_b.patch eco/respin_c.patch ;;
    abc)  echo eco/respin_b.patch eco/respin_c.patch eco/respin_a.patch ;;
    *)    echo "unknown revision $1" >&2; exit 2 ;;
  esac
}

copy_revision() {
  mkdir -p "$1"
  cp -r rtl tb "$1/"
  for patch in $(patches "$2"); do
    patch -d "$1" -p1 --no-backup-if-mismatch --quiet < "$patch"
  done
}

RUNS=tb/plusargs_respin_$REVISION.txt
[ -f "$RUNS" ] || { echo "no run list $RUNS"; exit 2; }

OUT=build/vru/respin/$REVISION
if [ "$RTL_REVISION" != "$REVISION" ]; then
  OUT=${OUT}_on_$RTL_REVISION
fi
rm -rf "$OUT"
copy_revision "$OUT" "$REVISION"

if [ "$RTL_REVISION" != "$REVISION" ]; then
  copy_revision "$OUT/other" "$RTL_REVISION"
  rm -rf "$OUT/rtl"
  mv "$OUT/other/rtl" "$OUT/rtl"
  rm -rf "$OUT/other"
fi

# ------------------------------------------------------------------------------
# Design description of the copy
# ------------------------------------------------------------------------------
python3 - "$OUT" "$RUNS" <<'EOF'
import json, sys
out, runs = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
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

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module vru_tb -I"$OUT/tb" -Mdir "$OUT/obj" -o vru_tb \
  sim/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
  "${rtl_files[@]}" "${bench_files[@]}" > "$OUT/build.log" 2>&1

status=0
while read -r run; do
  [ -z "$run" ] && continue
  name=$(echo "$run" | tr -d '+' | tr ' =' '__')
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
