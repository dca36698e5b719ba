// Array cluster

module rda_cluster
  import rda_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic [NUM_TRACKS*TRACK_W-1:0]      trk_in,
  output logic [NUM_TRACKS*TRACK_W-1:0]      trk_out,
  input  logic [CW_W-1:0]                    cw_in,
  input  logic                               cw_valid,
  input  logic                               cfg_we,
  input  logic [7:0]                         cfg_addr,
  input  logic [31:0]                        cfg_wdata,
  output logic [31:0]                        cfg_rdata,
  input  logic [31:0]                        mem_rdata0,
  input  logic [31:0]                        mem_rdata1,
  output logic [31:0]                        mem_wdata,
  output logic                               mem_wvalid,
  output logic                               mem_wacc,
  input  logic                               scan_en,
  // Scan chains are stitched by the flow after synthesis, so these two have no load here
  // verilator lint_off UNUSEDSIGNAL
  input  logic                               scan_mode,
  input  logic [CLUSTER_SCAN_CHAINS-1:0]     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CLUSTER_SCAN_CHAINS-1:0]     scan_out
);

  localparam int M = MULTS_PER_CLUSTER;

  // Configuration
  localparam int UNIT_ALU = 0;
  localparam int UNIT_MAC = 4;
  localparam int UNIT_RF = UNIT_MAC + M;
  localparam int UNIT_DRV = UNIT_RF + 2;
  localparam int UNIT_MW = UNIT_DRV + 1;
  localparam int UNITS = UNIT_MW + 1;

  logic [2*NUM_TRACKS-1:0]                    sw_west;
  logic [NUM_TRACKS-1:0]                      sw_east_next;
  logic [3:0][3:0]                            alu_field;
  logic [M-1:0][3:0]                          mac_field;
  logic [1:0][3:0]                            rf_field;
  logic [3:0]                                 drv_field;
  logic [3:0]                                 mw_field;
  logic [UNITS-1:0][31:0]                     unit_read_words;
  logic [UNITS-1:0][3:0]                      unit_field;
  logic [UNITS-1:0][3:0]                      unit_value;

  // Control word and X-stage controls
  logic                                       cwv_q;
  logic                                       array_advance;
  logic [3:0][ALU_MAX:ALU_PASS]               alu_op;
  logic [3:0]                                 alu_load;
  logic [3:0][15:0]                           alu_select_a;
  logic [3:0][15:0]                           alu_select_b;
  logic [M-1:0]                               mac_advance;
  logic [M-1:0][2:0]                          mac_op;
  logic [M-1:0]                               mac_operand_load;
  logic [M-1:0][15:0]                         mac_select_a;
  logic [M-1:0][15:0]                         mac_select_b;
  logic [M-1:0][NUM_TRACKS/2-1:0]             mac_pair;
  logic [1:0][1:0][2:0]                       rf_read_address;
  logic [1:0][7:0]                            rf_read_select0;
  logic [1:0][7:0]                            rf_read_select1;
  logic [1:0][7:0]                            rf_entry_load;
  logic [1:0][7:1]                            rf_shift;
  logic [1:0][15:0]                           rf_source_select;
  logic [NUM_TRACKS-1:0][TRACK_W/4-1:0][10:0] drive_select;
  logic                                       mw_update;
  logic                                       mw_load;
  logic [7:0]                                 mw_source_select;

  // Datapath
  logic [NUM_TRACKS-1:0][TRACK_W-1:0]         segments;
  logic [NUM_TRACKS-1:0][TRACK_W-1:0]         segments_n;
  logic [3:0][TRACK_W-1:0]                    alu_result;
  logic [M-1:0][2*TRACK_W-1:0]                mac_result;
  logic [3:0][2*TRACK_W-1:0]                  mac_visible;
  logic [1:0][7:0][TRACK_W-1:0]               rf_entries;
  logic [1:0][1:0][TRACK_W-1:0]               rf_read;
  logic [31:0]                                read_word0;
  logic [31:0]                                read_word1;
  logic [7:0][TRACK_W-1:0]                    early_sources;
  logic [15:0][TRACK_W-1:0]                   rf_sources;
  logic [7:0][31:0]                           mw_sources;

  // Hold the switches and field maps, and return the read data
  rda_cluster_cfg #(
    .UNITS(UNITS)
  ) u_cfg (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .unit_read_words(unit_read_words),
    .cfg_rdata      (cfg_rdata),
    .sw_west        (sw_west),
    .sw_east_next   (sw_east_next),
    .alu_field      (alu_field),
    .mac_field      (mac_field),
    .rf_field       (rf_field),
    .drv_field      (drv_field),
    .mw_field       (mw_field)
  );

  // Gather the field maps in unit order
  for (genvar a = 0; a < 4; a++) begin : g_alu_field
    assign unit_field[UNIT_ALU+a] = alu_field[a];
  end

  for (genvar k = 0; k < M; k++) begin : g_mac_field
    assign unit_field[UNIT_MAC+k] = mac_field[k];
  end

  assign unit_field[UNIT_RF] = rf_field[0];
  assign unit_field[UNIT_RF+1] = rf_field[1];
  assign unit_field[UNIT_DRV] = drv_field;
  assign unit_field[UNIT_MW] = mw_field;

  // Register the control word's fields
  rda_cluster_decode #(
    .UNITS(UNITS)
  ) u_decode (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .cw_in        (cw_in),
    .cw_valid     (cw_valid),
    .unit_field   (unit_field),
    .unit_value   (unit_value),
    .cwv_q        (cwv_q),
    .array_advance(array_advance)
  );

  // Gather the operand sources that do not come from tracks, codes 8 to 15
  assign early_sources = {
    read_word1[31:16],
    read_word1[15:0],
    read_word0[31:16],
    read_word0[15:0],
    rf_read[1][1],
    rf_read[1][0],
    rf_read[0][1],
    rf_read[0][0]
  };

  // Instantiate the ALUs
  for (genvar a = 0; a < 4; a++) begin : g_alu
    rda_alu_context #(
      .BLOCK(5'h02 + 5'(a))
    ) u_context (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .cfg_we   (cfg_we),
      .cfg_addr (cfg_addr),
      .cfg_wdata(cfg_wdata),
      .read_word(unit_read_words[UNIT_ALU+a]),
      .cwv_q    (cwv_q),
      .value    (unit_value[UNIT_ALU+a]),
      .op       (alu_op[a]),
      .load     (alu_load[a]),
      .select_a (alu_select_a[a]),
      .select_b (alu_select_b[a])
    );

    rda_alu u_alu (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .segments     (segments),
      .segments_n   (segments_n),
      .early_sources(early_sources),
      .select_a     (alu_select_a[a]),
      .select_b     (alu_select_b[a]),
      .op           (alu_op[a]),
      .load         (alu_load[a]),
      .result       (alu_result[a])
    );
  end

  // Instantiate the MAC units
  for (genvar k = 0; k < M; k++) begin : g_mac
    rda_mac_context #(
      .BLOCK(5'h08 + 5'(k))
    ) u_context (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .cfg_we      (cfg_we),
      .cfg_addr    (cfg_addr),
      .cfg_wdata   (cfg_wdata),
      .read_word   (unit_read_words[UNIT_MAC+k]),
      .cwv_q       (cwv_q),
      .value       (unit_value[UNIT_MAC+k]),
      .advance     (mac_advance[k]),
      .op          (mac_op[k]),
      .operand_load(mac_operand_load[k]),
      .select_a    (mac_select_a[k]),
      .select_b    (mac_select_b[k]),
      .pair        (mac_pair[k])
    );

    rda_mac u_mac (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .advance      (mac_advance[k]),
      .advance_next (cwv_q),
      .segments     (segments),
      .early_sources(early_sources),
      .select_a     (mac_select_a[k]),
      .select_b     (mac_select_b[k]),
      .op           (mac_op[k]),
      .operand_load (mac_operand_load[k]),
      .pair         (mac_pair[k]),
      .accumulator  (mac_result[k])
    );
  end

  // Read 0 for MAC units beyond the configured count
  for (genvar k = 0; k < 4; k++) begin : g_mac_visible
    if (k < M) begin : g_present
      assign mac_visible[k] = mac_result[k];
    end else begin : g_absent
      assign mac_visible[k] = '0;
    end
  end

  // Gather the register-file write sources in code order
  assign rf_sources = {
    read_word1[31:16],
    read_word1[15:0],
    read_word0[31:16],
    read_word0[15:0],
    segments,
    alu_result
  };

  for (genvar r = 0; r < 2; r++) begin : g_rf
    rda_regfile_context #(
      .BLOCK(5'h0E + 5'(r))
    ) u_context (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .cfg_we       (cfg_we),
      .cfg_addr     (cfg_addr),
      .cfg_wdata    (cfg_wdata),
      .read_word    (unit_read_words[UNIT_RF+r]),
      .cwv_q        (cwv_q),
      .value        (unit_value[UNIT_RF+r]),
      .read_address (rf_read_address[r]),
      .read_select0 (rf_read_select0[r]),
      .read_select1 (rf_read_select1[r]),
      .entry_load   (rf_entry_load[r]),
      .shift        (rf_shift[r]),
      .source_select(rf_source_select[r])
    );

    rda_regfile u_rf (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .read_select0 (rf_read_select0[r]),
      .read_select1 (rf_read_select1[r]),
      .entry_load   (rf_entry_load[r]),
      .shift        (rf_shift[r]),
      .source_select(rf_source_select[r]),
      .sources      (rf_sources),
      .entries      (rf_entries[r]),
      .read_data0   (rf_read[r][0]),
      .read_data1   (rf_read[r][1])
    );
  end

  // Decode the drive selects of all tracks
  rda_drive_context #(
    .BLOCK(5'h10)
  ) u_drive_context (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .read_word      (unit_read_words[UNIT_DRV]),
    .cwv_q          (cwv_q),
    .value          (unit_value[UNIT_DRV]),
    .sw_east_next   (sw_east_next),
    .rf_read_address(rf_read_address),
    .drive_select   (drive_select)
  );

  // Build the tracks
  for (genvar t = 0; t < NUM_TRACKS; t++) begin : g_track
    localparam int UNIT = t % 4;
    localparam int RF_INDEX = t % 2;
    localparam int RF_PORT = (UNIT < 2) ? 1 : 0;

    rda_track u_track (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .advance     (array_advance),
      .west_mode   (sw_west[2*t+:2]),
      .drive_select(drive_select[t]),
      .track_in    (trk_in[TRACK_W*t+:TRACK_W]),
      .alu_result  (alu_result[UNIT]),
      .mac_half    (mac_visible[t/2][TRACK_W*(t%2)+:TRACK_W]),
      .rf_read     (rf_read[RF_INDEX][RF_PORT]),
      .rf_entries  (rf_entries[RF_INDEX]),
      .segment     (segments[t]),
      .segment_n   (segments_n[t]),
      .track_out   (trk_out[TRACK_W*t+:TRACK_W])
    );
  end

  // Gather the memory-write sources in code order
  assign mw_sources = {
    segments[7],
    segments[6],
    segments[1],
    segments[0],
    alu_result[3],
    alu_result[2],
    alu_result[1],
    alu_result[0],
    mac_visible
  };

  // Decode the memory write
  rda_write_context #(
    .BLOCK(5'h11)
  ) u_write_context (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .read_word    (unit_read_words[UNIT_MW]),
    .cwv_q        (cwv_q),
    .value        (unit_value[UNIT_MW]),
    .update       (mw_update),
    .load         (mw_load),
    .source_select(mw_source_select)
  );

  // Register the memory reads and writes
  rda_mem_port u_mem_port (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .advance       (array_advance),
    .mem_rdata0    (mem_rdata0),
    .mem_rdata1    (mem_rdata1),
    .write_load    (mw_load),
    .update_request(mw_update),
    .source_select (mw_source_select),
    .sources       (mw_sources),
    .read_word0    (read_word0),
    .read_word1    (read_word1),
    .mem_wdata     (mem_wdata),
    .mem_wvalid    (mem_wvalid),
    .mem_wacc      (mem_wacc)
  );

  // Tie off the scan outputs
  assign scan_out = '0;

endmodule
