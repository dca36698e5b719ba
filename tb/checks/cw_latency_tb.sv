// Control-word latency to every cluster

`timescale 1ns / 1ps

module cw_latency_tb;

  localparam integer CLUSTERS = 4;
  localparam integer REQUIRED = 4;
  localparam [7:0] PROGRAM_START = 8'h10;
  localparam [7:0] PROGRAM_END = 8'h1F;
  localparam [7:0] LOOP_START = 8'h18;
  localparam [7:0] LOOP_END = 8'h1B;
  localparam integer LOOP_COUNT = 3;
  localparam integer MAX_WORDS = 256;

  reg core_clk;
  reg fab_clk;
  reg core_rst_n;
  reg fab_rst_n;
  reg ahb_hsel;
  reg [31:0] ahb_haddr;
  reg [1:0] ahb_htrans;
  reg ahb_hwrite;
  reg [31:0] ahb_hwdata;

  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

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
    .irq           (),
    .sin_valid     (1'b0),
    .sin_ready     (),
    .sin_data      (32'h0),
    .sout_valid    (),
    .sout_ready    (1'b1),
    .sout_data     (),
    .xbus_in       (136'h0),
    .xbus_out      (),
    .adc_ain0      (1'b0),
    .adc_ain1      (1'b0),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (22'h0),
    .scan_out      ()
  );

  // Probe the program counter and the cluster entry registers
  // A cluster registers each unit's field of the word on entry, 12 fields of 4 bits. The test
  // gives the units fields 0 to 11, so the entry registers hold bits 47:0 of the word.
  localparam integer UNITS = 12;
  wire [7:0] pc = dut.\u_seq.pc_q ;
  wire issue = dut.\u_seq.issue ;
  wire [4*UNITS-1:0] entry_word [0:CLUSTERS-1];
  wire entry_valid [0:CLUSTERS-1];
  assign entry_word[0] = dut.\u_cluster0.u_decode.unit_value ;
  assign entry_word[1] = dut.\u_cluster1.u_decode.unit_value ;
  assign entry_word[2] = dut.\u_cluster2.u_decode.unit_value ;
  assign entry_word[3] = dut.\u_cluster3.u_decode.unit_value ;
  assign entry_valid[0] = dut.\u_cluster0.u_decode.cwv_q ;
  assign entry_valid[1] = dut.\u_cluster1.u_decode.cwv_q ;
  assign entry_valid[2] = dut.\u_cluster2.u_decode.cwv_q ;
  assign entry_valid[3] = dut.\u_cluster3.u_decode.cwv_q ;

  initial begin
    core_clk = 1'b0;
    forever #6.25 core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #3.7;
    forever #10 fab_clk = ~fab_clk;
  end

  // Give every program address its own word
  function [63:0] word_at;
    input [7:0] address;
    begin
      word_at = {8'h5E, address, 16'hC0DE, 8'hA5, ~address, 8'h3C, address};
    end
  endfunction

  // One AHB-Lite write, driven at falling edges
  task ahb_write;
    input [31:0] address;
    input [31:0] data;
    integer waits;
    begin
      @(negedge fab_clk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'd2;
      ahb_haddr = address;
      ahb_hwrite = 1'b1;
      @(negedge fab_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'd0;
      ahb_hwdata = data;
      waits = 0;
      while (ahb_hreadyout !== 1'b1 && waits < 200) begin
        @(negedge fab_clk);
        waits = waits + 1;
      end
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        $display("cw_latency: FAIL, write of %08h to %05h ended with hreadyout %b hresp %b",
                 data, address, ahb_hreadyout, ahb_hresp);
        $finish;
      end
    end
  endtask

  // Record every issued word with the edge that set its program counter
  integer edge_count = 0;
  integer pc_edge = 0;
  reg [7:0] last_pc = 8'h00;
  integer issued = 0;
  reg [4*UNITS-1:0] issued_word [0:MAX_WORDS-1];
  integer issued_edge [0:MAX_WORDS-1];
  integer seen [0:CLUSTERS-1];
  integer shortest [0:CLUSTERS-1];
  integer longest [0:CLUSTERS-1];
  integer failures = 0;
  integer cluster;
  integer latency;

  initial begin
    for (cluster = 0; cluster < CLUSTERS; cluster = cluster + 1) begin
      seen[cluster] = 0;
      shortest[cluster] = 1000;
      longest[cluster] = -1;
    end
  end

  always @(posedge core_clk) begin
    edge_count = edge_count + 1;
    #1;
    if (pc !== last_pc) begin
      pc_edge = edge_count;
      last_pc = pc;
    end
    if (issue === 1'b1 && issued < MAX_WORDS) begin
      issued_word[issued] = word_at(pc) & {48{1'b1}};
      issued_edge[issued] = pc_edge;
      issued = issued + 1;
    end
    for (cluster = 0; cluster < CLUSTERS; cluster = cluster + 1) begin
      if (entry_valid[cluster] === 1'b1) begin
        if (seen[cluster] >= issued) begin
          $display("cw_latency: FAIL, cluster %0d took a word %012h that was never issued", cluster, entry_word[cluster]);
          failures = failures + 1;
        end else begin
          latency = edge_count - issued_edge[seen[cluster]];
          if (entry_word[cluster] !== issued_word[seen[cluster]]) begin
            $display("cw_latency: FAIL, cluster %0d took %012h as word %0d, which is %012h",
                     cluster, entry_word[cluster], seen[cluster], issued_word[seen[cluster]]);
            failures = failures + 1;
          end
          if (latency < shortest[cluster])
            shortest[cluster] = latency;
          if (latency > longest[cluster])
            longest[cluster] = latency;
          seen[cluster] = seen[cluster] + 1;
        end
      end else if (entry_valid[cluster] !== 1'b0) begin
        $display("cw_latency: FAIL, the entry valid bit of cluster %0d is %b", cluster, entry_valid[cluster]);
        failures = failures + 1;
      end
    end
  end

  integer address;
  integer target;
  reg [63:0] word;

  initial begin
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 32'h0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0;
    repeat (16) @(posedge fab_clk);
    #1.3;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (20) @(posedge fab_clk);

    // Give the units of every cluster the fields 0 to 11
    for (target = 0; target < CLUSTERS; target = target + 1) begin
      ahb_write(32'h10000 + 32'h1000 * target + 4 * 2, 32'h7654_3210);
      ahb_write(32'h10000 + 32'h1000 * target + 4 * 3, 32'h000B_A980);
    end

    // Load the program and its loop
    $display("cw_latency: loading words %02h to %02h, loop %02h to %02h run %0d times",
             PROGRAM_START, PROGRAM_END, LOOP_START, LOOP_END, LOOP_COUNT);
    for (address = PROGRAM_START; address <= PROGRAM_END; address = address + 1) begin
      word = word_at(address);
      ahb_write(32'h20000 + 8 * address, word[31:0]);
      ahb_write(32'h20004 + 8 * address, word[63:32]);
    end
    ahb_write(32'h00010, PROGRAM_START);
    ahb_write(32'h00014, PROGRAM_END);
    ahb_write(32'h00020, LOOP_START);
    ahb_write(32'h00024, LOOP_END);
    ahb_write(32'h00028, LOOP_COUNT);

    // Start and let the last word drain
    $display("cw_latency: starting the sequencer");
    ahb_write(32'h00000, 32'h1);
    repeat (120) @(posedge core_clk);

    for (cluster = 0; cluster < CLUSTERS; cluster = cluster + 1) begin
      if (seen[cluster] != issued) begin
        $display("cw_latency: FAIL, cluster %0d took %0d of %0d words", cluster, seen[cluster], issued);
        failures = failures + 1;
      end else if (shortest[cluster] != REQUIRED || longest[cluster] != REQUIRED) begin
        $display("cw_latency: FAIL, cluster %0d took its words %0d to %0d cycles after the program-counter update",
                 cluster, shortest[cluster], longest[cluster]);
        failures = failures + 1;
      end else begin
        $display("cw_latency: cluster %0d took all %0d words %0d cycles after the program-counter update",
                 cluster, seen[cluster], longest[cluster]);
      end
    end
    if (issued == 0) begin
      $display("cw_latency: FAIL, the sequencer issued no word");
      failures = failures + 1;
    end
    $display("cw_latency: FIGURE cw_latency_cycles %0d", longest[CLUSTERS-1]);
    if (failures > 0)
      $display("cw_latency: simulation FAIL, %0d failures", failures);
    else
      $display("cw_latency: simulation PASS");
    $finish;
  end

endmodule
