// Sequencer against the previous revision
// The work tree's sequencer loads its counters through enable flops and compares the word counts
// with differences of local registers. Every output must equal the previous revision's in every
// cycle.

module seq_miter
  import rda_pkg::*;
(
  input wire               core_clk,
  input wire               core_arst_n,
  input wire               core_srst,
  input wire               core_clr_fab,
  input wire               start,
  input wire               stop,
  input wire [7:0]         prog_start,
  input wire [7:0]         prog_end,
  input wire [2:0][7:0]    loop_start,
  input wire [2:0][7:0]    loop_end,
  input wire [2:0][15:0]   loop_count,
  input wire               src_adc,
  input wire               wait_en,
  input wire [4:0]         in_words,
  input wire [4:0]         out_words,
  input wire [19:0]        field_top,
  input wire [15:0]        io_ctx,
  input wire               sample_ready,
  input wire [4:0]         in_count,
  input wire [4:0]         out_free,
  input wire               pop_done,
  input wire               push_done,
  input wire               cw_req,
  input wire               cw_write,
  input wire               cw_half,
  input wire [7:0]         cw_index,
  input wire [31:0]        cw_wdata
);

  logic [2:0]                        ref_state;
  logic [2:0]                        new_state;
  logic [7:0]                        ref_pc;
  logic [7:0]                        new_pc;
  logic                              ref_start_refused;
  logic                              new_start_refused;
  logic                              ref_config_refused;
  logic                              new_config_refused;
  logic                              ref_cw_ack;
  logic                              new_cw_ack;
  logic [31:0]                       ref_cw_rdata;
  logic [31:0]                       new_cw_rdata;
  logic [NUM_CLUSTERS-1:0][CW_W-1:0] ref_cluster_cw;
  logic [NUM_CLUSTERS-1:0][CW_W-1:0] new_cluster_cw;
  logic [NUM_CLUSTERS-1:0]           ref_cluster_cw_valid;
  logic [NUM_CLUSTERS-1:0]           new_cluster_cw_valid;
  logic [NUM_CLUSTERS-1:0][3:0]      ref_ram_field;
  logic [NUM_CLUSTERS-1:0][3:0]      new_ram_field;
  logic [NUM_CLUSTERS-1:0][2:0]      ref_ram_event;
  logic [NUM_CLUSTERS-1:0][2:0]      new_ram_event;
  logic [NUM_CLUSTERS-1:0]           ref_ram_clear;
  logic [NUM_CLUSTERS-1:0]           new_ram_clear;
  logic [1:0]                        ref_io_context;
  logic [1:0]                        new_io_context;
  logic                              started = 1'b0;
  logic                              settled = 1'b0;

  rda_sequencer_ref u_ref (
    .*,
    .state            (ref_state),
    .pc               (ref_pc),
    .start_refused    (ref_start_refused),
    .config_refused   (ref_config_refused),
    .cw_ack           (ref_cw_ack),
    .cw_rdata         (ref_cw_rdata),
    .cluster_cw       (ref_cluster_cw),
    .cluster_cw_valid (ref_cluster_cw_valid),
    .ram_field        (ref_ram_field),
    .ram_event        (ref_ram_event),
    .ram_clear        (ref_ram_clear),
    .io_context       (ref_io_context)
  );

  rda_sequencer u_new (
    .*,
    .state            (new_state),
    .pc               (new_pc),
    .start_refused    (new_start_refused),
    .config_refused   (new_config_refused),
    .cw_ack           (new_cw_ack),
    .cw_rdata         (new_cw_rdata),
    .cluster_cw       (new_cluster_cw),
    .cluster_cw_valid (new_cluster_cw_valid),
    .ram_field        (new_ram_field),
    .ram_event        (new_ram_event),
    .ram_clear        (new_ram_clear),
    .io_context       (new_io_context)
  );

  // Start both copies in reset
  always @(posedge core_clk) begin
    started <= 1'b1;
    settled <= started;
  end

  always @* begin
    if (!started) begin
      assume (core_srst && !core_arst_n);
    end
  end

  // Give both copies the same read data
  // A macro's read data depend only on its earlier inputs, which are compared below from the
  // first cycle after reset. The data are tied from the cycle after that, so the words read
  // while both copies were still in their power-up state are left free.
  always @* begin
    if (settled) begin
      assume (u_ref.low_p0_rdata == u_new.low_p0_rdata);
      assume (u_ref.high_p0_rdata == u_new.high_p0_rdata);
      assume (u_ref.low_p1_rdata == u_new.low_p1_rdata);
      assume (u_ref.high_p1_rdata == u_new.high_p1_rdata);
    end
  end

  // Compare every output and the macro inputs
  always @* begin
    if (started) begin
      assert (ref_state == new_state);
      assert (ref_pc == new_pc);
      assert (ref_start_refused == new_start_refused);
      assert (ref_config_refused == new_config_refused);
      assert (ref_cw_ack == new_cw_ack);
      assert (ref_cw_rdata == new_cw_rdata);
      assert (ref_cluster_cw == new_cluster_cw);
      assert (ref_cluster_cw_valid == new_cluster_cw_valid);
      assert (ref_ram_field == new_ram_field);
      assert (ref_ram_event == new_ram_event);
      assert (ref_ram_clear == new_ram_clear);
      assert (ref_io_context == new_io_context);
      assert (u_ref.issue == u_new.issue);
      assert (u_ref.cw_pending == u_new.cw_pending && u_ref.cw_half_q == u_new.cw_half_q);
      assert (u_ref.cw_write_q == u_new.cw_write_q && u_ref.cw_index_q == u_new.cw_index_q);
      assert (u_ref.cw_wdata_q == u_new.cw_wdata_q);
    end
  end

  // Tie the new state to the old one for induction
  always @* begin
    if (started) begin
      assert (u_new.in_reserved <= 6'd31 && u_new.out_reserved <= 6'd31);
      assert (u_ref.state_q == u_new.state_q);
      assert (u_ref.pc_q == u_new.pc_q);
      assert (u_ref.iteration == u_new.iteration);
      assert (u_ref.final_pass == u_new.final_pass);
      assert (u_ref.drain_left == u_new.drain_left);
      assert (u_ref.in_reserved == u_new.in_reserved && u_ref.out_reserved == u_new.out_reserved);
      assert (u_ref.in_count_q == u_new.in_count_q && u_ref.out_free_q == u_new.out_free_q);
      assert (u_ref.start_refused_q == u_new.start_refused_q && u_ref.config_refused_q == u_new.config_refused_q);
      assert (u_ref.cw_read_s1 == u_new.cw_read_s1 && u_ref.cw_half_s1 == u_new.cw_half_s1);
      assert (u_ref.cw_ack_q == u_new.cw_ack_q && u_ref.cw_rdata_q == u_new.cw_rdata_q);
      assert (u_ref.valid_s1 == u_new.valid_s1 && u_ref.event_s1 == u_new.event_s1 && u_ref.clear_s1 == u_new.clear_s1);
      assert (u_ref.valid_s2 == u_new.valid_s2 && u_ref.event_s2 == u_new.event_s2 && u_ref.clear_s2 == u_new.clear_s2);
      assert (u_ref.cw_s2 == u_new.cw_s2);
      assert (u_ref.cw_s3 == u_new.cw_s3 && u_ref.valid_s3 == u_new.valid_s3);
      assert (u_ref.ram_field_s3 == u_new.ram_field_s3 && u_ref.ram_event_s3 == u_new.ram_event_s3);
      assert (u_ref.ram_clear_s3 == u_new.ram_clear_s3 && u_ref.io_context_s3 == u_new.io_context_s3);
    end
  end

endmodule
