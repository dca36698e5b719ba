// Signed less-than tree

module rda_signed_compare #(
  parameter int WIDTH = 16,
  parameter int COPIES = 1
) (
  input  logic [WIDTH-1:0]  a,
  input  logic [WIDTH-1:0]  b,
  output logic [COPIES-1:0] less,
  output logic [COPIES-1:0] less_n
);

  // The tree is built from kit cells, with AOI and OAI levels alternating as in the adder,
  // because synthesis turned the behavioural tree into a chain of majority gates.

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS-1:0][WIDTH-1:0] below;
  logic [LEVELS-1:0][WIDTH-1:0] equal;

  // Compare each bit, the sign bit with the order reversed
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (i == WIDTH - 1) begin : g_sign
      sky130_fd_sc_hd__nor2b_1 u_below (
        .A  (b[i]),
        .B_N(a[i]),
        .Y  (below[0][i])
      );
    end else begin : g_magnitude
      sky130_fd_sc_hd__nor2b_1 u_below (
        .A  (a[i]),
        .B_N(b[i]),
        .Y  (below[0][i])
      );
    end

    sky130_fd_sc_hd__xnor2_1 u_equal (
      .A(a[i]),
      .B(b[i]),
      .Y(equal[0][i])
    );
  end

  // Merge spans of doubling length toward the top bit, all but the last level
  for (genvar level = 1; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i % (2 * SPAN) == 2 * SPAN - 1) begin : g_node
        if (level % 2 == 1) begin : g_aoi
          sky130_fd_sc_hd__a21oi_1 u_below (
            .A1(equal[level-1][i]),
            .A2(below[level-1][i-SPAN]),
            .B1(below[level-1][i]),
            .Y (below[level][i])
          );

          sky130_fd_sc_hd__nand2_1 u_equal (
            .A(equal[level-1][i]),
            .B(equal[level-1][i-SPAN]),
            .Y(equal[level][i])
          );
        end else begin : g_oai
          sky130_fd_sc_hd__o21ai_1 u_below (
            .A1(equal[level-1][i]),
            .A2(below[level-1][i-SPAN]),
            .B1(below[level-1][i]),
            .Y (below[level][i])
          );

          sky130_fd_sc_hd__nor2_1 u_equal (
            .A(equal[level-1][i]),
            .B(equal[level-1][i-SPAN]),
            .Y(equal[level][i])
          );
        end
      end else begin : g_idle
        assign below[level][i] = 1'b0;
        assign equal[level][i] = 1'b0;
      end
    end
  end

  // Build the last level once for each group of loads and in both polarities
  // The result steers every bit of the ALU merge, so each copy drives only its share of them.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    if (LEVELS % 2 == 1) begin : g_aoi
      sky130_fd_sc_hd__a21o_2 u_less (
        .A1(equal[LEVELS-1][WIDTH-1]),
        .A2(below[LEVELS-1][WIDTH/2-1]),
        .B1(below[LEVELS-1][WIDTH-1]),
        .X (less[c])
      );

      sky130_fd_sc_hd__a21oi_2 u_less_n (
        .A1(equal[LEVELS-1][WIDTH-1]),
        .A2(below[LEVELS-1][WIDTH/2-1]),
        .B1(below[LEVELS-1][WIDTH-1]),
        .Y (less_n[c])
      );
    end else begin : g_oai
      sky130_fd_sc_hd__o21ai_2 u_less (
        .A1(equal[LEVELS-1][WIDTH-1]),
        .A2(below[LEVELS-1][WIDTH/2-1]),
        .B1(below[LEVELS-1][WIDTH-1]),
        .Y (less[c])
      );

      sky130_fd_sc_hd__o21a_2 u_less_n (
        .A1(equal[LEVELS-1][WIDTH-1]),
        .A2(below[LEVELS-1][WIDTH/2-1]),
        .B1(below[LEVELS-1][WIDTH-1]),
        .X (less_n[c])
      );
    end
  end

endmodule
