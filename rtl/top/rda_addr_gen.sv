// RAM-unit address generator

`default_nettype none

module rda_addr_gen (
  input  wire        clk,
  input  wire        srst,
  input  wire        scan_en,
  input  wire [3:0]  cfg_we,
  input  wire [31:0] cfg_wdata,
  output wire [31:0] cfg_base,
  output wire [31:0] cfg_stride01,
  output wire [31:0] cfg_stride2,
  output wire [31:0] cfg_modulus,
  input  wire        clear,
  input  wire        step,
  input  wire [2:0]  loop_event,
  output wire [8:0]  addr
);

  logic [8:0] base;
  logic [8:0] stride0;
  logic [8:0] stride1;
  logic [8:0] stride2;
  logic [9:0] modulus_field;
  logic [9:0] modulus;

  logic [8:0] offset_sum;
  logic [8:0] offset1;
  logic [8:0] offset2;

  logic [8:0] sum_stepped;
  logic [8:0] offset1_stepped;
  logic [8:0] offset2_stepped;
  logic [8:0] sum_after_loop0;

  logic [3:0] gated_clk;

  // Add modulo the ring size
  // One subtraction only, so both operands must already be below the modulus.
  function automatic logic [8:0] wrap_add(input logic [8:0] a, input logic [8:0] b, input logic [9:0] limit);
    logic [9:0] total;
    logic [10:0] reduced;
    total = {1'b0, a} + {1'b0, b};
    reduced = {1'b0, total} - {1'b0, limit};
    if (reduced[10]) begin
      wrap_add = total[8:0];
    end else begin
      wrap_add = reduced[8:0];
    end
  endfunction

  // Gate the configuration clocks
  for (genvar index = 0; index < 4; index++) begin : g_cfg_gate
    rda_clock_gate u_gate (
      .clk       (clk),
      .enable    (cfg_we[index] | srst),
      .scan_en   (scan_en),
      .gated_clk (gated_clk[index])
    );
  end

  // Store the configuration
  always_ff @(posedge gated_clk[0]) begin
    if (srst) begin
      base <= '0;
    end else begin
      base <= cfg_wdata[8:0];
    end
  end

  always_ff @(posedge gated_clk[1]) begin
    if (srst) begin
      stride0 <= '0;
      stride1 <= '0;
    end else begin
      stride0 <= cfg_wdata[8:0];
      stride1 <= cfg_wdata[24:16];
    end
  end

  always_ff @(posedge gated_clk[2]) begin
    if (srst) begin
      stride2 <= '0;
    end else begin
      stride2 <= cfg_wdata[8:0];
    end
  end

  always_ff @(posedge gated_clk[3]) begin
    if (srst) begin
      modulus_field <= '0;
    end else begin
      modulus_field <= cfg_wdata[9:0];
    end
  end

  assign cfg_base = {23'd0, base};
  assign cfg_stride01 = {7'd0, stride1, 7'd0, stride0};
  assign cfg_stride2 = {23'd0, stride2};
  assign cfg_modulus = {22'd0, modulus_field};

  // Read zero as the full 512 words
  assign modulus = (modulus_field == 10'd0) ? 10'd512 : modulus_field;

  // Prepare the offset for each kind of update
  assign sum_stepped = wrap_add(offset_sum, stride0, modulus);
  assign offset1_stepped = wrap_add(offset1, stride1, modulus);
  assign offset2_stepped = wrap_add(offset2, stride2, modulus);
  assign sum_after_loop0 = wrap_add(offset1_stepped, offset2, modulus);

  // Track the offset sum, not the innermost offset
  always_ff @(posedge clk) begin
    if (srst || clear || loop_event[2]) begin
      offset_sum <= '0;
      offset1 <= '0;
      offset2 <= '0;
    end else if (loop_event[1]) begin
      offset_sum <= offset2_stepped;
      offset1 <= '0;
      offset2 <= offset2_stepped;
    end else if (loop_event[0]) begin
      offset_sum <= sum_after_loop0;
      offset1 <= offset1_stepped;
    end else if (step) begin
      offset_sum <= sum_stepped;
    end
  end

  // Add the base, wrapping at the memory size
  assign addr = base + offset_sum;

endmodule

`default_nettype wire
