#!/usr/bin/env bash
# Hand-off views read back
set -uo pipefail

cd "$(dirname "$0")/.."
out=${HANDOFF_OUT:-build/handoff}
corners=${HANDOFF_CORNERS:-ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
failures=0

fail() {
  echo "handoff_check: FAIL $*"
  failures=$((failures + 1))
}

[ -d "$out" ] || { fail "no hand-off folder $out"; echo "handoff_check: FAIL"; exit 1; }
out=$(realpath "$out")
logs=$out/logs
mkdir -p "$logs"

# List the views that integration expects
expected=()
for design in rda_cluster rda; do
  expected+=("$design/$design.gds" "$design/$design.lef" "$design/$design.v" "$design/$design.pg.v")
  expected+=("$design/$design.func.sdc" "$design/$design.shift.sdc")
  for corner in $corners; do
    expected+=("$design/${design}_$corner.lib" "$design/${design}_$corner.spef")
  done
done
expected+=(dual_adc12/dual_adc12.lef dual_adc12/dual_adc12_model.sv)
for corner in $corners; do
  expected+=("dual_adc12/dual_adc12_$corner.lib")
done

# Check the manifest against the files
echo "handoff_check: checking $out/MANIFEST.tsv"
manifest=$out/MANIFEST.tsv
declare -A listed=()
if [ ! -s "$manifest" ]; then
  fail "no manifest $manifest"
elif [ "$(head -n 1 "$manifest")" != "$(printf 'file\tbytes\tsha256\tcommit\tsource')" ]; then
  fail "the manifest does not begin with its header line"
else
  while IFS=$'\t' read -r file bytes sum commit source; do
    listed[$file]=1
    if [ ! -f "$out/$file" ]; then
      fail "$file is listed in the manifest but missing"
    elif [ "$(stat -c %s "$out/$file")" != "$bytes" ]; then
      fail "$file has $(stat -c %s "$out/$file") bytes, the manifest $bytes"
    elif [ "$(sha256sum "$out/$file" | cut -d' ' -f1)" != "$sum" ]; then
      fail "$file does not match its sha256 in the manifest"
    elif [ -z "$commit" ] || [ -z "$source" ]; then
      fail "$file has no commit or source in the manifest"
    fi
  done < <(tail -n +2 "$manifest")
fi
for file in "${expected[@]}"; do
  [ -s "$out/$file" ] || fail "$file is missing or empty"
  [ -n "${listed[$file]:-}" ] || fail "$file is not in the manifest"
done
for file in $(cd "$out" && find rda_cluster rda dual_adc12 -type f 2>/dev/null | sort); do
  [ -n "${listed[$file]:-}" ] || fail "$file is in the hand-off but not in the manifest"
done
echo "handoff_check: ${#expected[@]} views expected, ${#listed[@]} listed in the manifest"

# Stop before the tools when a view is missing
if [ $failures -gt 0 ]; then
  echo "handoff_check: FAIL, $failures problems"
  exit 1
fi

# Run one reading session into its own log
# A session passes only on its own PASS line, so a crash or a time-out fails.
session() {
  local name=$1 verdict=$2
  shift 2
  if ! env "$@" > "$logs/check_$name.log" 2>&1; then
    grep '^handoff_check:' "$logs/check_$name.log"
    echo "handoff_check: FAIL $name, see $logs/check_$name.log"
    return 1
  fi
  grep '^handoff_check:' "$logs/check_$name.log"
  grep -q "^handoff_check: $verdict PASS$" "$logs/check_$name.log" \
    || { echo "handoff_check: FAIL $name gave no verdict"; return 1; }
}

abstract() {
  session "$1_abstract" "$1 abstract" HANDOFF_DESIGN="$1" HANDOFF_DIR="$out" \
    timeout 1800 openroad -no_init -no_splash -threads 1 -exit scripts/handoff_check_abstract.tcl
}

timing() {
  session "$1_$2" "$1 $2" HANDOFF_DESIGN="$1" HANDOFF_MODE="$2" HANDOFF_DIR="$out" HANDOFF_CORNERS="$corners" \
    timeout 1800 sta -no_init -no_splash -exit scripts/handoff_check_timing.tcl
}

gds() {
  session gds GDS timeout 1800 "$PYTHON_EXE" scripts/handoff_check_gds.py "$out"
}

# Read every view, two sessions side by side
# Each session prints when it ends, so their lines come in blocks.
pair() {
  local status=0
  $1 &
  local first=$!
  $2 || status=1
  wait "$first" || status=1
  return $status
}

echo "handoff_check: reading GDS and abstracts"
pair gds "abstract rda_cluster" || failures=$((failures + 1))
pair "abstract rda" "timing rda_cluster func" || failures=$((failures + 1))
echo "handoff_check: reading netlists, parasitics and constraints"
pair "timing rda_cluster shift" "timing rda func" || failures=$((failures + 1))
timing rda shift || failures=$((failures + 1))

if [ $failures -gt 0 ]; then
  echo "handoff_check: FAIL"
  exit 1
fi
echo "handoff_check: PASS"
