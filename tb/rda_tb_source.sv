// Input stream source

module rda_tb_source (
  input  logic        clk,
  input  logic        enable,
  input  logic        rewind,
  input  int          gap_percent,
  input  int          gap_max,
  input  int          limit,
  input  logic        sin_ready,
  output logic        sin_valid,
  output logic [31:0] sin_data,
  output int          sent
);
  timeunit 1ns;
  timeprecision 1ps;

  import rda_tb_pkg::*;

  int gap;

  initial begin
    sin_valid = 1'b0;
    sin_data = 32'h0;
    sent = 0;
    gap = 0;
  end

  // Offer words in order and hold each until it is taken
  always @(posedge clk) begin
    if (rewind) begin
      sin_valid <= 1'b0;
      sent <= 0;
      gap <= 0;
    end else begin
      if (sin_valid && sin_ready) begin
        sent <= sent + 1;
      end
      if (sin_valid && !sin_ready) begin
        sin_valid <= 1'b1;
      end else if (gap > 0) begin
        sin_valid <= 1'b0;
        gap <= gap - 1;
      end else begin
        int next;
        next = sent + int'(sin_valid && sin_ready);
        if (enable && next < sin_count && next < limit) begin
          if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
            sin_valid <= 1'b0;
            gap <= $urandom_range(gap_max);
          end else begin
            sin_valid <= 1'b1;
            sin_data <= sin_words[next];
          end
        end else begin
          sin_valid <= 1'b0;
        end
      end
    end
  end

endmodule
