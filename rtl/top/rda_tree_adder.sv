// Parallel-prefix adder

`default_nettype none

module rda_tree_adder #(
  parameter int WIDTH = 32
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  output wire [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]             propagate;
  logic [LEVELS:0][WIDTH-1:0]   group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;

  // Form bit generate and propagate
  assign propagate = a ^ b;
  assign group_generate[0] = a & b;
  assign group_propagate[0] = propagate;

  // Combine spans of doubling length
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_node
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-SPAN]);
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
      end

      // Skip the propagate of the last level, which nothing reads
      if (level < LEVELS - 1) begin : g_propagate
        if (i >= SPAN) begin : g_node
          assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-SPAN];
        end else begin : g_pass
          assign group_propagate[level+1][i] = group_propagate[level][i];
        end
      end
    end
  end

  // Add the carries
  assign sum = propagate ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule

`default_nettype wire
