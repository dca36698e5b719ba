// Cluster configuration registers

module rda_cluster_cfg
  import rda_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,
  input  logic                                           cfg_we,
  input  logic [7:0]                                     cfg_addr,
  input  logic [31:0]                                    cfg_wdata,
  output logic [31:0]                                    cfg_rdata,
  output logic [2*NUM_TRACKS-1:0]                        sw_west,
  output logic [NUM_TRACKS-1:0]                          sw_east_next,
  output logic [3:0][3:0]                                alu_field,
  output logic [MULTS_PER_CLUSTER-1:0][3:0]              mac_field,
  output logic [1:0][3:0]                                rf_field,
  output logic [3:0]                                     drv_field,
  output logic [3:0]                                     mw_field,
  output logic [3:0][NUM_CTX-1:0][11:0]                  alu_context,
  output logic [MULTS_PER_CLUSTER-1:0][NUM_CTX-1:0][12:0] mac_context,
  output logic [1:0][NUM_CTX-1:0][14:0]                  rf_context,
  output logic [NUM_CTX-1:0][2*NUM_TRACKS-1:0]           drv_context,
  output logic [NUM_CTX-1:0][4:0]                        mw_context
);

  localparam int M = MULTS_PER_CLUSTER;
  localparam int FIELD_A_MACS = (M < 4) ? M : 4;

  // Static words at addresses 0x00 to 0x04, then context blocks of eight words by cfg_addr[7:3]
  localparam int STATIC_WORDS = 5;
  localparam logic [4:0] BLOCK_ALU = 5'h02;
  localparam logic [4:0] BLOCK_MAC = 5'h08;
  localparam logic [4:0] BLOCK_RF0 = 5'h0E;
  localparam logic [4:0] BLOCK_DRV = 5'h10;
  localparam logic [4:0] BLOCK_MW = 5'h11;

  // Word numbers in the read multiplexer
  localparam int WORD_SW_WEST = 0;
  localparam int WORD_SW_EAST = 1;
  localparam int WORD_FIELD_A = 2;
  localparam int WORD_FIELD_B = 3;
  localparam int WORD_ID = 4;
  localparam int WORD_ALU = STATIC_WORDS;
  localparam int WORD_MAC = WORD_ALU + 4 * NUM_CTX;
  localparam int WORD_RF = WORD_MAC + M * NUM_CTX;
  localparam int WORD_DRV = WORD_RF + 2 * NUM_CTX;
  localparam int WORD_MW = WORD_DRV + NUM_CTX;
  localparam int WORDS = WORD_MW + NUM_CTX;

  // Defined bits of each register
  localparam logic [31:0] MASK_SW_WEST = 32'h0000_FFFF;
  localparam logic [31:0] MASK_SW_EAST = 32'h0000_00FF;
  localparam logic [31:0] MASK_FIELD_A = 32'hFFFF_FFFF >> (4 * (4 - FIELD_A_MACS));
  localparam logic [31:0] MASK_FIELD_B = (M > 4) ? 32'h000F_FFFF : 32'h000F_FFF0;
  localparam logic [31:0] MASK_ALU = 32'h0000_0FFF;
  localparam logic [31:0] MASK_MAC = 32'h0000_3FF7;
  localparam logic [31:0] MASK_RF = 32'h000F_7377;
  localparam logic [31:0] MASK_DRV = 32'h0000_FFFF;
  localparam logic [31:0] MASK_MW = 32'h0000_0073;

  localparam logic [31:0] ID_VALUE = {16'h0C17, 8'(NUM_CTX), 8'(M)};

  logic [4:0]                      block;
  logic [2:0]                      index;
  logic [WORDS-1:0]                word_select;
  logic [WORDS-1:0][31:0]          word;
  logic [31:0]                     read_value;
  logic [NUM_TRACKS-1:0]           sw_east;

  // Decode the address once for writes and reads
  assign block = cfg_addr[7:3];
  assign index = cfg_addr[2:0];

  for (genvar w = 0; w < STATIC_WORDS; w++) begin : g_static_select
    assign word_select[w] = cfg_addr == 8'(w);
  end

  for (genvar i = 0; i < NUM_CTX; i++) begin : g_context_select
    for (genvar a = 0; a < 4; a++) begin : g_alu
      assign word_select[WORD_ALU+NUM_CTX*a+i] = (block == BLOCK_ALU + 5'(a)) & (index == 3'(i));
    end

    for (genvar k = 0; k < M; k++) begin : g_mac
      assign word_select[WORD_MAC+NUM_CTX*k+i] = (block == BLOCK_MAC + 5'(k)) & (index == 3'(i));
    end

    for (genvar r = 0; r < 2; r++) begin : g_rf
      assign word_select[WORD_RF+NUM_CTX*r+i] = (block == BLOCK_RF0 + 5'(r)) & (index == 3'(i));
    end

    assign word_select[WORD_DRV+i] = (block == BLOCK_DRV) & (index == 3'(i));
    assign word_select[WORD_MW+i] = (block == BLOCK_MW) & (index == 3'(i));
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

  // Hold the contexts and pass on their fields packed without gaps
  for (genvar i = 0; i < NUM_CTX; i++) begin : g_context
    for (genvar a = 0; a < 4; a++) begin : g_alu
      localparam int W = WORD_ALU + NUM_CTX * a + i;

      rda_cfg_reg #(
        .MASK(MASK_ALU)
      ) u_alu_context (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .write     (cfg_we & word_select[W]),
        .write_data(cfg_wdata),
        .value     (word[W])
      );

      assign alu_context[a][i] = word[W][11:0];
    end

    for (genvar k = 0; k < M; k++) begin : g_mac
      localparam int W = WORD_MAC + NUM_CTX * k + i;

      rda_cfg_reg #(
        .MASK(MASK_MAC)
      ) u_mac_context (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .write     (cfg_we & word_select[W]),
        .write_data(cfg_wdata),
        .value     (word[W])
      );

      assign mac_context[k][i] = {word[W][13:4], word[W][2:0]};
    end

    for (genvar r = 0; r < 2; r++) begin : g_rf
      localparam int W = WORD_RF + NUM_CTX * r + i;

      rda_cfg_reg #(
        .MASK(MASK_RF)
      ) u_rf_context (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .write     (cfg_we & word_select[W]),
        .write_data(cfg_wdata),
        .value     (word[W])
      );

      assign rf_context[r][i] = {word[W][19:16], word[W][14:12], word[W][9:8], word[W][6:4], word[W][2:0]};
    end

    rda_cfg_reg #(
      .MASK(MASK_DRV)
    ) u_drv_context (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .write     (cfg_we & word_select[WORD_DRV+i]),
      .write_data(cfg_wdata),
      .value     (word[WORD_DRV+i])
    );

    assign drv_context[i] = word[WORD_DRV+i][2*NUM_TRACKS-1:0];

    rda_cfg_reg #(
      .MASK(MASK_MW)
    ) u_mw_context (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .write     (cfg_we & word_select[WORD_MW+i]),
      .write_data(cfg_wdata),
      .value     (word[WORD_MW+i])
    );

    assign mw_context[i] = {word[WORD_MW+i][6:4], word[WORD_MW+i][1:0]};
  end

  // Select the addressed word, 0 for an unlisted address
  rda_onehot_mux #(
    .INPUTS(WORDS),
    .WIDTH (32)
  ) u_read_mux (
    .select(word_select),
    .data  (word),
    .out   (read_value)
  );

  // Register the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule
