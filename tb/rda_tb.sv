// Reconfigurable DSP array testbench

module rda_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rda_tb_pkg::*;

  localparam logic [1:0] HTRANS_IDLE = 2'd0;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
  localparam logic [1:0] HTRANS_SEQ = 2'd3;
  localparam logic [2:0] HSIZE_WORD = 3'd2;
  localparam logic [2:0] HBURST_SINGLE = 3'd0;
  localparam logic [2:0] HBURST_INCR = 3'd1;
  localparam int AHB_WAIT_LIMIT = 200;
  localparam logic [63:0] NO_FILE = 64'hDEAD_F11E_DEAD_F11E;

  // Clocks, resets and test controls
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  real core_period;
  real fab_period;
  longint core_cycles;
  string test_name;

  // AHB-Lite master
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic irq;

  // Streams and crossing bus
  logic sin_valid;
  logic sin_ready;
  logic [31:0] sin_data;
  logic sout_valid;
  logic sout_ready;
  logic [31:0] sout_data;
  logic [135:0] xbus_in;
  logic [135:0] xbus_out;

  // Source and sink controls
  logic source_enable;
  logic source_rewind;
  int source_gap_percent;
  int source_gap_max;
  int source_limit;
  int source_sent;
  logic sink_clear;
  logic sink_check;
  int sink_base;
  int sink_mode;
  int sink_received;
  int sink_errors;
  int xbus_checked;
  int xbus_errors;

  // Monitors armed by the tests
  logic guard_ports;
  logic guard_irq;
  logic guard_ahb;
  logic sink_protocol;

  // Input words followed through core resets
  logic stream_watch;
  int stream_taken;
  int fall_edges;
  int rise_edges;
  int stream_first_edge;
  int stream_late [$];
  int stream_late_edge [$];
  int stream_early [$];

  // Case images
  logic [63:0] ahb_image [0:MAX_AHB];
  logic [31:0] word_image [0:MAX_WORDS];
  logic [63:0] mem_image [0:RAM_WORDS];
  logic [31:0] burst_data [0:15];
  logic [31:0] case_info [0:11];
  longint start_cycle;
  int waiting_reads;

  // Pipelined transfers, and the register values already picked
  ahb_op_t ahb_ops [$];
  bit picked [logic [79:0]];

  // Load registers as the case's writes leave them
  logic [31:0] case_load_ctrl;
  logic [31:0] case_load_addr [0:3];
  logic [31:0] case_load_count [0:3];

  // Memory words that the case's writes leave before its program runs
  logic [31:0] case_memory [0:3][0:RAM_WORDS-1];
  bit case_memory_known [0:3][0:RAM_WORDS-1];

  assign ahb_hready = ahb_hreadyout;

  rda dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .sin_valid     (sin_valid),
    .sin_ready     (sin_ready),
    .sin_data      (sin_data),
    .sout_valid    (sout_valid),
    .sout_ready    (sout_ready),
    .sout_data     (sout_data),
    .xbus_in       (xbus_in),
    .xbus_out      (xbus_out),
    .adc_ain0      (1'b0),
    .adc_ain1      (1'b0),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  rda_tb_source u_source (
    .clk         (fab_clk),
    .enable      (source_enable),
    .rewind      (source_rewind),
    .gap_percent (source_gap_percent),
    .gap_max     (source_gap_max),
    .limit       (source_limit),
    .sin_ready   (sin_ready),
    .sin_valid   (sin_valid),
    .sin_data    (sin_data),
    .sent        (source_sent)
  );

  rda_tb_sink u_sink (
    .clk         (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .clear       (sink_clear),
    .check       (sink_check),
    .expect_base (sink_base),
    .ready_mode  (sink_mode),
    .protocol    (sink_protocol),
    .stamp       (core_cycles),
    .sout_valid  (sout_valid),
    .sout_data   (sout_data),
    .sout_ready  (sout_ready),
    .received    (sink_received),
    .errors      (sink_errors)
  );

  rda_tb_xbus u_xbus (
    .clk      (fab_clk),
    .xbus_out (xbus_out),
    .xbus_in  (xbus_in),
    .checked  (xbus_checked),
    .errors   (xbus_errors)
  );

  // Stop the run with a reason
  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (at %0t)", test_name, reason, $time);
    $error("%s", reason);
    $finish;
  endtask

  task automatic pass();
    $display("%s: done at %0t, %0d core cycles, %0d crossing-bus words checked",
             test_name, $time, core_cycles, xbus_checked);
    $display("BENCH PASS");
    $finish;
  endtask

  // Generate the clocks
  // The fabric clock starts 3.7 ns late, so that no fabric edge meets a core edge.
  initial begin
    core_period = 12.5;
    fab_period = 20.0;
    void'($value$plusargs("period_ns=%f", core_period));
    $display("bench: core clock %0.3f ns, fabric clock %0.3f ns", core_period, fab_period);
    core_clk = 1'b0;
    fab_clk = 1'b0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #3.7;
        forever #(fab_period / 2.0) fab_clk = ~fab_clk;
      end
    join
  end

  initial begin
    core_cycles = 0;
  end

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  // Note the last core edge, for trials that start at one phase of the two clocks
  realtime core_rise;

  always @(posedge core_clk) begin
    core_rise = $realtime;
  end

  // Check the monitors every fabric cycle
  always @(posedge fab_clk) begin
    if (sink_errors != 0) begin
      fail("output stream differs from the expected words");
    end
    if (xbus_errors != 0) begin
      fail("crossing bus is not the input of two fabric edges earlier");
    end
    if (guard_ports && sin_ready) begin
      fail("sin_ready is high while a domain is in reset");
    end
    if (guard_ports && sout_valid) begin
      fail("sout_valid is high while a domain is in reset");
    end
    if (guard_irq && irq) begin
      fail("irq is high where it must be low");
    end
    if (guard_ahb && (!ahb_hreadyout || ahb_hresp || ahb_hrdata !== 32'h0)) begin
      fail("AHB-Lite outputs are not idle during the fabric reset");
    end
  end

  // Count fabric edges from each core reset edge
  // G1 and F1 are the first edges after the fall and the rise.
  always @(negedge core_rst_n) fall_edges = 0;
  always @(posedge core_rst_n) rise_edges = 0;

  // Note every input word taken, and those taken in or just after a core reset
  always @(posedge fab_clk) begin
    fall_edges++;
    rise_edges++;
    if (stream_watch && sout_valid) fail("sout_valid is high while nothing has been pushed");
    if (stream_watch && sin_valid && sin_ready) begin
      if (sin_data !== stream_word(stream_taken)) fail($sformatf("input word %0d is %08h on sin_data", stream_taken, sin_data));
      if (!core_rst_n) begin
        stream_late.push_back(stream_taken);
        stream_late_edge.push_back(fall_edges);
      end else if (rise_edges < 5) begin
        stream_early.push_back(rise_edges);
      end
      if (core_rst_n && stream_first_edge == 0) stream_first_edge = rise_edges;
      stream_taken++;
    end
  end

  // Drive one AHB-Lite transfer
  // Drive and sample at falling edges, because Verilator resumes a task after the rising edge's
  // register updates, so a value read there is already the next cycle's.
  task automatic ahb_transfer(input logic write, input logic [31:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input logic select, input logic immediate,
                              output logic [31:0] rdata, output logic error);
    int waits;
    logic first_error;
    if (!immediate) @(negedge fab_clk);
    ahb_hsel = select;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = HBURST_SINGLE;
    if (immediate) @(negedge fab_clk);
    waits = 0;
    while (!ahb_hready) begin
      @(negedge fab_clk);
      waits++;
      if (waits > AHB_WAIT_LIMIT) fail($sformatf("AHB address phase at %08h never accepted", addr));
    end

    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = write ? wdata : 32'h0;
    waits = 0;
    first_error = 1'b0;
    while (!ahb_hreadyout) begin
      first_error = ahb_hresp;
      @(negedge fab_clk);
      waits++;
      if (waits > AHB_WAIT_LIMIT) fail($sformatf("AHB data phase at %08h never ends", addr));
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    if (error && !first_error) fail($sformatf("ERROR response at %08h lasts one cycle", addr));
  endtask

  task automatic ahb_access(input logic write, input logic [31:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, input logic select,
                            output logic [31:0] rdata, output logic error);
    ahb_transfer(write, addr, wdata, size, select, 1'b0, rdata, error);
  endtask

  task automatic ahb_write(input logic [31:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    ahb_access(1'b1, addr, data, HSIZE_WORD, 1'b1, rdata, error);
    if (error) fail($sformatf("write of %08h to %08h got ERROR", data, addr));
  endtask

  task automatic ahb_read(input logic [31:0] addr, output logic [31:0] data);
    logic error;
    ahb_access(1'b0, addr, 32'h0, HSIZE_WORD, 1'b1, data, error);
    if (error) fail($sformatf("read of %08h got ERROR", addr));
  endtask

  task automatic ahb_expect(input logic [31:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %08h reads %08h, expected %08h (mask %08h)", addr, data, value, mask));
    end
  endtask

  task automatic ahb_expect_error(input logic write, input logic [31:0] addr, input logic [2:0] size);
    logic [31:0] data;
    logic error;
    ahb_access(write, addr, 32'hA5A5_5A5A, size, 1'b1, data, error);
    if (!error) fail($sformatf("%s of %08h size %0d got OKAY, expected ERROR", write ? "write" : "read", addr, size));
  endtask

  // Drive a pipelined incrementing burst
  task automatic ahb_burst(input logic write, input logic [31:0] addr, input int beats);
    int waits;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = HSIZE_WORD;
    ahb_hburst = HBURST_INCR;
    while (!ahb_hready) @(negedge fab_clk);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge fab_clk);
      if (beat + 1 < beats) begin
        ahb_htrans = HTRANS_SEQ;
        ahb_haddr = addr + 32'(4 * (beat + 1));
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
      end
      ahb_hwdata = write ? burst_data[beat] : 32'h0;
      waits = 0;
      while (!ahb_hreadyout) begin
        @(negedge fab_clk);
        waits++;
        if (waits > AHB_WAIT_LIMIT) fail($sformatf("burst beat %0d at %08h never ends", beat, addr));
      end
      if (ahb_hresp) fail($sformatf("burst beat %0d at %08h got ERROR", beat, addr));
      if (!write) burst_data[beat] = ahb_hrdata;
    end
  endtask

  // Queue single transfers for run_ops
  task automatic queue_write(input logic [31:0] addr, input logic [31:0] data);
    ahb_ops.push_back('{write: 1'b1, addr: addr, data: data, error: 1'b0, done: 0.0});
  endtask

  task automatic queue_read(input logic [31:0] addr);
    ahb_ops.push_back('{write: 1'b0, addr: addr, data: 32'h0, error: 1'b0, done: 0.0});
  endtask

  task automatic drive_address(input ahb_op_t op);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = op.addr;
    ahb_hwrite = op.write;
    ahb_hsize = HSIZE_WORD;
    ahb_hburst = HBURST_SINGLE;
  endtask

  // Run the queued transfers back to back, each address phase in the data phase of the one before
  // Read data, the response and the edge that ends each data phase are stored back into the queue.
  task automatic run_ops();
    int waits;
    logic first_error;
    if (ahb_ops.size() == 0) return;
    @(negedge fab_clk);
    drive_address(ahb_ops[0]);
    while (!ahb_hready) @(negedge fab_clk);
    for (int i = 0; i < ahb_ops.size(); i++) begin
      @(negedge fab_clk);
      ahb_hwdata = ahb_ops[i].write ? ahb_ops[i].data : 32'h0;
      if (i + 1 < ahb_ops.size()) begin
        drive_address(ahb_ops[i + 1]);
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
      end
      waits = 0;
      first_error = 1'b0;
      while (!ahb_hreadyout) begin
        first_error = ahb_hresp;
        @(negedge fab_clk);
        waits++;
        if (waits > AHB_WAIT_LIMIT) fail($sformatf("transfer %0d at %08h never ends", i, ahb_ops[i].addr));
      end
      ahb_ops[i].error = ahb_hresp;
      ahb_ops[i].done = $realtime + fab_period / 2.0;
      if (!ahb_ops[i].write) ahb_ops[i].data = ahb_hrdata;
      if (ahb_hresp && !first_error) fail($sformatf("ERROR response at %08h lasts one cycle", ahb_ops[i].addr));
    end
  endtask

  // Sequencer status
  task automatic read_status(output logic [2:0] state, output logic busy, output logic [7:0] pc);
    logic [31:0] data;
    ahb_read(A_STATUS, data);
    state = data[2:0];
    busy = data[3];
    pc = data[15:8];
    if (state == S_WAITING) waiting_reads++;
    if (state > S_DRAINING) fail($sformatf("STATUS reads %08h, an unknown state", data));
    if (busy != (state != S_STOPPED)) fail($sformatf("STATUS reads %08h, busy does not match the state", data));
    if (data[31:16] != 16'h0 || data[7:4] != 4'h0) fail($sformatf("STATUS reads %08h, unused bits set", data));
  endtask

  task automatic wait_stopped(input int limit_reads);
    logic [2:0] state;
    logic busy;
    logic [7:0] pc;
    for (int i = 0; i < limit_reads; i++) begin
      read_status(state, busy, pc);
      if (state == S_STOPPED && !busy) return;
    end
    fail($sformatf("sequencer not stopped after %0d status reads (state %0d, busy %0d, pc %0d)",
                   limit_reads, state, busy, pc));
  endtask

  task automatic stop_sequencer();
    ahb_write(A_CTRL, CTRL_STOP);
    wait_stopped(100);
  endtask

  // Resets
  // Keep the sink idle and its protocol check off until this reset has acted, because the
  // output stream is unknown before the first one.
  task automatic reset_both();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (8) @(posedge fab_clk);
    #1.3;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (8) @(posedge fab_clk);
    sink_mode = READY_ALWAYS;
    sink_protocol = 1'b1;
  endtask

  // Read a case file, whose first word is the count
  task automatic read_words(input string path, input logic required, output int count);
    word_image[0] = NO_FILE[31:0];
    $readmemh(path, word_image);
    if (word_image[0] === NO_FILE[31:0]) begin
      if (required) fail($sformatf("cannot read %s", path));
      count = 0;
      return;
    end
    count = int'(word_image[0]);
    if (count > MAX_WORDS) fail($sformatf("%s holds %0d words, more than the bench takes", path, count));
  endtask

  task automatic load_streams(input string name, input logic required);
    int count;
    read_words({"tests/cases/", name, "/sin.hex"}, 1'b0, count);
    sin_count = count;
    for (int i = 0; i < count; i++) sin_words[i] = word_image[i + 1];
    read_words({"tests/cases/", name, "/sout.hex"}, required, count);
    sout_count = count;
    for (int i = 0; i < count; i++) sout_words[i] = word_image[i + 1];
    $display("%s: case %s has %0d input and %0d expected output words", test_name, name, sin_count, sout_count);
  endtask

  // Apply the configuration writes of a case
  // Long runs of memory words go in through the input stream and the load port, at a word a
  // fabric cycle where an AHB-Lite write takes about twelve. The load registers are then written
  // back as the case's own writes left them.
  task automatic load_config(input string name);
    string path;
    int count;
    int run;
    int target;
    logic [31:0] addr;
    logic [31:0] data;
    path = {"tests/cases/", name, "/ahb.hex"};
    ahb_image[0] = NO_FILE;
    $readmemh(path, ahb_image);
    if (ahb_image[0] === NO_FILE) fail($sformatf("cannot read %s", path));
    count = int'(ahb_image[0]);
    if (count > MAX_AHB) fail($sformatf("%s holds %0d writes, more than the bench takes", path, count));
    $display("%s: writing %0d configuration words of case %s", test_name, count, name);
    case_load_ctrl = 32'h0;
    for (int unit = 0; unit < 4; unit++) begin
      case_load_addr[unit] = 32'h0;
      case_load_count[unit] = 32'h0;
      for (int word = 0; word < RAM_WORDS; word++) case_memory_known[unit][word] = 1'b0;
    end

    for (int i = 1; i <= count; i += run) begin
      addr = ahb_image[i][63:32];
      data = ahb_image[i][31:0];
      run = memory_run(i, count);
      if (run >= STREAM_RUN && addr == A_LOAD_DATA && longest_load() >= run) begin
        $display("%s: streaming %0d LOAD_DATA words into RAM units %04b", test_name, run, case_load_ctrl[3:0]);
        ahb_write(A_LOAD_CTRL, case_load_ctrl | 32'h10);
        stream_words(i, run);
        advance_load(i, run);
        for (int unit = 0; unit < 4; unit++) begin
          if (case_load_ctrl[unit]) wait_register(ram_reg_addr(unit, 'h08), 32'h3FF, case_load_count[unit], 50);
        end
        ahb_write(A_LOAD_CTRL, case_load_ctrl);
      end else if (run >= STREAM_RUN && addr != A_LOAD_DATA) begin
        target = int'(addr[13:12]);
        $display("%s: streaming %0d memory words into RAM unit %0d", test_name, run, target);
        ahb_write(ram_reg_addr(target, 'h04), (addr & 32'hFFF) >> 2);
        ahb_write(ram_reg_addr(target, 'h08), 32'(run));
        ahb_write(A_LOAD_CTRL, (32'h1 << target) | 32'h10);
        stream_words(i, run);
        for (int k = 0; k < run; k++) track_load(ahb_image[i + k][63:32], ahb_image[i + k][31:0], i + k);
        wait_register(ram_reg_addr(target, 'h08), 32'h3FF, 32'h0, 50);
        ahb_write(ram_reg_addr(target, 'h04), case_load_addr[target]);
        ahb_write(ram_reg_addr(target, 'h08), case_load_count[target]);
        ahb_write(A_LOAD_CTRL, case_load_ctrl);
      end else begin
        run = 1;
        ahb_write(addr, data);
        track_load(addr, data, i);
      end
    end
  endtask

  // Count the entries from first on that form one memory run
  // A run is consecutive words of one RAM unit, or LOAD_DATA writes.
  function automatic int memory_run(input int first, input int count);
    logic [31:0] addr;
    int run;
    addr = ahb_image[first][63:32];
    if (addr != A_LOAD_DATA && !(addr >= A_RAM && addr < A_RAM + 32'h4000 && (addr & 32'hFFF) < 32'h800)) return 0;
    run = 1;
    while (first + run <= count) begin
      if (addr == A_LOAD_DATA && ahb_image[first + run][63:32] != A_LOAD_DATA) break;
      if (addr != A_LOAD_DATA && (ahb_image[first + run][63:32] != addr + 32'(4 * run) || ((addr + 32'(4 * run)) & 32'hFFF) >= 32'h800)) break;
      run++;
    end
    return run;
  endfunction

  // Follow the load registers and memory words as the case writes them
  task automatic track_load(input logic [31:0] addr, input logic [31:0] data, input int entry);
    if (addr == A_LOAD_CTRL) case_load_ctrl = data & 32'h1F;
    if (addr == A_LOAD_DATA) advance_load(entry, 1);
    if (addr >= A_RAM && addr < A_RAM + 32'h4000 && (addr & 32'hFFF) < 32'h800) begin
      case_memory[addr[13:12]][addr[10:2]] = data;
      case_memory_known[addr[13:12]][addr[10:2]] = 1'b1;
    end
    for (int unit = 0; unit < 4; unit++) begin
      if (addr == ram_reg_addr(unit, 'h04)) case_load_addr[unit] = data & 32'h1FF;
      if (addr == ram_reg_addr(unit, 'h08)) case_load_count[unit] = data & 32'h3FF;
    end
  endtask

  task automatic advance_load(input int first, input int words);
    int taken;
    for (int unit = 0; unit < 4; unit++) begin
      if (case_load_ctrl[unit]) begin
        taken = words < int'(case_load_count[unit]) ? words : int'(case_load_count[unit]);
        for (int k = 0; k < taken; k++) begin
          case_memory[unit][(int'(case_load_addr[unit]) + k) % RAM_WORDS] = ahb_image[first + k][31:0];
          case_memory_known[unit][(int'(case_load_addr[unit]) + k) % RAM_WORDS] = 1'b1;
        end
        case_load_addr[unit] = (case_load_addr[unit] + 32'(taken)) % RAM_WORDS;
        case_load_count[unit] = case_load_count[unit] - 32'(taken);
      end
    end
  endtask

  // Give the largest load count of the selected units, the most words a FIFO load takes
  function automatic int longest_load();
    int longest;
    longest = 0;
    for (int unit = 0; unit < 4; unit++) begin
      if (case_load_ctrl[unit] && int'(case_load_count[unit]) > longest) longest = int'(case_load_count[unit]);
    end
    return longest;
  endfunction

  // Offer the data of ahb.hex entries on the input stream in place of the case's words
  task automatic stream_words(input int first, input int words);
    logic [31:0] saved [$];
    int saved_count;
    int cycles;
    if (source_enable) fail("a memory image can be streamed only while the source is idle");
    saved_count = sin_count;
    for (int i = 0; i < saved_count; i++) saved.push_back(sin_words[i]);
    for (int i = 0; i < words; i++) sin_words[i] = ahb_image[first + i][31:0];
    sin_count = words;
    rewind_source(words);
    source_enable = 1'b1;
    cycles = 0;
    while (source_sent < words) begin
      @(posedge fab_clk);
      cycles++;
      if (cycles > 20 * words + 200) fail($sformatf("only %0d of %0d memory words taken by the load port", source_sent, words));
    end
    source_enable = 1'b0;
    for (int i = 0; i < saved_count; i++) sin_words[i] = saved[i];
    sin_count = saved_count;
    rewind_source(MAX_WORDS);
  endtask

  // Compare a RAM unit with its expected image
  // With changed_only set, only the words that the case's program changes are read.
  task automatic check_memory(input string name, input int unit, input logic changed_only);
    string path;
    int mismatches;
    int words [$];
    path = $sformatf("tests/cases/%s/mem%0d.hex", name, unit);
    mem_image[0] = NO_FILE;
    $readmemh(path, mem_image);
    if (mem_image[0] === NO_FILE) fail($sformatf("cannot read %s", path));
    if (int'(mem_image[0]) != RAM_WORDS) fail($sformatf("%s holds %0d words, not %0d", path, int'(mem_image[0]), RAM_WORDS));
    mismatches = 0;
    if (changed_only) begin
      for (int word = 0; word < RAM_WORDS; word++) begin
        if (!case_memory_known[unit][word] || case_memory[unit][word] !== mem_image[word + 1][31:0]) words.push_back(word);
      end
      $display("%s: reading back the %0d words of RAM unit %0d that the program changes", test_name, words.size(), unit);
      ahb_ops.delete();
      foreach (words[i]) queue_read(ram_addr(unit, words[i]));
      run_ops();
      foreach (words[i]) begin
        if (ahb_ops[i].error || ahb_ops[i].data !== mem_image[words[i] + 1][31:0]) begin
          if (mismatches < 8) begin
            $display("%s: RAM unit %0d word %0d expected %08h got %08h",
                     test_name, unit, words[i], mem_image[words[i] + 1][31:0], ahb_ops[i].data);
          end
          mismatches++;
        end
      end
    end else begin
      $display("%s: reading back RAM unit %0d", test_name, unit);
      for (int word = 0; word < RAM_WORDS; word += 16) begin
        ahb_burst(1'b0, ram_addr(unit, word), 16);
        for (int i = 0; i < 16; i++) begin
          if (burst_data[i] !== mem_image[word + i + 1][31:0]) begin
            if (mismatches < 8) begin
              $display("%s: RAM unit %0d word %0d expected %08h got %08h",
                       test_name, unit, word + i, mem_image[word + i + 1][31:0], burst_data[i]);
            end
            mismatches++;
          end
        end
      end
    end
    if (mismatches != 0) fail($sformatf("RAM unit %0d differs from %s in %0d words", unit, path, mismatches));
  endtask

  task automatic check_memories(input string name, input logic changed_only);
    if (case_info[10][3:0] == 4'b0) fail($sformatf("case %s gives no memory image", name));
    for (int unit = 0; unit < 4; unit++) begin
      if (case_info[10][unit]) check_memory(name, unit, changed_only);
    end
  endtask

  // Wait for output words
  task automatic wait_received(input int count, input int limit_cycles);
    int cycles;
    cycles = 0;
    while (sink_received < count) begin
      @(posedge fab_clk);
      cycles++;
      if (cycles % 5000 == 0) $display("%s: %0d of %0d output words", test_name, sink_received, count);
      if (cycles > limit_cycles) fail($sformatf("only %0d of %0d output words arrived", sink_received, count));
    end
  endtask

  task automatic expect_quiet(input int cycles);
    int prior;
    prior = sink_received;
    repeat (cycles) @(posedge fab_clk);
    if (sink_received != prior) fail($sformatf("%0d output words arrived when none were due", sink_received - prior));
  endtask

  // Pulse the sink and source controls across one rising edge
  task automatic clear_sink(input logic check, input int base);
    @(negedge fab_clk);
    sink_clear = 1'b1;
    @(negedge fab_clk);
    sink_clear = 1'b0;
    sink_check = check;
    sink_base = base;
  endtask

  task automatic rewind_source(input int limit);
    @(negedge fab_clk);
    source_rewind = 1'b1;
    @(negedge fab_clk);
    source_rewind = 1'b0;
    source_limit = limit;
  endtask

  task automatic expect_flags(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] flags;
    ahb_read(A_FLAGS, flags);
    if ((flags & mask) !== (value & mask)) begin
      fail($sformatf("FLAGS %02h after %s, expected %02h under mask %02h", flags, what, value, mask));
    end
  endtask

  // Run the sustained ADC workload
  task automatic test_fir_adc();
    int first;
    int last;
    int shift;
    longint cycles;
    real macs;
    logic [2:0] state;
    logic busy;
    logic [7:0] pc;
    reset_both();
    read_case("fir_adc");
    ahb_write(A_IRQ_EN, FLAGS_ALL);
    clear_sink(1'b0, 0);
    sink_mode = READY_ALWAYS;
    guard_irq = 1'b1;
    load_config("fir_adc");

    $display("%s: starting the filter on the ADC strobe", test_name);
    start_program();
    read_status(state, busy, pc);
    if (state != S_ARMED && state != S_RUNNING) fail($sformatf("state %0d after an ADC start, expected ARMED or RUNNING", state));
    wait_received(sout_count, 400 * sout_count + 5000);
    check_adc_words(sink_received, shift);
    $display("%s: %0d output words match the model, shifted by %0d", test_name, sink_received, shift);

    // Measure over an even number of words after the pipeline has filled
    if (sink_received < 8 * case_info[2]) fail("too few output words to measure throughput");
    first = 2 * int'(case_info[2]);
    last = sink_received - 1;
    if ((last - first) % 2 != 0) first++;
    cycles = u_sink.stamps[last] - u_sink.stamps[first];
    if (cycles <= 0) fail("no core cycles in the measuring window");
    macs = real'(case_info[7]) * real'(last - first) / real'(cycles);
    $display("%s: %0d words in %0d core cycles, %0d MACs a word", test_name, last - first, cycles, case_info[7]);
    $display("FIGURE macs_per_cycle %0.3f", macs);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE workload_start_ns %0d", u_sink.times[first]);
    $display("FIGURE workload_end_ns %0d", u_sink.times[last]);

    wait_finished(1'b1);
    guard_irq = 1'b0;
    expect_flags(FLAGS_ALL, case_info[3], "the filter run");
  endtask

  // Run the filter from the input stream with gaps and a sink that stalls
  // Both are slower than the filter, so the sequencer waits at the loop head with the array part
  // way through its pipeline, and the invalid words must leave the output as it was.
  task automatic test_fir_fifo();
    reset_both();
    read_case("fir_fifo");
    load_config("fir_fifo");
    ahb_write(A_IRQ_EN, FLAGS_ALL);
    clear_sink(1'b1, 0);
    sink_mode = READY_RANDOM;
    rewind_source(MAX_WORDS);
    source_gap_percent = 50;
    source_gap_max = 8;
    source_enable = 1'b1;
    guard_irq = 1'b1;

    $display("%s: starting the filter on the input stream", test_name);
    waiting_reads = 0;
    start_program();
    wait_finished(1'b0);
    $display("%s: %0d status reads found the sequencer waiting", test_name, waiting_reads);
    if (waiting_reads < 20) fail($sformatf("only %0d status reads found the sequencer waiting", waiting_reads));
    wait_received(sout_count, 400 * sout_count + 5000);
    $display("%s: all %0d output words match, %0d input words taken", test_name, sout_count, source_sent);
    expect_quiet(100);
    guard_irq = 1'b0;
    expect_flags(FLAGS_ALL, case_info[3], "the filter run");
  endtask

  // Check in-place updates by memory read-back
  task automatic test_update();
    reset_both();
    read_case("update");
    load_config("update");
    ahb_write(A_IRQ_EN, 32'h1 << F_CONFLICT);
    clear_sink(1'b1, 0);
    rewind_source(MAX_WORDS);
    source_enable = 1'b1;

    $display("%s: running the update program", test_name);
    start_program();
    wait_finished(1'b1);
    wait_received(sout_count, 2000);
    expect_quiet(100);
    $display("%s: all %0d output words match", test_name, sout_count);

    check_memories("update", 1'b1);
    $display("%s: the memory images match", test_name);

    expect_flags(FLAGS_ALL, case_info[3], "the update program");
    if (case_info[3][F_CONFLICT]) begin
      if (!irq) fail("irq is low with CONFLICT set and enabled");
      ahb_write(A_FLAGS, 32'h1 << F_CONFLICT);
      expect_flags(32'h1 << F_CONFLICT, 32'h0, "clearing CONFLICT");
      repeat (6) @(posedge fab_clk);
      if (irq) fail("irq stays high after CONFLICT was cleared");
    end
  endtask

  // Read back the registers of the load case and load a RAM unit from the stream
  task automatic test_load();
    logic [31:0] data;
    logic [31:0] last_value [logic [31:0]];
    logic [31:0] load_addr [0:3];
    logic [31:0] load_count [0:3];
    logic [3:0] units;
    int mults;
    int taken;
    int cycles;

    reset_both();
    read_cluster_ids(mults, data);

    // Apply the case and read back every register it wrote
    read_case("load");
    load_config("load");
    for (int i = 1; i <= int'(ahb_image[0]); i++) begin
      if (ahb_image[i][63:32] < A_CWMEM) last_value[ahb_image[i][63:32]] = ahb_image[i][31:0];
    end
    foreach (last_value[addr]) begin
      ahb_read(addr, data);
      if ((data & readback_mask(addr, mults)) !== (last_value[addr] & readback_mask(addr, mults))) begin
        fail($sformatf("register %08h reads %08h after the case wrote %08h", addr, data, last_value[addr]));
      end
    end
    $display("%s: %0d written registers read back", test_name, last_value.num());

    ahb_read(A_LOAD_CTRL, data);
    units = data[3:0];
    if (!data[4]) fail("the load case does not load from the input stream");
    for (int unit = 0; unit < 4; unit++) begin
      ahb_read(ram_reg_addr(unit, 'h04), load_addr[unit]);
      ahb_read(ram_reg_addr(unit, 'h08), load_count[unit]);
    end

    // Stream the words in and wait for the counts to run out
    $display("%s: streaming %0d words into RAM units %04b", test_name, sin_count, units);
    rewind_source(MAX_WORDS);
    source_enable = 1'b1;
    cycles = 0;
    while (source_sent < sin_count) begin
      @(posedge fab_clk);
      cycles++;
      if (cycles > int'(case_info[5])) fail($sformatf("only %0d of %0d load words taken", source_sent, sin_count));
    end
    for (int unit = 0; unit < 4; unit++) begin
      if (units[unit]) begin
        taken = sin_count < int'(load_count[unit]) ? sin_count : int'(load_count[unit]);
        wait_register(ram_reg_addr(unit, 'h08), 32'h3FF, load_count[unit] - 32'(taken), 200);
        ahb_expect(ram_reg_addr(unit, 'h04), 32'h1FF, (load_addr[unit] + 32'(taken)) % RAM_WORDS);
      end
    end
    source_enable = 1'b0;

    check_memories("load", 1'b1);

    check_load_register();
    expect_flags(FLAGS_ALL, case_info[3], "loading");
  endtask

  // Poll a register until it holds a value
  task automatic wait_register(input logic [31:0] addr, input logic [31:0] mask, input logic [31:0] value, input int limit_reads);
    logic [31:0] data;
    for (int i = 0; i < limit_reads; i++) begin
      ahb_read(addr, data);
      if ((data & mask) == (value & mask)) return;
    end
    fail($sformatf("register %08h reads %08h, never %08h", addr, data & mask, value & mask));
  endtask

  // Mask the bits that read back what was written
  function automatic logic [31:0] readback_mask(logic [31:0] addr, int mults);
    if (addr >= A_CLUSTER && addr < A_CLUSTER + 32'h4000) begin
      if ((addr & 32'hFFF) >= 32'h400) return 32'h0;
      return cluster_mask(int'((addr & 32'h3FF) >> 2), mults);
    end
    if (addr >= A_CWMEM && addr < A_CWMEM + 32'h800) return 32'hFFFF_FFFF;
    if (addr >= A_RAM && addr < A_RAM + 32'h4000 && (addr & 32'hFFF) < 32'h800) return 32'hFFFF_FFFF;
    return top_mask(addr);
  endfunction

  // Check that the four clusters report one identity, and give its multiplier count
  task automatic read_cluster_ids(output int mults, output logic [31:0] id);
    logic [31:0] data;
    $display("%s: reading the cluster identities", test_name);
    mults = 0;
    id = 32'h0;
    for (int cluster = 0; cluster < 4; cluster++) begin
      ahb_read(cluster_addr(cluster, 'h04), data);
      if (data[31:16] !== CLUSTER_ID_TAG || data[15:8] !== 8'(CLUSTER_CTX)) begin
        fail($sformatf("cluster %0d ID reads %08h", cluster, data));
      end
      if (data[7:0] < 3 || data[7:0] > 5) fail($sformatf("cluster %0d reports %0d multipliers", cluster, data[7:0]));
      if (cluster > 0 && data !== id) fail("clusters report different identities");
      mults = int'(data[7:0]);
      id = data;
    end
  endtask

  // Write every register of the top and the four clusters, read all back, then again after a core reset
  task automatic test_regs();
    logic [31:0] addrs [$];
    logic [31:0] values [$];
    logic [31:0] memory_addrs [$];
    logic [31:0] memory_values [$];
    logic [31:0] id;
    int mults;

    reset_both();
    read_cluster_ids(mults, id);

    // Collect the top registers and cluster words 0x00 to 0x8F, the unlisted ones too
    for (logic [31:0] addr = A_IRQ_EN; addr < A_RAM_REGS + 32'h100; addr += 4) begin
      if (top_mask(addr) != 0) addrs.push_back(addr);
    end
    for (int cluster = 0; cluster < 4; cluster++) begin
      for (int index = 0; index < 'h90; index++) addrs.push_back(cluster_addr(cluster, index));
    end

    // Give each register a value that no other register of its kind holds
    picked.delete();
    foreach (addrs[i]) begin
      if (addrs[i] >= A_CLUSTER) begin
        values.push_back(fresh_value(readback_mask(addrs[i], mults), int'(addrs[i][13:12]), int'(addrs[i][9:2])));
      end else begin
        values.push_back(fresh_value(readback_mask(addrs[i], mults), 4, 255));
      end
    end
    for (int word = 0; word < 8; word++) begin
      memory_addrs.push_back(cwmem_addr(word * 37 % CW_WORDS, word % 2));
      for (int unit = 0; unit < 4; unit++) memory_addrs.push_back(ram_addr(unit, (word * 67 + unit * 5) % RAM_WORDS));
    end
    foreach (memory_addrs[i]) memory_values.push_back($urandom);

    // Write the pattern and read it back
    $display("%s: writing %0d registers and %0d memory words", test_name, addrs.size(), memory_addrs.size());
    write_registers(addrs, values, memory_addrs, memory_values);
    check_registers(addrs, values, mults, id, 1'b0);
    $display("%s: every register reads back its pattern", test_name);

    // Reset the core alone, which keeps the memories, and read the words that keep bits
    for (int i = addrs.size() - 1; i >= 0; i--) begin
      if (readback_mask(addrs[i], mults) == 0) begin
        addrs.delete(i);
        values.delete(i);
      end
    end
    core_rst_n = 1'b0;
    repeat (6) @(posedge fab_clk);
    #1.3;
    core_rst_n = 1'b1;
    wait_core_access();
    check_registers(addrs, values, mults, id, 1'b1);
    ahb_ops.delete();
    foreach (memory_addrs[i]) queue_read(memory_addrs[i]);
    run_ops();
    foreach (memory_addrs[i]) begin
      if (ahb_ops[i].error || ahb_ops[i].data !== memory_values[i]) begin
        fail($sformatf("memory word %08h reads %08h after the core reset, expected %08h", memory_addrs[i], ahb_ops[i].data, memory_values[i]));
      end
    end
    $display("%s: every register reads its reset value and the memories kept their words", test_name);
    expect_flags(FLAGS_ALL, 32'h0, "the register sweep");
    if (irq) fail("irq is high with no flag set");
  endtask

  // Pick a value whose kept bits are neither all clear nor all set, and differ from those of
  // every register with the same mask in the same cluster or at the same word of another cluster
  // Three bits in four are set, because the read after the reset already finds a bit stuck at 1.
  function automatic logic [31:0] fresh_value(input logic [31:0] mask, input int group, input int index);
    logic [31:0] value;
    logic [79:0] in_group;
    logic [79:0] at_index;
    if (mask == 0) return $urandom;
    do begin
      value = $urandom | $urandom;
      in_group = {8'h0, 8'(group), mask, value & mask};
      at_index = {8'h1, 8'(index), mask, value & mask};
    end while ((value & mask) == 0 || (value & mask) == mask || picked.exists(in_group) || picked.exists(at_index));
    picked[in_group] = 1'b1;
    picked[at_index] = 1'b1;
    return value;
  endfunction

  task automatic write_registers(input logic [31:0] addrs [$], input logic [31:0] values [$],
                                 input logic [31:0] memory_addrs [$], input logic [31:0] memory_values [$]);
    ahb_ops.delete();
    foreach (addrs[i]) queue_write(addrs[i], values[i]);
    foreach (memory_addrs[i]) queue_write(memory_addrs[i], memory_values[i]);
    run_ops();
    foreach (ahb_ops[i]) begin
      if (ahb_ops[i].error) fail($sformatf("write of %08h to %08h got ERROR", ahb_ops[i].data, ahb_ops[i].addr));
    end
  endtask

  // Read all registers back, expecting the written values or the reset values
  task automatic check_registers(input logic [31:0] addrs [$], input logic [31:0] values [$], input int mults,
                                 input logic [31:0] id, input logic after_reset);
    logic [31:0] mask;
    logic [31:0] expected;
    logic [31:0] data;
    int index;
    ahb_ops.delete();
    foreach (addrs[i]) queue_read(addrs[i]);
    run_ops();
    foreach (addrs[i]) begin
      mask = readback_mask(addrs[i], mults);
      index = addrs[i] >= A_CLUSTER ? int'((addrs[i] & 32'hFFF) >> 2) : -1;
      expected = after_reset ? 32'h0 : values[i] & mask;
      if (index == 'h01 && after_reset) expected = 32'hFF;
      if (index == 'h04) expected = id;
      data = ahb_ops[i].data;
      if (ahb_ops[i].error) fail($sformatf("read of %08h got ERROR", addrs[i]));
      if (data !== expected) begin
        fail($sformatf("register %08h reads %08h, expected %08h%s", addrs[i], data, expected,
                       after_reset ? " after the core reset" : $sformatf(" (written %08h)", values[i])));
      end
    end
  endtask

  // Load two RAM units from the register, past the end of one count and across the top of memory
  task automatic check_load_register();
    logic [31:0] words [0:3];
    $display("%s: loading RAM units 0 and 3 from LOAD_DATA", test_name);
    ahb_write(ram_addr(0, 1), 32'h5EED_0001);
    ahb_write(ram_addr(3, 12), 32'h5EED_0312);
    ahb_write(A_LOAD_CTRL, 32'b0_1001);
    ahb_write(ram_reg_addr(0, 'h04), 510);
    ahb_write(ram_reg_addr(0, 'h08), 3);
    ahb_write(ram_reg_addr(3, 'h04), 10);
    ahb_write(ram_reg_addr(3, 'h08), 2);
    for (int i = 0; i < 4; i++) begin
      words[i] = $urandom;
      ahb_write(A_LOAD_DATA, words[i]);
    end
    ahb_expect(ram_addr(0, 510), 32'hFFFF_FFFF, words[0]);
    ahb_expect(ram_addr(0, 511), 32'hFFFF_FFFF, words[1]);
    ahb_expect(ram_addr(0, 0), 32'hFFFF_FFFF, words[2]);
    ahb_expect(ram_addr(0, 1), 32'hFFFF_FFFF, 32'h5EED_0001);
    ahb_expect(ram_addr(3, 10), 32'hFFFF_FFFF, words[0]);
    ahb_expect(ram_addr(3, 11), 32'hFFFF_FFFF, words[1]);
    ahb_expect(ram_addr(3, 12), 32'hFFFF_FFFF, 32'h5EED_0312);
    ahb_expect(ram_reg_addr(0, 'h04), 32'h1FF, 32'h1);
    ahb_expect(ram_reg_addr(0, 'h08), 32'h3FF, 32'h0);
    ahb_expect(ram_reg_addr(3, 'h04), 32'h1FF, 32'd12);
    ahb_expect(ram_reg_addr(3, 'h08), 32'h3FF, 32'h0);
  endtask

  // FIFO-load rewrite trials
  // Unit 1 takes the rewrites, and unit 2 loads the same stream with its registers left alone.
  localparam int REWRITE_UNIT = 1;
  localparam int REWRITE_REFERENCE = 2;
  localparam int REWRITE_REFERENCE_BASE = 'h1C0;
  localparam int REWRITE_WORDS = 32;
  localparam int REWRITE_IN_FLIGHT = FIFO_DEPTH + 1;

  int rewrite_trial;
  int rewrite_first_addr;
  int rewrite_first_count;
  int rewrite_writes;
  logic [31:0] rewrite_reg [0:1];
  int rewrite_value [0:1];
  int rewrite_low [0:1];
  int rewrite_high [0:1];
  int rewrite_final_addr;
  int rewrite_final_count;
  logic [31:0] rewrite_seen [int];
  int rewrite_expect [int];

  // Register reads made while the load runs, with the writes before each and the bounds of the
  // words loaded when it was answered
  logic [31:0] probe_reg [$];
  int probe_value [$];
  int probe_writes [$];
  int probe_low [$];
  int probe_high [$];

  function automatic logic [31:0] rewrite_word(input int index);
    return {rewrite_tag(), 16'(index)};
  endfunction

  function automatic logic [15:0] rewrite_tag();
    return {8'hD2, 8'(rewrite_trial)};
  endfunction

  // Rewrite unit 1's load registers at many offsets within a FIFO load
  // Ports and registers, section Loads: a write of RAMr_LOAD_ADDR or RAMr_LOAD_COUNT takes effect
  // between two load words, each word is written at one address and counted once, and which word
  // is the first after the write is free. A trial passes if one choice of that word, from the
  // words sent before and during the write, gives exactly the memory, the final registers and
  // every register read of unit 1. A read sees the registers after some number of words that
  // was sent before it ended and is at most the input FIFO and the load branch behind.
  task automatic test_load_rewrite();
    reset_both();
    $display("%s: loading RAM units %0d and %0d from the input stream, %0d words a trial", test_name,
             REWRITE_UNIT, REWRITE_REFERENCE, REWRITE_WORDS);
    ahb_write(A_LOAD_CTRL, 32'h10 | (32'h1 << REWRITE_UNIT) | (32'h1 << REWRITE_REFERENCE));

    // Move the address, at a different offset each time, once across the top of memory
    for (int delay = 0; delay < 7; delay++) begin
      rewrite_trial_run(delay, 16 + 8 * delay, 100, 3, delay, 0, 'h04, 300 - 20 * delay, 0, 0);
    end
    rewrite_trial_run(7, 500, 100, 3, 2, 0, 'h04, 240, 0, 0);
    rewrite_trial_run(8, 200, 100, 3, 4, 0, 'h04, 490, 0, 0);
    rewrite_trial_run(9, 60, 100, 2, 1, 40, 'h04, 320, 0, 0);
    rewrite_trial_run(10, 60, 100, 2, 3, 40, 'h04, 320, 0, 0);

    // Change the count, to none, to fewer words than remain and to more, and after it ran out
    rewrite_trial_run(11, 100, 100, 3, 0, 0, 'h08, 0, 0, 0);
    rewrite_trial_run(12, 100, 100, 3, 1, 0, 'h08, 1, 0, 0);
    rewrite_trial_run(13, 100, 100, 3, 2, 0, 'h08, 4, 0, 0);
    rewrite_trial_run(14, 100, 100, 3, 3, 0, 'h08, 9, 0, 0);
    rewrite_trial_run(15, 100, 100, 3, 4, 0, 'h08, 60, 0, 0);
    rewrite_trial_run(16, 100, 3, 3, 0, 0, 'h08, 6, 0, 0);
    rewrite_trial_run(17, 100, 100, 2, 2, 40, 'h08, 5, 0, 0);

    // Write both, in either order
    rewrite_trial_run(18, 150, 100, 3, 0, 0, 'h04, 350, 'h08, 5);
    rewrite_trial_run(19, 150, 100, 3, 3, 0, 'h04, 350, 'h08, 0);
    rewrite_trial_run(20, 150, 100, 3, 1, 0, 'h08, 12, 'h04, 350);
    rewrite_trial_run(21, 150, 100, 3, 4, 0, 'h08, 60, 'h04, 350);

    ahb_write(A_LOAD_CTRL, 32'h0);
    expect_flags(FLAGS_ALL, 32'h0, "the load rewrites");
  endtask

  // Run one trial: stream the words, read the count, make the writes and read both registers
  // The writes start once after_words words are sent and delay more fabric cycles have passed.
  task automatic rewrite_trial_run(input int trial, input int first_addr, input int first_count,
                                   input int after_words, input int delay, input int gap_percent,
                                   input logic [31:0] reg0, input int value0,
                                   input logic [31:0] reg1, input int value1);
    logic [31:0] data;
    int cycles;
    int first [0:1];
    int found;
    string what;

    rewrite_trial = trial;
    rewrite_first_addr = first_addr % RAM_WORDS;
    rewrite_first_count = first_count;
    rewrite_reg[0] = reg0;
    rewrite_value[0] = value0;
    rewrite_reg[1] = reg1;
    rewrite_value[1] = value1;
    rewrite_writes = reg1 == 0 ? 1 : 2;
    probe_reg.delete();
    probe_value.delete();
    probe_writes.delete();
    probe_low.delete();
    probe_high.delete();
    rewrite_seen.delete();

    // Set both units, then offer the words
    ahb_ops.delete();
    queue_write(ram_reg_addr(REWRITE_UNIT, 'h04), 32'(rewrite_first_addr));
    queue_write(ram_reg_addr(REWRITE_UNIT, 'h08), 32'(first_count));
    queue_write(ram_reg_addr(REWRITE_REFERENCE, 'h04), 32'(REWRITE_REFERENCE_BASE));
    queue_write(ram_reg_addr(REWRITE_REFERENCE, 'h08), 32'(REWRITE_WORDS));
    run_ops();
    foreach (ahb_ops[i]) begin
      if (ahb_ops[i].error) fail($sformatf("trial %0d: write to %08h got ERROR", trial, ahb_ops[i].addr));
    end
    for (int i = 0; i < REWRITE_WORDS; i++) sin_words[i] = rewrite_word(i);
    sin_count = REWRITE_WORDS;
    rewind_source(REWRITE_WORDS);
    source_gap_percent = gap_percent;
    source_gap_max = 3;
    source_enable = 1'b1;
    cycles = 0;
    while (source_sent < after_words) begin
      @(posedge fab_clk);
      cycles++;
      if (cycles > 200) fail($sformatf("trial %0d: only %0d words taken before the rewrite", trial, source_sent));
    end
    repeat (delay) @(posedge fab_clk);

    // Read, rewrite and read again while the words stream in
    rewrite_probe('h08, 0);
    for (int w = 0; w < rewrite_writes; w++) begin
      rewrite_low[w] = source_sent > REWRITE_IN_FLIGHT ? source_sent - REWRITE_IN_FLIGHT : 0;
      ahb_write(ram_reg_addr(REWRITE_UNIT, rewrite_reg[w]), 32'(rewrite_value[w]));
      rewrite_high[w] = source_sent;
    end
    rewrite_probe('h04, rewrite_writes);
    rewrite_probe('h08, rewrite_writes);

    // Wait until the reference unit has taken every word
    cycles = 0;
    while (source_sent < REWRITE_WORDS) begin
      @(posedge fab_clk);
      cycles++;
      if (cycles > 40 * REWRITE_WORDS) fail($sformatf("trial %0d: only %0d of %0d words taken", trial, source_sent, REWRITE_WORDS));
    end
    wait_register(ram_reg_addr(REWRITE_REFERENCE, 'h08), 32'h3FF, 32'h0, 50);
    source_enable = 1'b0;
    source_gap_percent = 0;
    ahb_expect(ram_reg_addr(REWRITE_REFERENCE, 'h04), 32'h1FF, 32'((REWRITE_REFERENCE_BASE + REWRITE_WORDS) % RAM_WORDS));

    // Read unit 1's registers and both runs that its words can fill, one word past each
    ahb_read(ram_reg_addr(REWRITE_UNIT, 'h04), data);
    rewrite_final_addr = int'(data & 32'h1FF);
    ahb_read(ram_reg_addr(REWRITE_UNIT, 'h08), data);
    rewrite_final_count = int'(data & 32'h3FF);
    ahb_ops.delete();
    for (int i = 0; i <= REWRITE_WORDS; i++) queue_read(ram_addr(REWRITE_UNIT, (rewrite_first_addr + i) % RAM_WORDS));
    for (int w = 0; w < rewrite_writes; w++) begin
      if (rewrite_reg[w] == 'h04) begin
        for (int i = 0; i <= REWRITE_WORDS; i++) queue_read(ram_addr(REWRITE_UNIT, (rewrite_value[w] + i) % RAM_WORDS));
      end
    end
    run_ops();
    foreach (ahb_ops[i]) begin
      if (ahb_ops[i].error) fail($sformatf("trial %0d: read of %08h got ERROR", trial, ahb_ops[i].addr));
      rewrite_seen[int'(ahb_ops[i].addr[10:2])] = ahb_ops[i].data;
    end

    // Try every first word after each write within its bounds, in issue order
    found = 0;
    first[0] = 0;
    first[1] = 0;
    for (int k0 = rewrite_low[0]; k0 <= rewrite_high[0] && k0 <= REWRITE_WORDS && found == 0; k0++) begin
      if (rewrite_writes == 1) begin
        if (rewrite_matches(k0, 0)) begin
          found = 1;
          first[0] = k0;
        end
      end else begin
        for (int k1 = rewrite_low[1] < k0 ? k0 : rewrite_low[1]; k1 <= rewrite_high[1] && k1 <= REWRITE_WORDS && found == 0; k1++) begin
          if (rewrite_matches(k0, k1)) begin
            found = 1;
            first[0] = k0;
            first[1] = k1;
          end
        end
      end
    end

    what = "";
    for (int w = 0; w < rewrite_writes; w++) begin
      if (w > 0) what = {what, " then "};
      what = {what, $sformatf("%s %0d", register_name(rewrite_reg[w]), rewrite_value[w])};
    end
    if (found == 0) begin
      $display("%s: trial %0d: %s, start address %0d count %0d, writes within words %0d to %0d", test_name, trial,
               what, rewrite_first_addr, rewrite_first_count, rewrite_low[0], rewrite_high[rewrite_writes - 1]);
      $display("%s: trial %0d: unit 1 ends at address %0d count %0d, reads%s", test_name, trial,
               rewrite_final_addr, rewrite_final_count, probe_text());
      $display("%s: trial %0d: words from address %0d:%s", test_name, trial, rewrite_first_addr, run_text(rewrite_first_addr));
      for (int w = 0; w < rewrite_writes; w++) begin
        if (rewrite_reg[w] == 'h04) $display("%s: trial %0d: words from address %0d:%s", test_name, trial, rewrite_value[w], run_text(rewrite_value[w]));
      end
      fail($sformatf("trial %0d: no first word after the write gives unit 1's memory, registers and reads", trial));
    end
    if (first[0] == 0 || first[0] >= REWRITE_WORDS) fail($sformatf("trial %0d: the write fell outside the stream", trial));
    if (rewrite_writes == 1) begin
      $display("%s: trial %0d: %s, %0d words and %0d cycles in: word %0d is the first after it, unit 1 ends at address %0d count %0d",
               test_name, trial, what, after_words, delay, first[0], rewrite_final_addr, rewrite_final_count);
    end else begin
      $display("%s: trial %0d: %s, %0d words and %0d cycles in: words %0d and %0d are the first after them, unit 1 ends at address %0d count %0d",
               test_name, trial, what, after_words, delay, first[0], first[1], rewrite_final_addr, rewrite_final_count);
    end
  endtask

  // Read one of unit 1's load registers and note the words sent around the read
  task automatic rewrite_probe(input logic [31:0] offset, input int writes);
    logic [31:0] data;
    probe_low.push_back(source_sent > REWRITE_IN_FLIGHT ? source_sent - REWRITE_IN_FLIGHT : 0);
    ahb_read(ram_reg_addr(REWRITE_UNIT, offset), data);
    probe_high.push_back(source_sent);
    probe_reg.push_back(offset);
    probe_value.push_back(int'(data & (offset == 'h04 ? 32'h1FF : 32'h3FF)));
    probe_writes.push_back(writes);
  endtask

  // Give unit 1's address and count after the first j words, with the first writes taking effect
  // before words k0 and k1, and with note set the word index each address takes
  function automatic void rewrite_rule(input int k0, input int k1, input int j, input int writes, input bit note,
                                       output int addr, output int count);
    int first [0:1];
    first[0] = k0;
    first[1] = k1;
    addr = rewrite_first_addr;
    count = rewrite_first_count;
    if (note) rewrite_expect.delete();
    for (int i = 0; i <= j; i++) begin
      for (int w = 0; w < writes; w++) begin
        if (first[w] == i && rewrite_reg[w] == 'h04) addr = rewrite_value[w] % RAM_WORDS;
        if (first[w] == i && rewrite_reg[w] == 'h08) count = rewrite_value[w];
      end
      if (i < j && count != 0) begin
        if (note) rewrite_expect[addr] = i;
        addr = (addr + 1) % RAM_WORDS;
        count--;
      end
    end
  endfunction

  // Check one choice of first words against everything read from unit 1
  function automatic bit rewrite_matches(input int k0, input int k1);
    int addr;
    int count;
    int high;
    bit seen;
    foreach (probe_reg[p]) begin
      seen = 1'b0;
      high = probe_high[p] > REWRITE_WORDS ? REWRITE_WORDS : probe_high[p];
      for (int j = probe_low[p]; j <= high; j++) begin
        if (probe_writes[p] >= 1 ? j < k0 : j > k0) continue;
        if (rewrite_writes == 2 && (probe_writes[p] >= 2 ? j < k1 : j > k1)) continue;
        rewrite_rule(k0, k1, j, probe_writes[p], 1'b0, addr, count);
        if ((probe_reg[p] == 'h04 ? addr : count) == probe_value[p]) seen = 1'b1;
      end
      if (!seen) return 1'b0;
    end
    rewrite_rule(k0, k1, REWRITE_WORDS, rewrite_writes, 1'b1, addr, count);
    if (addr != rewrite_final_addr || count != rewrite_final_count) return 1'b0;
    foreach (rewrite_expect[a]) begin
      if (!rewrite_seen.exists(a)) return 1'b0;
    end
    foreach (rewrite_seen[a]) begin
      if (rewrite_expect.exists(a) && rewrite_seen[a] !== rewrite_word(rewrite_expect[a])) return 1'b0;
      if (!rewrite_expect.exists(a) && rewrite_seen[a][31:16] === rewrite_tag()) return 1'b0;
    end
    return 1'b1;
  endfunction

  // List the words of this trial from an address on, - for any other word
  function automatic string run_text(input int first_addr);
    string text;
    logic [31:0] data;
    text = "";
    for (int i = 0; i <= REWRITE_WORDS; i++) begin
      data = rewrite_seen[(first_addr + i) % RAM_WORDS];
      if (data[31:16] === rewrite_tag()) text = {text, $sformatf(" %0d", data[15:0])};
      else text = {text, " -"};
    end
    return text;
  endfunction

  function automatic string probe_text();
    string text;
    text = "";
    foreach (probe_reg[p]) begin
      text = {text, $sformatf(" %s=%0d (words %0d to %0d)", register_name(probe_reg[p]), probe_value[p], probe_low[p], probe_high[p])};
    end
    return text;
  endfunction

  function automatic string register_name(input logic [31:0] offset);
    string name;
    name = "LOAD_COUNT";
    if (offset == 'h04) name = "LOAD_ADDR";
    return name;
  endfunction

  // Copy with long sink stalls and input gaps
  task automatic test_stall();
    reset_both();
    read_case("copy");
    load_config("copy");
    clear_sink(1'b1, 0);
    sink_mode = READY_STALLS;
    rewind_source(MAX_WORDS);
    source_gap_percent = 30;
    source_gap_max = 20;
    source_enable = 1'b1;

    $display("%s: copying with a stalled sink and gaps in the input", test_name);
    start_program();
    wait_received(sout_count, 1000 * sout_count + 5000);
    $display("%s: all %0d words arrived in order", test_name, sout_count);
    sink_mode = READY_ALWAYS;
    wait_finished(1'b0);
    expect_quiet(200);
    expect_flags(FLAGS_ALL, case_info[3], "the stalled copy");
  endtask

  // Run the ADC filter into a sink that stops
  task automatic test_overflow();
    int cycles;
    int kept;
    int shift;
    logic [2:0] state;
    logic busy;
    logic [7:0] pc;
    reset_both();
    read_case("fir_adc");
    ahb_write(A_IRQ_EN, 32'h1 << F_OVERFLOW);
    clear_sink(1'b0, 0);
    sink_mode = READY_ALWAYS;
    load_config("fir_adc");

    $display("%s: starting the filter, then stopping the sink", test_name);
    start_program();
    wait_received(3 * int'(case_info[2]), 5000);
    sink_mode = READY_NEVER;
    cycles = 0;
    while (!irq) begin
      @(posedge fab_clk);
      cycles++;
      if (cycles > 5000) fail("irq never rose with the output FIFO full");
    end
    kept = sink_received;
    $display("%s: irq rose %0d fabric cycles after the sink stopped at word %0d", test_name, cycles, kept);
    expect_flags((32'h1 << F_OVERFLOW) | (32'h1 << F_OUT_REFUSED), (32'h1 << F_OVERFLOW) | (32'h1 << F_OUT_REFUSED),
                 "a full output FIFO");
    read_status(state, busy, pc);
    if (state != S_RUNNING) fail($sformatf("sequencer state %0d while overflowing, expected RUNNING", state));

    stop_sequencer();
    ahb_write(A_FLAGS, FLAGS_ALL);
    expect_flags(32'h1 << F_OVERFLOW, 32'h0, "clearing the flags");
    repeat (6) @(posedge fab_clk);
    if (irq) fail("irq stays high after OVERFLOW was cleared");

    // Release the sink for single cycles and check that the oldest words were kept
    sink_mode = READY_PULSES;
    wait_received(kept + FIFO_DEPTH, 2000);
    repeat (200) @(posedge fab_clk);
    if (sink_received > kept + FIFO_DEPTH + 2) fail($sformatf("%0d words held after an overflow, more than the FIFO and its output stage", sink_received - kept));
    check_adc_words(sink_received, shift);
    $display("%s: the %0d words held are the next ones in order", test_name, sink_received - kept);
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    int prior;
    int taken_edge;
    logic [31:0] data;
    logic error;
    reset_both();
    read_case("copy");
    load_config("copy");
    clear_sink(1'b1, 0);
    rewind_source(MAX_WORDS);
    source_enable = 1'b1;
    start_program();
    prior = sout_count / 3;
    wait_received(prior, 200 * prior + 5000);
    raise_access_error();

    // Assert the reset in the data phase of a read
    $display("%s: core reset after %0d output words", test_name, sink_received);
    sink_protocol = 1'b0;
    fork
      ahb_access(1'b0, A_IRQ_EN, 32'h0, HSIZE_WORD, 1'b1, data, error);
      begin
        repeat (2) @(posedge fab_clk);
        #7.3;
        core_rst_n = 1'b0;
      end
    join
    if (!error && data !== (32'h1 << F_ERR_ACCESS)) fail($sformatf("read in flight at the reset got OKAY with %08h", data));
    $display("%s: the read in flight at the reset got %s", test_name, error ? "ERROR" : "OKAY");

    // Watch the ports once the reset has reached the fabric side
    repeat (2) @(posedge fab_clk);
    guard_ports = 1'b1;
    repeat (2) @(posedge fab_clk);
    guard_irq = 1'b1;
    clear_sink(1'b1, 0);
    rewind_source(MAX_WORDS);

    // Core-side registers refuse access during the reset
    ahb_expect_error(1'b0, A_PROG_START, HSIZE_WORD);
    ahb_expect_error(1'b1, A_IRQ_EN, HSIZE_WORD);
    ahb_expect_error(1'b0, A_STATUS, HSIZE_WORD);
    repeat (20) @(posedge fab_clk);
    #(fab_period * 0.3);
    guard_ports = 1'b0;
    guard_irq = 1'b0;

    // Access both ports in the first fabric cycle after the release
    core_rst_n = 1'b1;
    fork
      watch_first_word(4, 5, taken_edge);
      ahb_transfer(1'b1, A_IRQ_EN, 32'h5D, HSIZE_WORD, 1'b1, 1'b1, data, error);
    join
    $display("%s: after the release the write at the first edge got %s, the first input word went in at edge %0d",
             test_name, error ? "ERROR" : "OKAY", taken_edge);
    if (!error) fail("a transfer at the first edge after the core reset got OKAY");
    wait_core_access();
    check_first_write(error);
    ahb_expect(A_PROG_END, 32'hFFFF_FFFF, 32'h0);
    expect_flags(FLAGS_ALL, 32'h0, "the core reset");

    // Run the case again from a fresh configuration
    load_config("copy");
    start_program();
    sink_protocol = 1'b1;
    wait_received(sout_count, 200 * sout_count + 5000);
    $display("%s: all %0d words arrived after the reset", test_name, sout_count);
    wait_finished(1'b0);
    expect_quiet(100);
    expect_flags(FLAGS_ALL, case_info[3], "the copy after the reset");
  endtask

  // Set ERR_ACCESS with a locked write while running, and enable only it
  task automatic raise_access_error();
    ahb_write(A_IRQ_EN, 32'h1 << F_ERR_ACCESS);
    ahb_expect_error(1'b1, A_PROG_START, HSIZE_WORD);
    repeat (4) @(posedge fab_clk);
    if (!irq) fail("irq low with ERR_ACCESS set and enabled");
  endtask

  // Follow the first input word after a release edge by edge
  task automatic watch_first_word(input int first, input int last, output int taken_edge);
    taken_edge = 0;
    for (int edge_count = 1; edge_count <= last && taken_edge == 0; edge_count++) begin
      @(negedge fab_clk);
      if (edge_count == 1 && !sin_valid) fail("the source offers no word in the first cycle");
      if (edge_count == 1 && sout_valid) fail("sout_valid is high in the first cycle after the release");
      if (sin_ready && edge_count < first) fail($sformatf("sin_ready is high for edge %0d after the release", edge_count));
      if (sin_ready) taken_edge = edge_count;
    end
    if (taken_edge == 0) fail($sformatf("no input word taken by edge %0d after the release", last));
  endtask

  // A write answered ERROR in the first cycle must not have taken effect
  task automatic check_first_write(input logic error);
    logic [31:0] data;
    ahb_read(A_IRQ_EN, data);
    if (!error && data !== 32'h5D) fail($sformatf("the write answered OKAY in the first cycle was lost (IRQ_EN reads %02h, not 5D)", data));
    if (error && data === 32'h5D) fail("the write answered ERROR in the first cycle took effect");
  endtask

  // Wait until a core-side access is answered OKAY
  task automatic wait_core_access();
    logic [31:0] data;
    logic error;
    for (int i = 0; i < 50; i++) begin
      ahb_access(1'b0, A_STATUS, 32'h0, HSIZE_WORD, 1'b1, data, error);
      if (!error) return;
    end
    fail("core side still refuses access after the reset");
  endtask

  // Fabric reset alone in mid-traffic
  task automatic test_fab_reset();
    int prior;
    int stale;
    int fill;
    int skip;
    int taken_edge;
    logic first_seen;
    logic [31:0] data;
    logic error;
    reset_both();
    read_case("copy");
    load_config("copy");
    clear_sink(1'b1, 0);
    rewind_source(MAX_WORDS);
    source_enable = 1'b1;
    start_program();
    prior = sout_count / 3;
    wait_received(prior, 200 * prior + 5000);
    raise_access_error();

    // Watch the ports from the first edge of the reset
    $display("%s: fabric reset after %0d output words", test_name, sink_received);
    sink_protocol = 1'b0;
    #7.3;
    fab_rst_n = 1'b0;
    guard_ports = 1'b1;
    guard_irq = 1'b1;
    guard_ahb = 1'b1;
    clear_sink(1'b0, 0);
    rewind_source(1);
    repeat (25) @(posedge fab_clk);
    #(fab_period * 0.3);
    guard_ports = 1'b0;
    guard_irq = 1'b0;
    guard_ahb = 1'b0;

    // Access both ports in the first fabric cycle after the release
    // The core keeps ERR_ACCESS and its enable through a fabric reset, so irq must return.
    fab_rst_n = 1'b1;
    fork
      watch_first_word(3, 4, taken_edge);
      ahb_transfer(1'b1, A_IRQ_EN, 32'h5D, HSIZE_WORD, 1'b1, 1'b1, data, error);
      begin
        repeat (5) @(posedge fab_clk);
        @(negedge fab_clk);
        if (!irq) fail("irq does not follow FLAGS again by the fifth edge after the release");
      end
    join
    $display("%s: after the release the write at the first edge got %s, the first input word went in at edge %0d",
             test_name, error ? "ERROR" : "OKAY", taken_edge);
    if (!error) fail("a transfer at the first edge after the fabric reset got OKAY");
    wait_core_access();
    check_first_write(error);
    ahb_write(A_IRQ_EN, 32'h0);

    // Stop the core, which ran on through the reset, and drop what it still sends
    stop_sequencer();
    repeat (100) @(posedge fab_clk);
    stale = sink_received;
    $display("%s: %0d words from before the reset arrived after the release", test_name, stale);
    ahb_write(A_FLAGS, FLAGS_ALL);
    fill = int'(case_info[2]);
    first_seen = 1'b0;
    for (int i = 0; i < stale; i++) begin
      if (u_sink.words[i] === sout_words[fill]) first_seen = 1'b1;
    end

    // Restart, taking the pipeline words and then the stream from its first or second word
    clear_sink(1'b0, 0);
    source_limit = MAX_WORDS;
    start_program();
    sink_protocol = 1'b1;
    wait_received(fill + 1, 5000);
    if (u_sink.words[fill] === sout_words[fill]) begin
      skip = 0;
    end else if (u_sink.words[fill] === sout_words[fill + 1]) begin
      skip = 1;
      for (int i = 0; i < fill; i++) begin
        if (u_sink.words[i] === sout_words[fill]) first_seen = 1'b1;
      end
      if (!first_seen) fail("the first input word after the release was taken but never came out");
    end else begin
      fail($sformatf("word %0d after the restart is %08h, expected %08h", fill, u_sink.words[fill], sout_words[fill]));
    end
    wait_received(sout_count - skip, 200 * sout_count + 5000);
    expect_quiet(200);
    for (int i = fill; i < sout_count - skip; i++) begin
      if (u_sink.words[i] !== sout_words[i + skip]) begin
        fail($sformatf("word %0d after the restart expected %08h got %08h", i + skip, sout_words[i + skip], u_sink.words[i]));
      end
    end
    $display("%s: all words from input %0d on arrived after the restart", test_name, skip);
    stop_sequencer();
    expect_flags((32'h1 << F_OVERFLOW) | (32'h1 << F_UNDERFLOW), 32'h0, "the copy after the restart");
  endtask

  // Core reset alone while a FIFO load takes the input stream into RAM unit 0
  // Each round sets the load up, lets the stream run, resets the core domain between two fabric
  // edges and then reads RAM unit 0 back. A round's words that reach the memory must be its first
  // ones in order, and every word taken after a release must reach it.
  task automatic test_core_reset_stream();
    realtime offsets [8];
    realtime holds [8];
    int delays [8];
    int first;
    int held;
    int round_words;
    int landed;
    int index;
    string probe_edge;
    logic [31:0] data;
    logic error;

    offsets = '{0.1, 10.0, 19.9, 0.7, 5.3, 13.8, 19.2, 9.4};
    holds = '{80.0, 120.0, 100.0, 87.5, 112.0, 80.0, 95.3, 118.0};
    delays = '{20, 40, 27, 33, 24, 38, 31, 22};

    // Stop the source of an earlier test before the reset clears the FIFO
    source_enable = 1'b0;
    rewind_source(0);
    reset_both();
    for (int i = 0; i < MAX_WORDS; i++) sin_words[i] = stream_word(i);
    sin_count = MAX_WORDS;
    rewind_source(MAX_WORDS);
    stream_taken = 0;
    stream_first_edge = 0;
    stream_late.delete();
    stream_late_edge.delete();
    stream_early.delete();
    stream_watch = 1'b1;
    source_enable = 1'b1;
    first = 0;

    for (int round = 0; round < 8; round++) begin
      // Start the load with the words that the FIFO already holds
      ahb_write(ram_reg_addr(0, 'h04), 32'd0);
      ahb_write(ram_reg_addr(0, 'h08), 32'd1000);
      held = stream_taken - first;
      ahb_write(A_LOAD_CTRL, 32'h11);

      // Reset the core domain between two fabric edges, with a read sampled at G1 or G2
      repeat (delays[round]) @(posedge fab_clk);
      #(offsets[round]);
      core_rst_n = 1'b0;
      round_words = stream_taken - first;
      probe_edge = offsets[round] < fab_period / 2.0 ? "G1" : "G2";
      fork
        begin
          #(holds[round]);
          core_rst_n = 1'b1;
          stream_first_edge = 0;
        end
        ahb_access(1'b0, A_STATUS, 32'h0, HSIZE_WORD, 1'b1, data, error);
      join
      if (!error) fail($sformatf("a read sampled at %s after core_rst_n fell got OKAY", probe_edge));

      // Check the registers once the core side answers
      wait_core_access();
      ahb_expect(A_LOAD_CTRL, 32'h1F, 32'h0);
      ahb_expect(ram_reg_addr(0, 'h04), 32'h1FF, 32'h0);
      ahb_expect(ram_reg_addr(0, 'h08), 32'h3FF, 32'h0);
      if (stream_late.size() != 0) show_late_words(round, offsets[round], first + round_words + stream_late.size());
      if (stream_first_edge == 0) fail("no input word taken after the core reset");
      if (stream_early.size() != 0) fail($sformatf("an input word was taken at F%0d after the core reset", stream_early[0]));

      // Read the round's words back
      ahb_ops.delete();
      for (int i = 0; i < round_words; i++) queue_read(ram_addr(0, i));
      run_ops();
      landed = 0;
      while (landed < round_words && !ahb_ops[landed].error && ahb_ops[landed].data === stream_word(first + landed)) landed++;
      for (int i = 0; i < round_words; i++) begin
        if (ahb_ops[i].error) fail($sformatf("read of RAM unit 0 word %0d got ERROR", i));
        data = ahb_ops[i].data;
        index = int'(data[15:0]);
        if (i >= landed && data === stream_word(index) && index >= first && index < first + round_words) begin
          fail($sformatf("RAM unit 0 word %0d holds input word %0d, which belongs at word %0d", i, index, index - first));
        end
      end
      if (landed < held) begin
        fail($sformatf("only %0d of the %0d words held in the input FIFO before the load started reached RAM unit 0", landed, held));
      end
      $display("%s: reset %0d, core_rst_n low %0.1f ns after a fab_clk edge for %0.1f ns: %0d words taken before it, %0d in RAM unit 0 (%0d held before the load), %0d discarded, none taken in reset, first word after the release at F%0d, the read at %s got ERROR",
               test_name, round, offsets[round], holds[round], round_words, landed, held, round_words - landed, stream_first_edge, probe_edge);
      first += round_words;
    end

    // Load a last run of words without a reset, which must all arrive
    ahb_write(ram_reg_addr(0, 'h04), 32'd0);
    ahb_write(ram_reg_addr(0, 'h08), 32'd1000);
    ahb_write(A_LOAD_CTRL, 32'h11);
    repeat (30) @(posedge fab_clk);
    source_enable = 1'b0;
    repeat (10) @(posedge fab_clk);
    if (sin_valid) fail("the source still offers a word after it was stopped");
    round_words = stream_taken - first;
    wait_register(ram_reg_addr(0, 'h08), 32'h3FF, 32'(1000 - round_words), 50);
    ahb_expect(ram_reg_addr(0, 'h04), 32'h1FF, 32'(round_words));
    ahb_ops.delete();
    for (int i = 0; i < round_words; i++) queue_read(ram_addr(0, i));
    run_ops();
    for (int i = 0; i < round_words; i++) begin
      if (ahb_ops[i].error || ahb_ops[i].data !== stream_word(first + i)) begin
        fail($sformatf("RAM unit 0 word %0d reads %08h, expected input word %0d (%08h)", i, ahb_ops[i].data, first + i, stream_word(first + i)));
      end
    end
    stream_watch = 1'b0;
    $display("%s: the last %0d words all reached RAM unit 0, %0d input words taken in all", test_name, round_words, stream_taken);
  endtask

  function automatic logic [31:0] stream_word(input int index);
    return {8'h5C, 8'(index * 29 + 7), 16'(index)};
  endfunction

  // Fail on words taken in reset, after finding whether they reach RAM unit 0
  // The load is set up again with the source stopped, and RAM unit 0 is read back once the count
  // has settled.
  task automatic show_late_words(input int round, input realtime offset, input int next_first);
    string words;
    logic [31:0] count;
    logic [31:0] settled;
    int loaded;
    int found;
    source_enable = 1'b0;
    repeat (10) @(posedge fab_clk);
    ahb_write(ram_reg_addr(0, 'h04), 32'd0);
    ahb_write(ram_reg_addr(0, 'h08), 32'd1000);
    ahb_write(A_LOAD_CTRL, 32'h11);
    settled = 32'h0;
    do begin
      count = settled;
      repeat (20) @(posedge fab_clk);
      ahb_read(ram_reg_addr(0, 'h08), settled);
    end while (settled != count);
    loaded = 1000 - int'(settled);
    ahb_ops.delete();
    for (int i = 0; i < loaded; i++) queue_read(ram_addr(0, i));
    run_ops();

    // Look for each word taken in reset among the words loaded after the release
    found = 0;
    words = "";
    foreach (stream_late[k]) begin
      words = {words, $sformatf(" %0d at G%0d", stream_late[k], stream_late_edge[k])};
      foreach (ahb_ops[i]) begin
        if (ahb_ops[i].data === stream_word(stream_late[k])) found++;
      end
    end
    $display("%s: reset %0d, core_rst_n low %0.1f ns after a fab_clk edge, words taken in reset:%s",
             test_name, round, offset, words);
    words = "";
    foreach (ahb_ops[i]) words = {words, ahb_ops[i].data[31:24] == 8'h5C ? $sformatf(" %0d", ahb_ops[i].data[15:0]) : " ?"};
    $display("%s: after the release the load wrote %0d input words to RAM unit 0 from word 0 on:%s", test_name, loaded, words);
    $display("%s: the first input word taken after the release is %0d", test_name, next_first);
    fail($sformatf("%0d input words taken while core_rst_n was low, %0d of them in RAM unit 0", stream_late.size(), found));
  endtask

  // Run the random program at full rate, then again after a reset with gaps and stalls, then
  // the datapath sweep
  task automatic test_random();
    random_pass("random", 1'b0, 1'b0);
    random_pass("random", 1'b1, 1'b1);
    random_pass("sweep", 1'b0, 1'b1);
  endtask

  // Start the program once for each output pair, or with the case's own writes before each
  // start, and check the stream, memories and flags
  // With stalls the sequencer waits at the loop head, and the case gives no cycle limit for that.
  task automatic random_pass(input string name, input logic stalls, input logic changed_only);
    int starts;
    logic [31:0] io_cfg;
    reset_both();
    source_enable = 1'b0;
    read_case(name);
    load_config(name);
    clear_sink(1'b1, 0);
    sink_mode = stalls ? READY_STALLS : READY_ALWAYS;
    rewind_source(MAX_WORDS);
    source_gap_percent = stalls ? 30 : 0;
    source_gap_max = 12;
    source_enable = 1'b1;
    waiting_reads = 0;
    starts = int'(case_info[11]);
    for (int run = 0; run < starts; run++) begin
      if (run > 0 && case_info[0][3]) begin
        restart_writes(name, run);
      end else if (run > 0) begin
        io_cfg = case_info[4];
        io_cfg[4:3] = 2'(run);
        ahb_write(A_IO_CFG, io_cfg);
      end
      $display("%s: %s %s start %0d of %0d, %0d output words so far", test_name, name,
               stalls ? "stalled" : "full-rate", run + 1, starts, sink_received);
      start_program();
      wait_finished(!stalls);
    end
    if (stalls) begin
      $display("%s: %0d status reads found the sequencer waiting", test_name, waiting_reads);
      if (waiting_reads < 8) fail($sformatf("only %0d status reads found the sequencer waiting", waiting_reads));
    end

    sink_mode = READY_ALWAYS;
    wait_received(sout_count, 1000 * sout_count + 5000);
    expect_quiet(100);
    $display("%s: all %0d output words of %s match", test_name, sout_count, name);
    // Read every word after one run, which shows that no other word was written. Elsewhere
    // only the words that a case changes are read, to save time.
    check_memories(name, changed_only);
    expect_flags(FLAGS_ALL, case_info[3], {"the ", name, " program"});
  endtask

  // Perform the writes that a case gives for one of its later starts
  task automatic restart_writes(input string name, input int run);
    string path;
    int count;
    path = $sformatf("tests/cases/%s/start%0d.hex", name, run);
    ahb_image[0] = NO_FILE;
    $readmemh(path, ahb_image);
    if (ahb_image[0] === NO_FILE) fail($sformatf("cannot read %s", path));
    count = int'(ahb_image[0]);
    if (count > MAX_AHB) fail($sformatf("%s holds %0d writes, more than the bench takes", path, count));
    ahb_ops.delete();
    for (int i = 1; i <= count; i++) queue_write(ahb_image[i][63:32], ahb_image[i][31:0]);
    run_ops();
    foreach (ahb_ops[i]) begin
      if (ahb_ops[i].error) fail($sformatf("write of %08h to %08h before start %0d got ERROR", ahb_ops[i].data, ahb_ops[i].addr, run));
    end
  endtask

  // Stop while running and while waiting, then restart
  task automatic test_stop_restart();
    logic [2:0] state;
    logic busy;
    logic [7:0] pc;
    int held;
    int draining;
    int reads;
    reset_both();
    read_case("copy");
    load_config("copy");
    clear_sink(1'b1, 0);
    rewind_source(MAX_WORDS);
    source_enable = 1'b1;
    start_program();
    wait_received(sout_count / 3, 200 * sout_count + 5000);

    // Stop in mid-program with words flowing
    $display("%s: stopping while running after %0d words", test_name, sink_received);
    ahb_write(A_CTRL, CTRL_STOP);
    draining = 0;
    for (reads = 0; reads < 100; reads++) begin
      read_status(state, busy, pc);
      if (state == S_STOPPED) break;
      if (state != S_DRAINING) fail($sformatf("state %0d after stop, expected DRAINING or STOPPED", state));
      if (!busy) fail("busy is low while draining");
      draining++;
    end
    if (state != S_STOPPED || busy) fail("sequencer does not stop");
    $display("%s: stopped at pc %0d after %0d status reads in DRAINING", test_name, pc, draining);
    repeat (20) @(posedge fab_clk);
    held = sink_received;
    expect_quiet(300);

    // Restart, which continues the words because the array held its pipeline
    $display("%s: restarting after %0d words", test_name, held);
    start_program();
    wait_received(held + 20, 5000);

    // Starve the input so that the sequencer waits at the loop head, then stop there
    source_limit = source_sent + 10;
    reads = 0;
    do begin
      read_status(state, busy, pc);
      reads++;
      if (reads > 2000) fail("sequencer never waits for input");
    end while (state != S_WAITING || source_sent < source_limit);
    repeat (50) @(posedge fab_clk);
    read_status(state, busy, pc);
    if (state != S_WAITING) fail($sformatf("state %0d with the input empty, expected WAITING", state));
    $display("%s: stopping while waiting at pc %0d after %0d words", test_name, pc, sink_received);
    stop_sequencer();
    expect_quiet(200);

    source_limit = MAX_WORDS;
    start_program();
    wait_received(sout_count, 200 * sout_count + 5000);
    expect_quiet(200);
    $display("%s: all %0d words arrived across two stops", test_name, sout_count);
    stop_sequencer();
    expect_flags(FLAGS_ALL, case_info[3], "stop and restart");
  endtask

  // Stop-and-rewrite program
  // Each pass of loop 0 is four words. Word 0 pops an input word, ALU2 and ALU3 fold the input
  // into their results, which reach segments 2 and 3 through the west switches, MAC1 loads
  // {segment 1, segment 0} in every word, and every word writes MAC0's accumulator to RAM unit 0,
  // one word further each time. MAC0 runs context w in word w.
  localparam int STOP_PASSES = 3;
  localparam int STOP_ROUNDS = 3;
  localparam int STOP_TRACE = 4 * STOP_PASSES;
  localparam logic [31:0] STOP_TRACE_MARK = 32'h7EAC_E000;

  logic [31:0] stop_alu_ctx [2:3][0:1];
  logic [31:0] stop_mac_ctx [0:3];
  logic [15:0] stop_west;

  // Cluster 0 as the program uses it, advanced one valid word at a time
  logic [31:0] model_input;
  logic [15:0] model_alu [0:3];
  logic [31:0] model_acc [0:1];
  logic [2:0]  model_op1 [0:1];
  logic [15:0] model_a1 [0:1];
  logic [15:0] model_b1 [0:1];
  logic [1:0]  model_pair1 [0:1];
  logic [2:0]  model_op2 [0:1];
  logic [31:0] model_product2 [0:1];
  logic [1:0]  model_pair2 [0:1];

  function automatic logic [31:0] stop_input(input int index);
    return {16'(16'h3A17 * (index + 3)), 16'(16'hC5B1 + 16'h01F3 * index)};
  endfunction

  function automatic int stop_trace_base(input int round);
    return 'h40 * (round + 1);
  endfunction

  // Give the control word of program word w
  // Fields: 1 ALU2, 2 ALU3, 3 MAC0, 4 memory write, 5 RAM unit 0, 6 I/O unit, 7 MAC1.
  function automatic logic [63:0] stop_word(input int w);
    logic [63:0] word;
    word = 64'h0;
    word[7:4] = 4'h8 | 4'(w % 2);
    word[11:8] = 4'h8 | 4'(w == 1 || w == 2);
    word[15:12] = 4'h8 | 4'(w);
    word[19:16] = 4'h8;
    word[23:20] = 4'h8;
    word[27:24] = w == 0 ? 4'h8 : 4'h0;
    word[31:28] = 4'h8;
    return word;
  endfunction

  // Step cluster 0 through program word w and give the accumulator that its memory write takes
  // Ports and registers, section Control word and contexts: P is taken in step X, and T in
  // step X+2 from the segments of that step with the pair of step X.
  function automatic logic [31:0] model_step(input int w, input logic [31:0] popped);
    logic [15:0] segment [0:7];
    logic [31:0] context_word;
    logic [31:0] pair_value;
    logic [15:0] result [2:3];
    logic signed [31:0] factor_a;
    logic signed [31:0] factor_b;
    logic [31:0] written;
    if (w == 0) model_input = popped;
    segment[0] = model_input[15:0];
    segment[1] = model_input[31:16];
    for (int t = 2; t < 8; t++) begin
      case (stop_west[2*t +: 2])
        2'd1: segment[t] = model_alu[t % 4];
        2'd2: segment[t] = t / 2 < 2 ? (t % 2 == 0 ? model_acc[t / 2][15:0] : model_acc[t / 2][31:16]) : 16'h0;
        default: segment[t] = 16'h0;
      endcase
    end
    written = model_acc[0];

    for (int k = 0; k < 2; k++) begin
      context_word = k == 0 ? stop_mac_ctx[w] : 32'h0005;
      pair_value = {segment[2 * model_pair2[k] + 1], segment[2 * model_pair2[k]]};
      case (model_op2[k])
        3'd1: model_acc[k] = model_product2[k];
        3'd2: model_acc[k] = model_acc[k] + model_product2[k];
        3'd3: model_acc[k] = model_product2[k] + pair_value;
        3'd4: model_acc[k] = model_acc[k] + pair_value;
        3'd5: model_acc[k] = pair_value;
        3'd6: model_acc[k] = 32'h0;
        default: ;
      endcase
      model_op2[k] = model_op1[k];
      model_pair2[k] = model_pair1[k];
      factor_a = $signed(model_a1[k]);
      factor_b = $signed(model_b1[k]);
      model_product2[k] = factor_a * factor_b;
      model_op1[k] = context_word[2:0] == 3'd7 ? 3'd0 : context_word[2:0];
      model_a1[k] = segment[context_word[6:4]];
      model_b1[k] = segment[context_word[10:8]];
      model_pair1[k] = context_word[13:12];
    end

    for (int a = 2; a < 4; a++) begin
      context_word = stop_alu_ctx[a][a == 2 ? w % 2 : int'(w == 1 || w == 2)];
      case (context_word[3:0])
        4'd2: result[a] = segment[context_word[6:4]] + segment[context_word[10:8]];
        4'd3: result[a] = segment[context_word[6:4]] - segment[context_word[10:8]];
        4'd6: result[a] = segment[context_word[6:4]] ^ segment[context_word[10:8]];
        default: result[a] = model_alu[a];
      endcase
    end
    model_alu[2] = result[2];
    model_alu[3] = result[3];
    return written;
  endfunction

  // Stop at the head of loop 0 with two MAC operations pending, rewrite MAC0's contexts and restart
  // Ports and registers, section Start and stop: an operation still in the MAC pipeline keeps the
  // operation, operands and track pair that its word selected in step X and completes in the first
  // two valid words after the restart, taking T in step X+2 from the segments as they are then.
  // Rewritten contexts act only on words issued after the restart. The program stops while it
  // waits for input, so the last valid word was word 3 of a pass, whose MULT and the MAC of word 2
  // are pending. The first restart rewrites MAC0's contexts 2 and 3 and the second also the west
  // switches of segments 2 and 3, so a pending LDT of pair 1 loads MAC1's accumulator. Each round
  // writes its accumulator trace to its own area, and the bench computes the expected trace from
  // the rule.
  task automatic test_stop_rewrite();
    logic [31:0] expected [0:STOP_ROUNDS-1][0:STOP_TRACE-1];
    logic [63:0] word;
    logic [2:0] state;
    logic busy;
    logic [7:0] pc;
    int reads;
    int popped;
    int mismatches;
    string trace;

    reset_both();
    stop_alu_ctx[2][0] = 32'h0022;
    stop_alu_ctx[2][1] = 32'h0126;
    stop_alu_ctx[3][0] = 32'h0133;
    stop_alu_ctx[3][1] = 32'h0232;
    stop_mac_ctx = '{32'h0101, 32'h1004, 32'h0202, 32'h1313};
    stop_west = 16'h0050;

    // Write the program, its contexts and a mark on every trace word
    ahb_ops.delete();
    queue_write(cluster_addr(0, 'h00), 32'(stop_west));
    queue_write(cluster_addr(0, 'h02), 32'h0073_2100);
    queue_write(cluster_addr(0, 'h03), 32'h0004_0000);
    for (int a = 2; a < 4; a++) begin
      for (int i = 0; i < 2; i++) queue_write(cluster_addr(0, 'h10 + 8 * a + i), stop_alu_ctx[a][i]);
    end
    for (int i = 0; i < 4; i++) queue_write(cluster_addr(0, 'h40 + i), stop_mac_ctx[i]);
    queue_write(cluster_addr(0, 'h48), 32'h0005);
    queue_write(cluster_addr(0, 'h88), 32'h0001);
    for (int w = 0; w < 4; w++) begin
      word = stop_word(w);
      queue_write(cwmem_addr(w, 0), word[31:0]);
      queue_write(cwmem_addr(w, 1), word[63:32]);
    end
    queue_write(A_FIELD_TOP, 32'h0006_0005);
    queue_write(A_IO_CTX, 32'h1);
    queue_write(ram_reg_addr(0, 'h00), 32'h4);
    queue_write(ram_reg_addr(0, 'h10), 32'(stop_trace_base(0)));
    queue_write(ram_reg_addr(0, 'h14), 32'h0004_0001);
    queue_write(A_PROG_START, 32'h0);
    queue_write(A_PROG_END, 32'h3);
    queue_write(loop_addr(0, 0), 32'h0);
    queue_write(loop_addr(0, 4), 32'h3);
    queue_write(loop_addr(0, 8), 32'd64);
    queue_write(A_IO_CFG, 32'h0001_0002);
    for (int round = 0; round < STOP_ROUNDS; round++) begin
      for (int i = 0; i <= STOP_TRACE; i++) queue_write(ram_addr(0, stop_trace_base(round) + i), STOP_TRACE_MARK | 32'(i));
    end
    run_ops();
    foreach (ahb_ops[i]) begin
      if (ahb_ops[i].error) fail($sformatf("write of %08h to %08h got ERROR", ahb_ops[i].data, ahb_ops[i].addr));
    end

    // Compute the traces, a round of three passes from each start
    model_input = 32'h0;
    model_alu = '{16'h0, 16'h0, 16'h0, 16'h0};
    model_acc = '{32'h0, 32'h0};
    model_op1 = '{3'd0, 3'd0};
    model_op2 = '{3'd0, 3'd0};
    model_a1 = '{16'h0, 16'h0};
    model_b1 = '{16'h0, 16'h0};
    model_pair1 = '{2'd0, 2'd0};
    model_pair2 = '{2'd0, 2'd0};
    model_product2 = '{32'h0, 32'h0};
    popped = 0;
    for (int round = 0; round < STOP_ROUNDS; round++) begin
      stop_round_contexts(round);
      for (int n = 0; n < STOP_TRACE; n++) begin
        expected[round][n] = model_step(n % 4, stop_input(popped));
        if (n % 4 == 0) popped++;
      end
    end

    // Offer three input words a round, and stop each round while it waits at the head of loop 0
    for (int i = 0; i < STOP_ROUNDS * STOP_PASSES; i++) sin_words[i] = stop_input(i);
    sin_count = STOP_ROUNDS * STOP_PASSES;
    rewind_source(STOP_PASSES);
    source_enable = 1'b1;
    for (int round = 0; round < STOP_ROUNDS; round++) begin
      if (round > 0) begin
        stop_round_contexts(round);
        ahb_ops.delete();
        queue_write(cluster_addr(0, 'h42), stop_mac_ctx[2]);
        queue_write(cluster_addr(0, 'h43), stop_mac_ctx[3]);
        queue_write(cluster_addr(0, 'h00), 32'(stop_west));
        queue_write(ram_reg_addr(0, 'h10), 32'(stop_trace_base(round)));
        run_ops();
        foreach (ahb_ops[i]) begin
          if (ahb_ops[i].error) fail($sformatf("write of %08h to %08h while stopped got ERROR", ahb_ops[i].data, ahb_ops[i].addr));
        end
        $display("%s: round %0d: MAC0 contexts 2 and 3 now %04h and %04h, SW_WEST %04h", test_name, round,
                 stop_mac_ctx[2], stop_mac_ctx[3], stop_west);
        source_limit = STOP_PASSES * (round + 1);
      end
      start_program();
      reads = 0;
      do begin
        read_status(state, busy, pc);
        reads++;
        if (reads > 500) fail($sformatf("round %0d: the sequencer never waits for input", round));
      end while (state != S_WAITING || source_sent < source_limit);
      repeat (50) @(posedge fab_clk);
      read_status(state, busy, pc);
      if (state != S_WAITING) fail($sformatf("round %0d: state %0d with the input used up, expected WAITING", round, state));
      stop_sequencer();
      read_status(state, busy, pc);
      $display("%s: round %0d: stopped at pc %0d after %0d input words", test_name, round, pc, source_sent);
    end
    source_enable = 1'b0;

    // Read the traces and the word past each
    mismatches = 0;
    for (int round = 0; round < STOP_ROUNDS; round++) begin
      ahb_ops.delete();
      for (int i = 0; i <= STOP_TRACE; i++) queue_read(ram_addr(0, stop_trace_base(round) + i));
      run_ops();
      trace = "";
      for (int i = 0; i < STOP_TRACE; i++) begin
        trace = {trace, $sformatf(" %08h", ahb_ops[i].data)};
        if (ahb_ops[i].error || ahb_ops[i].data !== expected[round][i]) begin
          $display("%s: round %0d word %0d: accumulator %08h, expected %08h", test_name, round, i, ahb_ops[i].data, expected[round][i]);
          mismatches++;
        end
      end
      $display("%s: round %0d accumulator trace%s", test_name, round, trace);
      if (ahb_ops[STOP_TRACE].data !== (STOP_TRACE_MARK | 32'(STOP_TRACE))) begin
        fail($sformatf("round %0d wrote %0d or more trace words, %0d expected", round, STOP_TRACE + 1, STOP_TRACE));
      end
    end
    if (mismatches != 0) fail($sformatf("%0d accumulator trace words differ from the rule", mismatches));
    $display("%s: the pending operations of both restarts kept their step X and took T in step X+2", test_name);
    expect_flags(FLAGS_ALL, 32'h0, "the stops and restarts");
  endtask

  // Set the contexts and switches of one round
  // Before the first restart, MAC0 context 2 is MAC of segments 0 and 2 and context 3 MULT of
  // segments 1 and 3 with pair 1. The first restart makes them LDT of pair 1 and MUL of segments 2
  // and 0, the second MULT of segments 3 and 0 with pair 1 and MAC of segment 1 squared, and
  // turns segments 2 and 3 from the ALU results to MAC1's accumulator.
  task automatic stop_round_contexts(input int round);
    case (round)
      0: begin
        stop_mac_ctx[2] = 32'h0202;
        stop_mac_ctx[3] = 32'h1313;
        stop_west = 16'h0050;
      end
      1: begin
        stop_mac_ctx[2] = 32'h1005;
        stop_mac_ctx[3] = 32'h0021;
        stop_west = 16'h0050;
      end
      default: begin
        stop_mac_ctx[2] = 32'h1033;
        stop_mac_ctx[3] = 32'h0112;
        stop_west = 16'h00A0;
      end
    endcase
  endtask

  // Case files and the checks that follow a case
  task automatic read_case(input string name);
    string path;
    path = {"tests/cases/", name, "/info.hex"};
    word_image[0] = NO_FILE[31:0];
    $readmemh(path, word_image);
    if (word_image[0] === NO_FILE[31:0] || word_image[0] < 11) fail($sformatf("cannot read %s", path));
    for (int i = 0; i < 11; i++) case_info[i] = word_image[i + 1];
    case_info[11] = word_image[0] >= 12 ? word_image[12] : 32'd1;
    load_streams(name, 1'b1);
    if (case_info[1] != 32'(sout_count)) fail($sformatf("%s gives %0d output words, sout.hex %0d", path, case_info[1], sout_count));
  endtask

  task automatic start_program();
    ahb_write(A_CTRL, CTRL_START);
    start_cycle = core_cycles;
  endtask

  // Wait for the program to end by itself within the cycles the model allows
  task automatic wait_finished(input logic timed);
    logic [2:0] state;
    logic busy;
    logic [7:0] pc;
    longint limit;
    limit = start_cycle + longint'(case_info[5]);
    do begin
      read_status(state, busy, pc);
      if (timed && core_cycles > limit) fail($sformatf("still busy %0d core cycles after the start, limit %0d", core_cycles - start_cycle, case_info[5]));
      if (core_cycles > start_cycle + 200000) fail("program never ends");
    end while (state != S_STOPPED || busy);
    $display("%s: program ended within %0d core cycles of the start", test_name, core_cycles - start_cycle);
  endtask

  // Compare ADC-fed output words
  // The number of leading zero words gives the phase of the start against the ADC samples.
  task automatic check_adc_words(input int count, output int shift);
    int zeros;
    zeros = 0;
    while (zeros < count && u_sink.words[zeros] == 32'h0) zeros++;
    if (zeros == count) fail("no output word other than zero");
    shift = int'(case_info[2]) - zeros;
    if (shift < -4 || shift > int'(case_info[6])) fail($sformatf("%0d leading zero words, outside the model's range", zeros));
    for (int i = 0; i < count; i++) begin
      if (i + shift >= 0 && i + shift < sout_count && u_sink.words[i] !== sout_words[i + shift]) begin
        fail($sformatf("word %0d expected %08h got %08h (shift %0d)", i + shift, sout_words[i + shift], u_sink.words[i], shift));
      end
    end
  endtask

  // Check the crossing bus and the AHB-Lite response rules
  task automatic test_bus();
    logic [31:0] data;
    logic error;
    logic [2:0] state;
    logic busy;
    logic [7:0] pc;
    logic [31:0] unmapped [$];
    logic [31:0] expected [0:15];
    real period;
    int mults;
    reset_both();
    ahb_write(A_IRQ_EN, 32'h0);

    // Check IDLE and BUSY transfers and a deselected write
    $display("%s: IDLE transfers and deselected writes", test_name);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr = A_IRQ_EN;
    ahb_hwrite = 1'b1;
    repeat (4) begin
      @(negedge fab_clk);
      if (!ahb_hreadyout || ahb_hresp) fail("IDLE transfer not answered OKAY with no wait");
    end
    ahb_htrans = 2'd1;
    repeat (2) begin
      @(negedge fab_clk);
      if (!ahb_hreadyout || ahb_hresp) fail("BUSY transfer not answered OKAY with no wait");
    end
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_access(1'b1, A_IRQ_EN, 32'h7F, HSIZE_WORD, 1'b0, data, error);
    ahb_expect(A_IRQ_EN, 32'hFFFF_FFFF, 32'h0);

    // Check errors for size, alignment and address
    $display("%s: ERROR responses", test_name);
    ahb_expect_error(1'b1, A_IRQ_EN, 3'd0);
    ahb_expect_error(1'b1, A_IRQ_EN, 3'd1);
    ahb_expect_error(1'b0, A_IRQ_EN, 3'd0);
    ahb_expect_error(1'b0, A_IRQ_EN, 3'd3);
    ahb_expect_error(1'b1, A_IRQ_EN + 32'h2, HSIZE_WORD);
    ahb_expect_error(1'b0, A_IRQ_EN + 32'h1, HSIZE_WORD);
    ahb_expect_error(1'b1, 32'h0010_000C, HSIZE_WORD);
    ahb_expect_error(1'b0, 32'h8000_000C, HSIZE_WORD);
    ahb_expect_error(1'b1, A_STATUS, HSIZE_WORD);
    ahb_expect(A_IRQ_EN, 32'hFFFF_FFFF, 32'h0);
    unmapped = '{32'h18, 32'h1C, 32'h2C, 32'h5C, 32'h64, 32'h78, 32'hFC, 32'h10C, 32'h13C, 32'h200,
                 32'hFFFC, 32'h1_0400, 32'h1_3FFC, 32'h1_4000, 32'h2_0800, 32'h3_0800, 32'h3_4000, 32'h4_0000,
                 32'hF_FFFC};
    foreach (unmapped[i]) begin
      ahb_expect_error(1'b0, unmapped[i], HSIZE_WORD);
      ahb_expect_error(1'b1, unmapped[i], HSIZE_WORD);
    end
    ahb_expect(cluster_addr(1, 'h05), 32'hFFFF_FFFF, 32'h0);
    ahb_expect(A_CTRL, 32'hFFFF_FFFF, 32'h0);
    ahb_expect(A_LOAD_DATA, 32'hFFFF_FFFF, 32'h0);
    expect_flags(FLAGS_ALL, 32'h0, "errors outside the run-state rule");

    // Check that the cluster ID ignores writes
    ahb_read(cluster_addr(2, 'h04), data);
    ahb_write(cluster_addr(2, 'h04), ~data);
    ahb_expect(cluster_addr(2, 'h04), 32'hFFFF_FFFF, data);

    // Burst into the control memory and a RAM unit
    $display("%s: pipelined bursts", test_name);
    for (int i = 0; i < 16; i++) begin
      expected[i] = $urandom;
      burst_data[i] = expected[i];
    end
    ahb_burst(1'b1, cwmem_addr(120, 0), 16);
    ahb_burst(1'b0, cwmem_addr(120, 0), 16);
    for (int i = 0; i < 16; i++) begin
      if (burst_data[i] !== expected[i]) fail($sformatf("control memory burst beat %0d reads %08h", i, burst_data[i]));
    end
    for (int i = 0; i < 16; i++) begin
      expected[i] = $urandom;
      burst_data[i] = expected[i];
    end
    ahb_burst(1'b1, ram_addr(2, 300), 16);
    ahb_burst(1'b0, ram_addr(2, 300), 16);
    for (int i = 0; i < 16; i++) begin
      if (burst_data[i] !== expected[i]) fail($sformatf("RAM burst beat %0d reads %08h", i, burst_data[i]));
    end

    // Alternate writes and reads back to back, with the core at full rate and then slowed
    // to below the fabric rate, so that each address phase waits on the core.
    read_cluster_ids(mults, data);
    check_pairs(mults);
    period = core_period;
    core_period = 47.3;
    $display("%s: back-to-back transfers with the core clock at %0.1f ns", test_name, core_period);
    check_pairs(mults);
    check_reset_in_wait();
    core_period = period;
    check_write_at_reset();

    // Start with too many words per iteration
    ahb_write(A_IO_CFG, 32'h2 | (32'd17 << 16));
    ahb_write(A_CTRL, CTRL_START);
    read_status(state, busy, pc);
    if (state != S_STOPPED) fail("start with 17 input words per iteration did not fail");
    expect_flags(32'h1 << F_ERR_CONFIG, 32'h1 << F_ERR_CONFIG, "a start with a bad IO_CFG");
    ahb_write(A_FLAGS, FLAGS_ALL);
    expect_flags(FLAGS_ALL, 32'h0, "clearing the flags");

    // Run an endless one-word program
    $display("%s: access rules while running", test_name);
    ahb_write(cwmem_addr(0, 0), 32'h0);
    ahb_write(cwmem_addr(0, 1), 32'h0);
    ahb_write(A_IO_CFG, 32'h0);
    ahb_write(A_PROG_START, 32'h0);
    ahb_write(A_PROG_END, 32'h0);
    for (int level = 0; level < 2; level++) begin
      ahb_write(loop_addr(level, 0), 32'h0);
      ahb_write(loop_addr(level, 4), 32'h0);
      ahb_write(loop_addr(level, 8), 32'hFFFF);
    end
    ahb_write(A_IRQ_EN, 32'h1 << F_ERR_ACCESS);
    ahb_write(A_CTRL, CTRL_START);
    read_status(state, busy, pc);
    if (state != S_RUNNING || !busy) fail($sformatf("state %0d busy %0d after start, expected RUNNING", state, busy));
    if (irq) fail("irq high prior any access error");

    ahb_expect_error(1'b1, A_PROG_START, HSIZE_WORD);
    expect_flags(FLAGS_ALL, 32'h1 << F_ERR_ACCESS, "a write while running");
    repeat (6) @(posedge fab_clk);
    if (!irq) fail("irq low with ERR_ACCESS set and enabled");
    ahb_expect_error(1'b0, loop_addr(0, 8), HSIZE_WORD);
    ahb_expect_error(1'b1, A_IO_CFG, HSIZE_WORD);
    ahb_expect_error(1'b1, ram_reg_addr(1, 'h10), HSIZE_WORD);
    ahb_expect_error(1'b0, cluster_addr(2, 'h10), HSIZE_WORD);
    ahb_expect_error(1'b1, cluster_addr(3, 'h00), HSIZE_WORD);
    ahb_expect_error(1'b0, cwmem_addr(0, 0), HSIZE_WORD);
    ahb_expect_error(1'b1, ram_addr(0, 5), HSIZE_WORD);
    ahb_expect_error(1'b1, A_ADC_CFG, HSIZE_WORD);
    ahb_expect_error(1'b0, A_LOAD_CTRL, HSIZE_WORD);
    ahb_expect_error(1'b1, A_LOAD_DATA, HSIZE_WORD);
    ahb_expect_error(1'b0, A_FIELD_TOP, HSIZE_WORD);
    ahb_expect_error(1'b1, A_IO_CTX, HSIZE_WORD);
    ahb_expect_error(1'b0, ram_reg_addr(3, 'h04), HSIZE_WORD);
    ahb_write(A_FLAGS, 32'h1 << F_ERR_ACCESS);
    expect_flags(FLAGS_ALL, 32'h0, "clearing ERR_ACCESS");
    repeat (6) @(posedge fab_clk);
    if (irq) fail("irq stays high after ERR_ACCESS was cleared");
    ahb_expect(A_IRQ_EN, 32'hFFFF_FFFF, 32'h1 << F_ERR_ACCESS);

    // Start again while running
    ahb_write(A_CTRL, CTRL_START);
    read_status(state, busy, pc);
    if (state != S_RUNNING) fail($sformatf("state %0d after a second start, expected RUNNING", state));
    expect_flags(FLAGS_ALL, 32'h1 << F_ERR_ACCESS, "a start while running");
    ahb_write(A_FLAGS, FLAGS_ALL);

    // Write start and stop together, which stops while running and starts while stopped
    ahb_write(A_CTRL, CTRL_START | CTRL_STOP);
    wait_stopped(100);
    expect_flags(FLAGS_ALL, 32'h1 << F_ERR_ACCESS, "start and stop while running");
    ahb_write(A_FLAGS, FLAGS_ALL);
    ahb_write(A_CTRL, CTRL_START | CTRL_STOP);
    read_status(state, busy, pc);
    if (state != S_RUNNING) fail($sformatf("state %0d after start and stop while stopped, expected RUNNING", state));
    expect_flags(FLAGS_ALL, 32'h0, "start and stop while stopped");
    stop_sequencer();
    ahb_write(A_PROG_START, 32'h0);
    ahb_expect(A_PROG_START, 32'hFFFF_FFFF, 32'h0);
    expect_flags(FLAGS_ALL, 32'h0, "stopping");

    repeat (20) @(posedge fab_clk);
    if (xbus_checked < 1000) fail($sformatf("only %0d crossing-bus words checked", xbus_checked));
  endtask

  // Reset the fabric side while a RAM read waits behind a FIFO load, then read a register at E3
  // With the core clock slowed, the core side is still finishing the dropped read when the
  // transfer at E3 arrives, so the bridge must take that request once the read is done.
  task automatic check_reset_in_wait();
    logic [31:0] data;
    logic error;
    int waits;

    // Prepare a marked word, a register and a long load of RAM unit 1
    ahb_write(ram_addr(1, 450), 32'hC0DE_0450);
    ahb_write(A_PROG_END, 32'hA7);
    ahb_write(ram_reg_addr(1, 'h04), 32'h0);
    ahb_write(ram_reg_addr(1, 'h08), 32'd300);
    for (int i = 0; i < 300; i++) sin_words[i] = 32'h1000_0000 + 32'(i);
    sin_count = 300;
    rewind_source(MAX_WORDS);
    source_enable = 1'b1;
    repeat (30) @(posedge fab_clk);
    ahb_write(A_LOAD_CTRL, 32'h12);

    // Read the marked word and reset the fabric side while the read waits
    $display("%s: fabric reset while a RAM read waits behind a load", test_name);
    sink_protocol = 1'b0;
    fork
      ahb_access(1'b0, ram_addr(1, 450), 32'h0, HSIZE_WORD, 1'b1, data, error);
      begin
        repeat (12) @(posedge fab_clk);
        #7.3;
        fab_rst_n = 1'b0;
        source_enable = 1'b0;
      end
    join
    repeat (4) @(posedge fab_clk);
    #(fab_period * 0.5);
    fab_rst_n = 1'b1;

    // Read PROG_END with the address phase ending at E3
    repeat (2) @(posedge fab_clk);
    @(negedge fab_clk);
    if (!ahb_hreadyout) fail("ahb_hreadyout is low at E2 after the fabric reset");
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = A_PROG_END;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
    ahb_hburst = HBURST_SINGLE;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    waits = 0;
    while (!ahb_hreadyout) begin
      @(negedge fab_clk);
      waits++;
      if (waits > AHB_WAIT_LIMIT) fail("the read at E3 after a fabric reset in mid-access never ends");
    end
    if (ahb_hresp) fail("the read at E3 after a fabric reset got ERROR");
    if (ahb_hrdata !== 32'hA7) fail($sformatf("PROG_END reads %08h at E3 after a fabric reset, expected 000000a7", ahb_hrdata));
    $display("%s: the read at E3 ended after %0d wait states", test_name, waits);

    // Leave the load idle and the marked word as written
    ahb_write(A_LOAD_CTRL, 32'h0);
    ahb_expect(ram_addr(1, 450), 32'hFFFF_FFFF, 32'hC0DE_0450);
    sin_count = 0;
    sink_protocol = 1'b1;
  endtask

  // Fabric-reset trials
  localparam int TRIAL_UNIT = 2;
  localparam int TRIAL_WORD = 'h1F3;
  localparam int TRIAL_LOAD_BASE = 'h100;
  localparam int TRIAL_LOAD_WORDS = 24;

  logic [31:0] trial_load_image [0:TRIAL_LOAD_WORDS];
  int trial_failures;

  // Reset the fabric side around a RAM write that waits behind a load
  // A LOAD_COUNT write starts a FIFO load into RAM unit 2, the write of D to word 1F3 waits behind
  // the load words, and a second write waits in the data phase of the write of D. Each trial
  // starts at one phase of the two clocks, so it repeats the reference trial up to its reset.
  task automatic check_write_at_reset();
    realtime gap;
    realtime reference [3];
    realtime done [3];
    realtime edges [$];
    realtime slots [$];
    realtime first_made;
    realtime last_dropped;
    realtime middle;
    realtime last;
    logic made;
    logic [31:0] fixed [$];

    $display("%s: fabric reset around a RAM write that waits behind a load", test_name);
    sink_protocol = 1'b0;
    trial_failures = 0;
    rewind_source(0);

    // Empty the input FIFO into words 0 to 15 of the unit
    ahb_ops.delete();
    queue_write(ram_reg_addr(TRIAL_UNIT, 'h08), 32'h0);
    queue_write(A_LOAD_CTRL, 32'h10 | (32'h1 << TRIAL_UNIT));
    queue_write(ram_reg_addr(TRIAL_UNIT, 'h04), 32'h0);
    queue_write(ram_reg_addr(TRIAL_UNIT, 'h08), 32'(FIFO_DEPTH));
    run_ops();

    // Mark the neighbours, a word of another unit, a cluster register and the load area
    fixed = '{ram_addr(TRIAL_UNIT, TRIAL_WORD - 1), ram_addr(TRIAL_UNIT, TRIAL_WORD + 1),
              ram_addr(1, TRIAL_WORD), cluster_addr(1, 'h11)};
    ahb_ops.delete();
    foreach (fixed[i]) queue_write(fixed[i], marked_word(fixed[i]));
    for (int k = 0; k <= TRIAL_LOAD_WORDS; k++) begin
      trial_load_image[k] = marked_word(ram_addr(TRIAL_UNIT, TRIAL_LOAD_BASE + k));
      queue_write(ram_addr(TRIAL_UNIT, TRIAL_LOAD_BASE + k), trial_load_image[k]);
    end
    queue_write(ram_reg_addr(TRIAL_UNIT, 'h08), 32'h0);
    run_ops();
    foreach (ahb_ops[i]) begin
      if (ahb_ops[i].error) fail($sformatf("write to %08h got ERROR", ahb_ops[i].addr));
    end

    // Run the reference trial without a reset
    gap = 0.0;
    reference = '{0.0, 0.0, 0.0};
    write_trial(0, 0.0, reference, gap, done, made);
    reference = done;
    $display("%s: reference: the write of D is sampled at +%0.2f ns, its data phase ends at +%0.2f ns and the second write's at +%0.2f ns",
             test_name, reference[0], reference[1], reference[2]);

    // Find the gaps between rising edges from the address phase to three cycles after the response
    last = reference[1] + 3.0 * fab_period;
    for (int i = 0; fab_period * (i + 0.5) <= last; i++) edges.push_back(fab_period * (i + 0.5));
    for (int i = 1; core_period * i - gap <= last; i++) edges.push_back(core_period * i - gap);
    edges.sort();
    for (int i = 0; i + 1 < edges.size(); i++) begin
      middle = (edges[i] + edges[i + 1]) / 2.0;
      if (edges[i] >= reference[0] - 0.01 && edges[i + 1] - edges[i] > 0.2) slots.push_back(middle);
    end
    $display("%s: %0d resets from +%0.2f to +%0.2f ns, with the core edges at %0.2f ns after a fabric falling edge",
             test_name, slots.size(), slots[0], slots[slots.size() - 1], core_period - gap);

    // Reset once in each gap
    first_made = 0.0;
    last_dropped = 0.0;
    foreach (slots[i]) begin
      write_trial(i + 1, slots[i], reference, gap, done, made);
      if (made && first_made == 0.0) first_made = slots[i];
      if (!made) last_dropped = slots[i];
    end
    $display("%s: the last reset that dropped the write of D was at +%0.2f ns, the first that left it made at +%0.2f ns",
             test_name, last_dropped, first_made);

    // Leave the load idle
    ahb_write(A_LOAD_CTRL, 32'h0);
    ahb_write(ram_reg_addr(TRIAL_UNIT, 'h08), 32'h0);
    sin_count = 0;
    rewind_source(MAX_WORDS);
    sink_protocol = 1'b1;
    expect_flags(FLAGS_ALL, 32'h0, "the writes at a fabric reset");
    if (trial_failures != 0) fail($sformatf("%0d of %0d fabric-reset trials changed a word they must keep", trial_failures, slots.size()));
  endtask

  // Give each marked word a value of its own
  function automatic logic [31:0] marked_word(input logic [31:0] addr);
    return 32'h4E00_0000 | (addr & 32'hF_FFFF);
  endfunction

  // Wait for a fabric falling edge at the set distance after a core rising edge
  // At 12.5 and 20 ns the distance repeats every five fabric cycles. A gap of 0 takes the
  // first distance that is more than 1 ns from both core edges.
  task automatic align_phase(inout realtime gap);
    realtime distance;
    for (int i = 0; i < 20; i++) begin
      @(negedge fab_clk);
      distance = $realtime - core_rise;
      if (gap == 0.0 && distance > 1.0 && distance < core_period - 1.0) gap = distance;
      if (distance > gap - 0.01 && distance < gap + 0.01) return;
    end
    fail("the two clocks never return to the trial phase");
  endtask

  // Run one trial, with a fabric reset reset_at ns after its start, or none for 0
  // Even trials put the second write on RAM unit 3 word 1F3, odd ones on cluster 1 word 10.
  task automatic write_trial(input int trial, input realtime reset_at, input realtime reference [3],
                             inout realtime gap, output realtime done [3], output logic made);
    logic [31:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] second;
    logic [31:0] second_old;
    logic [31:0] second_new;
    logic [31:0] mask;
    logic [31:0] spare;
    logic [31:0] kept [$];
    logic [31:0] data;
    realtime start;
    string seen;
    string outcome;
    string trouble;
    int loaded;
    int cycles;

    target = ram_addr(TRIAL_UNIT, TRIAL_WORD);
    old_value = 32'h1234_0A00 | 32'(trial);
    new_value = 32'hD00D_0C00 | 32'(trial);
    second_old = 32'h5678_0300 | 32'(trial);
    second_new = 32'hE00E_0500 | 32'(trial);
    if (trial % 2 == 0) begin
      second = ram_addr(3, TRIAL_WORD);
      spare = cluster_addr(1, 'h10);
      mask = 32'hFFFF_FFFF;
    end else begin
      second = cluster_addr(1, 'h10);
      spare = ram_addr(3, TRIAL_WORD);
      mask = 32'h0000_0FFF;
    end
    kept = '{ram_addr(TRIAL_UNIT, TRIAL_WORD - 1), ram_addr(TRIAL_UNIT, TRIAL_WORD + 1),
             ram_addr(1, TRIAL_WORD), cluster_addr(1, 'h11), spare};
    trouble = "";

    // Hold the load with a count of 0, set the old words and fill the input FIFO meanwhile
    for (int k = 0; k < TRIAL_LOAD_WORDS; k++) sin_words[k] = 32'h7000_0000 | (32'(trial) << 8) | 32'(k);
    sin_count = TRIAL_LOAD_WORDS;
    ahb_ops.delete();
    queue_write(ram_reg_addr(TRIAL_UNIT, 'h08), 32'h0);
    queue_write(ram_reg_addr(TRIAL_UNIT, 'h04), 32'(TRIAL_LOAD_BASE));
    queue_write(target, old_value);
    queue_write(second, second_old);
    queue_write(spare, marked_word(spare));
    fork
      run_ops();
      begin
        while (ahb_ops[0].done == 0.0) @(posedge fab_clk);
        rewind_source(TRIAL_LOAD_WORDS);
        source_enable = 1'b1;
      end
    join
    foreach (ahb_ops[i]) begin
      if (ahb_ops[i].error) fail($sformatf("trial %0d: write to %08h got ERROR", trial, ahb_ops[i].addr));
    end
    cycles = 0;
    while (source_sent < FIFO_DEPTH) begin
      @(posedge fab_clk);
      cycles++;
      if (cycles > 100) fail($sformatf("trial %0d: the input FIFO takes only %0d words", trial, source_sent));
    end
    repeat (2) @(posedge fab_clk);

    // Start the load, the write of D and the second write, and reset the fabric side
    align_phase(gap);
    start = $realtime;
    ahb_ops.delete();
    queue_write(ram_reg_addr(TRIAL_UNIT, 'h08), 32'(TRIAL_LOAD_WORDS));
    queue_write(target, new_value);
    queue_write(second, second_new);
    fork
      run_ops();
      if (reset_at > 0.0) begin
        #(reset_at);
        fab_rst_n = 1'b0;
        source_enable = 1'b0;
      end
    join
    for (int i = 0; i < 3; i++) begin
      done[i] = ahb_ops[i].done - start;
      if (ahb_ops[i].error) trouble = {trouble, $sformatf(" transfer %0d got ERROR.", i)};
    end

    // Release the reset, or let the load finish
    // The source withdraws a word that it offers in the reset, so that only words of this
    // trial's load enter the unit. The reads then start at E3, the first edge that performs them.
    if (reset_at > 0.0) begin
      rewind_source(0);
      repeat (5) @(posedge fab_clk);
      #(fab_period * 0.5);
      fab_rst_n = 1'b1;
      repeat (2) @(posedge fab_clk);
    end else begin
      wait_register(ram_reg_addr(TRIAL_UNIT, 'h08), 32'h3FF, 32'h0, 20);
    end
    source_enable = 1'b0;

    // Read the target, the second word, the kept words and the load registers
    ahb_ops.delete();
    queue_read(target);
    queue_read(second);
    foreach (kept[i]) queue_read(kept[i]);
    queue_read(ram_reg_addr(TRIAL_UNIT, 'h08));
    queue_read(ram_reg_addr(TRIAL_UNIT, 'h04));
    run_ops();
    foreach (ahb_ops[i]) begin
      if (ahb_ops[i].error) fail($sformatf("trial %0d: read of %08h got ERROR", trial, ahb_ops[i].addr));
    end

    // Check the target, which a reset before the end of its data phase may leave old
    data = ahb_ops[0].data;
    made = data === new_value;
    if (reset_at == 0.0 || reset_at > reference[1]) begin
      if (!made) trouble = {trouble, $sformatf(" target %08h reads %08h, expected %08h.", target, data, new_value)};
    end else if (!made && data !== old_value) begin
      trouble = {trouble, $sformatf(" target %08h reads %08h, expected %08h or %08h.", target, data, new_value, old_value)};
    end

    // Check the second write, which is never made when its address phase falls in the reset
    data = ahb_ops[1].data & mask;
    if (reset_at > 0.0 && reset_at < reference[1]) begin
      seen = "sampled in the reset";
      if (data !== (second_old & mask)) trouble = {trouble, $sformatf(" second word %08h reads %08h, expected %08h.", second, data, second_old & mask)};
    end else if (reset_at == 0.0 || reset_at > reference[2]) begin
      seen = "done";
      if (data !== (second_new & mask)) trouble = {trouble, $sformatf(" second word %08h reads %08h, expected %08h.", second, data, second_new & mask)};
    end else begin
      seen = "in flight";
      if (data !== (second_new & mask) && data !== (second_old & mask)) begin
        trouble = {trouble, $sformatf(" second word %08h reads %08h, expected %08h or %08h.", second, data, second_new & mask, second_old & mask)};
      end
    end

    // Check the words that nothing writes
    foreach (kept[i]) begin
      mask = kept[i] >= A_RAM ? 32'hFFFF_FFFF : 32'h0000_0FFF;
      if ((ahb_ops[2 + i].data & mask) !== (marked_word(kept[i]) & mask)) begin
        trouble = {trouble, $sformatf(" word %08h reads %08h, expected %08h.", kept[i], ahb_ops[2 + i].data, marked_word(kept[i]) & mask)};
      end
    end

    // Check that the load stopped on a word, with its count and address in step
    loaded = TRIAL_LOAD_WORDS - int'(ahb_ops[2 + kept.size()].data & 32'h3FF);
    if (loaded < 0 || (reset_at == 0.0 && loaded != TRIAL_LOAD_WORDS)) begin
      fail($sformatf("trial %0d: LOAD_COUNT reads %0d after a load of %0d words", trial, ahb_ops[2 + kept.size()].data, TRIAL_LOAD_WORDS));
    end
    if (ahb_ops[3 + kept.size()].data !== 32'(TRIAL_LOAD_BASE + loaded)) begin
      trouble = {trouble, $sformatf(" LOAD_ADDR reads %03h after %0d load words.", ahb_ops[3 + kept.size()].data, loaded)};
    end
    ahb_ops.delete();
    queue_read(ram_addr(TRIAL_UNIT, TRIAL_LOAD_BASE + (loaded > 0 ? loaded - 1 : 0)));
    queue_read(ram_addr(TRIAL_UNIT, TRIAL_LOAD_BASE + loaded));
    run_ops();
    if (loaded > 0 && ahb_ops[0].data !== sin_words[loaded - 1]) trouble = {trouble, $sformatf(" last load word reads %08h.", ahb_ops[0].data)};
    if (ahb_ops[1].data !== trial_load_image[loaded]) trouble = {trouble, $sformatf(" word after the load reads %08h.", ahb_ops[1].data)};
    for (int k = 0; k < loaded; k++) trial_load_image[k] = sin_words[k];

    // Report the trial
    outcome = "dropped";
    if (made) outcome = "made";
    if (reset_at == 0.0) begin
      $display("%s: trial %0d: no reset, starts at %0.2f ns, %0d load words, write of D made", test_name, trial, start, loaded);
    end else begin
      $display("%s: trial %0d: reset at +%0.2f ns, %0.2f core cycles after the address phase of D, %0d load words, write of D %s, second write %s",
               test_name, trial, reset_at, (reset_at - reference[0]) / core_period, loaded, outcome, seen);
    end
    if (trouble != "") begin
      trial_failures++;
      $display("%s: trial %0d FAILS: load count write then D=%08h to %08h (sampled at +%0.2f ns) then %08h to %08h, fabric reset at +%0.2f ns (%0.2f ns after a core edge, %0.2f ns after a fabric edge):%s",
               test_name, trial, new_value, target, reference[0], second_new, second, reset_at,
               since_edge(reset_at, core_period, core_period - gap), since_edge(reset_at, fab_period, fab_period / 2.0), trouble);
    end
  endtask

  // Give the time since the last rising edge of a clock with its first edge at first
  function automatic realtime since_edge(input realtime at, input realtime period, input realtime first);
    realtime offset;
    offset = at - first;
    while (offset >= period) offset -= period;
    while (offset < 0.0) offset += period;
    return offset;
  endfunction

  // Write a register of each region and read it in the next transfer, all back to back
  task automatic check_pairs(input int mults);
    logic [31:0] addrs [$];
    logic [31:0] values [$];
    logic [31:0] mask;
    addrs = '{A_IRQ_EN, A_PROG_END, loop_addr(1, 8), A_IO_CFG, A_FIELD_TOP, ram_reg_addr(2, 'h14),
              cluster_addr(0, 'h02), cluster_addr(1, 'h47), cluster_addr(2, 'h8B), cluster_addr(3, 'h00),
              cwmem_addr(77, 1), ram_addr(0, 17), ram_addr(1, 400), ram_addr(3, 511), A_STATUS};
    ahb_ops.delete();
    foreach (addrs[i]) begin
      values.push_back($urandom);
      if (addrs[i] != A_STATUS) queue_write(addrs[i], values[i]);
      queue_read(addrs[i]);
    end
    run_ops();
    foreach (ahb_ops[i]) begin
      if (ahb_ops[i].error) fail($sformatf("back-to-back transfer %0d at %08h got ERROR", i, ahb_ops[i].addr));
    end
    for (int i = 0; i + 1 < addrs.size(); i++) begin
      mask = readback_mask(addrs[i], mults);
      if ((ahb_ops[2 * i + 1].data & mask) !== (values[i] & mask) || (ahb_ops[2 * i + 1].data & ~mask) !== 32'h0) begin
        fail($sformatf("register %08h reads %08h right after %08h was written", addrs[i], ahb_ops[2 * i + 1].data, values[i]));
      end
    end
    if (ahb_ops[ahb_ops.size() - 1].data[7:0] !== 8'h0) fail($sformatf("STATUS reads %08h while stopped", ahb_ops[ahb_ops.size() - 1].data));
  endtask

  // Run the tests named by +test
  // Names joined by + run one after another in one simulation, each from its own reset, so that
  // related tests share one of the bench's runs.
  initial begin
    int watchdog_us;
    string names [$];
    string rest;
    int cut;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = 32'h0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
    ahb_hburst = HBURST_SINGLE;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = 32'h0;
    source_enable = 1'b0;
    source_rewind = 1'b0;
    source_gap_percent = 0;
    source_gap_max = 0;
    source_limit = MAX_WORDS;
    sink_clear = 1'b0;
    sink_check = 1'b1;
    sink_base = 0;
    sink_mode = READY_NEVER;
    guard_ports = 1'b0;
    guard_irq = 1'b0;
    guard_ahb = 1'b0;
    sink_protocol = 1'b0;
    stream_watch = 1'b0;
    stream_taken = 0;
    fall_edges = 1000;
    rise_edges = 1000;
    sin_count = 0;
    sout_count = 0;
    waiting_reads = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "fir_adc";
    watchdog_us = 4000;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    $timeformat(-9, 1, " ns", 0);
    $display("%s: starting", test_name);

    fork
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog expired after %0d us", watchdog_us));
      end
    join_none

    // Release both resets for a few cycles and then assert them
    // A flop whose reset is already low at power-up sees no falling edge and keeps its random
    // start value in simulation, so every reset, the derived ones too, must fall once.
    repeat (4) @(posedge fab_clk);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;

    rest = test_name;
    while (rest.len() > 0) begin
      cut = 0;
      while (cut < rest.len() && rest[cut] != "+") cut++;
      names.push_back(rest.substr(0, cut - 1));
      rest = cut + 1 < rest.len() ? rest.substr(cut + 1, rest.len() - 1) : "";
    end
    foreach (names[i]) begin
      test_name = names[i];
      case (test_name)
        "fir_adc": test_fir_adc();
        "fir_fifo": test_fir_fifo();
        "update": test_update();
        "load": test_load();
        "load_rewrite": test_load_rewrite();
        "stall": test_stall();
        "overflow": test_overflow();
        "core_reset": test_core_reset();
        "fab_reset": test_fab_reset();
        "core_reset_stream": test_core_reset_stream();
        "stop_restart": test_stop_restart();
        "stop_rewrite": test_stop_rewrite();
        "bus": test_bus();
        "random": test_random();
        "regs": test_regs();
        default: fail("unknown test");
      endcase
      $display("%s: passed at %0t", test_name, $time);
    end
    pass();
  end

endmodule
