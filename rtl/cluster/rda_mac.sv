// Multiply-accumulate unit

module rda_mac
  import rda_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              advance,
  input  logic [15:0][TRACK_W-1:0]          sources,
  input  logic [15:0]                       select_a,
  input  logic [15:0]                       select_b,
  input  logic [2:0]                        op,
  input  logic [NUM_TRACKS/2-1:0]           pair,
  input  logic [NUM_TRACKS-1:0][TRACK_W-1:0] segments,
  output logic [2*TRACK_W-1:0]              accumulator
);

  logic [TRACK_W-1:0]   tap_a;
  logic [TRACK_W-1:0]   tap_b;
  logic                 product_op;
  logic [TRACK_W-1:0]   operand_a;
  logic [TRACK_W-1:0]   operand_b;
  logic [2:0]           op_x1;
  logic [NUM_TRACKS/2-1:0] pair_x1;
  logic [31:0]          row_sum;
  logic [31:0]          row_carry;
  logic [31:0]          row_sum_q;
  logic [31:0]          row_carry_q;
  logic                 product_x1;
  logic                 use_product;
  logic                 add_acc_first;
  logic                 add_acc_third;
  logic                 add_track;
  logic                 write;
  logic [NUM_TRACKS/2-1:0] pair_x2;
  logic [NUM_TRACKS/2-1:0][31:0] pair_values;
  logic [31:0]          track_value;
  logic [31:0]          term1;
  logic [31:0]          term2;
  logic [31:0]          term3;
  logic [30:0]          majority;
  logic [31:0]          accumulator_next;

  // Tap and register the operands in step X
  rda_onehot_mux #(
    .INPUTS(16),
    .WIDTH (TRACK_W)
  ) u_tap_a (
    .select(select_a),
    .data  (sources),
    .out   (tap_a)
  );

  rda_onehot_mux #(
    .INPUTS(16),
    .WIDTH (TRACK_W)
  ) u_tap_b (
    .select(select_b),
    .data  (sources),
    .out   (tap_b)
  );

  assign product_op = (op == MAC_MUL) | (op == MAC_MAC) | (op == MAC_MULT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else if (advance & product_op) begin
      operand_a <= tap_a;
      operand_b <= tap_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_x1 <= MAC_NOP;
      pair_x1 <= '0;
    end else if (advance) begin
      op_x1 <= op;
      pair_x1 <= pair;
    end
  end

  // Reduce the partial products to two rows in step X+1
  rda_product_rows u_rows (
    .multiplicand(operand_a),
    .multiplier  (operand_b),
    .row_sum     (row_sum),
    .row_carry   (row_carry)
  );

  assign product_x1 = (op_x1 == MAC_MUL) | (op_x1 == MAC_MAC) | (op_x1 == MAC_MULT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_sum_q <= '0;
      row_carry_q <= '0;
    end else if (advance & product_x1) begin
      row_sum_q <= row_sum;
      row_carry_q <= row_carry;
    end
  end

  // Decode the accumulate terms one step ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_product <= 1'b0;
      add_acc_first <= 1'b0;
      add_acc_third <= 1'b0;
      add_track <= 1'b0;
      write <= 1'b0;
      pair_x2 <= '0;
    end else if (advance) begin
      use_product <= product_x1;
      add_acc_first <= op_x1 == MAC_ADDT;
      add_acc_third <= op_x1 == MAC_MAC;
      add_track <= (op_x1 == MAC_MULT) | (op_x1 == MAC_ADDT) | (op_x1 == MAC_LDT);
      write <= (op_x1 != MAC_NOP) & (op_x1 <= MAC_CLR);
      pair_x2 <= pair_x1;
    end
  end

  // Tap the track pair in step X+2
  for (genvar p = 0; p < NUM_TRACKS / 2; p++) begin : g_pair
    assign pair_values[p] = {segments[2*p+1], segments[2*p]};
  end

  rda_onehot_mux #(
    .INPUTS(NUM_TRACKS / 2),
    .WIDTH (32)
  ) u_track_tap (
    .select(pair_x2),
    .data  (pair_values),
    .out   (track_value)
  );

  // Select three terms and compress them to two
  assign term1 = use_product ? row_sum_q : (accumulator & {32{add_acc_first}});
  assign term2 = row_carry_q & {32{use_product}};
  assign term3 = (accumulator & {32{add_acc_third}}) | (track_value & {32{add_track}});
  assign majority = (term1[30:0] & term2[30:0]) | (term1[30:0] & term3[30:0]) | (term2[30:0] & term3[30:0]);

  rda_prefix_adder #(
    .WIDTH(32)
  ) u_adder (
    .a       (term1 ^ term2 ^ term3),
    .b       ({majority, 1'b0}),
    .carry_in(1'b0),
    .sum     (accumulator_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (advance & write) begin
      accumulator <= accumulator_next;
    end
  end

endmodule
