// Output stream sink and checker

module rda_tb_sink (
  input  logic        clk,
  input  logic        fab_rst_n,
  input  logic        clear,
  input  logic        check,
  input  int          expect_base,
  input  int          ready_mode,
  input  logic        protocol,
  input  longint      stamp,
  input  logic        sout_valid,
  input  logic [31:0] sout_data,
  output logic        sout_ready,
  output int          received,
  output int          errors
);
  timeunit 1ns;
  timeprecision 1ps;

  import rda_tb_pkg::*;

  logic [31:0] words [0:MAX_WORDS-1];
  longint stamps [0:MAX_WORDS-1];
  longint times [0:MAX_WORDS-1];
  int stretch;
  int word_errors;
  int protocol_errors;
  logic held;
  logic [31:0] held_data;

  assign errors = word_errors + protocol_errors;

  initial begin
    sout_ready = 1'b0;
    received = 0;
    word_errors = 0;
    protocol_errors = 0;
    stretch = 0;
    held = 1'b0;
  end

  // Hold a refused word unchanged until it is taken
  always @(posedge clk) begin
    if (protocol && held && !sout_valid) begin
      $display("sink: sout_valid fell before its word was taken at %0t", $time);
      protocol_errors <= protocol_errors + 1;
    end
    if (protocol && held && sout_valid && sout_data !== held_data) begin
      $display("sink: sout_data changed from %08h to %08h while refused at %0t", held_data, sout_data, $time);
      protocol_errors <= protocol_errors + 1;
    end
    if (protocol && fab_rst_n && !sout_valid && sout_data !== held_data) begin
      $display("sink: sout_data changed from %08h to %08h while sout_valid was low at %0t", held_data, sout_data, $time);
      protocol_errors <= protocol_errors + 1;
    end
    held <= sout_valid && !sout_ready;
    held_data <= sout_data;
  end

  // Take words and compare them in order
  always @(posedge clk) begin
    if (clear) begin
      received <= 0;
      word_errors <= 0;
    end else if (sout_valid && sout_ready) begin
      if (received < MAX_WORDS) begin
        words[received] <= sout_data;
        stamps[received] <= stamp;
        times[received] <= longint'($time);
      end
      if (check) begin
        if (expect_base + received >= sout_count) begin
          $display("sink: extra word %0d = %08h at %0t", received, sout_data, $time);
          word_errors <= word_errors + 1;
        end else if (sout_data !== sout_words[expect_base + received]) begin
          $display("sink: word %0d expected %08h got %08h at %0t",
                   expect_base + received, sout_words[expect_base + received], sout_data, $time);
          word_errors <= word_errors + 1;
        end
      end
      received <= received + 1;
    end
  end

  // Drive ready from the selected pattern
  always @(posedge clk) begin
    case (ready_mode)
      READY_ALWAYS: begin
        sout_ready <= 1'b1;
      end
      READY_STALLS: begin
        if (stretch > 0) begin
          stretch <= stretch - 1;
        end else if (sout_ready) begin
          sout_ready <= 1'b0;
          stretch <= $urandom_range(150, 30);
        end else begin
          sout_ready <= 1'b1;
          stretch <= $urandom_range(40);
        end
      end
      // Hold ready low for short stretches, and one time in ten long enough to fill the output FIFO
      READY_RANDOM: begin
        if (stretch > 0) begin
          stretch <= stretch - 1;
        end else if (sout_ready) begin
          sout_ready <= 1'b0;
          stretch <= $urandom_range(9) == 0 ? $urandom_range(200, 120) : $urandom_range(20);
        end else begin
          sout_ready <= 1'b1;
          stretch <= $urandom_range(1) == 0 ? 0 : $urandom_range(15);
        end
      end
      // Release ready for single cycles
      READY_PULSES: begin
        if (stretch > 0) begin
          stretch <= stretch - 1;
        end else if (sout_ready) begin
          sout_ready <= 1'b0;
          stretch <= $urandom_range(3);
        end else begin
          sout_ready <= 1'b1;
        end
      end
      default: begin
        sout_ready <= 1'b0;
      end
    endcase
  end

endmodule
