// Kogge-Stone carry network

module rda_prefix_network #(
  parameter int WIDTH = 16,
  parameter bit INVERTED = 1'b1
) (
  input  logic [WIDTH-1:0] bit_generate,
  input  logic [WIDTH-1:0] bit_propagate,
  input  logic [WIDTH-1:0] half_sum,
  output logic [WIDTH-1:0] sum
);

  // The network is built from kit cells, because synthesis turned the behavioural tree into a
  // ripple of complex gates. Levels alternate between AOI and OAI nodes, so every signal has
  // the polarity of its level. bit_generate[0] must already hold the carry-in, and sum[0] is
  // half_sum[0] as given.

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] group_generate /* verilator split_var */;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]           carry /* verilator split_var */;
  logic [WIDTH-1:0]           carry_flipped /* verilator split_var */;

  // Tell the polarity of a level
  function automatic bit level_inverted(input int level);
    return INVERTED ^ bit'(level % 2);
  endfunction

  // Find the level at which the carry out of a bit is complete
  function automatic int finish_level(input int i);
    return (i == 0) ? 0 : $clog2(i + 1);
  endfunction

  // Tell whether a later level reads a finished carry in the other polarity
  function automatic bit needs_flip(input int i);
    return (finish_level(i) + 2 <= LEVELS) && (i + (1 << (finish_level(i) + 1)) < WIDTH);
  endfunction

  // Count the loads of a group generate output
  function automatic int generate_loads(input int level, input int i);
    int loads;
    if (i >= (1 << level)) begin
      loads = 1 + int'(i + (1 << level) < WIDTH);
    end else begin
      loads = int'(i + 1 < WIDTH) + int'(needs_flip(i));
      for (int later = level + 1; later <= LEVELS; later += 2) begin
        loads += int'(i + (1 << (later - 1)) < WIDTH);
      end
    end
    return loads;
  endfunction

  assign group_generate[0] = bit_generate;
  assign group_propagate[0] = bit_propagate;

  // Combine spans of doubling length
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_node
        logic lower;

        // Take the lower span from this level's inputs, or a finished carry of the right polarity
        if (level == 1 || i - SPAN >= SPAN / 2) begin : g_direct
          assign lower = group_generate[level-1][i-SPAN];
        end else if (level_inverted(finish_level(i - SPAN)) == level_inverted(level - 1)) begin : g_finished
          assign lower = carry[i-SPAN];
        end else begin : g_flipped
          assign lower = carry_flipped[i-SPAN];
        end

        // Merge the generate, upsizing nodes with four or more loads
        if (level_inverted(level - 1)) begin : g_oai
          if (generate_loads(level, i) >= 4) begin : g_strong
            sky130_fd_sc_hd__o21ai_2 u_generate (
              .A1(group_propagate[level-1][i]),
              .A2(lower),
              .B1(group_generate[level-1][i]),
              .Y (group_generate[level][i])
            );
          end else begin : g_weak
            sky130_fd_sc_hd__o21ai_1 u_generate (
              .A1(group_propagate[level-1][i]),
              .A2(lower),
              .B1(group_generate[level-1][i]),
              .Y (group_generate[level][i])
            );
          end
        end else begin : g_aoi
          if (generate_loads(level, i) >= 4) begin : g_strong
            sky130_fd_sc_hd__a21oi_2 u_generate (
              .A1(group_propagate[level-1][i]),
              .A2(lower),
              .B1(group_generate[level-1][i]),
              .Y (group_generate[level][i])
            );
          end else begin : g_weak
            sky130_fd_sc_hd__a21oi_1 u_generate (
              .A1(group_propagate[level-1][i]),
              .A2(lower),
              .B1(group_generate[level-1][i]),
              .Y (group_generate[level][i])
            );
          end
        end

        // Merge the propagate where a later level still reads it
        if (level < LEVELS && i >= 2 * SPAN) begin : g_propagate
          if (level_inverted(level - 1)) begin : g_nor
            sky130_fd_sc_hd__nor2_1 u_propagate (
              .A(group_propagate[level-1][i]),
              .B(group_propagate[level-1][i-SPAN]),
              .Y(group_propagate[level][i])
            );
          end else begin : g_nand
            sky130_fd_sc_hd__nand2_1 u_propagate (
              .A(group_propagate[level-1][i]),
              .B(group_propagate[level-1][i-SPAN]),
              .Y(group_propagate[level][i])
            );
          end
        end else begin : g_no_propagate
          assign group_propagate[level][i] = 1'b0;
        end
      end else begin : g_done
        assign group_generate[level][i] = 1'b0;
        assign group_propagate[level][i] = 1'b0;
      end
    end
  end

  // Collect the finished carries and the inverted copies that later levels read
  for (genvar i = 0; i < WIDTH; i++) begin : g_carry
    localparam int FINISH = finish_level(i);

    assign carry[i] = group_generate[FINISH][i];

    if (needs_flip(i)) begin : g_flip
      sky130_fd_sc_hd__inv_1 u_flip (
        .A(carry[i]),
        .Y(carry_flipped[i])
      );
    end else begin : g_no_flip
      assign carry_flipped[i] = 1'b0;
    end
  end

  // Add the carries
  assign sum[0] = half_sum[0];

  for (genvar i = 1; i < WIDTH; i++) begin : g_sum
    if (level_inverted(finish_level(i - 1))) begin : g_xnor
      sky130_fd_sc_hd__xnor2_1 u_sum (
        .A(half_sum[i]),
        .B(carry[i-1]),
        .Y(sum[i])
      );
    end else begin : g_xor
      sky130_fd_sc_hd__xor2_1 u_sum (
        .A(half_sum[i]),
        .B(carry[i-1]),
        .X(sum[i])
      );
    end
  end

endmodule
