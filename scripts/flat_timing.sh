#!/usr/bin/env bash
# Flat timing of both levels
set -uo pipefail

cd "$(dirname "$0")/.."
out=${FLAT_OUT:-build/flat_timing}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-ss_100C_1v60 ff_n40C_1v95}
views=${FLAT_CLUSTER_VIEWS:-build/flow/rda_cluster/views}
signoff=${FLAT_SIGNOFF:-0}
kit=$PDK_ROOT/sky130A/libs.ref

fail() {
  echo "flat_timing: $*"
  echo "flat_timing: FAIL"
  exit 1
}

[ $# -eq 2 ] || fail "usage: flat_timing.sh CLUSTER TOP, each a sign-off output folder, a database (.odb) or a netlist (.v)"
mkdir -p "$out"

# Find the netlist, parasitics and clock state of a level
# A sign-off output folder gives the final netlist and the extracted parasitics of each corner.
# A routed database (6_final.odb) gives the flow's netlist and its one extraction at nominal RC.
# Any other database gives its netlist and parasitics estimated from placement, one set for every
# corner. A netlist alone is timed without parasitics.
prepare() {
  local level=$1 input=$2 libs stage
  if [ -d "$input" ]; then
    [ -s "$input/layout/final.v" ] || return 1
    ln -sf "$(realpath "$input/layout/final.v")" "$out/$level.v"
    for corner in $corners; do
      [ -s "$input/parasitics/$corner.spef" ] || { echo "flat_timing: no $input/parasitics/$corner.spef"; return 1; }
      ln -sf "$(realpath "$input/parasitics/$corner.spef")" "$out/$level.$corner.spef"
    done
    level_parasitics=extracted
    level_clocks=propagated
  elif [[ $input == */6_final.odb ]] && [ -s "${input%.odb}.v" ] && [ -s "${input%.odb}.spef" ]; then
    ln -sf "$(realpath "${input%.odb}.v")" "$out/$level.v"
    for corner in $corners; do
      ln -sf "$(realpath "${input%.odb}.spef")" "$out/$level.$corner.spef"
    done
    level_parasitics=flow
    level_clocks=propagated
  elif [[ $input == *.odb ]]; then
    [ -s "$input" ] || return 1
    libs="$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
    if [ "$level" = rda ]; then
      libs="$libs $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
      libs="$libs $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
      libs="$libs views/dual_adc12/dual_adc12_ss_100C_1v60.lib $views/rda_cluster_ss_100C_1v60.lib"
    fi
    STAGE_ODB=$input STAGE_NETLIST=$out/$level.v STAGE_SPEF=$out/$level.estimated.spef STAGE_LIBS=$libs \
      openroad -no_init -no_splash -exit scripts/stage_views.tcl > "$out/$level.views.log" 2>&1 \
      || { tail -n 5 "$out/$level.views.log"; return 1; }
    for corner in $corners; do
      ln -sf "$level.estimated.spef" "$out/$level.$corner.spef"
    done
    level_parasitics=estimated
    level_clocks=ideal

    # Take the clocks as built from the clock tree stage on
    stage=$(basename "$input" | sed -n 's/^\([0-9]\)_.*/\1/p')
    if [ -n "$stage" ] && [ "$stage" -ge 4 ]; then
      level_clocks=propagated
    fi
  else
    [ -s "$input" ] || return 1
    ln -sf "$(realpath "$input")" "$out/$level.v"
    level_parasitics=none
    level_clocks=${FLAT_CLOCKS:-ideal}
  fi
}

echo "flat_timing: preparing the cluster from $1"
prepare rda_cluster "$1" || fail "no cluster netlist or parasitics from '$1'"
cluster_parasitics=$level_parasitics
cluster_clocks=$level_clocks
echo "flat_timing: preparing the top from $2"
prepare rda "$2" || fail "no top netlist or parasitics from '$2'"
top_parasitics=$level_parasitics
top_clocks=$level_clocks

# Take the weaker of the two levels
parasitics=extracted
for kind in flow estimated none; do
  if [ "$cluster_parasitics" = $kind ] || [ "$top_parasitics" = $kind ]; then
    parasitics=$kind
  fi
done
clocks=$top_clocks
[ "$cluster_clocks" = propagated ] || clocks=ideal
if [ "$signoff" = 1 ] && { [ "$parasitics" != extracted ] || [ "$clocks" != propagated ]; }; then
  fail "sign-off needs extracted parasitics and a built clock tree at both levels, found $parasitics parasitics and $clocks clocks"
fi

# Run one session for each mode and corner
report=$out/flat_timing.rpt
: > "$report"
status=0
for mode in $modes; do
  for corner in $corners; do
    echo "flat_timing: timing $mode at $corner"
    spef_cluster=""
    spef_top=""
    if [ "$parasitics" != none ]; then
      spef_cluster=$out/rda_cluster.$corner.spef
      spef_top=$out/rda.$corner.spef
    fi
    cluster_lib=$views/rda_cluster_$corner.lib
    [ -s "$cluster_lib" ] || cluster_lib=""
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_PARASITICS=$parasitics FLAT_CLOCKS=$clocks \
      FLAT_CLUSTER_NETLIST=$out/rda_cluster.v FLAT_TOP_NETLIST=$out/rda.v \
      FLAT_CLUSTER_SPEF=$spef_cluster FLAT_TOP_SPEF=$spef_top FLAT_CLUSTER_LIB=$cluster_lib \
      timeout "${FLAT_TIMEOUT:-3600}" sta -no_init -no_splash -exit scripts/flat_timing.tcl \
      > "$out/$mode.$corner.log" 2>&1
    session=$?
    grep -E '^(flat_timing:|  |FIGURE|PORT|CHAIN|Found)' "$out/$mode.$corner.log" | tee -a "$report" | grep -Ev '^(FIGURE|PORT|CHAIN)'
    if [ $session -ne 0 ]; then
      status=1
      grep -q "^flat_timing: $mode $corner \(PASS\|FAIL\)" "$out/$mode.$corner.log" \
        || { echo "flat_timing: the $mode $corner session ended with status $session (124 is the time-out)" | tee -a "$report"; }
    elif ! grep -q "^flat_timing: $mode $corner PASS$" "$out/$mode.$corner.log"; then
      status=1
      echo "flat_timing: the $mode $corner session gave no verdict" | tee -a "$report"
    fi
  done
done

echo "flat_timing: report in $report"
if [ $status -ne 0 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi
case $parasitics/$clocks in
  extracted/propagated)
    echo "flat_timing: PASS"
    ;;
  *)
    echo "flat_timing: PASS with $parasitics parasitics and $clocks clocks, no sign-off figures"
    ;;
esac
