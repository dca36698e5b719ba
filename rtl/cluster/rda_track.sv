// Bus track with switches and register

module rda_track
  import rda_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    advance,
  input  logic [1:0]              west_mode,
  input  logic [10:0]             drive_select,
  input  logic [TRACK_W-1:0]      track_in,
  input  logic [TRACK_W-1:0]      alu_result,
  input  logic [TRACK_W-1:0]      mac_half,
  input  logic [TRACK_W-1:0]      rf_read,
  input  logic [7:0][TRACK_W-1:0] rf_entries,
  output logic [TRACK_W-1:0]      segment,
  output logic [TRACK_W-1:0]      track_out
);

  logic               pass;
  logic [TRACK_W-1:0] west_source;
  logic [TRACK_W-1:0] track_q;
  logic               gated_clk;

  // Pick the unit that drives a broken track, nothing while the track passes
  rda_onehot_mux #(
    .INPUTS(3),
    .WIDTH (TRACK_W)
  ) u_west_mux (
    .select({west_mode == 2'd3, west_mode == 2'd2, west_mode == 2'd1}),
    .data  ({rf_read, mac_half, alu_result}),
    .out   (west_source)
  );

  // Pass the west track in a single AND-OR level
  assign pass = west_mode == 2'd0;
  assign segment = (track_in & {TRACK_W{pass}}) | west_source;

  // Register the segment
  rda_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (advance),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_q <= '0;
    end else begin
      track_q <= segment;
    end
  end

  // Drive the track east, all zero when the east switch breaks
  rda_onehot_mux #(
    .INPUTS(11),
    .WIDTH (TRACK_W)
  ) u_drive_mux (
    .select(drive_select),
    .data  ({rf_entries, alu_result, mac_half, track_q}),
    .out   (track_out)
  );

endmodule
