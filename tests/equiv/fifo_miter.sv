// Stream FIFO against its previous revision

module fifo_miter (
  input wire        wr_clk,
  input wire        wr_arst_n,
  input wire        wr_clr,
  input wire        wr_valid,
  input wire [31:0] wr_data,
  input wire        rd_clk,
  input wire        rd_arst_n,
  input wire        rd_clr,
  input wire        rd_ready
);

  logic        ref_wr_ready;
  logic        new_wr_ready;
  logic [4:0]  ref_wr_free;
  logic [4:0]  new_wr_free;
  logic        ref_rd_valid;
  logic        new_rd_valid;
  logic [31:0] ref_rd_data;
  logic [31:0] new_rd_data;
  logic [4:0]  ref_rd_count;
  logic [4:0]  new_rd_count;
  logic        started = 1'b0;

  rda_async_fifo_ref #(.WIDTH(32), .DEPTH(16)) u_ref (
    .wr_clk, .wr_arst_n, .wr_clr, .wr_valid, .wr_ready (ref_wr_ready), .wr_data, .wr_free (ref_wr_free),
    .rd_clk, .rd_arst_n, .rd_clr, .rd_valid (ref_rd_valid), .rd_ready, .rd_data (ref_rd_data), .rd_count (ref_rd_count)
  );

  rda_async_fifo #(.WIDTH(32), .DEPTH(16)) u_new (
    .wr_clk, .wr_arst_n, .wr_clr, .wr_valid, .wr_ready (new_wr_ready), .wr_data, .wr_free (new_wr_free),
    .rd_clk, .rd_arst_n, .rd_clr, .rd_valid (new_rd_valid), .rd_ready, .rd_data (new_rd_data), .rd_count (new_rd_count)
  );

  // Start both copies in reset
  always @(posedge wr_clk) started <= 1'b1;

  always @* begin
    if (!started) begin
      assume (!wr_arst_n && !rd_arst_n);
    end
  end

  // Compare every port, wr_free outside the first cycle of a clear
  always @* begin
    if (started) begin
      assert (ref_rd_valid == new_rd_valid);
      assert (ref_rd_data == new_rd_data);
      assert (ref_rd_count == new_rd_count);
      assert (ref_wr_ready == new_wr_ready);
      assert (wr_clr || ref_wr_free == new_wr_free);
    end
  end

  // Tie the new state to the old one for induction
  always @* begin
    if (started) begin
      assert (u_new.rd_select == 16'(1) << u_new.rd_bin[3:0]);
      assert (u_new.rd_filled == (u_new.wr_gray_late != u_new.rd_gray));
      assert (u_new.rd_gray == (u_new.rd_bin ^ (u_new.rd_bin >> 1)));
      assert (u_new.wr_gray == (u_new.wr_bin ^ (u_new.wr_bin >> 1)));
      assert (u_ref.rd_bin == u_new.rd_bin && u_ref.rd_gray == u_new.rd_gray);
      assert (u_ref.wr_bin == u_new.wr_bin && u_ref.wr_gray == u_new.wr_gray);
      assert (u_ref.wr_gray_late == u_new.wr_gray_late && u_ref.wr_gray_synced == u_new.wr_gray_synced);
      assert (u_ref.rd_gray_late == u_new.rd_gray_late && u_ref.rd_gray_synced == u_new.rd_gray_synced);
      assert (u_ref.wr_open == u_new.wr_open && u_ref.wr_ready_reg == u_new.wr_ready_reg);
      assert (u_ref.storage == u_new.storage);
    end
  end

  for (genvar index = 0; index < 5; index++) begin : g_sync
    always @* begin
      if (started) begin
        assert (u_ref.u_wr_gray_sync.g_bit[index].u_sync.stage1 == u_new.u_wr_gray_sync.g_bit[index].u_sync.stage1);
        assert (u_ref.u_rd_gray_sync.g_bit[index].u_sync.stage1 == u_new.u_rd_gray_sync.g_bit[index].u_sync.stage1);
      end
    end
  end

endmodule
