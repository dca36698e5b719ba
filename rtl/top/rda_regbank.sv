// Core register bank

`default_nettype none

module rda_regbank
  import rda_pkg::*;
(
  input  wire         core_clk,
  input  wire         core_arst_n,
  input  wire         core_srst,
  input  wire         scan_en,

  // Core register bus
  input  wire         rb_req,
  input  wire         rb_write,
  input  wire [19:2]  rb_addr,
  input  wire [31:0]  rb_wdata,
  output wire         rb_ack,
  output wire [31:0]  rb_rdata,
  output wire         rb_err,

  // Sequencer
  output wire         start,
  output wire         stop,
  input  wire [2:0]   seq_state,
  input  wire [7:0]   seq_pc,
  input  wire         start_refused,
  input  wire         config_refused,
  output wire [7:0]   prog_start,
  output wire [7:0]   prog_end,
  output wire [2:0][7:0]  loop_start,
  output wire [2:0][7:0]  loop_end,
  output wire [2:0][15:0] loop_count,
  output wire         src_adc,
  output wire         wait_en,
  output wire         out_mode,
  output wire [1:0]   out_pair,
  output wire [4:0]   out_shift,
  output wire [4:0]   in_words,
  output wire [4:0]   out_words,
  output wire [19:0]  field_top,
  output wire [15:0]  io_ctx,

  // Control memory access
  output wire         cw_req,
  output wire         cw_write,
  output wire         cw_half,
  output wire [7:0]   cw_index,
  output wire [31:0]  cw_wdata,
  input  wire         cw_ack,
  input  wire [31:0]  cw_rdata,

  // Cluster configuration
  output wire [NUM_CLUSTERS-1:0]        cfg_we,
  output wire [7:0]                     cfg_addr,
  output wire [31:0]                    cfg_wdata,
  input  wire [NUM_CLUSTERS-1:0][31:0]  cfg_rdata,

  // RAM-unit registers and memories
  // The units take address, write flag and data from the register bus itself, and answer the
  // bridge directly (design review, DR-23).
  output wire [NUM_CLUSTERS-1:0]        unit_sel,
  output wire [NUM_CLUSTERS-1:0]        direct_req,

  // Load bus
  output wire [NUM_CLUSTERS-1:0]        load_valid,
  output wire                           load_from_bus,
  input  wire                           load_fifo_valid,
  output wire                           load_fifo_pop,

  // ADC configuration
  output wire         adc_cfg_we,
  output wire [31:0]  adc_cfg_wdata,
  input  wire [31:0]  adc_cfg_rdata,

  // Flags
  input  wire         overflow,
  input  wire         underflow,
  input  wire         conflict,
  output wire         irq_level
);

  typedef enum logic [2:0] {
    BANK_IDLE,
    BANK_DECODE,
    BANK_BUS_WAIT,
    BANK_ACK_WAIT
  } bank_state_t;

  typedef enum logic [2:0] {
    TARGET_TOP,
    TARGET_UNIT,
    TARGET_CLUSTER,
    TARGET_CWMEM,
    TARGET_SRAM,
    TARGET_NONE
  } target_t;

  bank_state_t bank_state;
  logic        req_write;
  logic [19:2] req_addr;
  logic        req_load_word;
  logic [31:0] req_wdata;
  logic        bus_wait;
  logic [1:0]  req_index;

  logic        ack_q;
  logic        err_q;
  logic [31:0] rdata_q;

  target_t     target;
  logic        mapped;
  logic        protected_access;
  logic        read_only;
  logic        stopped;
  logic        refuse;
  logic        act;
  logic        top_write;
  logic [31:0] top_rdata;
  logic [5:0]  top_word;
  logic [3:0]  unit_word;

  logic        start_q;
  logic        stop_q;
  logic [6:0]  flags;
  logic [6:0]  irq_en;
  logic        access_refused_q;
  logic        irq_q;
  logic [7:0]  prog_start_q;
  logic [7:0]  prog_end_q;
  logic [2:0][7:0]  loop_start_q;
  logic [2:0][7:0]  loop_end_q;
  logic [2:0][15:0] loop_count_q;
  logic [31:0] io_cfg_q;
  logic [19:0] field_top_q;
  logic [15:0] io_ctx_q;
  logic [3:0]  load_units;
  logic        load_from_fifo;
  logic [NUM_CLUSTERS-1:0][9:0] load_left;

  logic [NUM_CLUSTERS-1:0] cfg_we_q;
  logic [7:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic [NUM_CLUSTERS-1:0] unit_sel_q;
  logic        cw_req_q;
  logic [NUM_CLUSTERS-1:0] direct_req_q;

  logic [NUM_CLUSTERS-1:0] load_open;
  logic        bus_load;
  logic        fifo_load;
  logic [4:0]  gate_enable;
  logic [4:0]  gated_clk;

  // Take a request
  always_ff @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      req_load_word <= 1'b0;
    end else if (rb_req && bank_state == BANK_IDLE) begin
      req_write <= rb_write;
      req_addr <= rb_addr;
      req_wdata <= rb_wdata;
      req_load_word <= rb_write && rb_addr[19:8] == 12'd0 && rb_addr[7:2] == 6'h1D;
    end
  end

  assign req_index = req_addr[13:12];
  assign top_word = req_addr[7:2];
  assign unit_word = req_addr[5:2];
  assign stopped = seq_state == SEQ_STOPPED;

  // Decode the region
  always_comb begin
    target = TARGET_NONE;
    mapped = 1'b0;
    read_only = 1'b0;
    protected_access = 1'b1;
    case (req_addr[19:16])
      4'h0: begin
        if (req_addr[15:9] == 7'd0 && !req_addr[8]) begin
          target = TARGET_TOP;
          case (top_word)
            6'h00, 6'h03: begin
              mapped = 1'b1;
              protected_access = 1'b0;
            end
            6'h01: begin
              mapped = 1'b1;
              read_only = 1'b1;
              protected_access = 1'b0;
            end
            6'h02: begin
              mapped = 1'b1;
              protected_access = 1'b0;
            end
            6'h04, 6'h05, 6'h08, 6'h09, 6'h0A, 6'h0C, 6'h0D, 6'h0E, 6'h10, 6'h11, 6'h12,
            6'h14, 6'h15, 6'h16, 6'h18, 6'h1C, 6'h1D: begin
              mapped = 1'b1;
            end
            default: begin
              mapped = 1'b0;
            end
          endcase
        end else if (req_addr[15:9] == 7'd0) begin
          target = TARGET_UNIT;
          mapped = unit_word <= 4'd2 || (unit_word >= 4'd4 && unit_word <= 4'd11);
        end
      end
      4'h1: begin
        target = TARGET_CLUSTER;
        mapped = req_addr[15:14] == 2'd0 && req_addr[11:10] == 2'd0;
      end
      4'h2: begin
        target = TARGET_CWMEM;
        mapped = req_addr[15:11] == 5'd0;
      end
      4'h3: begin
        target = TARGET_SRAM;
        mapped = req_addr[15:14] == 2'd0 && !req_addr[11];
      end
      default: begin
        target = TARGET_NONE;
      end
    endcase
  end

  // Refuse unmapped, read-only and run-state violations
  assign refuse = !mapped || (read_only && req_write) || (protected_access && !stopped);
  assign act = bank_state == BANK_DECODE && !refuse;
  assign top_write = act && req_write && target == TARGET_TOP;

  // Step through the access
  always_ff @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      bank_state <= BANK_IDLE;
      bus_wait <= 1'b0;
      ack_q <= 1'b0;
      err_q <= 1'b0;
      rdata_q <= '0;
      access_refused_q <= 1'b0;
    end else begin
      ack_q <= 1'b0;
      access_refused_q <= 1'b0;
      case (bank_state)
        BANK_IDLE: begin
          if (rb_req) begin
            bank_state <= BANK_DECODE;
          end
        end
        BANK_DECODE: begin
          err_q <= refuse;
          rdata_q <= '0;
          access_refused_q <= mapped && protected_access && !stopped && !(read_only && req_write);
          if (refuse || target == TARGET_TOP) begin
            rdata_q <= (refuse || req_write) ? 32'd0 : top_rdata;
            ack_q <= 1'b1;
            bank_state <= BANK_IDLE;
          end else if (target == TARGET_UNIT && unit_word == 4'd2) begin
            rdata_q <= req_write ? 32'd0 : {22'd0, load_left[req_addr[7:6]]};
            ack_q <= 1'b1;
            bank_state <= BANK_IDLE;
          end else if (target == TARGET_UNIT || target == TARGET_SRAM) begin
            // The RAM units acknowledge these at the bridge, so the bank is done once it has
            // sent the select (design review, DR-23).
            bank_state <= BANK_IDLE;
          end else if (target == TARGET_CLUSTER) begin
            bus_wait <= 1'b1;
            bank_state <= BANK_BUS_WAIT;
          end else begin
            bank_state <= BANK_ACK_WAIT;
          end
        end
        BANK_BUS_WAIT: begin
          if (bus_wait) begin
            bus_wait <= 1'b0;
          end else begin
            rdata_q <= req_write ? 32'd0 : cfg_rdata[req_index];
            ack_q <= 1'b1;
            bank_state <= BANK_IDLE;
          end
        end
        BANK_ACK_WAIT: begin
          if (cw_ack) begin
            rdata_q <= req_write ? 32'd0 : cw_rdata;
            ack_q <= 1'b1;
            bank_state <= BANK_IDLE;
          end
        end
        default: begin
          bank_state <= BANK_IDLE;
        end
      endcase
    end
  end

  assign rb_ack = ack_q;
  assign rb_err = err_q;
  assign rb_rdata = rdata_q;

  // Drive the cluster and RAM-unit register buses
  always_ff @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      cfg_we_q <= '0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
      unit_sel_q <= '0;
      cw_req_q <= 1'b0;
      direct_req_q <= '0;
    end else begin
      cfg_we_q <= '0;
      unit_sel_q <= '0;
      cw_req_q <= 1'b0;
      direct_req_q <= '0;
      if (act) begin
        cfg_wdata_q <= req_wdata;
        if (target == TARGET_CLUSTER) begin
          cfg_addr_q <= req_addr[9:2];
          cfg_we_q[req_index] <= req_write;
        end
        if (target == TARGET_UNIT && unit_word != 4'd2) begin
          unit_sel_q[req_addr[7:6]] <= 1'b1;
        end
        if (target == TARGET_CWMEM) begin
          cw_req_q <= 1'b1;
        end
        if (target == TARGET_SRAM) begin
          direct_req_q[req_index] <= 1'b1;
        end
      end
    end
  end

  assign cfg_we = cfg_we_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;
  assign unit_sel = unit_sel_q;

  // Pass requests to the memories
  assign cw_req = cw_req_q;
  assign cw_write = req_write;
  assign cw_half = req_addr[2];
  assign cw_index = req_addr[10:3];
  assign cw_wdata = req_wdata;
  assign direct_req = direct_req_q;

  // Pulse start and stop
  always_ff @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      start_q <= 1'b0;
      stop_q <= 1'b0;
    end else begin
      start_q <= top_write && top_word == 6'h00 && req_wdata[0];
      stop_q <= top_write && top_word == 6'h00 && req_wdata[1];
    end
  end

  assign start = start_q;
  assign stop = stop_q;

  // Keep sticky flags, cleared by writing one
  always_ff @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      flags <= '0;
      irq_en <= '0;
      irq_q <= 1'b0;
    end else begin
      if (top_write && top_word == 6'h02) begin
        flags <= (flags & ~req_wdata[6:0]) | {overflow, underflow, config_refused, access_refused_q || start_refused, conflict, underflow, overflow};
      end else begin
        flags <= flags | {overflow, underflow, config_refused, access_refused_q || start_refused, conflict, underflow, overflow};
      end
      if (top_write && top_word == 6'h03) begin
        irq_en <= req_wdata[6:0];
      end
      irq_q <= |(flags & irq_en);
    end
  end

  assign irq_level = irq_q;

  // Gate the wider configuration registers
  assign gate_enable[0] = top_write && top_word == 6'h0A;
  assign gate_enable[1] = top_write && top_word == 6'h0E;
  assign gate_enable[2] = top_write && top_word == 6'h12;
  assign gate_enable[3] = top_write && top_word == 6'h14;
  assign gate_enable[4] = top_write && (top_word == 6'h15 || top_word == 6'h16);

  for (genvar index = 0; index < 5; index++) begin : g_cfg_gate
    rda_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (gate_enable[index]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk[index])
    );
  end

  // Store the loop counts
  for (genvar level = 0; level < 3; level++) begin : g_loop_count
    logic [15:0] count_q;

    always_ff @(posedge gated_clk[level] or negedge core_arst_n) begin
      if (!core_arst_n) begin
        count_q <= '0;
      end else begin
        count_q <= req_wdata[15:0];
      end
    end

    assign loop_count_q[level] = count_q;
  end

  // Store the stream and field configuration
  always_ff @(posedge gated_clk[3] or negedge core_arst_n) begin
    if (!core_arst_n) begin
      io_cfg_q <= '0;
    end else begin
      io_cfg_q <= req_wdata & 32'h1F1F_1F1F;
    end
  end

  always_ff @(posedge gated_clk[4] or negedge core_arst_n) begin
    if (!core_arst_n) begin
      field_top_q <= '0;
      io_ctx_q <= '0;
    end else begin
      if (top_word == 6'h15) begin
        field_top_q <= req_wdata[19:0];
      end
      if (top_word == 6'h16) begin
        io_ctx_q <= req_wdata[15:0];
      end
    end
  end

  // Store the program bounds
  always_ff @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      prog_start_q <= '0;
      prog_end_q <= '0;
      loop_start_q <= '0;
      loop_end_q <= '0;
    end else if (top_write) begin
      case (top_word)
        6'h04: prog_start_q <= req_wdata[7:0];
        6'h05: prog_end_q <= req_wdata[7:0];
        6'h08: loop_start_q[0] <= req_wdata[7:0];
        6'h09: loop_end_q[0] <= req_wdata[7:0];
        6'h0C: loop_start_q[1] <= req_wdata[7:0];
        6'h0D: loop_end_q[1] <= req_wdata[7:0];
        6'h10: loop_start_q[2] <= req_wdata[7:0];
        6'h11: loop_end_q[2] <= req_wdata[7:0];
        default: begin
        end
      endcase
    end
  end

  assign prog_start = prog_start_q;
  assign prog_end = prog_end_q;
  assign loop_start = loop_start_q;
  assign loop_end = loop_end_q;
  assign loop_count = loop_count_q;
  assign src_adc = io_cfg_q[0];
  assign wait_en = io_cfg_q[1];
  assign out_mode = io_cfg_q[2];
  assign out_pair = io_cfg_q[4:3];
  assign out_shift = io_cfg_q[12:8];
  assign in_words = io_cfg_q[20:16];
  assign out_words = io_cfg_q[28:24];
  assign field_top = field_top_q;
  assign io_ctx = io_ctx_q;
  assign adc_cfg_we = top_write && top_word == 6'h18;
  assign adc_cfg_wdata = req_wdata;

  // Load words from the bus or the input FIFO
  // A bus word takes the cycle, so the FIFO waits for it.
  for (genvar unit = 0; unit < NUM_CLUSTERS; unit++) begin : g_load_open
    assign load_open[unit] = load_units[unit] && load_left[unit] != 10'd0;
  end

  // A bus word is a write of the load data register, which is mapped and protected, so it is
  // accepted in the decode state exactly when the sequencer is stopped. Its address is decoded as
  // the request is taken (req_load_word), so the RAM units' load select leaves a register.
  assign bus_load = bank_state == BANK_DECODE && req_load_word && stopped;
  assign fifo_load = stopped && load_from_fifo && load_fifo_valid && |load_open && !bus_load;
  assign load_fifo_pop = fifo_load;
  assign load_valid = (bus_load || fifo_load) ? load_open : '0;
  assign load_from_bus = bus_load;

  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      load_units <= '0;
      load_from_fifo <= 1'b0;
      load_left <= '0;
    end else begin
      if (top_write && top_word == 6'h1C) begin
        load_units <= req_wdata[3:0];
        load_from_fifo <= req_wdata[4];
      end
      for (int unit = 0; unit < NUM_CLUSTERS; unit++) begin
        if (act && req_write && target == TARGET_UNIT && unit_word == 4'd2 && req_addr[7:6] == 2'(unit)) begin
          load_left[unit] <= req_wdata[9:0];
        end else if (load_valid[unit]) begin
          load_left[unit] <= load_left[unit] - 10'd1;
        end
      end
    end
  end

  // Read the top registers
  always_comb begin
    case (top_word)
      6'h01: top_rdata = {16'd0, seq_pc, 4'd0, !stopped, seq_state};
      6'h02: top_rdata = {25'd0, flags};
      6'h03: top_rdata = {25'd0, irq_en};
      6'h04: top_rdata = {24'd0, prog_start_q};
      6'h05: top_rdata = {24'd0, prog_end_q};
      6'h08: top_rdata = {24'd0, loop_start_q[0]};
      6'h09: top_rdata = {24'd0, loop_end_q[0]};
      6'h0A: top_rdata = {16'd0, loop_count_q[0]};
      6'h0C: top_rdata = {24'd0, loop_start_q[1]};
      6'h0D: top_rdata = {24'd0, loop_end_q[1]};
      6'h0E: top_rdata = {16'd0, loop_count_q[1]};
      6'h10: top_rdata = {24'd0, loop_start_q[2]};
      6'h11: top_rdata = {24'd0, loop_end_q[2]};
      6'h12: top_rdata = {16'd0, loop_count_q[2]};
      6'h14: top_rdata = io_cfg_q;
      6'h15: top_rdata = {12'd0, field_top_q};
      6'h16: top_rdata = {16'd0, io_ctx_q};
      6'h18: top_rdata = adc_cfg_rdata;
      6'h1C: top_rdata = {27'd0, load_from_fifo, load_units};
      default: top_rdata = 32'd0;
    endcase
  end

endmodule

`default_nettype wire
