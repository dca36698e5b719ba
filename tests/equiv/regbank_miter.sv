// Register bank against the previous revision
// The load select of the work tree's register bank leaves a register (req_load_word) that
// decodes the request's address as it is taken; every output must equal the previous
// revision's in every cycle.

module regbank_miter
  import rda_pkg::*;
(
  input wire core_clk,
  input wire core_arst_n,
  input wire core_srst,
  input wire scan_en,
  input wire rb_req,
  input wire rb_write,
  input wire [19:2] rb_addr,
  input wire [31:0] rb_wdata,
  input wire [2:0] seq_state,
  input wire [7:0] seq_pc,
  input wire start_refused,
  input wire config_refused,
  input wire cw_ack,
  input wire [31:0] cw_rdata,
  input wire [NUM_CLUSTERS-1:0][31:0] cfg_rdata,
  input wire load_fifo_valid,
  input wire [31:0] adc_cfg_rdata,
  input wire overflow,
  input wire underflow,
  input wire conflict
);

  logic ref_rb_ack;
  logic new_rb_ack;
  logic [31:0] ref_rb_rdata;
  logic [31:0] new_rb_rdata;
  logic ref_rb_err;
  logic new_rb_err;
  logic ref_start;
  logic new_start;
  logic ref_stop;
  logic new_stop;
  logic [7:0] ref_prog_start;
  logic [7:0] new_prog_start;
  logic [7:0] ref_prog_end;
  logic [7:0] new_prog_end;
  logic [2:0][7:0] ref_loop_start;
  logic [2:0][7:0] new_loop_start;
  logic [2:0][7:0] ref_loop_end;
  logic [2:0][7:0] new_loop_end;
  logic [2:0][15:0] ref_loop_count;
  logic [2:0][15:0] new_loop_count;
  logic ref_src_adc;
  logic new_src_adc;
  logic ref_wait_en;
  logic new_wait_en;
  logic ref_out_mode;
  logic new_out_mode;
  logic [1:0] ref_out_pair;
  logic [1:0] new_out_pair;
  logic [4:0] ref_out_shift;
  logic [4:0] new_out_shift;
  logic [4:0] ref_in_words;
  logic [4:0] new_in_words;
  logic [4:0] ref_out_words;
  logic [4:0] new_out_words;
  logic [19:0] ref_field_top;
  logic [19:0] new_field_top;
  logic [15:0] ref_io_ctx;
  logic [15:0] new_io_ctx;
  logic ref_cw_req;
  logic new_cw_req;
  logic ref_cw_write;
  logic new_cw_write;
  logic ref_cw_half;
  logic new_cw_half;
  logic [7:0] ref_cw_index;
  logic [7:0] new_cw_index;
  logic [31:0] ref_cw_wdata;
  logic [31:0] new_cw_wdata;
  logic [NUM_CLUSTERS-1:0] ref_cfg_we;
  logic [NUM_CLUSTERS-1:0] new_cfg_we;
  logic [7:0] ref_cfg_addr;
  logic [7:0] new_cfg_addr;
  logic [31:0] ref_cfg_wdata;
  logic [31:0] new_cfg_wdata;
  logic [NUM_CLUSTERS-1:0] ref_unit_sel;
  logic [NUM_CLUSTERS-1:0] new_unit_sel;
  logic [NUM_CLUSTERS-1:0] ref_direct_req;
  logic [NUM_CLUSTERS-1:0] new_direct_req;
  logic [NUM_CLUSTERS-1:0] ref_load_valid;
  logic [NUM_CLUSTERS-1:0] new_load_valid;
  logic ref_load_from_bus;
  logic new_load_from_bus;
  logic ref_load_fifo_pop;
  logic new_load_fifo_pop;
  logic ref_adc_cfg_we;
  logic new_adc_cfg_we;
  logic [31:0] ref_adc_cfg_wdata;
  logic [31:0] new_adc_cfg_wdata;
  logic ref_irq_level;
  logic new_irq_level;
  logic started = 1'b0;

  rda_regbank_ref u_ref (
    .*,
    .rb_ack        (ref_rb_ack),
    .rb_rdata      (ref_rb_rdata),
    .rb_err        (ref_rb_err),
    .start         (ref_start),
    .stop          (ref_stop),
    .prog_start    (ref_prog_start),
    .prog_end      (ref_prog_end),
    .loop_start    (ref_loop_start),
    .loop_end      (ref_loop_end),
    .loop_count    (ref_loop_count),
    .src_adc       (ref_src_adc),
    .wait_en       (ref_wait_en),
    .out_mode      (ref_out_mode),
    .out_pair      (ref_out_pair),
    .out_shift     (ref_out_shift),
    .in_words      (ref_in_words),
    .out_words     (ref_out_words),
    .field_top     (ref_field_top),
    .io_ctx        (ref_io_ctx),
    .cw_req        (ref_cw_req),
    .cw_write      (ref_cw_write),
    .cw_half       (ref_cw_half),
    .cw_index      (ref_cw_index),
    .cw_wdata      (ref_cw_wdata),
    .cfg_we        (ref_cfg_we),
    .cfg_addr      (ref_cfg_addr),
    .cfg_wdata     (ref_cfg_wdata),
    .unit_sel      (ref_unit_sel),
    .direct_req    (ref_direct_req),
    .load_valid    (ref_load_valid),
    .load_from_bus (ref_load_from_bus),
    .load_fifo_pop (ref_load_fifo_pop),
    .adc_cfg_we    (ref_adc_cfg_we),
    .adc_cfg_wdata (ref_adc_cfg_wdata),
    .irq_level     (ref_irq_level)
  );

  rda_regbank u_new (
    .*,
    .rb_ack        (new_rb_ack),
    .rb_rdata      (new_rb_rdata),
    .rb_err        (new_rb_err),
    .start         (new_start),
    .stop          (new_stop),
    .prog_start    (new_prog_start),
    .prog_end      (new_prog_end),
    .loop_start    (new_loop_start),
    .loop_end      (new_loop_end),
    .loop_count    (new_loop_count),
    .src_adc       (new_src_adc),
    .wait_en       (new_wait_en),
    .out_mode      (new_out_mode),
    .out_pair      (new_out_pair),
    .out_shift     (new_out_shift),
    .in_words      (new_in_words),
    .out_words     (new_out_words),
    .field_top     (new_field_top),
    .io_ctx        (new_io_ctx),
    .cw_req        (new_cw_req),
    .cw_write      (new_cw_write),
    .cw_half       (new_cw_half),
    .cw_index      (new_cw_index),
    .cw_wdata      (new_cw_wdata),
    .cfg_we        (new_cfg_we),
    .cfg_addr      (new_cfg_addr),
    .cfg_wdata     (new_cfg_wdata),
    .unit_sel      (new_unit_sel),
    .direct_req    (new_direct_req),
    .load_valid    (new_load_valid),
    .load_from_bus (new_load_from_bus),
    .load_fifo_pop (new_load_fifo_pop),
    .adc_cfg_we    (new_adc_cfg_we),
    .adc_cfg_wdata (new_adc_cfg_wdata),
    .irq_level     (new_irq_level)
  );

  // Start both copies in reset
  // The load registers have a synchronous reset and the clock gates' latches none, so both
  // copies are taken to start with the same values there.
  always @(posedge core_clk) started <= 1'b1;

  always @* begin
    if (!started) begin
      assume (!core_arst_n);
      assume (u_ref.load_units == u_new.load_units && u_ref.load_from_fifo == u_new.load_from_fifo);
      assume (u_ref.load_left == u_new.load_left);
    end
  end

  for (genvar index = 0; index < 5; index++) begin : g_gate_start
    always @* begin
      if (!started) begin
        assume (u_ref.g_cfg_gate[index].u_gate.u_cell.enable_latch == u_new.g_cfg_gate[index].u_gate.u_cell.enable_latch);
      end
    end
  end

  // Compare every output
  always @* begin
    if (started) begin
      assert (ref_rb_ack == new_rb_ack);
      assert (ref_rb_rdata == new_rb_rdata);
      assert (ref_rb_err == new_rb_err);
      assert (ref_start == new_start);
      assert (ref_stop == new_stop);
      assert (ref_prog_start == new_prog_start);
      assert (ref_prog_end == new_prog_end);
      assert (ref_loop_start == new_loop_start);
      assert (ref_loop_end == new_loop_end);
      assert (ref_loop_count == new_loop_count);
      assert (ref_src_adc == new_src_adc);
      assert (ref_wait_en == new_wait_en);
      assert (ref_out_mode == new_out_mode);
      assert (ref_out_pair == new_out_pair);
      assert (ref_out_shift == new_out_shift);
      assert (ref_in_words == new_in_words);
      assert (ref_out_words == new_out_words);
      assert (ref_field_top == new_field_top);
      assert (ref_io_ctx == new_io_ctx);
      assert (ref_cw_req == new_cw_req);
      assert (ref_cw_write == new_cw_write);
      assert (ref_cw_half == new_cw_half);
      assert (ref_cw_index == new_cw_index);
      assert (ref_cw_wdata == new_cw_wdata);
      assert (ref_cfg_we == new_cfg_we);
      assert (ref_cfg_addr == new_cfg_addr);
      assert (ref_cfg_wdata == new_cfg_wdata);
      assert (ref_unit_sel == new_unit_sel);
      assert (ref_direct_req == new_direct_req);
      assert (ref_load_valid == new_load_valid);
      assert (ref_load_from_bus == new_load_from_bus);
      assert (ref_load_fifo_pop == new_load_fifo_pop);
      assert (ref_adc_cfg_we == new_adc_cfg_we);
      assert (ref_adc_cfg_wdata == new_adc_cfg_wdata);
      assert (ref_irq_level == new_irq_level);
    end
  end

  // Tie the new state to the old one for induction
  always @* begin
    if (started) begin
      assert (u_new.req_load_word == (u_new.req_write && u_new.req_addr[19:8] == 12'd0 && u_new.req_addr[7:2] == 6'h1D));
      assert (u_ref.req_write == u_new.req_write);
      assert (u_ref.req_addr == u_new.req_addr);
      assert (u_ref.req_wdata == u_new.req_wdata);
      assert (u_ref.bank_state == u_new.bank_state);
      assert (u_ref.bus_wait == u_new.bus_wait);
      assert (u_ref.ack_q == u_new.ack_q);
      assert (u_ref.err_q == u_new.err_q);
      assert (u_ref.rdata_q == u_new.rdata_q);
      assert (u_ref.access_refused_q == u_new.access_refused_q);
      assert (u_ref.cfg_we_q == u_new.cfg_we_q);
      assert (u_ref.cfg_addr_q == u_new.cfg_addr_q);
      assert (u_ref.cfg_wdata_q == u_new.cfg_wdata_q);
      assert (u_ref.unit_sel_q == u_new.unit_sel_q);
      assert (u_ref.cw_req_q == u_new.cw_req_q);
      assert (u_ref.direct_req_q == u_new.direct_req_q);
      assert (u_ref.start_q == u_new.start_q);
      assert (u_ref.stop_q == u_new.stop_q);
      assert (u_ref.flags == u_new.flags);
      assert (u_ref.irq_en == u_new.irq_en);
      assert (u_ref.irq_q == u_new.irq_q);
      assert (u_ref.prog_start_q == u_new.prog_start_q);
      assert (u_ref.prog_end_q == u_new.prog_end_q);
      assert (u_ref.loop_start_q == u_new.loop_start_q);
      assert (u_ref.loop_end_q == u_new.loop_end_q);
      assert (u_ref.io_cfg_q == u_new.io_cfg_q);
      assert (u_ref.field_top_q == u_new.field_top_q);
      assert (u_ref.io_ctx_q == u_new.io_ctx_q);
      assert (u_ref.load_units == u_new.load_units);
      assert (u_ref.load_from_fifo == u_new.load_from_fifo);
      assert (u_ref.load_left == u_new.load_left);
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_count
    always @* begin
      if (started) begin
        assert (u_ref.g_loop_count[index].count_q == u_new.g_loop_count[index].count_q);
      end
    end
  end

  for (genvar index = 0; index < 5; index++) begin : g_gate
    always @* begin
      if (started) begin
        assert (u_ref.g_cfg_gate[index].u_gate.u_cell.enable_latch == u_new.g_cfg_gate[index].u_gate.u_cell.enable_latch);
      end
    end
  end

endmodule
