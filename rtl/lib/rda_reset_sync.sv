// Reset synchronizer

`default_nettype none

module rda_reset_sync (
  input  wire clk,
  input  wire arst_n,
  input  wire scan_mode,
  output wire rst_n_out
);

  logic stage1;
  logic stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in scan mode
  assign rst_n_out = scan_mode ? arst_n : stage2;

endmodule

`default_nettype wire
