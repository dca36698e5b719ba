// Sequencer against its previous revision

module seq_miter
  import rda_pkg::*;
(
  input wire                 core_clk,
  input wire                 core_arst_n,
  input wire                 core_srst,
  input wire                 core_clr_fab,
  input wire                 start,
  input wire                 stop,
  input wire [7:0]           prog_start,
  input wire [7:0]           prog_end,
  input wire [2:0][7:0]      loop_start,
  input wire [2:0][7:0]      loop_end,
  input wire [2:0][15:0]     loop_count,
  input wire                 src_adc,
  input wire                 wait_en,
  input wire [4:0]           in_words,
  input wire [4:0]           out_words,
  input wire [19:0]          field_top,
  input wire [15:0]          io_ctx,
  input wire                 sample_ready,
  input wire [4:0]           in_count,
  input wire [4:0]           out_free,
  input wire                 pop_done,
  input wire                 push_done,
  input wire                 cw_req,
  input wire                 cw_write,
  input wire                 cw_half,
  input wire [7:0]           cw_index,
  input wire [31:0]          cw_wdata
);

  typedef struct packed {
    logic [2:0]  state;
    logic [7:0]  pc;
    logic        start_refused;
    logic        config_refused;
    logic        cw_ack;
    logic [31:0] cw_rdata;
    logic [NUM_CLUSTERS-1:0][CW_W-1:0] cluster_cw;
    logic [NUM_CLUSTERS-1:0]           cluster_cw_valid;
    logic [NUM_CLUSTERS-1:0][3:0]      ram_field;
    logic [NUM_CLUSTERS-1:0][2:0]      ram_event;
    logic [NUM_CLUSTERS-1:0]           ram_clear;
    logic [1:0]  io_context;
  } ports_t;

  ports_t ref_ports;
  ports_t new_ports;
  logic       started = 1'b0;
  logic [4:0] in_words_past;
  logic [4:0] out_words_past;
  logic [2:0] state_past;
  logic       start_past;

  rda_sequencer_ref u_ref (
    .core_clk, .core_arst_n, .core_srst, .core_clr_fab, .start, .stop, .prog_start, .prog_end,
    .loop_start, .loop_end, .loop_count, .src_adc, .wait_en, .in_words, .out_words, .field_top,
    .io_ctx, .sample_ready, .in_count, .out_free, .pop_done, .push_done,
    .state (ref_ports.state), .pc (ref_ports.pc), .start_refused (ref_ports.start_refused),
    .config_refused (ref_ports.config_refused), .cw_req, .cw_write, .cw_half, .cw_index, .cw_wdata,
    .cw_ack (ref_ports.cw_ack), .cw_rdata (ref_ports.cw_rdata), .cluster_cw (ref_ports.cluster_cw),
    .cluster_cw_valid (ref_ports.cluster_cw_valid), .ram_field (ref_ports.ram_field),
    .ram_event (ref_ports.ram_event), .ram_clear (ref_ports.ram_clear), .io_context (ref_ports.io_context)
  );

  rda_sequencer u_new (
    .core_clk, .core_arst_n, .core_srst, .core_clr_fab, .start, .stop, .prog_start, .prog_end,
    .loop_start, .loop_end, .loop_count, .src_adc, .wait_en, .in_words, .out_words, .field_top,
    .io_ctx, .sample_ready, .in_count, .out_free, .pop_done, .push_done,
    .state (new_ports.state), .pc (new_ports.pc), .start_refused (new_ports.start_refused),
    .config_refused (new_ports.config_refused), .cw_req, .cw_write, .cw_half, .cw_index, .cw_wdata,
    .cw_ack (new_ports.cw_ack), .cw_rdata (new_ports.cw_rdata), .cluster_cw (new_ports.cluster_cw),
    .cluster_cw_valid (new_ports.cluster_cw_valid), .ram_field (new_ports.ram_field),
    .ram_event (new_ports.ram_event), .ram_clear (new_ports.ram_clear), .io_context (new_ports.io_context)
  );

  // Remember the previous cycle
  always @(posedge core_clk) begin
    started <= 1'b1;
    in_words_past <= in_words;
    out_words_past <= out_words;
    state_past <= ref_ports.state;
    start_past <= start;
  end

  // Start in reset, and change IO_CFG only as the register bank does
  // The bank writes IO_CFG only after decoding the write while the sequencer is stopped, and a
  // start pulse follows a decode of its own, so no start is seen in the cycle of the write.
  always @* begin
    if (!started) begin
      assume (!core_arst_n && core_srst);
    end else if (in_words != in_words_past || out_words != out_words_past) begin
      assume (state_past == SEQ_STOPPED && !start_past);
    end
  end

  // Compare every port
  always @* begin
    if (started) begin
      assert (ref_ports == new_ports);
    end
  end

  // Tie the state of the two copies for induction
  always @* begin
    if (started) begin
      assert (u_ref.state_q == u_new.state_q && u_ref.pc_q == u_new.pc_q);
      assert (u_ref.iteration == u_new.iteration && u_ref.final_pass == u_new.final_pass);
      assert (u_ref.drain_left == u_new.drain_left);
      assert (u_ref.in_reserved == u_new.in_reserved && u_ref.out_reserved == u_new.out_reserved);
      assert (u_ref.in_count_q == u_new.in_count_q && u_ref.out_free_q == u_new.out_free_q);
      assert (u_ref.valid_s1 == u_new.valid_s1 && u_ref.event_s1 == u_new.event_s1 && u_ref.clear_s1 == u_new.clear_s1);
      assert (u_ref.valid_s2 == u_new.valid_s2 && u_ref.event_s2 == u_new.event_s2 && u_ref.clear_s2 == u_new.clear_s2);
      assert (u_ref.cw_s2 == u_new.cw_s2);
      assert (u_ref.cw_pending == u_new.cw_pending && u_ref.cw_write_q == u_new.cw_write_q && u_ref.cw_half_q == u_new.cw_half_q);
      assert (u_ref.cw_index_q == u_new.cw_index_q && u_ref.cw_wdata_q == u_new.cw_wdata_q);
      assert (u_ref.cw_read_s1 == u_new.cw_read_s1 && u_ref.cw_half_s1 == u_new.cw_half_s1);
      assert (u_ref.low_p0_rdata == u_new.low_p0_rdata && u_ref.high_p0_rdata == u_new.high_p0_rdata);
      assert (u_ref.low_p1_rdata == u_new.low_p1_rdata && u_ref.high_p1_rdata == u_new.high_p1_rdata);
      if (u_new.state_q != SEQ_STOPPED) begin
        assert (in_words == in_words_past && out_words == out_words_past);
        assert (u_new.in_needed == u_new.in_reserved + 6'(in_words_past));
        assert (u_new.out_needed == u_new.out_reserved + 6'(out_words_past));
      end
    end
  end

endmodule
