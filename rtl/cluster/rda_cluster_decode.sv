// Control-word entry

module rda_cluster_decode
  import rda_pkg::*;
#(
  parameter int UNITS = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [CW_W-1:0]       cw_in,
  input  logic                  cw_valid,
  input  logic [UNITS-1:0][3:0] unit_field,
  output logic [UNITS-1:0][3:0] unit_value,
  output logic                  cwv_q,
  output logic                  array_advance
);

  // Register each unit's field of the control word on entry
  // The field maps change only while the sequencer is stopped, so selecting the field ahead of
  // the entry register gives the same word as selecting it after. Each unit's context block
  // then takes four bits instead of the whole word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_value <= '0;
      cwv_q <= 1'b0;
    end else begin
      for (int u = 0; u < UNITS; u++) begin
        unit_value[u] <= cw_in[4*unit_field[u]+:4];
      end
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
