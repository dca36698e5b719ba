// MAC contexts and decode

module rda_mac_context
  import rda_pkg::*;
#(
  parameter logic [4:0] BLOCK = 5'h08
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    cfg_we,
  input  logic [7:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic [31:0]             read_word,
  input  logic                    cwv_q,
  input  logic [3:0]              value,
  output logic                    advance,
  output logic [2:0]              op,
  output logic                    operand_load,
  output logic [15:0]             select_a,
  output logic [15:0]             select_b,
  output logic [NUM_TRACKS/2-1:0] pair
);

  logic                    issue;
  logic [31:0]             context_word;
  logic [2:0]              op_code;
  logic [3:0]              code_a;
  logic [3:0]              code_b;
  logic [1:0]              pair_code;
  logic                    product_next;

  // Issue when the word is valid and the field's issue bit is set
  assign issue = cwv_q & value[3];

  rda_context_regs #(
    .BLOCK(BLOCK),
    .MASK (32'h0000_3FF7)
  ) u_contexts (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .context_index(value[2:0]),
    .context_word (context_word),
    .read_word    (read_word)
  );

  assign {pair_code, code_b, code_a} = context_word[13:4];
  assign op_code = context_word[2:0];
  assign product_next = issue & ((op_code == MAC_MUL) | (op_code == MAC_MAC) | (op_code == MAC_MULT));

  // Register the valid bit for this unit's pipeline
  // Synthesis would merge the copies of all units into one net with a deep buffer tree, so each
  // copy is kept.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= cwv_q;
    end
  end

  // Register the operation, the one-hot taps and the track pair for step X
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op <= MAC_NOP;
      operand_load <= 1'b0;
      select_a <= '0;
      select_b <= '0;
      pair <= '0;
    end else begin
      op <= issue ? op_code : MAC_NOP;
      operand_load <= product_next;
      select_a <= {15'b0, issue} << code_a;
      select_b <= {15'b0, issue} << code_b;
      pair <= {{(NUM_TRACKS / 2 - 1){1'b0}}, issue} << pair_code;
    end
  end

endmodule
