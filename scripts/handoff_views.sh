#!/usr/bin/env bash
# Hand-off views from the routed databases
set -uo pipefail

cd "$(dirname "$0")/.."
out=${HANDOFF_OUT:-build/handoff}
corners=${HANDOFF_CORNERS:-ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
slow=${corners%% *}
kit=$PDK_ROOT/sky130A/libs.ref

fail() {
  echo "handoff_views: $*"
  echo "handoff_views: FAIL"
  exit 1
}

[ $# -eq 4 ] || fail "usage: handoff_views.sh CLUSTER_RESULTS CLUSTER_SIGNOFF TOP_RESULTS TOP_SIGNOFF"
cluster_results=$1
cluster_signoff=$2
top_results=$3
top_signoff=$4

# Check the inputs
for file in "$cluster_results/6_final.odb" "$cluster_results/6_final.gds" \
  "$top_results/6_final.odb" "$top_results/6_final.gds"; do
  [ -s "$file" ] || fail "no routed database or GDS $file"
done
for corner in $corners; do
  for run in "$cluster_signoff" "$top_signoff"; do
    [ -s "$run/parasitics/$corner.spef" ] || fail "no sign-off parasitics $run/parasitics/$corner.spef"
  done
done
for file in constraints/rda_cluster.views.sdc constraints/rda.views.sdc \
  constraints/rda_cluster.func.sdc constraints/rda_cluster.shift.sdc constraints/rda.func.sdc constraints/rda.shift.sdc; do
  [ -s "$file" ] || fail "no constraints $file"
done

# Start from an empty folder
rm -rf "$out"
mkdir -p "$out/rda_cluster" "$out/rda" "$out/dual_adc12" "$out/logs"
out=$(realpath "$out")
logs=$out/logs

# Run one tool session into its own log
# A session fails on a non-zero exit, on an error line, or on a warning of the timer, because a
# parasitic net that does not match the database is reported only as a warning.
session() {
  local name=$1
  shift
  echo "handoff_views: $name"
  if ! env "$@" > "$logs/$name.log" 2>&1; then
    echo "handoff_views: $name ended with an error, last lines of $logs/$name.log:"
    tail -n 5 "$logs/$name.log"
    return 1
  fi
  if grep -E '^\[(ERROR|WARNING) (STA|ODB|ORD|RCX)-|^(Error|Warning)' "$logs/$name.log" > "$logs/$name.warnings"; then
    echo "handoff_views: $name reported errors or warnings:"
    head -n 5 "$logs/$name.warnings"
    return 1
  fi
  rm -f "$logs/$name.warnings"
}

# Run two sessions side by side, one thread each
pair() {
  local first=$1 second=$2 status=0
  eval "$first" &
  local first_pid=$!
  if [ -n "$second" ]; then
    eval "$second" || status=1
  fi
  wait "$first_pid" || status=1
  return $status
}

openroad_views() {
  local design=$1 corner=$2 layout=$3 libs=$4 results=$5 signoff=$6
  session "${design}_$corner" HANDOFF_DESIGN="$design" HANDOFF_CORNER="$corner" HANDOFF_LAYOUT="$layout" \
    HANDOFF_ODB="$results/6_final.odb" HANDOFF_SPEF="$signoff/parasitics/$corner.spef" \
    HANDOFF_DIR="$out/$design" HANDOFF_SDC="constraints/$design.views.sdc" HANDOFF_LIBS="$libs" \
    openroad -no_init -no_splash -threads 1 -exit scripts/handoff_views.tcl
}

sta_sdc() {
  local design=$1 mode=$2 libs=$3 signoff=$4
  session "${design}_$mode" HANDOFF_DESIGN="$design" HANDOFF_MODE="$mode" HANDOFF_CORNER="$slow" \
    HANDOFF_LIBS="$libs" HANDOFF_NETLIST="$out/$design/$design.v" HANDOFF_SPEF="$signoff/parasitics/$slow.spef" \
    HANDOFF_SDC_OUT="$out/$design/$design.$mode.sdc" \
    sta -no_init -no_splash -exit scripts/handoff_sdc.tcl
}

# Top-level macros of a corner
# The kit's SRAM Liberty is typical only and serves every corner.
top_libs() {
  echo "$kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
    "$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" \
    "views/dual_adc12/dual_adc12_$1.lib" "$out/rda_cluster/rda_cluster_$1.lib"
}

# Write the cluster views
# The slow session also writes the abstract and the netlists, which the constraints need.
set -- $corners
pair "openroad_views rda_cluster $1 1 '' $cluster_results $cluster_signoff" \
  "openroad_views rda_cluster $2 0 '' $cluster_results $cluster_signoff" || fail "cluster views"
pair "openroad_views rda_cluster $3 0 '' $cluster_results $cluster_signoff" \
  "sta_sdc rda_cluster func '' $cluster_signoff" || fail "cluster views"

# Write the top views on the cluster's own
pair "sta_sdc rda_cluster shift '' $cluster_signoff" \
  "openroad_views rda $1 1 '$(top_libs "$1")' $top_results $top_signoff" || fail "cluster constraints or top views"
pair "openroad_views rda $2 0 '$(top_libs "$2")' $top_results $top_signoff" \
  "openroad_views rda $3 0 '$(top_libs "$3")' $top_results $top_signoff" || fail "top views"
pair "sta_sdc rda func '$(top_libs "$slow")' $top_signoff" \
  "sta_sdc rda shift '$(top_libs "$slow")' $top_signoff" || fail "top constraints"

# Copy the layouts, parasitics and ADC views
echo "handoff_views: copying GDS, parasitics and the ADC views"
cp "$cluster_results/6_final.gds" "$out/rda_cluster/rda_cluster.gds" || fail "cluster GDS"
cp "$top_results/6_final.gds" "$out/rda/rda.gds" || fail "top GDS"
for corner in $corners; do
  cp "$cluster_signoff/parasitics/$corner.spef" "$out/rda_cluster/rda_cluster_$corner.spef" || fail "cluster parasitics"
  cp "$top_signoff/parasitics/$corner.spef" "$out/rda/rda_$corner.spef" || fail "top parasitics"
done
cp views/dual_adc12/dual_adc12.lef views/dual_adc12/dual_adc12_model.sv "$out/dual_adc12/" || fail "ADC views"
for corner in $corners; do
  cp "views/dual_adc12/dual_adc12_$corner.lib" "$out/dual_adc12/" || fail "ADC views"
done

# Name the origin of a hand-off file
source_of() {
  local file=$1 level=${1%%/*} results signoff
  results=$cluster_results
  signoff=$cluster_signoff
  if [ "$level" = rda ]; then
    results=$top_results
    signoff=$top_signoff
  fi
  case $file in
    dual_adc12/*) echo "views/$file";;
    *.gds) echo "$results/6_final.gds";;
    *.spef) name=${file#*/}; echo "$signoff/parasitics/${name#"${level}"_}";;
    *.sdc) echo "constraints/${file#*/}";;
    *) echo "$results/6_final.odb";;
  esac
}

# Write the manifest
# The commit is marked as modified when the working tree differs from it.
commit=$(git describe --always --dirty --abbrev=12 2>/dev/null) || fail "no git commit to record"
manifest=$out/MANIFEST.tsv
{
  printf 'file\tbytes\tsha256\tcommit\tsource\n'
  for file in $(cd "$out" && find rda_cluster rda dual_adc12 -type f | sort); do
    printf '%s\t%s\t%s\t%s\t%s\n' "$file" "$(stat -c %s "$out/$file")" \
      "$(sha256sum "$out/$file" | cut -d' ' -f1)" "$commit" "$(source_of "$file")"
  done
} > "$manifest" || fail "manifest"
echo "handoff_views: $(($(wc -l < "$manifest") - 1)) files listed in $manifest"
echo "handoff_views: PASS"
