// Sequencer and control-word pipeline

`default_nettype none

module rda_sequencer
  import rda_pkg::*;
(
  input  wire                    core_clk,
  input  wire                    core_arst_n,
  input  wire                    core_srst,
  input  wire                    core_clr_fab,

  // Commands and program registers
  input  wire                    start,
  input  wire                    stop,
  input  wire [7:0]              prog_start,
  input  wire [7:0]              prog_end,
  input  wire [2:0][7:0]         loop_start,
  input  wire [2:0][7:0]         loop_end,
  input  wire [2:0][15:0]        loop_count,
  input  wire                    src_adc,
  input  wire                    wait_en,
  input  wire [4:0]              in_words,
  input  wire [4:0]              out_words,
  input  wire [19:0]             field_top,
  input  wire [15:0]             io_ctx,
  input  wire                    sample_ready,

  // Stream FIFO state, core side
  input  wire [4:0]              in_count,
  input  wire [4:0]              out_free,
  input  wire                    pop_done,
  input  wire                    push_done,

  // Status
  output wire [2:0]              state,
  output wire [7:0]              pc,
  output wire                    start_refused,
  output wire                    config_refused,

  // Control memory access while stopped
  input  wire                    cw_req,
  input  wire                    cw_write,
  input  wire                    cw_half,
  input  wire [7:0]              cw_index,
  input  wire [31:0]             cw_wdata,
  output wire                    cw_ack,
  output wire [31:0]             cw_rdata,

  // Distribution registers
  output wire [NUM_CLUSTERS-1:0][CW_W-1:0] cluster_cw,
  output wire [NUM_CLUSTERS-1:0]           cluster_cw_valid,
  output wire [NUM_CLUSTERS-1:0][3:0]      ram_field,
  output wire [NUM_CLUSTERS-1:0][2:0]      ram_event,
  output wire [NUM_CLUSTERS-1:0]           ram_clear,
  output wire [1:0]              io_context
);

  logic [2:0]       state_q;
  logic [7:0]       pc_q;
  logic [2:0][15:0] iteration;
  logic [2:0]       final_pass;
  logic [3:0]       drain_left;
  logic [5:0]       in_reserved;
  logic [5:0]       out_reserved;
  logic [4:0]       in_count_q;
  logic [4:0]       out_free_q;
  logic             start_refused_q;
  logic             config_refused_q;

  logic             active;
  logic             at_head;
  logic             must_wait;
  logic             room;
  logic             issue;
  logic             config_bad;
  logic             head_open;
  logic             reserve;
  logic [5:0]       in_grown;
  logic [5:0]       out_grown;
  logic [5:0]       in_slack;
  logic [5:0]       out_slack;
  (* keep *) logic [5:0] in_grown_next;
  (* keep *) logic [5:0] out_grown_next;
  (* keep *) logic [5:0] in_kept_next;
  (* keep *) logic [5:0] out_kept_next;

  logic [7:0]       next_pc;
  logic [2:0][15:0] next_iteration;
  logic [2:0]       next_final_pass;
  logic             start_accepted;
  logic             counter_write;
  logic [7:0]       pc_load;
  logic [2:0][15:0] iteration_load;
  logic [2:0]       final_pass_load;
  logic [2:0]       single_pass;
  logic [2:0]       final_after_count;
  logic [2:0]       jump_event;
  logic             last_word;
  logic             jumped;

  logic             valid_s1;
  logic [2:0]       event_s1;
  logic             clear_s1;
  logic             valid_s2;
  logic [2:0]       event_s2;
  logic             clear_s2;
  logic [CW_W-1:0]  cw_s2;

  logic [NUM_CLUSTERS-1:0][CW_W-1:0] cw_s3;
  logic [NUM_CLUSTERS-1:0]           valid_s3;
  logic [NUM_CLUSTERS-1:0][3:0]      ram_field_s3;
  logic [NUM_CLUSTERS-1:0][2:0]      ram_event_s3;
  logic [NUM_CLUSTERS-1:0]           ram_clear_s3;
  logic [3:0]                        io_field;
  logic [1:0]                        io_context_s3;

  logic             cw_pending;
  logic             cw_write_q;
  logic             cw_half_q;
  logic [7:0]       cw_index_q;
  logic [31:0]      cw_wdata_q;
  logic             cw_read_s1;
  logic             cw_half_s1;
  logic             cw_ack_q;
  logic [31:0]      cw_rdata_q;

  logic [31:0]      low_p0_rdata;
  logic [31:0]      high_p0_rdata;
  logic [31:0]      low_p1_rdata;
  logic [31:0]      high_p1_rdata;

  // Compare the word counts with the room left
  // A reservation is taken only when it fits in the FIFO count, so in_reserved and out_reserved
  // never exceed 31 and the differences cannot wrap. The differences come from local registers,
  // and only the compares wait for the word counts from the register bank.
  assign in_slack = {1'b0, in_count_q} - in_reserved;
  assign out_slack = {1'b0, out_free_q} - out_reserved;
  assign room = !in_slack[5] && in_slack[4:0] >= in_words && !out_slack[5] && out_slack[4:0] >= out_words;

  // Issue a word unless the loop head lacks stream room
  assign active = state_q == SEQ_RUNNING || state_q == SEQ_WAITING;
  assign at_head = pc_q == loop_start[0];
  assign must_wait = !src_adc && wait_en && at_head && !room;
  assign issue = active && !stop && !must_wait;
  assign config_bad = in_words > 5'd16 || out_words > 5'd16;

  // Look one pass ahead on each loop
  // final_pass[k] is set while the current pass of loop k is its last one. It is found a
  // cycle early for both counter moves, so the jump decision needs no counter arithmetic.
  for (genvar level = 0; level < 3; level++) begin : g_pass
    assign single_pass[level] = loop_count[level] <= 16'd1;
    assign final_after_count[level] = {2'b0, iteration[level]} + 18'd2 >= {2'b0, loop_count[level]};
  end

  // Find the next program counter
  always_comb begin
    next_pc = pc_q + 8'd1;
    next_iteration = iteration;
    next_final_pass = final_pass;
    jump_event = 3'd0;
    jumped = 1'b0;
    for (int level = 0; level < 3; level++) begin
      if (!jumped && loop_count[level] != 16'd0 && pc_q == loop_end[level]) begin
        if (!final_pass[level]) begin
          next_iteration[level] = iteration[level] + 16'd1;
          next_final_pass[level] = final_after_count[level];
          next_pc = loop_start[level];
          jump_event[level] = 1'b1;
          jumped = 1'b1;
        end else begin
          next_iteration[level] = 16'd0;
          next_final_pass[level] = single_pass[level];
        end
      end
    end
    last_word = !jumped && pc_q == prog_end;
  end

  // Load or advance the counters
  // The reset is masked into the loaded values rather than written as a reset, so that synthesis
  // maps the counters to enable flops and the room decision (issue) reaches only their enable
  // pins. Merged into the next-state logic, it passed five more gates and missed by 1.06 ns at
  // sign-off (tq-21).
  assign start_accepted = start && state_q == SEQ_STOPPED && !config_bad;
  assign counter_write = core_srst || start_accepted || issue;
  assign pc_load = (start_accepted ? prog_start : next_pc) & {8{!core_srst}};
  assign iteration_load = next_iteration & {48{!core_srst && !start_accepted}};
  assign final_pass_load = (start_accepted ? single_pass : next_final_pass) & {3{!core_srst}};

  always_ff @(posedge core_clk) begin
    if (counter_write) begin
      pc_q <= pc_load;
      iteration <= iteration_load;
      final_pass <= final_pass_load;
    end
  end

  // Run the states
  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      state_q <= SEQ_STOPPED;
      drain_left <= '0;
      start_refused_q <= 1'b0;
      config_refused_q <= 1'b0;
    end else begin
      start_refused_q <= start && state_q != SEQ_STOPPED;
      config_refused_q <= start && state_q == SEQ_STOPPED && config_bad;
      case (state_q)
        SEQ_STOPPED: begin
          if (start_accepted) begin
            state_q <= src_adc ? SEQ_ARMED : SEQ_RUNNING;
          end
        end
        SEQ_ARMED: begin
          if (stop) begin
            state_q <= SEQ_DRAINING;
            drain_left <= 4'(DRAIN_CYCLES - 1);
          end else if (sample_ready) begin
            state_q <= SEQ_RUNNING;
          end
        end
        SEQ_RUNNING, SEQ_WAITING: begin
          if (stop) begin
            state_q <= SEQ_DRAINING;
            drain_left <= 4'(DRAIN_CYCLES - 1);
          end else if (must_wait) begin
            state_q <= SEQ_WAITING;
          end else if (last_word) begin
            state_q <= SEQ_DRAINING;
            drain_left <= 4'(DRAIN_CYCLES - 1);
          end else begin
            state_q <= SEQ_RUNNING;
          end
        end
        SEQ_DRAINING: begin
          if (drain_left == 4'd0) begin
            state_q <= SEQ_STOPPED;
          end else begin
            drain_left <= drain_left - 4'd1;
          end
        end
        default: begin
          state_q <= SEQ_STOPPED;
        end
      endcase
    end
  end

  assign state = state_q;
  assign pc = pc_q;
  assign start_refused = start_refused_q;
  assign config_refused = config_refused_q;

  // Reserve stream words at the loop head
  // Pops and pushes are counted one edge late, in step with the registered FIFO counts.
  // Both outcomes of each count are formed ahead of the reservation, which decides late in the
  // cycle. Summed after it, the count missed the period by 2.3 ns at placement (tq-7).
  // The outcomes are kept as nets, so that synthesis leaves one multiplexer after the decision:
  // merged into the decrements, the decision still passed four gates and missed by 2.0 ns at
  // placement (tq-9). The decision is the head's room alone, which is the same as an issued
  // word at a waiting loop head.
  assign head_open = active && !stop && at_head && !src_adc && wait_en;
  assign reserve = head_open && room;
  assign in_grown = in_reserved + {1'b0, in_words};
  assign out_grown = out_reserved + {1'b0, out_words};
  assign in_grown_next = (pop_done && in_grown != 6'd0) ? in_grown - 6'd1 : in_grown;
  assign in_kept_next = (pop_done && in_reserved != 6'd0) ? in_reserved - 6'd1 : in_reserved;
  assign out_grown_next = (push_done && out_grown != 6'd0) ? out_grown - 6'd1 : out_grown;
  assign out_kept_next = (push_done && out_reserved != 6'd0) ? out_reserved - 6'd1 : out_reserved;

  always_ff @(posedge core_clk) begin
    if (core_srst || core_clr_fab) begin
      in_reserved <= '0;
      out_reserved <= '0;
      in_count_q <= '0;
      out_free_q <= '0;
    end else begin
      in_count_q <= in_count;
      out_free_q <= out_free;
      if (start && state_q == SEQ_STOPPED) begin
        in_reserved <= '0;
        out_reserved <= '0;
      end else begin
        in_reserved <= reserve ? in_grown_next : in_kept_next;
        out_reserved <= reserve ? out_grown_next : out_kept_next;
      end
    end
  end

  // Hold a control memory access
  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      cw_pending <= 1'b0;
      cw_write_q <= 1'b0;
      cw_half_q <= 1'b0;
      cw_index_q <= '0;
      cw_wdata_q <= '0;
    end else if (cw_req) begin
      cw_pending <= 1'b1;
      cw_write_q <= cw_write;
      cw_half_q <= cw_half;
      cw_index_q <= cw_index;
      cw_wdata_q <= cw_wdata;
    end else begin
      cw_pending <= 1'b0;
    end
  end

  // Fetch on port 1, access on port 0
  rda_sram_256x32 u_cwmem0 (
    .clk      (core_clk),
    .p0_en    (cw_pending && !cw_half_q),
    .p0_we    (cw_write_q),
    .p0_addr  (cw_index_q),
    .p0_wdata (cw_wdata_q),
    .p0_rdata (low_p0_rdata),
    .p1_en    (issue),
    .p1_addr  (pc_q),
    .p1_rdata (low_p1_rdata)
  );

  rda_sram_256x32 u_cwmem1 (
    .clk      (core_clk),
    .p0_en    (cw_pending && cw_half_q),
    .p0_we    (cw_write_q),
    .p0_addr  (cw_index_q),
    .p0_wdata (cw_wdata_q),
    .p0_rdata (high_p0_rdata),
    .p1_en    (issue),
    .p1_addr  (pc_q),
    .p1_rdata (high_p1_rdata)
  );

  // Answer the access
  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      cw_read_s1 <= 1'b0;
      cw_half_s1 <= 1'b0;
      cw_ack_q <= 1'b0;
      cw_rdata_q <= '0;
    end else begin
      cw_read_s1 <= cw_pending && !cw_write_q;
      cw_half_s1 <= cw_half_q;
      cw_ack_q <= (cw_pending && cw_write_q) || cw_read_s1;
      if (cw_read_s1) begin
        cw_rdata_q <= cw_half_s1 ? high_p0_rdata : low_p0_rdata;
      end else begin
        cw_rdata_q <= '0;
      end
    end
  end

  assign cw_ack = cw_ack_q;
  assign cw_rdata = cw_rdata_q;

  // Track the word beside the macros
  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      valid_s1 <= 1'b0;
      event_s1 <= '0;
      clear_s1 <= 1'b0;
    end else begin
      valid_s1 <= issue;
      event_s1 <= issue ? jump_event : 3'd0;
      clear_s1 <= start_accepted;
    end
  end

  // Register the word, zero when nothing was read
  always_ff @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      valid_s2 <= 1'b0;
      event_s2 <= '0;
      clear_s2 <= 1'b0;
      cw_s2 <= '0;
    end else begin
      valid_s2 <= valid_s1;
      event_s2 <= event_s1;
      clear_s2 <= clear_s1;
      cw_s2 <= valid_s1 ? {high_p1_rdata, low_p1_rdata} : '0;
    end
  end

  // Distribute below each cluster
  // Each set is placed below its own cluster, and synthesis would merge the equal copies into
  // one set with a 1.3 mm fan-out, so every copy is kept.
  for (genvar unit = 0; unit < NUM_CLUSTERS; unit++) begin : g_distribute
    (* keep *)
    always_ff @(posedge core_clk or negedge core_arst_n) begin
      if (!core_arst_n) begin
        cw_s3[unit] <= '0;
        valid_s3[unit] <= 1'b0;
        ram_field_s3[unit] <= '0;
        ram_event_s3[unit] <= '0;
        ram_clear_s3[unit] <= 1'b0;
      end else begin
        cw_s3[unit] <= cw_s2;
        valid_s3[unit] <= valid_s2;
        ram_field_s3[unit] <= cw_s2[4*field_top[4*unit +: 4] +: 4];
        ram_event_s3[unit] <= event_s2;
        ram_clear_s3[unit] <= clear_s2;
      end
    end
  end

  // Look up the I/O unit's context
  // Look it up here rather than at the array ends, so that only the two context bits leave the
  // south band. An invalid word has a zero field and idles.
  assign io_field = cw_s2[4*field_top[19:16] +: 4];

  always_ff @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      io_context_s3 <= '0;
    end else begin
      io_context_s3 <= io_field[3] ? io_ctx[2*io_field[2:0] +: 2] : 2'd0;
    end
  end

  assign cluster_cw = cw_s3;
  assign cluster_cw_valid = valid_s3;
  assign ram_field = ram_field_s3;
  assign ram_event = ram_event_s3;
  assign ram_clear = ram_clear_s3;
  assign io_context = io_context_s3;

endmodule

`default_nettype wire
