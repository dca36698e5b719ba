// Dual 12-bit ADC, ports only

`default_nettype none

// verilator lint_off UNUSEDSIGNAL
// verilator lint_off UNDRIVEN
(* blackbox *)
module dual_adc12 (
  input  wire        clk,
  input  wire        en,
  input  wire        strobe,
  input  wire        cal,
  input  wire [1:0]  gain,
  input  wire [2:0]  trim,
  input  wire        ain0,
  input  wire        ain1,
  output wire [11:0] dout0,
  output wire [11:0] dout1,
  output wire        drdy
);

endmodule
// verilator lint_on UNDRIVEN
// verilator lint_on UNUSEDSIGNAL

`default_nettype wire
