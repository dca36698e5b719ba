#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

cd "$(dirname "$0")/.."
level=${1:-}
out=${SCAN_OUT:-build/scan_shift/$level}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

case $level in
  cluster)
    [ $# -eq 2 ] || fail "usage: scan_shift.sh cluster CLUSTER_NETLIST"
    top_input=""
    cluster_input=$2
    ;;
  top)
    [ $# -eq 3 ] || fail "usage: scan_shift.sh top TOP_NETLIST CLUSTER_NETLIST"
    top_input=$2
    cluster_input=$3
    ;;
  *)
    fail "usage: scan_shift.sh cluster|top NETLIST... (a netlist or a database, .odb)"
    ;;
esac
mkdir -p "$out"

# Write a netlist from a database
netlist_of() {
  local input=$1 name=$2
  case $input in
    *.odb)
      STAGE_ODB=$input STAGE_NETLIST=$out/$name.v \
        openroad -no_init -no_splash -exit scripts/stage_views.tcl > "$out/$name.netlist.log" 2>&1 \
        || { cat "$out/$name.netlist.log"; return 1; }
      echo "$out/$name.v"
      ;;
    *)
      [ -s "$input" ] || return 1
      echo "$input"
      ;;
  esac
}

echo "scan_shift: reading the $level netlist"
cluster_netlist=$(netlist_of "$cluster_input" rda_cluster) || fail "no cluster netlist from '$cluster_input'"
if [ "$level" = top ]; then
  top_netlist=$(netlist_of "$top_input" rda) || fail "no top netlist from '$top_input'"
fi

# Rename instances that share a net's name
# Verilog gives instances and nets one name space, and Icarus refuses a netlist in which the scan
# enable buffers carry the names of the nets they drive.
simulation_copy() {
  local netlist=$1 copy=$2
  awk '
    /^ *wire / { name = $NF; sub(/;$/, "", name); wires[name] = 1 }
    /^ *sky130_[a-z0-9_]+ [^ ]+ \(/ && ($2 in wires) { $2 = $2 "_cell"; renamed++ }
    { print }
    END { printf "%d\n", renamed > "/dev/stderr" }
  ' "$netlist" > "$copy" 2> "$copy.renamed" || return 1
  if [ "$(cat "$copy.renamed")" != 0 ]; then
    echo "scan_shift: warning, $(cat "$copy.renamed") instances in $netlist share a net's name, renamed for Icarus"
  fi
}
simulation_copy "$cluster_netlist" "$out/rda_cluster.sim.v" || fail "could not copy $cluster_netlist"
netlists=("$out/rda_cluster.sim.v")
if [ "$level" = top ]; then
  simulation_copy "$top_netlist" "$out/rda.sim.v" || fail "could not copy $top_netlist"
  netlists=("$out/rda.sim.v" "$out/rda_cluster.sim.v")
fi

# Count the chains and the scan flops
scan_flops() {
  grep -cE '^ *sky130_fd_sc_hd__s[a-z]*df[a-z]*_[0-9]+ ' "$1"
}
cluster_flops=$(scan_flops "$cluster_netlist")
if [ "$level" = cluster ]; then
  design_netlist=$cluster_netlist
  expected=$cluster_flops
  defines=()
else
  design_netlist=$top_netlist
  instances=$(grep -cE '^ *rda_cluster ' "$top_netlist")
  expected=$(( $(scan_flops "$top_netlist") + instances * cluster_flops ))
  defines=(-DTOP_LEVEL)
fi
width=$(sed -nE 's/^ *input \[([0-9]+):0\] scan_in;.*/\1/p' "$design_netlist" | head -n 1)
[ -n "$width" ] || fail "no scan_in port in $design_netlist"
chains=$((width + 1))

# Mark the fabric-clock chains, which come last on the top's scan ports
fabric_mask=0
if [ "$level" = top ]; then
  fabric_chains=$(sed -n 's/.*localparam int TOP_FAB_SCAN_CHAINS = \([0-9]*\);.*/\1/p' rtl/rda_pkg.sv)
  [ -n "$fabric_chains" ] || fail "TOP_FAB_SCAN_CHAINS not found in rtl/rda_pkg.sv"
  for ((chain = chains - fabric_chains; chain < chains; chain++)); do
    fabric_mask=$((fabric_mask | (1 << chain)))
  done
fi
echo "scan_shift: $chains chains, $expected scan flops in the netlist"

# Build with the kit's cell models
bash scripts/sram_models.sh "$out/models" || fail "could not copy the SRAM models"
echo "scan_shift: building with Icarus"
rm -f "$out/scan_shift.vvp"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 "${defines[@]}" \
  -DSCAN_CHAINS="$chains" -DFABRIC_CHAINS="${chains}'d${fabric_mask}" \
  -s scan_shift_tb -o "$out/scan_shift.vvp" \
  tb/checks/scan_shift_tb.sv "${netlists[@]}" views/dual_adc12/dual_adc12_model.sv \
  "$out/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$out/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/iverilog.log" 2>&1
if [ ! -s "$out/scan_shift.vvp" ]; then
  tail -n 20 "$out/iverilog.log"
  fail "Icarus could not build the simulation"
fi

# Shift every chain
echo "scan_shift: shifting"
timeout "${SCAN_TIMEOUT:-3600}" vvp -n "$out/scan_shift.vvp" > "$out/shift.log" 2>&1
status=$?
grep '^scan_shift:' "$out/shift.log"
[ $status -eq 0 ] || fail "the simulation ended with status $status (124 is the time-out)"
grep -q '^scan_shift: simulation PASS$' "$out/shift.log" || fail "the simulation did not pass"

# Require every scan flop of the netlist on some chain
shifted=$(sed -n 's/^scan_shift: FIGURE scan_flops_shifted \([0-9]*\)$/\1/p' "$out/shift.log")
[ "$shifted" = "$expected" ] || fail "the chains hold $shifted flops, the netlist $expected scan flops"
echo "scan_shift: FIGURE ${level}_chains $chains"
echo "scan_shift: FIGURE ${level}_scan_flops $shifted"
echo "scan_shift: PASS"
