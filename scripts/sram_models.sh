#!/usr/bin/env bash
# Simulation copies of the SRAM models
set -euo pipefail

out=$1
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$out"

# Move the memory declaration ahead of its first use and quiet the access log
# Icarus 13 rejects the kit files as they stand because their displays name the memory before
# its declaration.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e '/parameter T_HOLD = /a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
      -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
      "$sram/$macro.v" > "$out/$macro.v"
  grep -q "parameter VERBOSE = 0 ;" "$out/$macro.v"
done
