// Multiply-accumulate unit

module rda_mac
  import rda_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                advance,
  input  logic                                advance_next,
  input  logic [NUM_TRACKS-1:0][TRACK_W-1:0]  segments,
  input  logic [15-NUM_TRACKS:0][TRACK_W-1:0] early_sources,
  input  logic [15:0]                         select_a,
  input  logic [15:0]                         select_b,
  input  logic [2:0]                          op,
  input  logic                                operand_load,
  input  logic [NUM_TRACKS/2-1:0]             pair,
  output logic [2*TRACK_W-1:0]                accumulator
);

  logic [TRACK_W-1:0]            tap_a;
  logic [TRACK_W-1:0]            tap_b;
  logic                          operand_clk;
  logic [TRACK_W-1:0]            operand_a;
  logic [TRACK_W-1:0]            operand_b;
  logic [2:0]                    op_x1;
  logic [NUM_TRACKS/2-1:0]       pair_x1;
  logic                          product_x1;
  logic                          product_x1_next;
  logic                          product_load;
  logic [31:0]                   row_sum;
  logic [31:0]                   row_carry;
  logic [31:0]                   product;
  logic                          product_clk;
  logic [31:0]                   product_q;
  logic                          write_x1;
  logic                          use_product;
  logic                          add_acc_first;
  logic                          add_acc_third;
  logic                          write;
  logic                          write_next;
  logic                          accumulator_load;
  logic [NUM_TRACKS/2-1:0]       track_select;
  logic [31:0]                   term_first;
  logic [31:0]                   term_first_n;
  logic [31:0]                   pair_low_n;
  logic [31:0]                   pair_high_n;
  logic [31:0]                   term_second;
  logic [31:0]                   bit_generate;
  logic [31:0]                   bit_propagate;
  logic [31:0]                   half_sum;
  logic [31:0]                   accumulator_next;
  logic                          accumulator_clk;

  // Tap and register the operands in step X
  rda_operand_tap u_tap_a (
    .select       (select_a),
    .segments     (segments),
    .early_sources(early_sources),
    .operand      (tap_a)
  );

  rda_operand_tap u_tap_b (
    .select       (select_b),
    .segments     (segments),
    .early_sources(early_sources),
    .operand      (tap_b)
  );

  rda_clock_gate u_operand_gate (
    .clk      (clk),
    .enable   (operand_load),
    .scan_en  (scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else begin
      operand_a <= tap_a;
      operand_b <= tap_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_x1 <= MAC_NOP;
      pair_x1 <= '0;
      product_x1 <= 1'b0;
    end else if (advance) begin
      op_x1 <= op;
      pair_x1 <= pair;
      product_x1 <= operand_load;
    end
  end

  // Multiply in step X+1, carry-propagate add included
  rda_product_rows u_rows (
    .multiplicand(operand_a),
    .multiplier  (operand_b),
    .row_sum     (row_sum),
    .row_carry   (row_carry)
  );

  rda_prefix_adder #(
    .WIDTH(32)
  ) u_product_adder (
    .a       (row_sum),
    .b       (row_carry),
    .carry_in(1'b0),
    .sum     (product)
  );

  // Work out each gate enable a cycle ahead, so the gates see a flop output
  assign product_x1_next = advance ? operand_load : product_x1;
  assign write_x1 = (op_x1 != MAC_NOP) & (op_x1 <= MAC_CLR);
  assign write_next = advance ? write_x1 : write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_load <= 1'b0;
      accumulator_load <= 1'b0;
    end else begin
      product_load <= advance_next & product_x1_next;
      accumulator_load <= advance_next & write_next;
    end
  end

  rda_clock_gate u_product_gate (
    .clk      (clk),
    .enable   (product_load),
    .scan_en  (scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
    end else begin
      product_q <= product;
    end
  end

  // Decode the accumulate terms one step ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_product <= 1'b0;
      add_acc_first <= 1'b0;
      add_acc_third <= 1'b0;
      track_select <= '0;
      write <= 1'b0;
    end else if (advance) begin
      use_product <= product_x1;
      add_acc_first <= op_x1 == MAC_ADDT;
      add_acc_third <= op_x1 == MAC_MAC;
      track_select <= pair_x1 & {(NUM_TRACKS / 2){(op_x1 == MAC_MULT) | (op_x1 == MAC_ADDT) | (op_x1 == MAC_LDT)}};
      write <= write_x1;
    end
  end

  // Select the early terms in step X+2
  assign term_first = (product_q & {32{use_product}}) | (accumulator & {32{add_acc_first}});
  assign term_first_n = ~term_first;

  // Select the track pair inside the first adder level
  // These gates are kit cells, so the pair select and the bit generate and propagate take two
  // levels. Track pair p gives bit j from segment 2p + j / 16.
  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam int HALF = j / TRACK_W;
    localparam int K = j % TRACK_W;

    sky130_fd_sc_hd__a222oi_1 u_pair_low (
      .A1(segments[HALF][K]),
      .A2(track_select[0]),
      .B1(segments[2+HALF][K]),
      .B2(track_select[1]),
      .C1(accumulator[j]),
      .C2(add_acc_third),
      .Y (pair_low_n[j])
    );

    sky130_fd_sc_hd__a22oi_1 u_pair_high (
      .A1(segments[4+HALF][K]),
      .A2(track_select[2]),
      .B1(segments[6+HALF][K]),
      .B2(track_select[3]),
      .Y (pair_high_n[j])
    );

    // Generate and propagate of the first term and the OR of both pair selects
    if (j == 0) begin : g_first
      sky130_fd_sc_hd__a21oi_2 u_generate (
        .A1(pair_low_n[j]),
        .A2(pair_high_n[j]),
        .B1(term_first_n[j]),
        .Y (bit_generate[j])
      );

      assign bit_propagate[j] = 1'b0;
    end else begin : g_next
      sky130_fd_sc_hd__a21oi_1 u_generate (
        .A1(pair_low_n[j]),
        .A2(pair_high_n[j]),
        .B1(term_first_n[j]),
        .Y (bit_generate[j])
      );

      sky130_fd_sc_hd__nand3_1 u_propagate (
        .A(term_first_n[j]),
        .B(pair_low_n[j]),
        .C(pair_high_n[j]),
        .Y(bit_propagate[j])
      );
    end
  end

  assign term_second = ~(pair_low_n & pair_high_n);
  assign half_sum = term_first ^ term_second;

  // Accumulate
  rda_prefix_network #(
    .WIDTH   (32),
    .INVERTED(1'b0)
  ) u_network (
    .bit_generate (bit_generate),
    .bit_propagate(bit_propagate),
    .half_sum     (half_sum),
    .sum          (accumulator_next)
  );

  rda_clock_gate u_accumulator_gate (
    .clk      (clk),
    .enable   (accumulator_load),
    .scan_en  (scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator_next;
    end
  end

endmodule
