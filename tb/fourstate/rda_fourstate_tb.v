// Four-state reset check

`timescale 1ns / 1ps

module rda_fourstate_tb;

  reg core_clk;
  reg fab_clk;
  reg core_rst_n;
  reg fab_rst_n;
  reg ahb_hsel;
  reg [31:0] ahb_haddr;
  reg [1:0] ahb_htrans;
  reg ahb_hwrite;
  reg [31:0] ahb_hwdata;
  reg sout_ready;
  reg checking;
  reg inject;
  integer unknown;
  integer samples;

  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;
  wire sin_ready;
  wire sout_valid;
  wire [31:0] sout_data;
  wire [135:0] xbus_out;
  wire [7:0] adc_control;
  wire [5:0] port_control;

  rda dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .sin_valid     (1'b0),
    .sin_ready     (sin_ready),
    .sin_data      (32'h0),
    .sout_valid    (sout_valid),
    .sout_ready    (sout_ready),
    .sout_data     (sout_data),
    .xbus_in       (136'h0),
    .xbus_out      (xbus_out),
    .adc_ain0      (1'b0),
    .adc_ain1      (1'b0),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ({32{1'b0}}),
    .scan_out      ()
  );

  // Quiet the kit memory models
  defparam dut.\u_ramunit0.u_ram.u_macro .VERBOSE = 0;
  defparam dut.\u_ramunit1.u_ram.u_macro .VERBOSE = 0;
  defparam dut.\u_ramunit2.u_ram.u_macro .VERBOSE = 0;
  defparam dut.\u_ramunit3.u_ram.u_macro .VERBOSE = 0;
  defparam dut.\u_seq.u_cwmem0.u_macro .VERBOSE = 0;
  defparam dut.\u_seq.u_cwmem1.u_macro .VERBOSE = 0;

  // Control pins as the ADC model sees them
  assign adc_control = {dut.u_adc.en, dut.u_adc.strobe, dut.u_adc.cal, dut.u_adc.gain, dut.u_adc.trim};
  assign port_control = {ahb_hreadyout, ahb_hresp, irq, sin_ready, sout_valid, 1'b0};

  initial begin
    core_clk = 1'b0;
    forever #6.25 core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #3.7;
    forever #10 fab_clk = ~fab_clk;
  end

  // Sample every control output on both clocks once reset has acted
  always @(negedge core_clk or negedge fab_clk) begin
    if (checking) begin
      samples = samples + 1;
      if (^port_control === 1'bx || ^adc_control === 1'bx) begin
        if (unknown < 10) begin
          $display("fourstate: unknown control output at %0t: hreadyout %b hresp %b irq %b sin_ready %b sout_valid %b adc %b",
                   $time, ahb_hreadyout, ahb_hresp, irq, sin_ready, sout_valid, adc_control);
        end
        unknown = unknown + 1;
      end
    end
  end

  // One AHB-Lite transfer, driven at falling edges
  task ahb_transfer;
    input write;
    input [31:0] addr;
    input [31:0] data;
    integer waits;
    begin
      @(negedge fab_clk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'd2;
      ahb_haddr = addr;
      ahb_hwrite = write;
      waits = 0;
      while (ahb_hreadyout !== 1'b1 && waits < 100) begin
        @(negedge fab_clk);
        waits = waits + 1;
      end
      @(negedge fab_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'd0;
      ahb_hwdata = data;
      while (ahb_hreadyout !== 1'b1 && waits < 100) begin
        @(negedge fab_clk);
        waits = waits + 1;
      end
      $display("fourstate: %0s %08h, response %b, read data %08h", write ? "write" : "read", addr, ahb_hresp, ahb_hrdata);
    end
  endtask

  initial begin
    checking = 1'b0;
    unknown = 0;
    samples = 0;
    inject = $test$plusargs("inject");
    $timeformat(-9, 1, " ns", 0);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 32'h0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0;
    sout_ready = 1'b1;

    // Hold both resets long enough for the synchronous ones to act
    $display("fourstate: both resets low");
    repeat (8) @(posedge fab_clk);
    checking = 1'b1;
    repeat (8) @(posedge fab_clk);
    #1.3;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    $display("fourstate: resets released at %0t", $time);

    // Idle, then a few register accesses
    repeat (20) @(posedge fab_clk);
    ahb_transfer(1'b0, 32'h4, 32'h0);
    ahb_transfer(1'b1, 32'hC, 32'h7F);
    ahb_transfer(1'b0, 32'h8, 32'h0);
    ahb_transfer(1'b1, 32'h60, 32'h1);
    ahb_transfer(1'b0, 32'h10010, 32'h0);

    // Run two idle control words, so that the control memory is read between unknown outputs
    ahb_transfer(1'b1, 32'h20000, 32'h0);
    ahb_transfer(1'b1, 32'h20004, 32'h0);
    ahb_transfer(1'b1, 32'h20008, 32'h0);
    ahb_transfer(1'b1, 32'h2000C, 32'h0);
    ahb_transfer(1'b1, 32'h14, 32'h1);
    ahb_transfer(1'b1, 32'h0, 32'h1);
    repeat (20) @(posedge fab_clk);
    ahb_transfer(1'b0, 32'h4, 32'h0);
    ahb_transfer(1'b0, 32'h8, 32'h0);
    if (inject) begin
      $display("fourstate: forcing irq unknown to show that the check fails");
      force irq = 1'bx;
    end
    repeat (60) @(posedge fab_clk);

    if (unknown != 0) begin
      $display("fourstate: FAIL, %0d of %0d samples had an unknown control output", unknown, samples);
      $fatal(1, "unknown control output after reset");
    end
    $display("fourstate: PASS, %0d samples with every control output known", samples);
    $finish;
  end

endmodule
