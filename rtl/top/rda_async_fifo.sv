// Asynchronous FIFO

`default_nettype none

module rda_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  wire                   wr_clk,
  input  wire                   wr_arst_n,
  input  wire                   wr_ready_arst_n,
  input  wire                   wr_clr,
  input  wire                   wr_valid,
  output wire                   wr_ready,
  input  wire [WIDTH-1:0]       wr_data,
  output wire [$clog2(DEPTH):0] wr_free,
  input  wire                   rd_clk,
  input  wire                   rd_arst_n,
  input  wire                   rd_clr,
  output wire                   rd_valid,
  input  wire                   rd_ready,
  output wire [WIDTH-1:0]       rd_data,
  output wire [WIDTH-1:0]       rd_word,
  output wire [$clog2(DEPTH):0] rd_count
);

  // DEPTH must be a power of two, so the pointers wrap with one extra bit
  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W = ADDR_W + 1;
  localparam logic [PTR_W-1:0] DEPTH_COUNT = PTR_W'(DEPTH);

  function automatic logic [PTR_W-1:0] bin_to_gray(input logic [PTR_W-1:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] gray_to_bin(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] bin;
    bin[PTR_W-1] = gray[PTR_W-1];
    for (int index = PTR_W - 2; index >= 0; index--) begin
      bin[index] = bin[index+1] ^ gray[index];
    end
    return bin;
  endfunction

  // A reset of one side reaches the other side as a clear two or three of its cycles
  // later, so the writer's ready flop takes the read side's reset on wr_ready_arst_n as well.
  // Every synchronized pointer passes one register more than the clear, so a pointer that has
  // jumped back to zero is seen only once the clear is up.

  logic [WIDTH-1:0] storage [DEPTH];

  logic             wr_open;
  logic             wr_ready_reg;
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] wr_bin_after;
  logic [PTR_W-1:0] rd_gray_synced;
  logic [PTR_W-1:0] rd_gray_late;
  logic [PTR_W-1:0] wr_used;
  logic             wr_push;

  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] rd_bin_next;
  (* keep *) logic [ADDR_W-1:0] rd_addr;
  logic [PTR_W-1:0] wr_gray_synced;
  logic [PTR_W-1:0] wr_gray_late;
  logic [PTR_W-1:0] wr_bin_late;
  logic [PTR_W-1:0] rd_used;
  logic             rd_pop;
  logic [PTR_W-1:0] wr_bin_late_next;
  logic             rd_nonempty_q;

  // Count free entries on the write side
  rda_sync_bus #(.WIDTH(PTR_W)) u_rd_gray_sync (
    .clk      (wr_clk),
    .arst_n   (wr_arst_n),
    .data_in  (rd_gray),
    .data_out (rd_gray_synced)
  );

  always_ff @(posedge wr_clk or negedge wr_arst_n) begin
    if (!wr_arst_n) begin
      rd_gray_late <= '0;
    end else begin
      rd_gray_late <= rd_gray_synced;
    end
  end

  assign wr_used = wr_bin - gray_to_bin(rd_gray_late);
  assign wr_free = (wr_open && !wr_clr) ? DEPTH_COUNT - wr_used : '0;
  assign wr_push = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin + 1'b1;
  assign wr_bin_after = wr_push ? wr_bin_next : wr_bin;

  // Register the write ready from next-cycle pointers
  // The input FIFO's wr_ready is the sin_ready port, so it comes straight from a flop. It is
  // high whenever wr_free is not zero, and wr_ready_arst_n drops it before wr_clr rises.
  always_ff @(posedge wr_clk or negedge wr_arst_n) begin
    if (!wr_arst_n) begin
      wr_open <= 1'b0;
    end else begin
      wr_open <= !wr_clr;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_ready_arst_n) begin
    if (!wr_ready_arst_n) begin
      wr_ready_reg <= 1'b0;
    end else begin
      wr_ready_reg <= !wr_clr && ((wr_bin_after - gray_to_bin(rd_gray_synced)) != DEPTH_COUNT);
    end
  end

  assign wr_ready = wr_ready_reg;

  // Advance the write pointer
  always_ff @(posedge wr_clk or negedge wr_arst_n) begin
    if (!wr_arst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_clr) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= bin_to_gray(wr_bin_next);
    end
  end

  // Store the words
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge wr_clk) begin
      if (wr_push && wr_bin[ADDR_W-1:0] == ADDR_W'(entry)) begin
        storage[entry] <= wr_data;
      end
    end
  end

  // Count stored words on the read side
  rda_sync_bus #(.WIDTH(PTR_W)) u_wr_gray_sync (
    .clk      (rd_clk),
    .arst_n   (rd_arst_n),
    .data_in  (wr_gray),
    .data_out (wr_gray_synced)
  );

  // Convert the synchronized write pointer as it is registered
  // The read side then compares two binary registers; converting after the register put the
  // Gray decode ahead of the FIFO-load path into the RAM units (tq-20 placement: -1.59 ns at ss).
  assign wr_bin_late_next = gray_to_bin(wr_gray_synced);

  always_ff @(posedge rd_clk or negedge rd_arst_n) begin
    if (!rd_arst_n) begin
      wr_gray_late <= '0;
      wr_bin_late <= '0;
    end else begin
      wr_gray_late <= wr_gray_synced;
      wr_bin_late <= wr_bin_late_next;
    end
  end

  // Register the read side's valid from next-cycle pointers
  // rd_nonempty_q always equals (wr_bin_late != rd_bin). It compares the pointers that both
  // registers take next, for a clear, a pop and neither, and the pop only selects among them, so
  // the compare leaves the FIFO-load path into the RAM units (tq-21: -1.282 ns at ss, from rd_bin
  // through the compare).
  always_ff @(posedge rd_clk or negedge rd_arst_n) begin
    if (!rd_arst_n) begin
      rd_nonempty_q <= 1'b0;
    end else if (rd_clr) begin
      rd_nonempty_q <= wr_bin_late_next != '0;
    end else if (rd_pop) begin
      rd_nonempty_q <= wr_bin_late_next != rd_bin_next;
    end else begin
      rd_nonempty_q <= wr_bin_late_next != rd_bin;
    end
  end

  assign rd_used = wr_bin_late - rd_bin;
  assign rd_valid = !rd_clr && rd_nonempty_q;
  assign rd_count = rd_clr ? '0 : rd_used;
  assign rd_pop = rd_valid && rd_ready;
  assign rd_bin_next = rd_bin + 1'b1;

  // Show the head word, zeroed in rd_data when there is none
  // A reader that gates the word with rd_valid in its own register takes rd_word. Through the
  // zeroing gate beside the storage, the word's path crossed the die twice in one core cycle, from
  // the read side to the storage and back (tq-16: -1.636 ns at ss).
  assign rd_word = storage[rd_addr];
  assign rd_data = rd_valid ? rd_word : '0;

  // Advance the read pointer
  always_ff @(posedge rd_clk or negedge rd_arst_n) begin
    if (!rd_arst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_clr) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin <= rd_bin_next;
      rd_gray <= bin_to_gray(rd_bin_next);
    end
  end

  // Advance the read address
  // rd_addr is a copy of the low bits of rd_bin, kept apart from them so that it is placed beside
  // the storage's read multiplexer while rd_bin stays with the read side. The pop then crosses the
  // die once into the copy, and the word once into its reader.
  always_ff @(posedge rd_clk or negedge rd_arst_n) begin
    if (!rd_arst_n) begin
      rd_addr <= '0;
    end else if (rd_clr) begin
      rd_addr <= '0;
    end else if (rd_pop) begin
      rd_addr <= rd_addr + 1'b1;
    end
  end

endmodule

`default_nettype wire
