// Clock-gated configuration register

module rda_cfg_reg #(
  parameter logic [31:0] MASK = 32'hFFFF_FFFF,
  parameter logic [31:0] RESET = 32'h0000_0000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic [31:0] value
);

  logic gated_clk;

  // Clock the register only on its own write
  rda_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (write),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // Keep only the defined bits, so unused bits read 0 and need no flop
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= RESET & MASK;
    end else begin
      value <= write_data & MASK;
    end
  end

endmodule
