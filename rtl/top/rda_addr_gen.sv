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
  logic [8:0] loop0_sum;
  logic [8:0] loop1_sum;

  logic [8:0] step_sum;
  logic [8:0] loop0_next;
  logic [8:0] loop1_loop0;
  logic [8:0] loop1_next;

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

  // Keep the sum that each loop event would give
  // The per-level offsets are not stored. loop0_sum is (o0 + o1 + o2) after loop 0 jumps back,
  // that is o1 + S1 + o2, and loop1_sum is the sum after loop 1 jumps back, o2 + S2. Each
  // register then moves by one wrapped add per word, which needs strides below the modulus.
  assign step_sum = wrap_add(offset_sum, stride0, modulus);
  assign loop0_next = wrap_add(loop0_sum, stride1, modulus);
  assign loop1_loop0 = wrap_add(loop1_sum, stride1, modulus);
  assign loop1_next = wrap_add(loop1_sum, stride2, modulus);

  always_ff @(posedge clk) begin
    if (srst) begin
      offset_sum <= '0;
      loop0_sum <= '0;
      loop1_sum <= '0;
    end else if (clear || loop_event[2]) begin
      offset_sum <= '0;
      loop0_sum <= stride1;
      loop1_sum <= stride2;
    end else if (loop_event[1]) begin
      offset_sum <= loop1_sum;
      loop0_sum <= loop1_loop0;
      loop1_sum <= loop1_next;
    end else if (loop_event[0]) begin
      offset_sum <= loop0_sum;
      loop0_sum <= loop0_next;
    end else if (step) begin
      offset_sum <= step_sum;
    end
  end

  // Add the base, wrapping at the memory size
  assign addr = base + offset_sum;

endmodule

`default_nettype wire
