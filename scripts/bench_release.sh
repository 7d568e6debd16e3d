#!/usr/bin/env bash
# ==============================================================================
# bench_release.sh : design-review runs on the release 1.1 and current RTL
# ==============================================================================
# bench_release.sh
#
# Builds the RTL of release 1.1 (commit a641961) from git, as its base and as
# its revisions bc and abc with that commit's patches, and runs the runs of
# DR-18, DR-19 and DR-20 on each with this bench. Every run must fail where
# its case can occur, with the case named in its first error, and every run
# must pass on the RTL of this checkout. DR-20 cannot occur in revision abc,
# whose held I/O store keeps a majority core within three records.
# BENCH_RELEASE_DIR moves the build folder.

set -euo pipefail
cd "$(dirname "$0")/.."

RELEASE=a641961
OUT=${BENCH_RELEASE_DIR:-build/vru/release}
rm -rf "$OUT"
mkdir -p "$OUT"

# ------------------------------------------------------------------------------
# Release 1.1 RTL
# ------------------------------------------------------------------------------
# The patches change the 1.1 bench too, so it comes along, though it is not run
git archive "$RELEASE" rtl tb eco | tar -x -C "$OUT" --one-top-level=r11
read -r -a module_files < <(git show "$RELEASE:design.json" \
  | python3 -c "import json,sys; print(' '.join(json.load(sys.stdin)['files']))")

for revision in base bc abc; do
  mkdir -p "$OUT/$revision"
  cp -r "$OUT/r11/rtl" "$OUT/r11/tb" "$OUT/$revision/"
  case $revision in
    bc)  patches="respin_b respin_c" ;;
    abc) patches="respin_b respin_c respin_a" ;;
    *)   patches="" ;;
  esac
  for patch in $patches; do
    patch -d "$OUT/$revision" -p1 --no-backup-if-mismatch --quiet < "$OUT/r11/eco/$patch.patch"
  done
done
mkdir -p "$OUT/current"
cp -r rtl "$OUT/current/"

# ------------------------------------------------------------------------------
# Builds with this bench
# ------------------------------------------------------------------------------
read -r -a bench_files < <(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
read -r -a current_files < <(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

for revision in base bc abc current; do
  if [ "$revision" = current ]; then
    files=("${current_files[@]}")
  else
    files=("${module_files[@]}")
  fi
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module vru_tb -Itb -Mdir "$OUT/$revision/obj" -o vru_tb \
    sim/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
    "${files[@]/#/$OUT/$revision/}" "${bench_files[@]}" > "$OUT/$revision/build.log" 2>&1
done

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# Case, test, and the release 1.1 revisions on which it must fail
cases=(
  "DR-18 leading_core base,bc,abc"
  "DR-19 idle_start base,bc,abc"
  "DR-20 lag_four base,bc"
)

status=0
for entry in "${cases[@]}"; do
  read -r finding test failing <<< "$entry"
  for revision in base bc abc current; do
    log=$OUT/$revision/$test.log
    extra=""
    [ "$revision" = abc ] && extra=+respin_a
    # shellcheck disable=SC2086
    "$OUT/$revision/obj/vru_tb" +test=$test $extra +period_ns=13.333 > "$log" 2>&1 || true
    first=$(grep -m 1 '^ERROR' "$log" || true)
    passed=0
    if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
      passed=1
    fi

    if [ "$revision" = current ]; then
      if [ $passed = 1 ]; then
        echo "pass $finding +test=$test on this RTL"
      else
        echo "FAIL $finding +test=$test on this RTL: ${first:-$(tail -n 1 "$log")}"
        status=1
      fi
    elif [[ ",$failing," == *",$revision,"* ]]; then
      if [ $passed = 0 ] && [[ "$first" == *"$finding, "* ]]; then
        echo "pass $finding +test=$test fails on release 1.1 $revision: $first"
      else
        echo "FAIL $finding +test=$test on release 1.1 $revision, expected a failure naming $finding: ${first:-passed}"
        status=1
      fi
    else
      echo "note $finding +test=$test on release 1.1 $revision, where the case cannot occur: $([ $passed = 1 ] && echo passed || echo "$first")"
    fi
  done
done
exit $status
