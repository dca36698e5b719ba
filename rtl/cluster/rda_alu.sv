// Arithmetic and logic unit

module rda_alu
  import rda_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [NUM_TRACKS-1:0][TRACK_W-1:0]  segments,
  input  logic [NUM_TRACKS-1:0][TRACK_W-1:0]  segments_n,
  input  logic [15-NUM_TRACKS:0][TRACK_W-1:0] early_sources,
  input  logic [15:0]                         select_a,
  input  logic [15:0]                         select_b,
  input  logic [ALU_MAX:ALU_PASS]             op,
  input  logic                                load,
  output logic [TRACK_W-1:0]                  result
);

  localparam int LEVELS = $clog2(TRACK_W);

  logic                           subtract;
  logic [NUM_TRACKS-1:0]          select_a_plain;
  logic [NUM_TRACKS-1:0]          select_a_inverted;
  logic [TRACK_W-1:0]             early_a;
  logic [TRACK_W-1:0]             early_a_adder;
  logic [TRACK_W-1:0]             early_b;
  logic [TRACK_W-1:0]             a_low;
  logic [TRACK_W-1:0]             a_high;
  logic [TRACK_W-1:0]             operand_a;
  logic [TRACK_W-1:0]             operand_b;
  logic [TRACK_W-1:0]             operand_b_adder;
  logic [TRACK_W-1:0]             generate_n;
  logic [TRACK_W-1:0]             propagate_n;
  logic [TRACK_W-1:0]             half_sum;
  logic [TRACK_W-1:0]             sum;
  logic [TRACK_W-1:0]             compare_a;
  logic [TRACK_W-1:0]             compare_b;
  logic [1:0]                     less;
  logic [1:0]                     less_n;
  logic [TRACK_W-1:0]             value_if_less;
  logic [TRACK_W-1:0]             value_if_more;
  logic [TRACK_W-1:0]             shift_data;
  logic [1:0][LEVELS-1:0]         amount_right;
  logic [1:0][LEVELS-1:0]         amount_left;
  logic                           shift_fill;
  logic [TRACK_W-1:0]             shifted_right;
  logic [TRACK_W-1:0]             shifted_left;
  logic                           shift_right_enable;
  logic                           sum_enable;
  logic [TRACK_W-1:0]             logic_and;
  logic [TRACK_W-1:0]             logic_or;
  logic [TRACK_W-1:0]             logic_xor;
  logic [TRACK_W-1:0]             result_next;
  logic                           gated_clk;

  // Subtract as the complement of ~A + B
  // Operand A is inverted at its tap, from the inverted segments, and the adder takes no carry-in,
  // so the late operand passes no extra gate. The bits of ~(~A + B) = A - B are A ^ B ^ carry, so
  // the half sum restores A.
  assign subtract = op[ALU_SUB];
  assign select_a_plain = select_a[NUM_TRACKS-1:0] & ~{NUM_TRACKS{subtract}};
  assign select_a_inverted = select_a[NUM_TRACKS-1:0] & {NUM_TRACKS{subtract}};

  // Tap the early sources, inverting operand A's for a subtraction
  rda_onehot_mux #(
    .INPUTS(16 - NUM_TRACKS),
    .WIDTH (TRACK_W)
  ) u_early_mux_a (
    .select(select_a[15:NUM_TRACKS]),
    .data  (early_sources),
    .out   (early_a)
  );

  rda_onehot_mux #(
    .INPUTS(16 - NUM_TRACKS),
    .WIDTH (TRACK_W)
  ) u_early_mux_b (
    .select(select_b[15:NUM_TRACKS]),
    .data  (early_sources),
    .out   (early_b)
  );

  assign early_a_adder = early_a ^ {TRACK_W{subtract & (|select_a[15:NUM_TRACKS])}};

  // Tap the segments and form the bit generate and propagate
  // These gates are kit cells, so that the segments reach the carry network through three levels.
  for (genvar i = 0; i < TRACK_W; i++) begin : g_bit
    logic [NUM_TRACKS-1:0]   pair_a;
    logic [NUM_TRACKS/2-1:0] pair_b;

    // Select a segment or its inverse for operand A, merging the early source last
    for (genvar t = 0; t < NUM_TRACKS - 1; t++) begin : g_pair_a
      sky130_fd_sc_hd__a22oi_1 u_pair (
        .A1(segments[t][i]),
        .A2(select_a_plain[t]),
        .B1(segments_n[t][i]),
        .B2(select_a_inverted[t]),
        .Y (pair_a[t])
      );
    end

    sky130_fd_sc_hd__a221oi_1 u_pair_a_last (
      .A1(segments[NUM_TRACKS-1][i]),
      .A2(select_a_plain[NUM_TRACKS-1]),
      .B1(segments_n[NUM_TRACKS-1][i]),
      .B2(select_a_inverted[NUM_TRACKS-1]),
      .C1(early_a_adder[i]),
      .Y (pair_a[NUM_TRACKS-1])
    );

    sky130_fd_sc_hd__nand4_1 u_a_low (
      .A(pair_a[0]),
      .B(pair_a[1]),
      .C(pair_a[2]),
      .D(pair_a[3]),
      .Y(a_low[i])
    );

    sky130_fd_sc_hd__nand4_1 u_a_high (
      .A(pair_a[4]),
      .B(pair_a[5]),
      .C(pair_a[6]),
      .D(pair_a[7]),
      .Y(a_high[i])
    );

    // Select a segment pair for operand B, merging the early source last
    // The bits of the shift amount drive six gates, so their pair gates are upsized.
    if (i < LEVELS) begin : g_pair_b_strong
      for (genvar q = 0; q < NUM_TRACKS / 2 - 1; q++) begin : g_pair
        sky130_fd_sc_hd__a22oi_2 u_pair (
          .A1(segments[2*q][i]),
          .A2(select_b[2*q]),
          .B1(segments[2*q+1][i]),
          .B2(select_b[2*q+1]),
          .Y (pair_b[q])
        );
      end

      sky130_fd_sc_hd__a221oi_2 u_pair_last (
        .A1(segments[NUM_TRACKS-2][i]),
        .A2(select_b[NUM_TRACKS-2]),
        .B1(segments[NUM_TRACKS-1][i]),
        .B2(select_b[NUM_TRACKS-1]),
        .C1(early_b[i]),
        .Y (pair_b[NUM_TRACKS/2-1])
      );
    end else begin : g_pair_b
      for (genvar q = 0; q < NUM_TRACKS / 2 - 1; q++) begin : g_pair
        sky130_fd_sc_hd__a22oi_1 u_pair (
          .A1(segments[2*q][i]),
          .A2(select_b[2*q]),
          .B1(segments[2*q+1][i]),
          .B2(select_b[2*q+1]),
          .Y (pair_b[q])
        );
      end

      sky130_fd_sc_hd__a221oi_1 u_pair_last (
        .A1(segments[NUM_TRACKS-2][i]),
        .A2(select_b[NUM_TRACKS-2]),
        .B1(segments[NUM_TRACKS-1][i]),
        .B2(select_b[NUM_TRACKS-1]),
        .C1(early_b[i]),
        .Y (pair_b[NUM_TRACKS/2-1])
      );
    end

    // Give the adder its own copy of operand B, away from the shifter's loads
    (* keep *)
    sky130_fd_sc_hd__nand4_1 u_b_adder (
      .A(pair_b[0]),
      .B(pair_b[1]),
      .C(pair_b[2]),
      .D(pair_b[3]),
      .Y(operand_b_adder[i])
    );

    (* keep *)
    sky130_fd_sc_hd__nand4_1 u_b (
      .A(pair_b[0]),
      .B(pair_b[1]),
      .C(pair_b[2]),
      .D(pair_b[3]),
      .Y(operand_b[i])
    );

    // Give the compare its own copy of both operands, so its tree starts on light nets
    (* keep *)
    sky130_fd_sc_hd__nand4_1 u_compare_b (
      .A(pair_b[0]),
      .B(pair_b[1]),
      .C(pair_b[2]),
      .D(pair_b[3]),
      .Y(compare_b[i])
    );

    (* keep *)
    sky130_fd_sc_hd__or2_1 u_compare_a (
      .A(a_low[i]),
      .B(a_high[i]),
      .X(compare_a[i])
    );

    // Give each shifter its own copy of operand A and of the shift amount
    sky130_fd_sc_hd__or2_1 u_shift_data (
      .A(a_low[i]),
      .B(a_high[i]),
      .X(shift_data[i])
    );

    if (i < LEVELS) begin : g_amount
      for (genvar h = 0; h < 2; h++) begin : g_half
        (* keep *)
        sky130_fd_sc_hd__nand4_2 u_amount_right (
          .A(pair_b[0]),
          .B(pair_b[1]),
          .C(pair_b[2]),
          .D(pair_b[3]),
          .Y(amount_right[h][i])
        );

        (* keep *)
        sky130_fd_sc_hd__nand4_2 u_amount_left (
          .A(pair_b[0]),
          .B(pair_b[1]),
          .C(pair_b[2]),
          .D(pair_b[3]),
          .Y(amount_left[h][i])
        );
      end
    end

    // Generate and propagate of (A or ~A) and B
    if (i == 0) begin : g_first
      sky130_fd_sc_hd__o21ai_2 u_generate (
        .A1(a_low[i]),
        .A2(a_high[i]),
        .B1(operand_b_adder[i]),
        .Y (generate_n[i])
      );

      assign propagate_n[i] = 1'b1;
    end else begin : g_next
      sky130_fd_sc_hd__o21ai_1 u_generate (
        .A1(a_low[i]),
        .A2(a_high[i]),
        .B1(operand_b_adder[i]),
        .Y (generate_n[i])
      );

      sky130_fd_sc_hd__nor3_1 u_propagate (
        .A(a_low[i]),
        .B(a_high[i]),
        .C(operand_b_adder[i]),
        .Y(propagate_n[i])
      );
    end
  end

  // Operand A is inverted only for a subtraction, which reads nothing but the sum
  assign operand_a = a_low | a_high;
  assign half_sum = operand_a ^ operand_b_adder ^ {TRACK_W{subtract}};

  // Add or subtract
  rda_prefix_network #(
    .WIDTH   (TRACK_W),
    .INVERTED(1'b1)
  ) u_network (
    .bit_generate (generate_n),
    .bit_propagate(propagate_n),
    .half_sum     (half_sum),
    .sum          (sum)
  );

  // Compare signed beside the adder, so MIN and MAX stay off its carry tree
  rda_signed_compare #(
    .WIDTH (TRACK_W),
    .COPIES(2)
  ) u_compare (
    .a     (compare_a),
    .b     (compare_b),
    .less  (less),
    .less_n(less_n)
  );

  // Prepare the MIN and MAX results for either outcome while the compare settles
  assign value_if_less = (operand_a & {TRACK_W{op[ALU_MIN]}}) | (operand_b & {TRACK_W{op[ALU_MAX]}});
  assign value_if_more = (operand_a & {TRACK_W{op[ALU_MAX]}}) | (operand_b & {TRACK_W{op[ALU_MIN]}});

  // Shift both ways
  assign shift_fill = op[ALU_SRA] & shift_data[TRACK_W-1];

  rda_shifter #(
    .WIDTH(TRACK_W),
    .LEFT (1'b0)
  ) u_shift_right (
    .data   (shift_data),
    .fill   (shift_fill),
    .amount (amount_right),
    .shifted(shifted_right)
  );

  rda_shifter #(
    .WIDTH(TRACK_W),
    .LEFT (1'b1)
  ) u_shift_left (
    .data   (shift_data),
    .fill   (1'b0),
    .amount (amount_left),
    .shifted(shifted_left)
  );

  // Merge the results in two levels, the compare entering at the first level beside the sum
  // Every select is zero except the one of the issued operation.
  assign shift_right_enable = op[ALU_SHR] | op[ALU_SRA];
  assign sum_enable = op[ALU_ADD] | op[ALU_SUB];
  assign logic_and = operand_a & operand_b;
  assign logic_or = operand_a | operand_b;
  assign logic_xor = operand_a ^ operand_b;

  for (genvar i = 0; i < TRACK_W; i++) begin : g_merge
    localparam int COPY = i / (TRACK_W / 2);

    logic sum_or_right_n;
    logic left_or_logic_n;
    logic xor_or_pass_n;
    logic min_max_n;

    sky130_fd_sc_hd__a22oi_1 u_sum_or_right (
      .A1(sum[i]),
      .A2(sum_enable),
      .B1(shifted_right[i]),
      .B2(shift_right_enable),
      .Y (sum_or_right_n)
    );

    sky130_fd_sc_hd__a222oi_1 u_left_or_logic (
      .A1(shifted_left[i]),
      .A2(op[ALU_SHL]),
      .B1(logic_and[i]),
      .B2(op[ALU_AND]),
      .C1(logic_or[i]),
      .C2(op[ALU_OR]),
      .Y (left_or_logic_n)
    );

    sky130_fd_sc_hd__a22oi_1 u_xor_or_pass (
      .A1(logic_xor[i]),
      .A2(op[ALU_XOR]),
      .B1(operand_a[i]),
      .B2(op[ALU_PASS]),
      .Y (xor_or_pass_n)
    );

    sky130_fd_sc_hd__a22oi_1 u_min_max (
      .A1(value_if_less[i]),
      .A2(less[COPY]),
      .B1(value_if_more[i]),
      .B2(less_n[COPY]),
      .Y (min_max_n)
    );

    // The compare takes the fastest input, the sum the next
    sky130_fd_sc_hd__nand4_1 u_merge (
      .A(min_max_n),
      .B(sum_or_right_n),
      .C(left_or_logic_n),
      .D(xor_or_pass_n),
      .Y(result_next[i])
    );
  end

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
