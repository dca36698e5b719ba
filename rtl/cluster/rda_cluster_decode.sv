// Control-word decode

module rda_cluster_decode
  import rda_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic [CW_W-1:0]                                 cw_in,
  input  logic                                            cw_valid,
  input  logic [NUM_TRACKS-1:0]                           sw_east_next,
  input  logic [3:0][3:0]                                 alu_field,
  input  logic [MULTS_PER_CLUSTER-1:0][3:0]               mac_field,
  input  logic [1:0][3:0]                                 rf_field,
  input  logic [3:0]                                      drv_field,
  input  logic [3:0]                                      mw_field,
  input  logic [3:0][NUM_CTX-1:0][11:0]                   alu_context,
  input  logic [MULTS_PER_CLUSTER-1:0][NUM_CTX-1:0][12:0] mac_context,
  input  logic [1:0][NUM_CTX-1:0][14:0]                   rf_context,
  input  logic [NUM_CTX-1:0][2*NUM_TRACKS-1:0]            drv_context,
  input  logic [NUM_CTX-1:0][4:0]                         mw_context,
  output logic                                            array_advance,
  output logic [3:0][ALU_MAX:ALU_PASS]                    alu_op,
  output logic [3:0]                                      alu_load,
  output logic [3:0][15:0]                                alu_select_a,
  output logic [3:0][15:0]                                alu_select_b,
  output logic [MULTS_PER_CLUSTER-1:0]                    mac_advance,
  output logic                                            mac_advance_next,
  output logic [MULTS_PER_CLUSTER-1:0][2:0]               mac_op,
  output logic [MULTS_PER_CLUSTER-1:0]                    mac_operand_load,
  output logic [MULTS_PER_CLUSTER-1:0][15:0]              mac_select_a,
  output logic [MULTS_PER_CLUSTER-1:0][15:0]              mac_select_b,
  output logic [MULTS_PER_CLUSTER-1:0][NUM_TRACKS/2-1:0]  mac_pair,
  output logic [1:0][7:0]                                 rf_read_select0,
  output logic [1:0][7:0]                                 rf_read_select1,
  output logic [1:0][7:0]                                 rf_entry_load,
  output logic [1:0][7:1]                                 rf_shift,
  output logic [1:0][15:0]                                rf_source_select,
  output logic [NUM_TRACKS-1:0][TRACK_W/4-1:0][10:0]      drive_select,
  output logic                                            mw_update,
  output logic                                            mw_load,
  output logic [7:0]                                      mw_source_select
);

  localparam int M = MULTS_PER_CLUSTER;

  logic [CW_W-1:0] cw_q;
  logic            cwv_q;

  // Register the control word on entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_q <= '0;
      cwv_q <= 1'b0;
    end else begin
      cw_q <= cw_in;
      cwv_q <= cw_valid;
    end
  end

  // Read one 4-bit field of the control word
  function automatic logic [3:0] field_value(input logic [CW_W-1:0] word, input logic [3:0] field);
    return word[4*field+:4];
  endfunction

  // Decode a 4-bit code to one-hot, all zero when not enabled
  function automatic logic [15:0] one_hot16(input logic enable, input logic [3:0] code);
    return {15'b0, enable} << code;
  endfunction

  function automatic logic [7:0] one_hot8(input logic enable, input logic [2:0] code);
    return {7'b0, enable} << code;
  endfunction

  // Register the valid bit for step X, once for the tracks and once for each MAC unit
  // Synthesis would merge these equal flops into one net with a deep buffer tree, so each
  // copy is kept.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      array_advance <= 1'b0;
    end else begin
      array_advance <= cwv_q;
    end
  end

  for (genvar k = 0; k < M; k++) begin : g_advance
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mac_advance[k] <= 1'b0;
      end else begin
        mac_advance[k] <= cwv_q;
      end
    end
  end

  assign mac_advance_next = cwv_q;

  // Decode the ALU operations and operand taps
  for (genvar a = 0; a < 4; a++) begin : g_alu
    logic [3:0]              value;
    logic                    issue;
    logic [2:0]              context_index;
    logic [3:0]              op_code;
    logic [3:0]              code_a;
    logic [3:0]              code_b;
    logic [ALU_MAX:ALU_PASS] op_next;

    assign value = field_value(cw_q, alu_field[a]);
    assign issue = cwv_q & value[3];
    assign context_index = value[2:0];
    assign {code_b, code_a, op_code} = alu_context[a][context_index];

    // Reserved codes set no bit, so they hold the result like NOP
    always_comb begin
      for (int k = int'(ALU_PASS); k <= int'(ALU_MAX); k++) begin
        op_next[k] = issue & (op_code == 4'(k));
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        alu_op[a] <= '0;
        alu_load[a] <= 1'b0;
        alu_select_a[a] <= '0;
        alu_select_b[a] <= '0;
      end else begin
        alu_op[a] <= op_next;
        alu_load[a] <= |op_next;
        alu_select_a[a] <= one_hot16(issue, code_a);
        alu_select_b[a] <= one_hot16(issue, code_b);
      end
    end
  end

  // Decode the MAC operations, operand taps and track pairs
  for (genvar k = 0; k < M; k++) begin : g_mac
    logic [3:0]              value;
    logic                    issue;
    logic [2:0]              context_index;
    logic [2:0]              op_code;
    logic [3:0]              code_a;
    logic [3:0]              code_b;
    logic [1:0]              pair_code;
    logic [NUM_TRACKS/2-1:0] pair_next;
    logic                    product_next;

    assign value = field_value(cw_q, mac_field[k]);
    assign issue = cwv_q & value[3];
    assign context_index = value[2:0];
    assign {pair_code, code_b, code_a, op_code} = mac_context[k][context_index];
    assign pair_next = {{(NUM_TRACKS / 2 - 1){1'b0}}, issue} << pair_code;
    assign product_next = issue & ((op_code == MAC_MUL) | (op_code == MAC_MAC) | (op_code == MAC_MULT));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mac_op[k] <= MAC_NOP;
        mac_operand_load[k] <= 1'b0;
        mac_select_a[k] <= '0;
        mac_select_b[k] <= '0;
        mac_pair[k] <= '0;
      end else begin
        mac_op[k] <= issue ? op_code : MAC_NOP;
        mac_operand_load[k] <= product_next;
        mac_select_a[k] <= one_hot16(issue, code_a);
        mac_select_b[k] <= one_hot16(issue, code_b);
        mac_pair[k] <= pair_next;
      end
    end
  end

  // Decode the register-file reads, writes and shifts
  logic [1:0][1:0][2:0] read_address;

  for (genvar r = 0; r < 2; r++) begin : g_rf
    logic [3:0] value;
    logic       issue;
    logic [2:0] context_index;
    logic [2:0] read_address0;
    logic [2:0] read_address1;
    logic [1:0] write_op;
    logic [2:0] write_address;
    logic [3:0] source_code;
    logic       write;
    logic       shift;

    assign value = field_value(cw_q, rf_field[r]);
    assign issue = cwv_q & value[3];
    assign context_index = value[2:0];
    assign {source_code, write_address, write_op, read_address1, read_address0} = rf_context[r][context_index];
    assign write = issue & (write_op == RF_WRITE);
    assign shift = issue & (write_op == RF_SHIFT);

    // Read entry 0 on both ports while idle
    assign read_address[r][0] = issue ? read_address0 : 3'd0;
    assign read_address[r][1] = issue ? read_address1 : 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rf_read_select0[r] <= '0;
        rf_read_select1[r] <= '0;
        rf_entry_load[r] <= '0;
        rf_source_select[r] <= '0;
      end else begin
        rf_read_select0[r] <= one_hot8(1'b1, read_address[r][0]);
        rf_read_select1[r] <= one_hot8(1'b1, read_address[r][1]);
        rf_entry_load[r] <= one_hot8(write, write_address) | {8{shift}};
        rf_source_select[r] <= one_hot16(write | shift, source_code);
      end
    end

    // Give every shifting entry its own copy of the shift bit
    // Synthesis would merge the copies into one net of 112 loads, so each is kept.
    for (genvar i = 1; i < 8; i++) begin : g_shift
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          rf_shift[r][i] <= 1'b0;
        end else begin
          rf_shift[r][i] <= shift;
        end
      end
    end
  end

  // Decode the drive selects, idle driving every track from its register
  logic [3:0]              drv_value;
  logic                    drv_issue;
  logic [2*NUM_TRACKS-1:0] drv_codes;

  assign drv_value = field_value(cw_q, drv_field);
  assign drv_issue = cwv_q & drv_value[3];
  assign drv_codes = drv_context[drv_value[2:0]];

  for (genvar t = 0; t < NUM_TRACKS; t++) begin : g_drive
    localparam int RF_INDEX = t % 2;
    localparam int RF_PORT = (t % 4 < 2) ? 1 : 0;

    logic [1:0]  code;
    logic [3:0]  source;
    logic [10:0] select_next;

    assign code = drv_issue ? drv_codes[2*t+:2] : 2'd0;
    assign source = 4'b0001 << code;

    // Select the register-file entry here, so the drive needs no read word
    assign select_next = {one_hot8(source[3], read_address[RF_INDEX][RF_PORT]), source[2:0]};

    // Fold the east switch in with the value it takes at this edge
    // Every group of four track bits gets its own copy of the selects, which synthesis would
    // otherwise merge into one flop with a buffer tree in the launch path, so each copy is kept.
    for (genvar g = 0; g < TRACK_W / 4; g++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          drive_select[t][g] <= '0;
        end else begin
          drive_select[t][g] <= select_next & {11{sw_east_next[t]}};
        end
      end
    end
  end

  // Decode the memory write
  logic [3:0] mw_value;
  logic       mw_issue;
  logic [1:0] mw_op;
  logic [2:0] mw_source;
  logic       mw_write_next;
  logic       mw_update_next;
  logic       mw_load_next;

  assign mw_value = field_value(cw_q, mw_field);
  assign mw_issue = cwv_q & mw_value[3];
  assign {mw_source, mw_op} = mw_context[mw_value[2:0]];
  assign mw_write_next = mw_issue & (mw_op == MW_WRITE);
  assign mw_update_next = mw_issue & (mw_op == MW_UPDATE);
  assign mw_load_next = mw_write_next | mw_update_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mw_update <= 1'b0;
      mw_load <= 1'b0;
      mw_source_select <= '0;
    end else begin
      mw_update <= mw_update_next;
      mw_load <= mw_load_next;
      mw_source_select <= one_hot8(mw_load_next, mw_source);
    end
  end

endmodule
