// Cluster static configuration and read-back

module rda_cluster_cfg
  import rda_pkg::*;
#(
  parameter int UNITS = 12
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              cfg_we,
  input  logic [7:0]                        cfg_addr,
  input  logic [31:0]                       cfg_wdata,
  input  logic [UNITS-1:0][31:0]            unit_read_words,
  output logic [31:0]                       cfg_rdata,
  output logic [2*NUM_TRACKS-1:0]           sw_west,
  output logic [NUM_TRACKS-1:0]             sw_east_next,
  output logic [3:0][3:0]                   alu_field,
  output logic [MULTS_PER_CLUSTER-1:0][3:0] mac_field,
  output logic [1:0][3:0]                   rf_field,
  output logic [3:0]                        drv_field,
  output logic [3:0]                        mw_field
);

  localparam int M = MULTS_PER_CLUSTER;
  localparam int FIELD_A_MACS = (M < 4) ? M : 4;

  // Word numbers at addresses 0x00 to 0x04
  localparam int WORD_SW_WEST = 0;
  localparam int WORD_SW_EAST = 1;
  localparam int WORD_FIELD_A = 2;
  localparam int WORD_FIELD_B = 3;
  localparam int WORD_ID = 4;
  localparam int WORDS = 5;

  // Defined bits of each register
  localparam logic [31:0] MASK_SW_WEST = 32'h0000_FFFF;
  localparam logic [31:0] MASK_SW_EAST = 32'h0000_00FF;
  localparam logic [31:0] MASK_FIELD_A = 32'hFFFF_FFFF >> (4 * (4 - FIELD_A_MACS));
  localparam logic [31:0] MASK_FIELD_B = (M > 4) ? 32'h000F_FFFF : 32'h000F_FFF0;

  localparam logic [31:0] ID_VALUE = {16'h0C17, 8'(NUM_CTX), 8'(M)};

  logic [WORDS-1:0]       word_select;
  logic [WORDS-1:0][31:0] word;
  logic [31:0]            static_value;
  logic [31:0]            static_read;
  logic [NUM_TRACKS-1:0]  sw_east;

  // Decode the static addresses
  for (genvar w = 0; w < WORDS; w++) begin : g_select
    assign word_select[w] = cfg_addr == 8'(w);
  end

  // Hold the switches
  rda_cfg_reg #(
    .MASK(MASK_SW_WEST)
  ) u_sw_west (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (cfg_we & word_select[WORD_SW_WEST]),
    .write_data(cfg_wdata),
    .value     (word[WORD_SW_WEST])
  );

  rda_cfg_reg #(
    .MASK (MASK_SW_EAST),
    .RESET(32'h0000_00FF)
  ) u_sw_east (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (cfg_we & word_select[WORD_SW_EAST]),
    .write_data(cfg_wdata),
    .value     (word[WORD_SW_EAST])
  );

  assign sw_west = word[WORD_SW_WEST][2*NUM_TRACKS-1:0];
  assign sw_east = word[WORD_SW_EAST][NUM_TRACKS-1:0];

  // Look ahead to the east switches after this edge
  assign sw_east_next = (cfg_we & word_select[WORD_SW_EAST]) ? cfg_wdata[NUM_TRACKS-1:0] : sw_east;

  // Hold the field maps
  rda_cfg_reg #(
    .MASK(MASK_FIELD_A)
  ) u_field_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (cfg_we & word_select[WORD_FIELD_A]),
    .write_data(cfg_wdata),
    .value     (word[WORD_FIELD_A])
  );

  rda_cfg_reg #(
    .MASK(MASK_FIELD_B)
  ) u_field_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (cfg_we & word_select[WORD_FIELD_B]),
    .write_data(cfg_wdata),
    .value     (word[WORD_FIELD_B])
  );

  for (genvar a = 0; a < 4; a++) begin : g_alu_field
    assign alu_field[a] = word[WORD_FIELD_A][4*a+:4];
  end

  for (genvar k = 0; k < M; k++) begin : g_mac_field
    if (k < 4) begin : g_field_a
      assign mac_field[k] = word[WORD_FIELD_A][16+4*k+:4];
    end else begin : g_field_b
      assign mac_field[k] = word[WORD_FIELD_B][3:0];
    end
  end

  assign rf_field[0] = word[WORD_FIELD_B][7:4];
  assign rf_field[1] = word[WORD_FIELD_B][11:8];
  assign drv_field = word[WORD_FIELD_B][15:12];
  assign mw_field = word[WORD_FIELD_B][19:16];

  // Return the identification word
  assign word[WORD_ID] = ID_VALUE;

  // Select the addressed static word
  // Only the addressed register gives a word that is not zero, and an unlisted address gives none.
  rda_onehot_mux #(
    .INPUTS(WORDS),
    .WIDTH (32)
  ) u_read_mux (
    .select(word_select),
    .data  (word),
    .out   (static_value)
  );

  // Register the static word, then merge it with the units' registered words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      static_read <= '0;
    end else begin
      static_read <= static_value;
    end
  end

  always_comb begin
    cfg_rdata = static_read;
    for (int u = 0; u < UNITS; u++) begin
      cfg_rdata = cfg_rdata | unit_read_words[u];
    end
  end

endmodule
