// Output stream register stage

`default_nettype none

module rda_stream_out #(
  parameter int WIDTH = 32
) (
  input  wire             clk,
  input  wire             arst_n,
  input  wire             clear,
  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,
  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  logic             port_valid;
  logic [WIDTH-1:0] port_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             port_free;

  // Take a word while the skid register is empty
  // in_ready depends on no input, so out_ready ends at flops of this stage.
  assign in_ready = !skid_valid;
  assign take = in_valid && in_ready;
  assign port_free = !port_valid || out_ready;

  // Load the port register, from the skid register first
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      port_valid <= 1'b0;
      port_data <= '0;
    end else if (clear) begin
      port_valid <= 1'b0;
    end else if (port_free && skid_valid) begin
      port_valid <= 1'b1;
      port_data <= skid_data;
    end else if (port_free) begin
      port_valid <= take;
      if (take) begin
        port_data <= in_data;
      end
    end
  end

  // Park a word that arrives while the port register is held
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else if (clear) begin
      skid_valid <= 1'b0;
    end else if (port_free) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
      skid_data <= in_data;
    end
  end

  assign out_valid = port_valid;
  assign out_data = port_data;

endmodule

`default_nettype wire
