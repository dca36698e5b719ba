// Crossing-bus register stage

`default_nettype none

module rda_xbus_stage (
  input  wire         fab_clk,
  input  wire [135:0] data_in,
  output wire [135:0] data_out
);

  logic [135:0] data_q;

  always_ff @(posedge fab_clk) begin
    data_q <= data_in;
  end

  assign data_out = data_q;

endmodule

`default_nettype wire
