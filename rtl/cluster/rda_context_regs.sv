// Context registers of one unit

module rda_context_regs
  import rda_pkg::*;
#(
  parameter logic [4:0]  BLOCK = 5'h00,
  parameter logic [31:0] MASK = 32'hFFFF_FFFF
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [2:0]  context_index,
  output logic [31:0] context_word,
  output logic [31:0] read_word
);

  logic                       hit;
  logic [NUM_CTX-1:0]         word_select;
  logic [NUM_CTX-1:0][31:0]   word;
  logic [31:0]                read_value;

  // Decode this unit's eight words
  assign hit = cfg_addr[7:3] == BLOCK;

  for (genvar i = 0; i < NUM_CTX; i++) begin : g_context
    assign word_select[i] = hit & (cfg_addr[2:0] == 3'(i));

    rda_cfg_reg #(
      .MASK(MASK)
    ) u_context (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .write     (cfg_we & word_select[i]),
      .write_data(cfg_wdata),
      .value     (word[i])
    );
  end

  // Select the context that the control word names
  // The registers are a hierarchy level of their own, so the mask tells this level which bits
  // are constant zero and lets synthesis drop their multiplexers.
  assign context_word = word[context_index] & MASK;

  // Return the addressed word, 0 for another unit's address
  always_comb begin
    read_value = '0;
    for (int i = 0; i < NUM_CTX; i++) begin
      read_value = read_value | (word[i] & {32{word_select[i]}});
    end
    read_value = read_value & MASK;
  end

  // Register the read word here
  // The cluster merges the registered words of every unit into cfg_rdata, so the address
  // decode does not have to cross the cluster within the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= read_value;
    end
  end

endmodule
