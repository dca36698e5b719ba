// Two-flop synchronizer

`default_nettype none

module rda_sync (
  input  wire clk,
  input  wire arst_n,
  input  wire data_in,
  output wire data_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule

`default_nettype wire
