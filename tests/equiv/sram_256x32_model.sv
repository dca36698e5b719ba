// Model of the control memory macro for the equivalence proofs
// The read data are left undriven, so the solver may return any word on every cycle. The seq
// miter assumes that both copies read the same words, which holds for a macro of any content
// because the miter also proves that both copies drive the same macro inputs.

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output wire [31:0] dout1
);

endmodule
