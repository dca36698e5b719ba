// Crossing-bus driver and checker

module rda_tb_xbus (
  input  logic         clk,
  input  logic [135:0] xbus_out,
  output logic [135:0] xbus_in,
  output int           checked,
  output int           errors
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [135:0] sent [0:2];
  int driven;

  initial begin
    xbus_in = '0;
    checked = 0;
    errors = 0;
    driven = 0;
  end

  // Drive a fresh random word after every edge and compare with the word of two edges earlier
  always @(posedge clk) begin
    logic [135:0] word;
    if (driven >= 3 && xbus_out !== sent[2]) begin
      if (errors < 5) begin
        $display("xbus: expected %034h got %034h at %0t", sent[2], xbus_out, $time);
      end
      errors <= errors + 1;
    end
    if (driven >= 3) begin
      checked <= checked + 1;
    end
    for (int i = 0; i < 5; i++) begin
      word[32*i +: 32] = $urandom;
    end
    word[135:128] = 8'($urandom);
    sent[0] <= word;
    sent[1] <= sent[0];
    sent[2] <= sent[1];
    xbus_in <= word;
    driven <= driven + 1;
  end

endmodule
