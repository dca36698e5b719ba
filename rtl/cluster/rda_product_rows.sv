// Booth product in carry-save form

module rda_product_rows (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [31:0] row_sum,
  output logic [31:0] row_carry
);

  localparam int DIGITS = 8;

  // Subtract 2^16 for the inverted sign bit of each of the eight rows, modulo 2^32.
  localparam logic [31:0] SIGN_CORRECTION = 32'hAAAB_0000;

  logic [16:0]             multiplier_padded;
  logic [DIGITS-1:0]       negate;
  logic [DIGITS:0][31:0]   rows;
  logic [2:0][1:0][31:0]   level1;
  logic [1:0][1:0][31:0]   level2;
  logic [1:0][31:0]        level3;

  // Reduce three rows to a sum row and a carry row, modulo 2^32
  function automatic logic [1:0][31:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    logic [30:0] majority;
    majority = (x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]);
    return {{majority, 1'b0}, x ^ y ^ z};
  endfunction

  assign multiplier_padded = {multiplier, 1'b0};

  // Form one partial product per radix-4 digit
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [2:0]  digit;
    logic        single;
    logic        double;
    logic [16:0] magnitude;
    logic [16:0] partial;
    logic [31:0] placed;

    // Recode three multiplier bits
    assign digit = multiplier_padded[2*j+:3];
    assign single = digit[1] ^ digit[0];
    assign double = (digit == 3'b100) | (digit == 3'b011);
    assign negate[j] = digit[2];

    // Select the multiple and take its ones' complement when negative
    assign magnitude = ({17{single}} & {multiplicand[15], multiplicand}) | ({17{double}} & {multiplicand, 1'b0});
    assign partial = magnitude ^ {17{negate[j]}};

    // Place the row with its sign bit inverted
    assign placed = {15'b0, ~partial[16], partial[15:0]};

    // Add the previous row's negate bit in the two free bits below this row
    if (j == 0) begin : g_first
      assign rows[j] = placed;
    end else begin : g_next
      assign rows[j] = (placed << (2 * j)) | ({31'b0, negate[j-1]} << (2 * j - 2));
    end
  end

  // Add the last negate bit to the sign correction row
  assign rows[DIGITS] = SIGN_CORRECTION | ({31'b0, negate[DIGITS-1]} << (2 * DIGITS - 2));

  // Compress nine rows to two in four levels
  assign level1[0] = compress(rows[0], rows[1], rows[2]);
  assign level1[1] = compress(rows[3], rows[4], rows[5]);
  assign level1[2] = compress(rows[6], rows[7], rows[8]);

  assign level2[0] = compress(level1[0][0], level1[0][1], level1[1][0]);
  assign level2[1] = compress(level1[1][1], level1[2][0], level1[2][1]);

  assign level3 = compress(level2[0][0], level2[0][1], level2[1][0]);

  assign {row_carry, row_sum} = compress(level3[0], level3[1], level2[1][1]);

endmodule
