// Synchronous clear from a foreign reset

`default_nettype none

module rda_clear_sync (
  input  wire clk,
  input  wire foreign_rst_n,
  input  wire scan_mode,
  output wire clear
);

  logic captured;
  logic synced;

  // Catch the foreign reset, however short
  always_ff @(posedge clk or negedge foreign_rst_n) begin
    if (!foreign_rst_n) begin
      captured <= 1'b0;
    end else begin
      captured <= 1'b1;
    end
  end

  // Resynchronize both edges
  // The stages have no reset, so they show the other domain's state at once when this
  // domain leaves its own reset.
  rda_sync u_sync (
    .clk      (clk),
    .arst_n   (1'b1),
    .data_in  (captured),
    .data_out (synced)
  );

  // Bypass in scan mode
  assign clear = scan_mode ? !foreign_rst_n : !synced;

endmodule

`default_nettype wire
