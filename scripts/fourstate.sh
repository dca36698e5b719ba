#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/fourstate
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

# Convert the RTL, since Icarus does not read all of its SystemVerilog
echo "fourstate: converting the RTL with Yosys"
yosys -q -l "$out/yosys.log" -p "
  read_verilog -lib $sram/sky130_sram_2kbyte_1rw1r_32x512_8.v $sram/sky130_sram_1kbyte_1rw1r_32x256_8.v
  read_verilog -lib $cells/sky130_fd_sc_hd__blackbox.v
  read_slang --top rda rtl/rda_pkg.sv rtl/lib/*.sv rtl/cluster/*.sv rtl/top/*.sv
  proc
  opt_clean
  write_verilog -noattr $out/rda_rtl.v"

# Copy the kit's memory models with the memory declared ahead of its first use
# Icarus 13 rejects the kit files as they stand because their displays name the memory
# before its declaration, so only that line moves.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e '/parameter T_HOLD = /a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
      "$sram/$macro.v" > "$out/$macro.v"
done

# Build with the memory and cell models
echo "fourstate: building with Icarus"
rm -f "$out/fourstate.vvp"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s rda_fourstate_tb -o "$out/fourstate.vvp" \
  tb/fourstate/rda_fourstate_tb.v "$out/rda_rtl.v" views/dual_adc12/dual_adc12_model.sv \
  "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$out/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/iverilog.log" 2>&1 || true
if [ ! -s "$out/fourstate.vvp" ]; then
  cat "$out/iverilog.log"
  echo "fourstate: FAIL, Icarus could not build the simulation"
  exit 1
fi

# Run from unknown state and require every control output known
echo "fourstate: running from unknown registers and memories"
if ! vvp -n "$out/fourstate.vvp" | tee "$out/clean.log"; then
  echo "fourstate: FAIL, the clean run stopped with an error"
  exit 1
fi
if ! grep -q "^fourstate: PASS" "$out/clean.log"; then
  echo "fourstate: FAIL, the clean run did not pass"
  exit 1
fi

# Run again with irq forced unknown, which the check must catch
echo "fourstate: running with an injected unknown"
if vvp -n "$out/fourstate.vvp" +inject > "$out/inject.log" 2>&1 && grep -q "^fourstate: PASS" "$out/inject.log"; then
  echo "fourstate: FAIL, the check missed the injected unknown"
  exit 1
fi
grep "^fourstate: FAIL" "$out/inject.log" || true
echo "fourstate: the check caught the injected unknown"
echo "fourstate: PASS"
