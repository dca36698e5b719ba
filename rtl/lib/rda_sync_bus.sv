// Synchronizer for independent bits

`default_nettype none

module rda_sync_bus #(
  parameter int WIDTH = 1
) (
  input  wire             clk,
  input  wire             arst_n,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  // Synchronize each bit on its own
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    rda_sync u_sync (
      .clk      (clk),
      .arst_n   (arst_n),
      .data_in  (data_in[bit_index]),
      .data_out (data_out[bit_index])
    );
  end

endmodule

`default_nettype wire
