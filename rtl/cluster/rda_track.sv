// Bus track with switches and register

module rda_track
  import rda_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       advance,
  input  logic [1:0]                 west_mode,
  input  logic [TRACK_W/4-1:0][10:0] drive_select,
  input  logic [TRACK_W-1:0]         track_in,
  input  logic [TRACK_W-1:0]         alu_result,
  input  logic [TRACK_W-1:0]         mac_half,
  input  logic [TRACK_W-1:0]         rf_read,
  input  logic [7:0][TRACK_W-1:0]    rf_entries,
  output logic [TRACK_W-1:0]         segment,
  output logic [TRACK_W-1:0]         segment_n,
  output logic [TRACK_W-1:0]         track_out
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

  // Pass the west track in a single AND-OR level, with an inverted copy for the ALU subtraction
  assign pass = west_mode == 2'd0;

  for (genvar i = 0; i < TRACK_W; i++) begin : g_switch
    sky130_fd_sc_hd__a21o_4 u_segment (
      .A1(track_in[i]),
      .A2(pass),
      .B1(west_source[i]),
      .X (segment[i])
    );

    sky130_fd_sc_hd__a21oi_1 u_segment_n (
      .A1(track_in[i]),
      .A2(pass),
      .B1(west_source[i]),
      .Y (segment_n[i])
    );
  end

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
  // Each group of four bits has its own copy of the selects.
  for (genvar g = 0; g < TRACK_W / 4; g++) begin : g_drive
    logic [10:0][3:0] group_data;

    for (genvar e = 0; e < 8; e++) begin : g_entry
      assign group_data[e+3] = rf_entries[e][4*g+:4];
    end

    assign group_data[2] = alu_result[4*g+:4];
    assign group_data[1] = mac_half[4*g+:4];
    assign group_data[0] = track_q[4*g+:4];

    rda_onehot_mux #(
      .INPUTS(11),
      .WIDTH (4)
    ) u_drive_mux (
      .select(drive_select[g]),
      .data  (group_data),
      .out   (track_out[4*g+:4])
    );
  end

endmodule
