// Bus track with switches and register

module rda_track
  import rda_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic [1:0]         west_mode,
  input  logic               east_pass,
  input  logic [3:0]         drive_select,
  input  logic [TRACK_W-1:0] track_in,
  input  logic [TRACK_W-1:0] alu_result,
  input  logic [TRACK_W-1:0] mac_half,
  input  logic [TRACK_W-1:0] rf_read,
  output logic [TRACK_W-1:0] segment,
  output logic [TRACK_W-1:0] track_out
);

  logic [TRACK_W-1:0] local_source;
  logic [TRACK_W-1:0] track_q;
  logic [TRACK_W-1:0] drive;

  // Pick the unit that drives a broken track
  always_comb begin
    case (west_mode)
      2'd1: local_source = alu_result;
      2'd2: local_source = mac_half;
      default: local_source = rf_read;
    endcase
  end

  // Pass the west track last, so trk_in meets a single multiplexer
  assign segment = (west_mode == 2'd0) ? track_in : local_source;

  // Register the segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_q <= '0;
    end else if (advance) begin
      track_q <= segment;
    end
  end

  // Drive the track east
  rda_onehot_mux #(
    .INPUTS(4),
    .WIDTH (TRACK_W)
  ) u_drive_mux (
    .select(drive_select),
    .data  ({rf_read, alu_result, mac_half, track_q}),
    .out   (drive)
  );

  assign track_out = drive & {TRACK_W{east_pass}};

endmodule
