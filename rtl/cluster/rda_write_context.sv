// Memory-write contexts and decode

module rda_write_context
  import rda_pkg::*;
#(
  parameter logic [4:0] BLOCK = 5'h11
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            cfg_we,
  input  logic [7:0]      cfg_addr,
  input  logic [31:0]     cfg_wdata,
  output logic [31:0]     read_word,
  input  logic            cwv_q,
  input  logic [3:0]      value,
  output logic            update,
  output logic            load,
  output logic [7:0]      source_select
);

  logic        issue;
  logic [31:0] context_word;
  logic [1:0]  op_code;
  logic [2:0]  source_code;
  logic        update_next;
  logic        load_next;

  // Issue when the word is valid and the field's issue bit is set
  assign issue = cwv_q & value[3];

  rda_context_regs #(
    .BLOCK(BLOCK),
    .MASK (32'h0000_0073)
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

  assign op_code = context_word[1:0];
  assign source_code = context_word[6:4];
  assign update_next = issue & (op_code == MW_UPDATE);
  assign load_next = issue & ((op_code == MW_WRITE) | (op_code == MW_UPDATE));

  // Register the write request and its one-hot source for step X
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
      load <= 1'b0;
      source_select <= '0;
    end else begin
      update <= update_next;
      load <= load_next;
      source_select <= {7'b0, load_next} << source_code;
    end
  end

endmodule
