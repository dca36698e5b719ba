#!/usr/bin/env bash
# Checks beside the sign-off command
set -uo pipefail

cd "$(dirname "$0")/.."
project=$(pwd)
out=$(realpath -m "${OWN_OUT:-build/own_checks}")
rtl=${OWN_RTL:-rtl}
checks=${OWN_CHECKS:-cw_latency floorplan_cluster floorplan_top xbus_structure xbus_placement adc_keepout_cells adc_supply_wires adc_signal_wires channel_width channel_wires cw_stages clock_cluster clock_top}
cluster_odb=${1:-}
top_odb=${2:-}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"
report=$out/own_checks.rpt
: > "$report"

# Record one line of the report
record() {
  echo "$1 $2: $3" | tee -a "$report"
}

wanted() {
  [[ " $checks " == *" $1 "* ]]
}

# Measure the control-word latency in an RTL simulation
# The program counter is updated at edge 0, and each cluster's entry register must take the word at
# edge 4.
if wanted cw_latency; then
  echo "own_checks: converting the RTL from $rtl with Yosys"
  rm -f "$out/cw_latency.vvp"
  bash scripts/sram_models.sh "$out/models" \
  && yosys -q -l "$out/yosys.log" -p "
    read_verilog -lib $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
    read_verilog -lib $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
    read_verilog -lib $cells/sky130_fd_sc_hd__blackbox.v
    read_slang --top rda $rtl/rda_pkg.sv $rtl/lib/*.sv $rtl/cluster/*.sv $rtl/top/*.sv
    proc
    opt_clean
    write_verilog -noattr $out/rda_rtl.v" \
  && echo "own_checks: building the latency bench with Icarus" \
  && iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s cw_latency_tb -o "$out/cw_latency.vvp" \
    tb/checks/cw_latency_tb.sv "$out/rda_rtl.v" views/dual_adc12/dual_adc12_model.sv \
    "$out/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$out/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/iverilog.log" 2>&1
  if [ ! -s "$out/cw_latency.vvp" ]; then
    tail -n 10 "$out/yosys.log" "$out/iverilog.log" 2>/dev/null
    record FAIL cw_latency "the latency bench could not be built"
  else
    timeout "${OWN_TIMEOUT:-1800}" vvp -n "$out/cw_latency.vvp" > "$out/cw_latency.log" 2>&1
    grep '^cw_latency:' "$out/cw_latency.log"
    latency=$(sed -n 's/^cw_latency: FIGURE cw_latency_cycles \(-*[0-9]*\)$/\1/p' "$out/cw_latency.log")
    if grep -q '^cw_latency: simulation PASS$' "$out/cw_latency.log"; then
      record PASS cw_latency "every cluster takes each control word $latency cycles after the program-counter update"
    else
      detail=$(grep 'cw_latency: FAIL, ' "$out/cw_latency.log" | tail -n 1 | sed 's/^cw_latency: FAIL, //')
      record FAIL cw_latency "${detail:-the simulation gave no verdict}"
    fi
  fi
fi

# Run the floorplan check of a level through the flow, so that it sees the flow's own settings
floorplan_check() {
  local level=$1 odb=$2 name=floorplan_${1#rda_}
  [ "$level" = rda ] && name=floorplan_top
  if [ -z "$odb" ] || [ ! -s "$odb" ]; then
    record FAIL "$name" "no $level database '$odb'"
    return
  fi
  echo "own_checks: floorplan check of $odb"
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$project/flow/$level/config.mk" \
    WORK_HOME="$out/flow/$level" NUM_CORES=4 run RUN_SCRIPT="$project/scripts/check_floorplan.tcl" \
    CHECK_ODB="$(realpath "$odb")" RUN_LOG_NAME_STEM=check_floorplan > "$out/$name.log" 2>&1
  local status=$?
  local line
  while IFS= read -r line; do
    case $line in
      "ok:   "*) record PASS "$name" "${line#ok:   }" ;;
      "FAIL: "*) record FAIL "$name" "${line#FAIL: }" ;;
    esac
  done < "$out/$name.log"
  if [ $status -ne 0 ] || ! grep -q "^Floorplan check of $level: passed$" "$out/$name.log"; then
    grep -q "^FAIL: " "$out/$name.log" || record FAIL "$name" "the check ended with status $status, see $out/$name.log"
  fi
}

if wanted floorplan_cluster; then
  floorplan_check rda_cluster "$cluster_odb"
fi
if wanted floorplan_top; then
  floorplan_check rda "$top_odb"
fi

# Check the crossing bus, the channels and the ADC area on the top database
layout_checks=""
for name in xbus_structure xbus_placement adc_keepout_cells adc_supply_wires adc_signal_wires channel_width channel_wires cw_stages; do
  wanted "$name" && layout_checks="$layout_checks $name"
done
if [ -n "$layout_checks" ]; then
  if [ -z "$top_odb" ] || [ ! -s "$top_odb" ]; then
    for name in $layout_checks; do
      record FAIL "$name" "no top database '$top_odb'"
    done
  else
    echo "own_checks: crossing-bus and ADC checks of $top_odb"
    CHECK_ODB=$top_odb LAYOUT_CHECKS=$layout_checks \
      timeout "${OWN_TIMEOUT:-1800}" openroad -no_init -no_splash -exit scripts/layout_checks.tcl \
      > "$out/layout_checks.log" 2>&1
    status=$?
    grep -E '^  ' "$out/layout_checks.log"
    grep -E '^(PASS|FAIL) ' "$out/layout_checks.log" | tee -a "$report"
    for name in $layout_checks; do
      grep -qE "^(PASS|FAIL) $name:" "$out/layout_checks.log" \
        || record FAIL "$name" "no verdict, the check ended with status $status"
    done
  fi
fi

# Find the parasitics of a level at a corner
# The sign-off run's extraction comes first, then the flow's own one of a routed database. With
# neither, the clock report estimates the wires from placement.
clock_parasitics() {
  local odb=$1 signoff_out=$2 corner=$3
  if [ -n "$signoff_out" ] && [ -s "$signoff_out/parasitics/$corner.spef" ]; then
    realpath "$signoff_out/parasitics/$corner.spef"
  elif [[ $odb == */6_final.odb ]] && [ -s "${odb%.odb}.spef" ]; then
    realpath "${odb%.odb}.spef"
  fi
}

# Report the clock arrivals of one level at every corner
clock_report() {
  local name=$1 odb=$2 signoff_out=$3 corner spef library insertion status
  if [ -z "$odb" ] || [ ! -s "$odb" ]; then
    record FAIL "$name" "no database '$odb'"
    return
  fi
  for corner in $clock_corners; do
    spef=$(clock_parasitics "$odb" "$signoff_out" "$corner")
    library=""
    insertion=""
    if [ "$name" = clock_top ]; then
      library=$cluster_views/rda_cluster_$corner.lib
      insertion=$(sed -n "s/^FIGURE clock_cluster_${corner}_insertion_mean_ns //p" "$out/clock_cluster.$corner.log" 2>/dev/null)
    fi
    echo "own_checks: clock report of $odb at $corner${spef:+ with $spef}"
    CLOCK_ODB=$odb CLOCK_CORNER=$corner CLOCK_SPEF=$spef CLOCK_CLUSTER_LIB=$library CLOCK_CLUSTER_INSERTION=$insertion \
      timeout "${OWN_TIMEOUT:-1800}" openroad -no_init -no_splash -exit scripts/clock_report.tcl \
      > "$out/$name.$corner.log" 2>&1
    status=$?
    sed -n '/^clock_report: /,$p' "$out/$name.$corner.log" | grep -E '^(  |clock_report: )'
    grep -E "^(PASS|FAIL) $name:" "$out/$name.$corner.log" | tee -a "$report"
    grep -qE "^(PASS|FAIL) $name:" "$out/$name.$corner.log" \
      || record FAIL "$name" "$corner, no verdict, the report ended with status $status"
  done
}

clock_corners=${OWN_CLOCK_CORNERS:-ss_100C_1v60 ff_n40C_1v95}
cluster_views=$(realpath -m "${OWN_CLUSTER_VIEWS:-build/flow/rda_cluster/views}")
if wanted clock_cluster; then
  clock_report clock_cluster "$cluster_odb" "${OWN_SIGNOFF_CLUSTER:-}"
fi
if wanted clock_top; then
  clock_report clock_top "$top_odb" "${OWN_SIGNOFF_TOP:-}"
fi

# Give the verdict
passed=$(grep -c '^PASS ' "$report")
failed=$(grep -c '^FAIL ' "$report")
echo "own_checks: $passed passed, $failed failed, report in $report"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  echo "own_checks: FAIL" | tee -a "$report"
  exit 1
fi
echo "own_checks: PASS" | tee -a "$report"
