// Arithmetic and logic unit

module rda_alu
  import rda_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [15:0][TRACK_W-1:0] sources,
  input  logic [15:0]              select_a,
  input  logic [15:0]              select_b,
  input  logic [ALU_MAX:ALU_PASS]  op,
  output logic [TRACK_W-1:0]       result
);

  logic [TRACK_W-1:0] operand_a;
  logic [TRACK_W-1:0] operand_b;
  logic               subtract;
  logic [TRACK_W-1:0] sum;
  logic               less;
  logic [TRACK_W-1:0] minimum;
  logic [TRACK_W-1:0] maximum;
  logic [TRACK_W-1:0] reversed_a;
  logic [TRACK_W-1:0] shift_in;
  logic               shift_fill;
  logic [TRACK_W-1:0] shifted;
  logic [TRACK_W-1:0] shifted_left;
  logic [8:0]         result_select;
  logic [TRACK_W-1:0] result_next;

  // Tap the operands
  rda_onehot_mux #(
    .INPUTS(16),
    .WIDTH (TRACK_W)
  ) u_tap_a (
    .select(select_a),
    .data  (sources),
    .out   (operand_a)
  );

  rda_onehot_mux #(
    .INPUTS(16),
    .WIDTH (TRACK_W)
  ) u_tap_b (
    .select(select_b),
    .data  (sources),
    .out   (operand_b)
  );

  // Add or subtract
  assign subtract = op[ALU_SUB] | op[ALU_MIN] | op[ALU_MAX];

  rda_prefix_adder #(
    .WIDTH(TRACK_W)
  ) u_adder (
    .a       (operand_a),
    .b       (operand_b ^ {TRACK_W{subtract}}),
    .carry_in(subtract),
    .sum     (sum)
  );

  // Compare signed from the difference
  assign less = (operand_a[TRACK_W-1] ^ operand_b[TRACK_W-1]) ? operand_a[TRACK_W-1] : sum[TRACK_W-1];
  assign minimum = less ? operand_a : operand_b;
  assign maximum = less ? operand_b : operand_a;

  // Shift right, reversing the bits around it for a left shift
  for (genvar i = 0; i < TRACK_W; i++) begin : g_reverse
    assign reversed_a[i] = operand_a[TRACK_W-1-i];
    assign shifted_left[i] = shifted[TRACK_W-1-i];
  end

  assign shift_in = op[ALU_SHL] ? reversed_a : operand_a;
  assign shift_fill = op[ALU_SRA] & operand_a[TRACK_W-1];
  assign shifted = TRACK_W'($signed({shift_fill, shift_in}) >>> operand_b[3:0]);

  // Select the result
  assign result_select = {
    op[ALU_MAX],
    op[ALU_MIN],
    op[ALU_SHR] | op[ALU_SRA],
    op[ALU_SHL],
    op[ALU_XOR],
    op[ALU_OR],
    op[ALU_AND],
    op[ALU_ADD] | op[ALU_SUB],
    op[ALU_PASS]
  };

  rda_onehot_mux #(
    .INPUTS(9),
    .WIDTH (TRACK_W)
  ) u_result_mux (
    .select(result_select),
    .data  ({maximum, minimum, shifted, shifted_left, operand_a ^ operand_b, operand_a | operand_b, operand_a & operand_b, sum, operand_a}),
    .out   (result_next)
  );

  // Hold the result on NOP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (|op) begin
      result <= result_next;
    end
  end

endmodule
