// Reset control

`default_nettype none

module rda_reset_ctrl (
  input  wire core_clk,
  input  wire fab_clk,
  // The core reset pin is also sampled as data for core_srst.
  // verilator lint_off SYNCASYNCNET
  input  wire core_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  wire fab_rst_n,
  input  wire scan_mode,
  output wire core_arst_n,
  output wire core_srst,
  output wire fab_arst_n,
  output wire ahb_arst_n,
  output wire core_clr_fab,
  output wire fab_clr_core,
  output wire sin_ready_arst_n
);

  logic core_rst_n_synced;
  logic ahb_released;

  // Release each domain on its own clock
  rda_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_arst_n)
  );

  rda_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .arst_n    (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fab_arst_n)
  );

  // Release the AHB-Lite response logic after one stage
  // AHB-Lite deasserts HRESETn synchronously to HCLK, so one stage is enough to time the
  // release, and the slave is already out of reset at the second edge after fab_rst_n rises.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      ahb_released <= 1'b0;
    end else begin
      ahb_released <= 1'b1;
    end
  end

  assign ahb_arst_n = scan_mode ? fab_rst_n : ahb_released;

  // Register both edges of the core reset
  // The flops have no reset so that SRAM and ADC inputs never change off a core_clk edge.
  rda_sync u_core_srst_sync (
    .clk      (core_clk),
    .arst_n   (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_rst_n_synced)
  );

  assign core_srst = scan_mode ? !core_rst_n : !core_rst_n_synced;

  // Show each reset to the other domain
  // Each reset pin must stay low for at least four fab_clk cycles. A shorter pulse still
  // clears the other domain, but its own domain can leave reset before the other side of
  // a FIFO or of the bridge has seen it.
  // The core domain sees the fabric reset from the fabric's release synchronizer, which asserts
  // with the pin and releases on a fab_clk edge. The raw pin takes the AHB-Lite input budget of
  // 10 ns, which left no room for its path into the core clear synchronizer within one core
  // period; from the synchronizer's register the path is a plain fabric to core crossing. The core
  // side now leaves its clear up to three core_clk edges after the fabric side leaves reset. In that
  // time the input FIFO keeps the words pushed into it, since its read pointer stays at zero, the
  // output FIFO refuses words on the core side, and the bridge holds a request until the clear ends.
  rda_clear_sync u_core_clear_sync (
    .clk           (core_clk),
    .foreign_rst_n (fab_arst_n),
    .scan_mode     (scan_mode),
    .clear         (core_clr_fab)
  );

  rda_clear_sync u_fab_clear_sync (
    .clk           (fab_clk),
    .foreign_rst_n (core_rst_n),
    .scan_mode     (scan_mode),
    .clear         (fab_clr_core)
  );

  // Drop sin_ready with the core reset pin
  // The fabric side's clear comes only at the third fab_clk edge after core_rst_n falls, and it
  // discards every word written before it, so the input stream's ready flop is cleared straight
  // from the pin. It releases while that clear is still up, with its data input at 0.
  assign sin_ready_arst_n = fab_arst_n && (core_rst_n || scan_mode);

endmodule

`default_nettype wire
