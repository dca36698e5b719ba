// Scan shift through every chain

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam logic [CHAINS-1:0] FABRIC = `FABRIC_CHAINS;
  localparam int BOUND = 1000;
  localparam int LIMIT = 1200;
  localparam int FLUSH = LIMIT;
  localparam int MARKER = 4;
  localparam int RANDOM_BITS = 60;
  localparam int CYCLES = FLUSH + LIMIT + MARKER + RANDOM_BITS;
  localparam real HALF_PERIOD = 25.0;

  reg core_clk = 1'b0;
  reg fab_clk = 1'b0;
  reg scan_en = 1'b1;
  reg scan_mode = 1'b1;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  reg stimulus [0:CHAINS-1][0:CYCLES-1];
  reg response [0:CHAINS-1][0:CYCLES-1];
  integer length [0:CHAINS-1];
  integer failures = 0;
  integer adc_changes = 0;

`ifdef TOP_LEVEL
  rda dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (1'b1),
    .fab_rst_n     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .irq           (),
    .sin_valid     (1'b0),
    .sin_ready     (),
    .sin_data      (32'h0),
    .sout_valid    (),
    .sout_ready    (1'b0),
    .sout_data     (),
    .xbus_in       (136'h0),
    .xbus_out      (),
    .adc_ain0      (1'b0),
    .adc_ain1      (1'b0),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Watch the ADC control pins, which scan_mode holds at their idle value
  wire [7:0] adc_control = {dut.u_adc.en, dut.u_adc.strobe, dut.u_adc.cal, dut.u_adc.gain, dut.u_adc.trim};

  always @(adc_control or posedge core_clk) begin
    if ($time > 0 && adc_control !== 8'h00) begin
      adc_changes = adc_changes + 1;
      if (adc_changes <= 5)
        $display("scan_shift: ADC control pins are %b at %0t ns", adc_control, $time);
    end
  end
`else
  rda_cluster dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .trk_in     (128'h0),
    .trk_out    (),
    .cw_in      (64'h0),
    .cw_valid   (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (8'h0),
    .cfg_wdata  (32'h0),
    .cfg_rdata  (),
    .mem_rdata0 (32'h0),
    .mem_rdata1 (32'h0),
    .mem_wdata  (),
    .mem_wvalid (),
    .mem_wacc   (),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Build each chain's stimulus
  // A flush of zeros first, then the marker 0110 whose first rising bit gives the chain length,
  // then random bits.
  task automatic build_stimulus;
    integer chain;
    integer cycle;
    integer seed;
    begin
      seed = 13;
      void'($value$plusargs("seed=%d", seed));
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
          if (cycle < FLUSH)
            stimulus[chain][cycle] = 1'b0;
          else if (cycle < FLUSH + MARKER)
            stimulus[chain][cycle] = (cycle == FLUSH + 1 || cycle == FLUSH + 2);
          else
            stimulus[chain][cycle] = $random(seed);
        end
      end
    end
  endtask

  // Shift the chains of one clock domain
  // The other domain's clock stays still, so a chain that strays into it breaks.
  task automatic shift_domain(input logic fabric);
    integer chain;
    integer cycle;
    begin
      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          if (FABRIC[chain] == fabric)
            scan_in[chain] = stimulus[chain][cycle];
        end
        #(HALF_PERIOD - 5.0);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          if (FABRIC[chain] == fabric)
            response[chain][cycle] = scan_out[chain];
        end
        #5.0;
        if (fabric)
          fab_clk = 1'b1;
        else
          core_clk = 1'b1;
        #HALF_PERIOD;
        fab_clk = 1'b0;
        core_clk = 1'b0;
        if (cycle % 500 == 0)
          $display("scan_shift: %0s cycle %0d of %0d", fabric ? "fab_clk" : "core_clk", cycle, CYCLES);
      end
    end
  endtask

  // Measure a chain and compare its output with its delayed input
  task automatic check_chain(input integer chain);
    integer cycle;
    integer edge_at;
    integer mismatches;
    integer compared;
    begin
      edge_at = -1;
      for (cycle = FLUSH; cycle < CYCLES && edge_at < 0; cycle = cycle + 1) begin
        if (response[chain][cycle] === 1'b1)
          edge_at = cycle;
      end
      length[chain] = edge_at < 0 ? -1 : edge_at - (FLUSH + 1);
      if (edge_at < 0) begin
        $display("scan_shift: FAIL chain %0d, the marker never reached scan_out[%0d] within %0d cycles",
                 chain, chain, LIMIT);
        failures = failures + 1;
      end else if (length[chain] < 1) begin
        $display("scan_shift: FAIL chain %0d has no flop between scan_in and scan_out", chain);
        failures = failures + 1;
      end else begin
        mismatches = 0;
        compared = 0;
        for (cycle = FLUSH; cycle < CYCLES; cycle = cycle + 1) begin
          compared = compared + 1;
          if (response[chain][cycle] !== stimulus[chain][cycle - length[chain]]) begin
            mismatches = mismatches + 1;
            if (mismatches <= 3)
              $display("scan_shift: chain %0d cycle %0d shifted out %b, expected %b",
                       chain, cycle, response[chain][cycle], stimulus[chain][cycle - length[chain]]);
          end
        end
        if (mismatches > 0) begin
          $display("scan_shift: FAIL chain %0d (%0s), length %0d, %0d of %0d bits differ",
                   chain, FABRIC[chain] ? "fab_clk" : "core_clk", length[chain], mismatches, compared);
          failures = failures + 1;
        end else if (length[chain] > BOUND) begin
          $display("scan_shift: FAIL chain %0d (%0s) holds %0d flops, more than %0d",
                   chain, FABRIC[chain] ? "fab_clk" : "core_clk", length[chain], BOUND);
          failures = failures + 1;
        end else begin
          $display("scan_shift: chain %0d (%0s) length %0d, %0d bits as shifted in",
                   chain, FABRIC[chain] ? "fab_clk" : "core_clk", length[chain], compared);
        end
      end
    end
  endtask

  integer chain;
  integer total;

  initial begin
    build_stimulus();
    $display("scan_shift: %0d chains, %0d cycles a domain, scan_en and scan_mode high", CHAINS, CYCLES);
    #100;
    if (FABRIC != {CHAINS{1'b1}})
      shift_domain(1'b0);
    if (FABRIC != {CHAINS{1'b0}})
      shift_domain(1'b1);

    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      check_chain(chain);
      if (length[chain] > 0)
        total = total + length[chain];
    end
    $display("scan_shift: FIGURE scan_flops_shifted %0d", total);
`ifdef TOP_LEVEL
    if (adc_changes > 0) begin
      $display("scan_shift: FAIL the ADC control pins left their idle value %0d times", adc_changes);
      failures = failures + 1;
    end else begin
      $display("scan_shift: ADC control pins held at 0 throughout");
    end
`endif
    if (failures > 0)
      $display("scan_shift: simulation FAIL, %0d failures", failures);
    else
      $display("scan_shift: simulation PASS");
    $finish;
  end

endmodule
