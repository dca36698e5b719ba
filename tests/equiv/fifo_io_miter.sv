// Input FIFO and array input against the previous revision

module fifo_io_miter
  import rda_pkg::*;
(
  input wire                          wr_clk,
  input wire                          wr_arst_n,
  input wire                          wr_clr,
  input wire                          wr_valid,
  input wire [31:0]                   wr_data,
  input wire                          rd_clk,
  input wire                          rd_arst_n,
  input wire                          rd_clr,
  input wire                          load_pop,
  input wire [1:0]                    word_context,
  input wire                          src_adc,
  input wire                          out_mode,
  input wire [1:0]                    out_pair,
  input wire [4:0]                    out_shift,
  input wire                          sample_ready,
  input wire [11:0]                   sample_a,
  input wire [11:0]                   sample_b,
  input wire [NUM_TRACKS*TRACK_W-1:0] array_out,
  input wire                          out_ready
);

  logic                          ref_wr_ready;
  logic                          new_wr_ready;
  logic [4:0]                    ref_wr_free;
  logic [4:0]                    new_wr_free;
  logic                          ref_rd_valid;
  logic                          new_rd_valid;
  logic                          ref_rd_ready;
  logic                          new_rd_ready;
  logic [31:0]                   ref_rd_data;
  logic [31:0]                   new_rd_data;
  logic [31:0]                   new_rd_word;
  logic [4:0]                    ref_rd_count;
  logic [4:0]                    new_rd_count;
  logic                          ref_io_pop;
  logic                          new_io_pop;
  logic [NUM_TRACKS*TRACK_W-1:0] ref_array_in;
  logic [NUM_TRACKS*TRACK_W-1:0] new_array_in;
  logic                          ref_out_valid;
  logic                          new_out_valid;
  logic [31:0]                   ref_out_data;
  logic [31:0]                   new_out_data;
  logic [3:0]                    ref_events;
  logic [3:0]                    new_events;
  logic                          started = 1'b0;

  // Previous revision, wired as in the top
  // The inputs that both copies share connect by name.
  rda_async_fifo_ref #(.WIDTH(32), .DEPTH(16)) u_ref_fifo (
    .*,
    .wr_ready (ref_wr_ready),
    .wr_free  (ref_wr_free),
    .rd_valid (ref_rd_valid),
    .rd_ready (ref_rd_ready),
    .rd_data  (ref_rd_data),
    .rd_count (ref_rd_count)
  );

  assign ref_rd_ready = ref_io_pop || load_pop;

  rda_io_unit_ref u_ref_io (
    .*,
    .core_clk    (rd_clk),
    .core_arst_n (rd_arst_n),
    .in_valid    (ref_rd_valid),
    .in_data     (ref_rd_data),
    .in_ready    (ref_io_pop),
    .array_in    (ref_array_in),
    .out_valid   (ref_out_valid),
    .out_data    (ref_out_data),
    .pop_done    (ref_events[0]),
    .push_done   (ref_events[1]),
    .underflow   (ref_events[2]),
    .overflow    (ref_events[3])
  );

  // Work tree, the array input taking the ungated word
  // The ready flop's own reset is tied to the writer's, as in the output FIFO
  rda_async_fifo #(.WIDTH(32), .DEPTH(16)) u_new_fifo (
    .*,
    .wr_ready_arst_n (wr_arst_n),
    .wr_ready (new_wr_ready),
    .wr_free  (new_wr_free),
    .rd_valid (new_rd_valid),
    .rd_ready (new_rd_ready),
    .rd_data  (new_rd_data),
    .rd_word  (new_rd_word),
    .rd_count (new_rd_count)
  );

  assign new_rd_ready = new_io_pop || load_pop;

  rda_io_unit u_new_io (
    .*,
    .core_clk    (rd_clk),
    .core_arst_n (rd_arst_n),
    .in_valid    (new_rd_valid),
    .in_data     (new_rd_word),
    .in_ready    (new_io_pop),
    .array_in    (new_array_in),
    .out_valid   (new_out_valid),
    .out_data    (new_out_data),
    .pop_done    (new_events[0]),
    .push_done   (new_events[1]),
    .underflow   (new_events[2]),
    .overflow    (new_events[3])
  );

  // Start both copies in reset
  // The storage has no reset, so both copies are taken to start with the same contents.
  always @(posedge wr_clk) started <= 1'b1;

  always @* begin
    if (!started) begin
      assume (!wr_arst_n && !rd_arst_n);
      assume (u_ref_fifo.storage == u_new_fifo.storage);
    end
  end

  // Compare every output of both modules
  always @* begin
    if (started) begin
      assert (ref_wr_ready == new_wr_ready);
      assert (ref_wr_free == new_wr_free);
      assert (ref_rd_valid == new_rd_valid);
      assert (ref_rd_data == new_rd_data);
      assert (ref_rd_count == new_rd_count);
      assert (!ref_rd_valid || new_rd_word == ref_rd_data);
      assert (ref_io_pop == new_io_pop);
      assert (ref_array_in == new_array_in);
      assert (ref_out_valid == new_out_valid);
      assert (ref_out_data == new_out_data);
      assert (ref_events == new_events);
    end
  end

  // Tie the new state to the old one for induction
  always @* begin
    if (started) begin
      assert (u_new_fifo.rd_addr == u_new_fifo.rd_bin[3:0]);
      assert (u_new_fifo.rd_nonempty_q == (u_new_fifo.wr_bin_late != u_new_fifo.rd_bin));
      assert (u_new_fifo.wr_bin_late == u_ref_fifo.rd_bin + u_ref_fifo.rd_used);
      assert (u_ref_fifo.rd_bin == u_new_fifo.rd_bin && u_ref_fifo.rd_gray == u_new_fifo.rd_gray);
      assert (u_ref_fifo.wr_bin == u_new_fifo.wr_bin && u_ref_fifo.wr_gray == u_new_fifo.wr_gray);
      assert (u_ref_fifo.wr_gray_late == u_new_fifo.wr_gray_late && u_ref_fifo.wr_gray_synced == u_new_fifo.wr_gray_synced);
      assert (u_ref_fifo.rd_gray_late == u_new_fifo.rd_gray_late && u_ref_fifo.rd_gray_synced == u_new_fifo.rd_gray_synced);
      assert (u_ref_fifo.wr_open == u_new_fifo.wr_open && u_ref_fifo.wr_ready_reg == u_new_fifo.wr_ready_reg);
      assert (u_ref_fifo.storage == u_new_fifo.storage);
      assert (u_ref_io.pop_s4 == u_new_io.pop_s4 && u_ref_io.push_s4 == u_new_io.push_s4);
      assert (u_ref_io.push_x == u_new_io.push_x && u_ref_io.push_s6 == u_new_io.push_s6 && u_ref_io.push_s7 == u_new_io.push_s7);
      assert (u_ref_io.in_q == u_new_io.in_q);
      assert (u_ref_io.tracks_q == u_new_io.tracks_q && u_ref_io.out_word_q == u_new_io.out_word_q);
      assert (u_ref_io.pop_done_q == u_new_io.pop_done_q && u_ref_io.push_done_q == u_new_io.push_done_q);
      assert (u_ref_io.underflow_q == u_new_io.underflow_q && u_ref_io.overflow_q == u_new_io.overflow_q);
    end
  end

  for (genvar index = 0; index < 5; index++) begin : g_sync
    always @* begin
      if (started) begin
        assert (u_ref_fifo.u_wr_gray_sync.g_bit[index].u_sync.stage1 == u_new_fifo.u_wr_gray_sync.g_bit[index].u_sync.stage1);
        assert (u_ref_fifo.u_rd_gray_sync.g_bit[index].u_sync.stage1 == u_new_fifo.u_rd_gray_sync.g_bit[index].u_sync.stage1);
      end
    end
  end

endmodule
