// Operand tap

module rda_operand_tap
  import rda_pkg::*;
(
  input  logic [15:0]                         select,
  input  logic [NUM_TRACKS-1:0][TRACK_W-1:0]  segments,
  input  logic [15-NUM_TRACKS:0][TRACK_W-1:0] early_sources,
  output logic [TRACK_W-1:0]                  operand
);

  logic [TRACK_W-1:0] early;
  logic [TRACK_W-1:0] late;

  // Combine the register-file reads and memory words
  rda_onehot_mux #(
    .INPUTS(16 - NUM_TRACKS),
    .WIDTH (TRACK_W)
  ) u_early_mux (
    .select(select[15:NUM_TRACKS]),
    .data  (early_sources),
    .out   (early)
  );

  // Tap the track segments
  rda_onehot_mux #(
    .INPUTS(NUM_TRACKS),
    .WIDTH (TRACK_W)
  ) u_track_mux (
    .select(select[NUM_TRACKS-1:0]),
    .data  (segments),
    .out   (late)
  );

  // Merge the segments last, because they arrive from trk_in
  assign operand = early | late;

endmodule
