// Logarithmic shifter

module rda_shifter #(
  parameter int WIDTH = 16,
  parameter bit LEFT = 1'b0
) (
  input  logic [WIDTH-1:0]              data,
  input  logic                          fill,
  input  logic [1:0][$clog2(WIDTH)-1:0] amount,
  output logic [WIDTH-1:0]              shifted
);

  // The stages are inverting kit multiplexers, so that synthesis keeps one gate per stage.
  // Each stage therefore holds the opposite polarity of the one before. A left shift fills
  // with zero and ignores fill. Each half of the bits takes its own copy of the amount.

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] stage;
  logic [LEVELS-1:0]          stage_fill;

  assign stage[0] = data;
  assign stage_fill[0] = fill;

  // Shift by doubling distances
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << (level - 1);

    if (level < LEVELS) begin : g_fill
      assign stage_fill[level] = ~stage_fill[level-1];
    end

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      localparam int SOURCE = LEFT ? i - DISTANCE : i + DISTANCE;
      localparam int HALF = 2 * i / WIDTH;

      if (SOURCE >= 0 && SOURCE < WIDTH) begin : g_mux
        sky130_fd_sc_hd__mux2i_1 u_mux (
          .A0(stage[level-1][i]),
          .A1(stage[level-1][SOURCE]),
          .S (amount[HALF][level-1]),
          .Y (stage[level][i])
        );
      end else if (!LEFT) begin : g_edge_fill
        sky130_fd_sc_hd__mux2i_1 u_mux (
          .A0(stage[level-1][i]),
          .A1(stage_fill[level-1]),
          .S (amount[HALF][level-1]),
          .Y (stage[level][i])
        );
      end else if (level % 2 == 1) begin : g_zero
        sky130_fd_sc_hd__nand2b_1 u_gate (
          .A_N(amount[HALF][level-1]),
          .B  (stage[level-1][i]),
          .Y  (stage[level][i])
        );
      end else begin : g_one
        sky130_fd_sc_hd__nor2_1 u_gate (
          .A(amount[HALF][level-1]),
          .B(stage[level-1][i]),
          .Y(stage[level][i])
        );
      end
    end
  end

  // Restore the polarity after an odd number of stages
  assign shifted = stage[LEVELS] ^ {WIDTH{LEVELS % 2 == 1}};

endmodule
