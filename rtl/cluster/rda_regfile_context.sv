// Register-file contexts and decode

module rda_regfile_context
  import rda_pkg::*;
#(
  parameter logic [4:0] BLOCK = 5'h0E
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
  output logic [1:0][2:0] read_address,
  output logic [7:0]      read_select0,
  output logic [7:0]      read_select1,
  output logic [7:0]      entry_load,
  output logic [7:1]      shift,
  output logic [15:0]     source_select
);

  logic        issue;
  logic [31:0] context_word;
  logic [2:0]  read_address0;
  logic [2:0]  read_address1;
  logic [1:0]  write_op;
  logic [2:0]  write_address;
  logic [3:0]  source_code;
  logic        write;
  logic        shift_next;

  // Issue when the word is valid and the field's issue bit is set
  assign issue = cwv_q & value[3];

  rda_context_regs #(
    .BLOCK(BLOCK),
    .MASK (32'h000F_7377)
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

  assign read_address0 = context_word[2:0];
  assign read_address1 = context_word[6:4];
  assign write_op = context_word[9:8];
  assign write_address = context_word[14:12];
  assign source_code = context_word[19:16];
  assign write = issue & (write_op == RF_WRITE);
  assign shift_next = issue & (write_op == RF_SHIFT);

  // Read entry 0 on both ports while idle
  // The drive decode takes these addresses too, for the drive path's own entry select.
  assign read_address[0] = issue ? read_address0 : 3'd0;
  assign read_address[1] = issue ? read_address1 : 3'd0;

  // Register the one-hot reads and writes for step X
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select0 <= '0;
      read_select1 <= '0;
      entry_load <= '0;
      source_select <= '0;
    end else begin
      read_select0 <= 8'b1 << read_address[0];
      read_select1 <= 8'b1 << read_address[1];
      entry_load <= ({7'b0, write} << write_address) | {8{shift_next}};
      source_select <= {15'b0, write | shift_next} << source_code;
    end
  end

  // Give every shifting entry its own copy of the shift bit
  // Synthesis would merge the copies into one net of 112 loads, so each is kept.
  for (genvar i = 1; i < 8; i++) begin : g_shift
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift[i] <= 1'b0;
      end else begin
        shift[i] <= shift_next;
      end
    end
  end

endmodule
