// Reconfigurable DSP array top

`default_nettype none

module rda
  import rda_pkg::*;
(
  input  wire                    core_clk,
  input  wire                    fab_clk,
  input  wire                    core_rst_n,
  input  wire                    fab_rst_n,

  // AHB-Lite slave
  input  wire                    ahb_hsel,
  input  wire [31:0]             ahb_haddr,
  input  wire [1:0]              ahb_htrans,
  input  wire                    ahb_hwrite,
  input  wire [2:0]              ahb_hsize,
  input  wire [2:0]              ahb_hburst,
  input  wire [3:0]              ahb_hprot,
  input  wire                    ahb_hmastlock,
  input  wire [31:0]             ahb_hwdata,
  input  wire                    ahb_hready,
  output wire                    ahb_hreadyout,
  output wire                    ahb_hresp,
  output wire [31:0]             ahb_hrdata,
  output wire                    irq,

  // Streams
  input  wire                    sin_valid,
  output wire                    sin_ready,
  input  wire [31:0]             sin_data,
  output wire                    sout_valid,
  input  wire                    sout_ready,
  output wire [31:0]             sout_data,

  // Crossing bus
  input  wire [135:0]            xbus_in,
  output wire [135:0]            xbus_out,

  // ADC analog inputs
  input  wire                    adc_ain0,
  input  wire                    adc_ain1,

  // Scan
  input  wire                    scan_en,
  input  wire                    scan_mode,
  input  wire [SCAN_CHAINS-1:0]  scan_in,
  output wire [SCAN_CHAINS-1:0]  scan_out
);

  localparam int ARRAY_W = NUM_TRACKS * TRACK_W;

  // Resets
  logic core_arst_n;
  logic core_srst;
  logic fab_arst_n;
  // The bridge also samples the AHB-Lite reset to find the edge that releases it.
  // verilator lint_off SYNCASYNCNET
  logic ahb_arst_n;
  // verilator lint_on SYNCASYNCNET
  logic core_clr_fab;
  logic fab_clr_core;
  logic sin_ready_arst_n;
  logic cluster_rst_n;

  // Core register bus
  logic        rb_req;
  logic        rb_write;
  logic [19:2] rb_addr;
  logic [31:0] rb_wdata;
  logic        rb_ack;
  logic [31:0] rb_rdata;
  logic        rb_err;

  // Stream FIFOs, core side
  logic        in_fifo_valid;
  logic        in_fifo_ready;
  logic [31:0] in_fifo_data;
  logic [31:0] in_fifo_word;
  logic [4:0]  in_fifo_count;
  logic [4:0]  in_fifo_free;
  logic        out_fifo_valid;
  logic        out_fifo_ready;
  logic [31:0] out_fifo_data;
  logic [4:0]  out_fifo_free;
  logic [4:0]  out_fifo_count;

  // Output FIFO, fabric side
  logic        sout_fifo_valid;
  logic        sout_fifo_ready;
  logic [31:0] sout_fifo_data;

  // Sequencer and program registers
  logic             start;
  logic             stop;
  logic [2:0]       seq_state;
  logic [7:0]       seq_pc;
  logic             start_refused;
  logic             config_refused;
  logic [7:0]       prog_start;
  logic [7:0]       prog_end;
  logic [2:0][7:0]  loop_start;
  logic [2:0][7:0]  loop_end;
  logic [2:0][15:0] loop_count;
  logic             src_adc;
  logic             wait_en;
  logic             out_mode;
  logic [1:0]       out_pair;
  logic [4:0]       out_shift;
  logic [4:0]       in_words;
  logic [4:0]       out_words;
  logic [19:0]      field_top;
  logic [15:0]      io_ctx;

  // Control memory access
  logic        cw_req;
  logic        cw_write;
  logic        cw_half;
  logic [7:0]  cw_index;
  logic [31:0] cw_wdata;
  logic        cw_ack;
  logic [31:0] cw_rdata;

  // Distribution registers
  logic [NUM_CLUSTERS-1:0][CW_W-1:0] cluster_cw;
  logic [NUM_CLUSTERS-1:0]           cluster_cw_valid;
  logic [NUM_CLUSTERS-1:0][3:0]      ram_field;
  logic [NUM_CLUSTERS-1:0][2:0]      ram_event;
  logic [NUM_CLUSTERS-1:0]           ram_clear;
  logic [1:0]                        io_context;

  // Cluster configuration bus
  logic [NUM_CLUSTERS-1:0]       cfg_we;
  logic [7:0]                    cfg_addr;
  logic [31:0]                   cfg_wdata;
  logic [NUM_CLUSTERS-1:0][31:0] cfg_rdata;

  // RAM-unit buses
  // Answers merge from each end toward u_ramunit2. Its read word and acknowledge go north to the
  // bridge and only its conflict flag runs south (design review, DR-23).
  logic [NUM_CLUSTERS-1:0]       unit_sel;
  logic [NUM_CLUSTERS-1:0]       direct_req;
  logic [NUM_CLUSTERS-1:0][31:0] ram_rdata;
  logic [NUM_CLUSTERS-1:0]       ram_ack;
  logic [NUM_CLUSTERS-1:0]       conflict;
  logic [NUM_CLUSTERS-1:0]       load_valid;
  logic                          load_from_bus;
  logic                          load_fifo_pop;

  // Cluster memory ports
  logic [NUM_CLUSTERS-1:0][31:0] mem_rdata0;
  logic [NUM_CLUSTERS-1:0][31:0] mem_rdata1;
  logic [NUM_CLUSTERS-1:0][31:0] mem_wdata;
  logic [NUM_CLUSTERS-1:0]       mem_wvalid;
  logic [NUM_CLUSTERS-1:0]       mem_wacc;

  // Track chain, west to east
  logic [NUM_CLUSTERS:0][ARRAY_W-1:0] tracks;

  // I/O unit
  logic        io_pop;
  logic        pop_done;
  logic        push_done;
  logic        underflow;
  logic        overflow;

  // ADC
  logic        adc_cfg_we;
  logic [31:0] adc_cfg_wdata;
  logic [31:0] adc_cfg_rdata;
  logic        adc_en;
  logic        adc_strobe;
  logic        adc_cal;
  logic [1:0]  adc_gain;
  logic [2:0]  adc_trim;
  logic [11:0] adc_dout0;
  logic [11:0] adc_dout1;
  logic        adc_drdy;
  logic        sample_ready;
  logic [11:0] sample_a;
  logic [11:0] sample_b;

  // Interrupt and crossing bus
  logic         irq_level;
  logic [135:0] xbus_mid;
  logic [NUM_CLUSTERS-1:0][CLUSTER_SCAN_CHAINS-1:0] cluster_scan_out;

  // Reset control
  rda_reset_ctrl u_reset_ctrl (
    .core_clk         (core_clk),
    .fab_clk          (fab_clk),
    .core_rst_n       (core_rst_n),
    .fab_rst_n        (fab_rst_n),
    .scan_mode        (scan_mode),
    .core_arst_n      (core_arst_n),
    .core_srst        (core_srst),
    .fab_arst_n       (fab_arst_n),
    .ahb_arst_n       (ahb_arst_n),
    .core_clr_fab     (core_clr_fab),
    .fab_clr_core     (fab_clr_core),
    .sin_ready_arst_n (sin_ready_arst_n)
  );

  // AHB-Lite bridge
  rda_ahb_bridge u_ahb_bridge (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .fab_arst_n    (fab_arst_n),
    .ahb_arst_n    (ahb_arst_n),
    .fab_clr_core  (fab_clr_core),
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
    .core_clk      (core_clk),
    .core_arst_n   (core_arst_n),
    .core_clr_fab  (core_clr_fab),
    .rb_req        (rb_req),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_ack        (rb_ack),
    .rb_rdata      (rb_rdata),
    .rb_err        (rb_err),
    .ram_ack       (ram_ack[2]),
    .ram_rdata     (ram_rdata[2])
  );

  // Interrupt into the fabric domain
  rda_sync u_irq_sync (
    .clk      (fab_clk),
    .arst_n   (fab_arst_n),
    .data_in  (irq_level),
    .data_out (irq)
  );

  // Input stream FIFO
  // Both FIFOs refuse transfers on their own while either side is in reset.
  rda_async_fifo #(.WIDTH(FIFO_W), .DEPTH(FIFO_DEPTH)) u_in_fifo (
    .wr_clk          (fab_clk),
    .wr_arst_n       (fab_arst_n),
    .wr_ready_arst_n (sin_ready_arst_n),
    .wr_clr          (fab_clr_core),
    .wr_valid        (sin_valid),
    .wr_ready        (sin_ready),
    .wr_data         (sin_data),
    .wr_free         (in_fifo_free),
    .rd_clk          (core_clk),
    .rd_arst_n       (core_arst_n),
    .rd_clr          (core_clr_fab),
    .rd_valid        (in_fifo_valid),
    .rd_ready        (in_fifo_ready),
    .rd_data         (in_fifo_data),
    .rd_word         (in_fifo_word),
    .rd_count        (in_fifo_count)
  );

  assign in_fifo_ready = io_pop || load_fifo_pop;

  // Output stream FIFO
  rda_async_fifo #(.WIDTH(FIFO_W), .DEPTH(FIFO_DEPTH)) u_out_fifo (
    .wr_clk          (core_clk),
    .wr_arst_n       (core_arst_n),
    .wr_ready_arst_n (core_arst_n),
    .wr_clr          (core_clr_fab),
    .wr_valid        (out_fifo_valid),
    .wr_ready        (out_fifo_ready),
    .wr_data         (out_fifo_data),
    .wr_free         (out_fifo_free),
    .rd_clk          (fab_clk),
    .rd_arst_n       (fab_arst_n),
    .rd_clr          (fab_clr_core),
    .rd_valid        (sout_fifo_valid),
    .rd_ready        (sout_fifo_ready),
    .rd_data         (sout_fifo_data),
    // verilator lint_off PINCONNECTEMPTY
    .rd_word         (),
    // verilator lint_on PINCONNECTEMPTY
    .rd_count        (out_fifo_count)
  );

  // Output stream port registers
  // The stage clears with the FIFO's read side, so sout_valid stays low while either domain is in reset.
  rda_stream_out #(.WIDTH(FIFO_W)) u_sout_stage (
    .clk       (fab_clk),
    .arst_n    (fab_arst_n),
    .clear     (fab_clr_core),
    .in_valid  (sout_fifo_valid),
    .in_ready  (sout_fifo_ready),
    .in_data   (sout_fifo_data),
    .out_valid (sout_valid),
    .out_ready (sout_ready),
    .out_data  (sout_data)
  );

  // Crossing bus, two stages
  rda_xbus_stage u_xbus_west (
    .fab_clk  (fab_clk),
    .data_in  (xbus_in),
    .data_out (xbus_mid)
  );

  rda_xbus_stage u_xbus_east (
    .fab_clk  (fab_clk),
    .data_in  (xbus_mid),
    .data_out (xbus_out)
  );

  // Register bank
  rda_regbank u_regbank (
    .core_clk        (core_clk),
    .core_arst_n     (core_arst_n),
    .core_srst       (core_srst),
    .scan_en         (scan_en),
    .rb_req          (rb_req),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack),
    .rb_rdata        (rb_rdata),
    .rb_err          (rb_err),
    .start           (start),
    .stop            (stop),
    .seq_state       (seq_state),
    .seq_pc          (seq_pc),
    .start_refused   (start_refused),
    .config_refused  (config_refused),
    .prog_start      (prog_start),
    .prog_end        (prog_end),
    .loop_start      (loop_start),
    .loop_end        (loop_end),
    .loop_count      (loop_count),
    .src_adc         (src_adc),
    .wait_en         (wait_en),
    .out_mode        (out_mode),
    .out_pair        (out_pair),
    .out_shift       (out_shift),
    .in_words        (in_words),
    .out_words       (out_words),
    .field_top       (field_top),
    .io_ctx          (io_ctx),
    .cw_req          (cw_req),
    .cw_write        (cw_write),
    .cw_half         (cw_half),
    .cw_index        (cw_index),
    .cw_wdata        (cw_wdata),
    .cw_ack          (cw_ack),
    .cw_rdata        (cw_rdata),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .unit_sel        (unit_sel),
    .direct_req      (direct_req),
    .load_valid      (load_valid),
    .load_from_bus   (load_from_bus),
    .load_fifo_valid (in_fifo_valid),
    .load_fifo_pop   (load_fifo_pop),
    .adc_cfg_we      (adc_cfg_we),
    .adc_cfg_wdata   (adc_cfg_wdata),
    .adc_cfg_rdata   (adc_cfg_rdata),
    .overflow        (overflow),
    .underflow       (underflow),
    .conflict        (conflict[2]),
    .irq_level       (irq_level)
  );

  // Sequencer
  rda_sequencer u_seq (
    .core_clk         (core_clk),
    .core_arst_n      (core_arst_n),
    .core_srst        (core_srst),
    .core_clr_fab     (core_clr_fab),
    .start            (start),
    .stop             (stop),
    .prog_start       (prog_start),
    .prog_end         (prog_end),
    .loop_start       (loop_start),
    .loop_end         (loop_end),
    .loop_count       (loop_count),
    .src_adc          (src_adc),
    .wait_en          (wait_en),
    .in_words         (in_words),
    .out_words        (out_words),
    .field_top        (field_top),
    .io_ctx           (io_ctx),
    .sample_ready     (sample_ready),
    .in_count         (in_fifo_count),
    .out_free         (out_fifo_free),
    .pop_done         (pop_done),
    .push_done        (push_done),
    .state            (seq_state),
    .pc               (seq_pc),
    .start_refused    (start_refused),
    .config_refused   (config_refused),
    .cw_req           (cw_req),
    .cw_write         (cw_write),
    .cw_half          (cw_half),
    .cw_index         (cw_index),
    .cw_wdata         (cw_wdata),
    .cw_ack           (cw_ack),
    .cw_rdata         (cw_rdata),
    .cluster_cw       (cluster_cw),
    .cluster_cw_valid (cluster_cw_valid),
    .ram_field        (ram_field),
    .ram_event        (ram_event),
    .ram_clear        (ram_clear),
    .io_context       (io_context)
  );

  // Array input and output
  rda_io_unit u_io (
    .core_clk     (core_clk),
    .core_arst_n  (core_arst_n),
    .word_context (io_context),
    .src_adc      (src_adc),
    .out_mode     (out_mode),
    .out_pair     (out_pair),
    .out_shift    (out_shift),
    .in_valid     (in_fifo_valid),
    .in_data      (in_fifo_word),
    .in_ready     (io_pop),
    .sample_ready (sample_ready),
    .sample_a     (sample_a),
    .sample_b     (sample_b),
    .array_in     (tracks[0]),
    .array_out    (tracks[NUM_CLUSTERS]),
    .out_valid    (out_fifo_valid),
    .out_data     (out_fifo_data),
    .out_ready    (out_fifo_ready),
    .pop_done     (pop_done),
    .push_done    (push_done),
    .underflow    (underflow),
    .overflow     (overflow)
  );

  // ADC capture and macro
  rda_adc_capture u_adc_capture (
    .core_clk     (core_clk),
    .core_srst    (core_srst),
    .scan_mode    (scan_mode),
    .cfg_we       (adc_cfg_we),
    .cfg_wdata    (adc_cfg_wdata),
    .cfg_rdata    (adc_cfg_rdata),
    .adc_en       (adc_en),
    .adc_strobe   (adc_strobe),
    .adc_cal      (adc_cal),
    .adc_gain     (adc_gain),
    .adc_trim     (adc_trim),
    .adc_dout0    (adc_dout0),
    .adc_dout1    (adc_dout1),
    .adc_drdy     (adc_drdy),
    .sample_ready (sample_ready),
    .sample_a     (sample_a),
    .sample_b     (sample_b)
  );

  dual_adc12 u_adc (
    .clk    (core_clk),
    .en     (adc_en),
    .strobe (adc_strobe),
    .cal    (adc_cal),
    .gain   (adc_gain),
    .trim   (adc_trim),
    .ain0   (adc_ain0),
    .ain1   (adc_ain1),
    .dout0  (adc_dout0),
    .dout1  (adc_dout1),
    .drdy   (adc_drdy)
  );

  // RAM units, one beside each cluster
  rda_ram_unit u_ramunit0 (
    .core_clk      (core_clk),
    .core_srst     (core_srst),
    .scan_en       (scan_en),
    .field_value   (ram_field[0]),
    .loop_event    (ram_event[0]),
    .prog_clear    (ram_clear[0]),
    .mem_rdata0    (mem_rdata0[0]),
    .mem_rdata1    (mem_rdata1[0]),
    .mem_wdata     (mem_wdata[0]),
    .mem_wvalid    (mem_wvalid[0]),
    .mem_wacc      (mem_wacc[0]),
    .bus_write     (rb_write),
    .bus_addr      (rb_addr[10:2]),
    .bus_wdata     (rb_wdata),
    .reg_sel       (unit_sel[0]),
    .direct_req    (direct_req[0]),
    .west_rdata    (32'd0),
    .east_rdata    (32'd0),
    .bus_rdata     (ram_rdata[0]),
    .west_ack      (1'b0),
    .east_ack      (1'b0),
    .bus_ack       (ram_ack[0]),
    .west_conflict (1'b0),
    .east_conflict (1'b0),
    .conflict      (conflict[0]),
    .load_valid    (load_valid[0]),
    .load_from_bus (load_from_bus),
    .fifo_data     (in_fifo_data)
  );

  rda_ram_unit u_ramunit1 (
    .core_clk      (core_clk),
    .core_srst     (core_srst),
    .scan_en       (scan_en),
    .field_value   (ram_field[1]),
    .loop_event    (ram_event[1]),
    .prog_clear    (ram_clear[1]),
    .mem_rdata0    (mem_rdata0[1]),
    .mem_rdata1    (mem_rdata1[1]),
    .mem_wdata     (mem_wdata[1]),
    .mem_wvalid    (mem_wvalid[1]),
    .mem_wacc      (mem_wacc[1]),
    .bus_write     (rb_write),
    .bus_addr      (rb_addr[10:2]),
    .bus_wdata     (rb_wdata),
    .reg_sel       (unit_sel[1]),
    .direct_req    (direct_req[1]),
    .west_rdata    (ram_rdata[0]),
    .east_rdata    (32'd0),
    .bus_rdata     (ram_rdata[1]),
    .west_ack      (ram_ack[0]),
    .east_ack      (1'b0),
    .bus_ack       (ram_ack[1]),
    .west_conflict (conflict[0]),
    .east_conflict (1'b0),
    .conflict      (conflict[1]),
    .load_valid    (load_valid[1]),
    .load_from_bus (load_from_bus),
    .fifo_data     (in_fifo_data)
  );

  rda_ram_unit u_ramunit2 (
    .core_clk      (core_clk),
    .core_srst     (core_srst),
    .scan_en       (scan_en),
    .field_value   (ram_field[2]),
    .loop_event    (ram_event[2]),
    .prog_clear    (ram_clear[2]),
    .mem_rdata0    (mem_rdata0[2]),
    .mem_rdata1    (mem_rdata1[2]),
    .mem_wdata     (mem_wdata[2]),
    .mem_wvalid    (mem_wvalid[2]),
    .mem_wacc      (mem_wacc[2]),
    .bus_write     (rb_write),
    .bus_addr      (rb_addr[10:2]),
    .bus_wdata     (rb_wdata),
    .reg_sel       (unit_sel[2]),
    .direct_req    (direct_req[2]),
    .west_rdata    (ram_rdata[1]),
    .east_rdata    (ram_rdata[3]),
    .bus_rdata     (ram_rdata[2]),
    .west_ack      (ram_ack[1]),
    .east_ack      (ram_ack[3]),
    .bus_ack       (ram_ack[2]),
    .west_conflict (conflict[1]),
    .east_conflict (conflict[3]),
    .conflict      (conflict[2]),
    .load_valid    (load_valid[2]),
    .load_from_bus (load_from_bus),
    .fifo_data     (in_fifo_data)
  );

  rda_ram_unit u_ramunit3 (
    .core_clk      (core_clk),
    .core_srst     (core_srst),
    .scan_en       (scan_en),
    .field_value   (ram_field[3]),
    .loop_event    (ram_event[3]),
    .prog_clear    (ram_clear[3]),
    .mem_rdata0    (mem_rdata0[3]),
    .mem_rdata1    (mem_rdata1[3]),
    .mem_wdata     (mem_wdata[3]),
    .mem_wvalid    (mem_wvalid[3]),
    .mem_wacc      (mem_wacc[3]),
    .bus_write     (rb_write),
    .bus_addr      (rb_addr[10:2]),
    .bus_wdata     (rb_wdata),
    .reg_sel       (unit_sel[3]),
    .direct_req    (direct_req[3]),
    .west_rdata    (32'd0),
    .east_rdata    (32'd0),
    .bus_rdata     (ram_rdata[3]),
    .west_ack      (1'b0),
    .east_ack      (1'b0),
    .bus_ack       (ram_ack[3]),
    .west_conflict (1'b0),
    .east_conflict (1'b0),
    .conflict      (conflict[3]),
    .load_valid    (load_valid[3]),
    .load_from_bus (load_from_bus),
    .fifo_data     (in_fifo_data)
  );

  // Register both reset edges for the clusters
  // Each cluster's mem_wvalid drives an SRAM write enable, so its reset must never assert off a clock edge.
  assign cluster_rst_n = ~core_srst;

  // Clusters, west to east
  rda_cluster u_cluster0 (
    .core_clk   (core_clk),
    .core_rst_n (cluster_rst_n),
    .trk_in     (tracks[0]),
    .trk_out    (tracks[1]),
    .cw_in      (cluster_cw[0]),
    .cw_valid   (cluster_cw_valid[0]),
    .cfg_we     (cfg_we[0]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[0]),
    .mem_rdata0 (mem_rdata0[0]),
    .mem_rdata1 (mem_rdata1[0]),
    .mem_wdata  (mem_wdata[0]),
    .mem_wvalid (mem_wvalid[0]),
    .mem_wacc   (mem_wacc[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[0*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS]),
    .scan_out   (cluster_scan_out[0])
  );

  rda_cluster u_cluster1 (
    .core_clk   (core_clk),
    .core_rst_n (cluster_rst_n),
    .trk_in     (tracks[1]),
    .trk_out    (tracks[2]),
    .cw_in      (cluster_cw[1]),
    .cw_valid   (cluster_cw_valid[1]),
    .cfg_we     (cfg_we[1]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[1]),
    .mem_rdata0 (mem_rdata0[1]),
    .mem_rdata1 (mem_rdata1[1]),
    .mem_wdata  (mem_wdata[1]),
    .mem_wvalid (mem_wvalid[1]),
    .mem_wacc   (mem_wacc[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[1*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS]),
    .scan_out   (cluster_scan_out[1])
  );

  rda_cluster u_cluster2 (
    .core_clk   (core_clk),
    .core_rst_n (cluster_rst_n),
    .trk_in     (tracks[2]),
    .trk_out    (tracks[3]),
    .cw_in      (cluster_cw[2]),
    .cw_valid   (cluster_cw_valid[2]),
    .cfg_we     (cfg_we[2]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[2]),
    .mem_rdata0 (mem_rdata0[2]),
    .mem_rdata1 (mem_rdata1[2]),
    .mem_wdata  (mem_wdata[2]),
    .mem_wvalid (mem_wvalid[2]),
    .mem_wacc   (mem_wacc[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[2*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS]),
    .scan_out   (cluster_scan_out[2])
  );

  rda_cluster u_cluster3 (
    .core_clk   (core_clk),
    .core_rst_n (cluster_rst_n),
    .trk_in     (tracks[3]),
    .trk_out    (tracks[4]),
    .cw_in      (cluster_cw[3]),
    .cw_valid   (cluster_cw_valid[3]),
    .cfg_we     (cfg_we[3]),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[3]),
    .mem_rdata0 (mem_rdata0[3]),
    .mem_rdata1 (mem_rdata1[3]),
    .mem_wdata  (mem_wdata[3]),
    .mem_wvalid (mem_wvalid[3]),
    .mem_wacc   (mem_wacc[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3*CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS]),
    .scan_out   (cluster_scan_out[3])
  );

  // Route cluster chains to their ports and leave the top's own to stitching
  assign scan_out[NUM_CLUSTERS*CLUSTER_SCAN_CHAINS-1:0] = cluster_scan_out;
  assign scan_out[SCAN_CHAINS-1:NUM_CLUSTERS*CLUSTER_SCAN_CHAINS] = '0;

endmodule

`default_nettype wire
