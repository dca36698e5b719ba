// Signed less-than tree

module rda_signed_compare #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             less
);

  // The tree is built from kit cells, with AOI and OAI levels alternating as in the adder,
  // because synthesis turned the behavioural tree into a chain of majority gates.

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] below;
  logic [LEVELS:0][WIDTH-1:0] equal;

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

  // Merge spans of doubling length toward the top bit
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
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
        end else begin : g_oai
          sky130_fd_sc_hd__o21ai_1 u_below (
            .A1(equal[level-1][i]),
            .A2(below[level-1][i-SPAN]),
            .B1(below[level-1][i]),
            .Y (below[level][i])
          );
        end

        if (level < LEVELS) begin : g_equal
          if (level % 2 == 1) begin : g_nand
            sky130_fd_sc_hd__nand2_1 u_equal (
              .A(equal[level-1][i]),
              .B(equal[level-1][i-SPAN]),
              .Y(equal[level][i])
            );
          end else begin : g_nor
            sky130_fd_sc_hd__nor2_1 u_equal (
              .A(equal[level-1][i]),
              .B(equal[level-1][i-SPAN]),
              .Y(equal[level][i])
            );
          end
        end else begin : g_no_equal
          assign equal[level][i] = 1'b0;
        end
      end else begin : g_idle
        assign below[level][i] = 1'b0;
        assign equal[level][i] = 1'b0;
      end
    end
  end

  // Restore the polarity after an odd number of levels
  assign less = below[LEVELS][WIDTH-1] ^ (LEVELS % 2 == 1);

endmodule
