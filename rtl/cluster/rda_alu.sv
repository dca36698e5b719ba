// Arithmetic and logic unit

module rda_alu
  import rda_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [NUM_TRACKS-1:0][TRACK_W-1:0]  segments,
  input  logic [15-NUM_TRACKS:0][TRACK_W-1:0] early_sources,
  input  logic [15:0]                         select_a,
  input  logic [15:0]                         select_b,
  input  logic [ALU_MAX:ALU_PASS]             op,
  input  logic                                load,
  output logic [TRACK_W-1:0]                  result
);

  localparam int LEVELS = $clog2(TRACK_W);

  logic [TRACK_W-1:0]             operand_a;
  logic [TRACK_W-1:0]             operand_b;
  logic [TRACK_W-1:0]             sum;
  logic [TRACK_W-1:0]             key_a;
  logic [TRACK_W-1:0]             key_b;
  logic [LEVELS:0][TRACK_W-1:0]   below;
  logic [LEVELS-1:0][TRACK_W-1:0] equal;
  logic                           less;
  logic                           take_a;
  logic                           take_b;
  logic [TRACK_W-1:0]             reversed_a;
  logic [TRACK_W-1:0]             shift_in;
  logic                           shift_fill;
  logic [TRACK_W-1:0]             shifted;
  logic [TRACK_W-1:0]             shifted_left;
  logic [TRACK_W-1:0]             early_result;
  logic [TRACK_W-1:0]             result_next;
  logic                           gated_clk;

  // Tap the operands
  rda_operand_tap u_tap_a (
    .select       (select_a),
    .segments     (segments),
    .early_sources(early_sources),
    .operand      (operand_a)
  );

  rda_operand_tap u_tap_b (
    .select       (select_b),
    .segments     (segments),
    .early_sources(early_sources),
    .operand      (operand_b)
  );

  // Add or subtract
  rda_prefix_adder #(
    .WIDTH(TRACK_W)
  ) u_adder (
    .a       (operand_a),
    .b       (operand_b ^ {TRACK_W{op[ALU_SUB]}}),
    .carry_in(op[ALU_SUB]),
    .sum     (sum)
  );

  // Compare signed beside the adder, so MIN and MAX stay off its carry tree
  // Inverting both sign bits turns the signed order into the unsigned one.
  assign key_a = {~operand_a[TRACK_W-1], operand_a[TRACK_W-2:0]};
  assign key_b = {~operand_b[TRACK_W-1], operand_b[TRACK_W-2:0]};
  assign below[0] = ~key_a & key_b;
  assign equal[0] = ~(key_a ^ key_b);

  for (genvar level = 0; level < LEVELS; level++) begin : g_compare
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < TRACK_W; i++) begin : g_bit
      if (i % (2 * SPAN) == 2 * SPAN - 1) begin : g_node
        assign below[level+1][i] = below[level][i] | (equal[level][i] & below[level][i-SPAN]);
      end else begin : g_pass
        assign below[level+1][i] = below[level][i];
      end

      // Skip the equality of the last level, which nothing reads
      if (level < LEVELS - 1) begin : g_equal
        if (i % (2 * SPAN) == 2 * SPAN - 1) begin : g_node
          assign equal[level+1][i] = equal[level][i] & equal[level][i-SPAN];
        end else begin : g_pass
          assign equal[level+1][i] = equal[level][i];
        end
      end
    end
  end

  assign less = below[LEVELS][TRACK_W-1];
  assign take_a = op[ALU_PASS] | (less ? op[ALU_MIN] : op[ALU_MAX]);
  assign take_b = less ? op[ALU_MAX] : op[ALU_MIN];

  // Shift right, reversing the bits around it for a left shift
  for (genvar i = 0; i < TRACK_W; i++) begin : g_reverse
    assign reversed_a[i] = operand_a[TRACK_W-1-i];
    assign shifted_left[i] = shifted[TRACK_W-1-i];
  end

  assign shift_in = op[ALU_SHL] ? reversed_a : operand_a;
  assign shift_fill = op[ALU_SRA] & operand_a[TRACK_W-1];
  assign shifted = TRACK_W'($signed({shift_fill, shift_in}) >>> operand_b[3:0]);

  // Combine the logic and shift results
  rda_onehot_mux #(
    .INPUTS(5),
    .WIDTH (TRACK_W)
  ) u_early_mux (
    .select({op[ALU_SHR] | op[ALU_SRA], op[ALU_SHL], op[ALU_XOR], op[ALU_OR], op[ALU_AND]}),
    .data  ({shifted, shifted_left, operand_a ^ operand_b, operand_a | operand_b, operand_a & operand_b}),
    .out   (early_result)
  );

  // Merge the sum and the compare-steered operands last
  assign result_next = early_result
                     | (sum & {TRACK_W{op[ALU_ADD] | op[ALU_SUB]}})
                     | (operand_a & {TRACK_W{take_a}})
                     | (operand_b & {TRACK_W{take_b}});

  // Clock the result only when an operation issues
  rda_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= result_next;
    end
  end

endmodule
