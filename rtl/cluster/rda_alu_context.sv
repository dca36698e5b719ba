// ALU contexts and decode

module rda_alu_context
  import rda_pkg::*;
#(
  parameter logic [4:0] BLOCK = 5'h02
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
  output logic [ALU_MAX:ALU_PASS] op,
  output logic                    load,
  output logic [15:0]             select_a,
  output logic [15:0]             select_b
);

  logic                    issue;
  logic [31:0]             context_word;
  logic [3:0]              op_code;
  logic [3:0]              code_a;
  logic [3:0]              code_b;
  logic [ALU_MAX:ALU_PASS] op_next;

  // Issue when the word is valid and the field's issue bit is set
  assign issue = cwv_q & value[3];

  rda_context_regs #(
    .BLOCK(BLOCK),
    .MASK (32'h0000_0FFF)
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

  assign {code_b, code_a, op_code} = context_word[11:0];

  // Reserved codes set no bit, so they hold the result like NOP
  always_comb begin
    for (int k = int'(ALU_PASS); k <= int'(ALU_MAX); k++) begin
      op_next[k] = issue & (op_code == 4'(k));
    end
  end

  // Register the operation and the one-hot taps for step X
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op <= '0;
      load <= 1'b0;
      select_a <= '0;
      select_b <= '0;
    end else begin
      op <= op_next;
      load <= |op_next;
      select_a <= {15'b0, issue} << code_a;
      select_b <= {15'b0, issue} << code_b;
    end
  end

endmodule
