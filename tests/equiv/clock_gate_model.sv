// Model of the kit's clock-gate cell for the equivalence proofs
// The gate's enable (GATE or SCE) is latched while the clock is low and ANDed with the clock, as
// the cell's data sheet function gives. The proofs read it in place of the kit's simulation
// model, which yosys does not read.

module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latch;

  always @* begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
