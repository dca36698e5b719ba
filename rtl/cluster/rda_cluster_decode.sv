// Control-word entry

module rda_cluster_decode
  import rda_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [CW_W-1:0] cw_in,
  input  logic            cw_valid,
  output logic [CW_W-1:0] cw_q,
  output logic            cwv_q,
  output logic            array_advance
);

  // Register the control word on entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_q <= '0;
      cwv_q <= 1'b0;
    end else begin
      cw_q <= cw_in;
      cwv_q <= cw_valid;
    end
  end

  // Register the valid bit for step X of the tracks and memory port
  // The MAC units register their own copies, which synthesis would merge with this one into a
  // net with a deep buffer tree, so this copy is kept.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      array_advance <= 1'b0;
    end else begin
      array_advance <= cwv_q;
    end
  end

endmodule
