// Kogge-Stone prefix adder

module rda_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] generate_n;
  logic [WIDTH-1:0] propagate_n;
  logic [WIDTH-1:0] half_sum;

  // Fold the carry-in into bit 0
  // Bit 0 is left to synthesis, so that a tied carry-in reduces it to a NAND and an XOR.
  assign generate_n[0] = ~((a[0] & b[0]) | (carry_in & (a[0] | b[0])));
  assign propagate_n[0] = 1'b1;
  assign half_sum[0] = a[0] ^ b[0] ^ carry_in;

  // Form the bit generate, propagate and half sum
  for (genvar i = 1; i < WIDTH; i++) begin : g_bit
    sky130_fd_sc_hd__nand2_1 u_generate (
      .A(a[i]),
      .B(b[i]),
      .Y(generate_n[i])
    );

    sky130_fd_sc_hd__nor2_1 u_propagate (
      .A(a[i]),
      .B(b[i]),
      .Y(propagate_n[i])
    );

    sky130_fd_sc_hd__xor2_1 u_half_sum (
      .A(a[i]),
      .B(b[i]),
      .X(half_sum[i])
    );
  end

  // Add the carries
  rda_prefix_network #(
    .WIDTH   (WIDTH),
    .INVERTED(1'b1)
  ) u_network (
    .bit_generate (generate_n),
    .bit_propagate(propagate_n),
    .half_sum     (half_sum),
    .sum          (sum)
  );

endmodule
