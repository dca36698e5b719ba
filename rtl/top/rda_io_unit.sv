// Array input and output

`default_nettype none

module rda_io_unit
  import rda_pkg::*;
(
  input  wire         core_clk,
  input  wire         core_arst_n,

  // Context of this word, distribution stage
  input  wire [1:0]   word_context,

  // Static configuration
  input  wire         src_adc,
  input  wire         out_mode,
  input  wire [1:0]   out_pair,
  input  wire [4:0]   out_shift,

  // Input FIFO, core side
  input  wire         in_valid,
  input  wire [31:0]  in_data,
  output wire         in_ready,

  // ADC samples
  input  wire         sample_ready,
  input  wire [11:0]  sample_a,
  input  wire [11:0]  sample_b,

  // Array ends
  output wire [NUM_TRACKS*TRACK_W-1:0] array_in,
  input  wire [NUM_TRACKS*TRACK_W-1:0] array_out,

  // Output FIFO, core side
  output wire         out_valid,
  output wire [31:0]  out_data,
  input  wire         out_ready,

  // Events
  output wire         pop_done,
  output wire         push_done,
  output wire         underflow,
  output wire         overflow
);

  logic         pop_s4;
  logic         push_s4;
  logic         push_x;
  logic         push_s6;
  logic         push_s7;
  logic [31:0]  in_q;
  logic [NUM_TRACKS*TRACK_W-1:0] tracks_q;
  logic [31:0]  out_word_q;
  logic         pop_done_q;
  logic         push_done_q;
  logic         underflow_q;
  logic         overflow_q;

  logic [31:0]  sum_a;
  logic [31:0]  sum_b;
  logic [31:0]  scaled_a;
  logic [31:0]  scaled_b;
  logic [31:0]  out_word;

  // Decode the context of this word
  always_ff @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      pop_s4 <= 1'b0;
      push_s4 <= 1'b0;
    end else begin
      pop_s4 <= word_context[0] && !src_adc;
      push_s4 <= word_context[1];
    end
  end

  // Load the array input register
  // An empty FIFO gives a zero word.
  assign in_ready = pop_s4;

  always_ff @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      in_q <= '0;
    end else if (src_adc) begin
      if (sample_ready) begin
        in_q <= {{4{!sample_b[11]}}, !sample_b[11], sample_b[10:0], {4{!sample_a[11]}}, !sample_a[11], sample_a[10:0]};
      end
    end else if (pop_s4) begin
      in_q <= in_valid ? in_data : 32'd0;
    end
  end

  assign array_in = {{(NUM_TRACKS-2)*TRACK_W{1'b0}}, in_q};

  // Catch the tracks of the pushing step
  always_ff @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      push_x <= 1'b0;
      push_s6 <= 1'b0;
      tracks_q <= '0;
    end else begin
      push_x <= push_s4;
      push_s6 <= push_x;
      if (push_x) begin
        tracks_q <= array_out;
      end
    end
  end

  // Form the output word
  rda_tree_adder #(
    .WIDTH (32)
  ) u_adder_a (
    .a   (tracks_q[31:0]),
    .b   (tracks_q[63:32]),
    .sum (sum_a)
  );

  rda_tree_adder #(
    .WIDTH (32)
  ) u_adder_b (
    .a   (tracks_q[95:64]),
    .b   (tracks_q[127:96]),
    .sum (sum_b)
  );

  assign scaled_a = $signed(sum_a) >>> out_shift;
  assign scaled_b = $signed(sum_b) >>> out_shift;
  assign out_word = out_mode ? {scaled_b[15:0], scaled_a[15:0]} : tracks_q[32*out_pair +: 32];

  always_ff @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      push_s7 <= 1'b0;
      out_word_q <= '0;
    end else begin
      push_s7 <= push_s6;
      if (push_s6) begin
        out_word_q <= out_word;
      end
    end
  end

  assign out_valid = push_s7;
  assign out_data = out_word_q;

  // Report transfers and refusals
  always_ff @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      pop_done_q <= 1'b0;
      push_done_q <= 1'b0;
      underflow_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      pop_done_q <= pop_s4 && in_valid;
      push_done_q <= push_s7 && out_ready;
      underflow_q <= pop_s4 && !in_valid;
      overflow_q <= push_s7 && !out_ready;
    end
  end

  assign pop_done = pop_done_q;
  assign push_done = push_done_q;
  assign underflow = underflow_q;
  assign overflow = overflow_q;

endmodule

`default_nettype wire
