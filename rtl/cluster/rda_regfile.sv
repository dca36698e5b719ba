// Register file, eight entries

module rda_regfile
  import rda_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [7:0]               read_select0,
  input  logic [7:0]               read_select1,
  input  logic [7:0]               entry_load,
  input  logic [7:1]               shift,
  input  logic [15:0]              source_select,
  input  logic [15:0][TRACK_W-1:0] sources,
  output logic [7:0][TRACK_W-1:0]  entries,
  output logic [TRACK_W-1:0]       read_data0,
  output logic [TRACK_W-1:0]       read_data1
);

  logic [TRACK_W-1:0] write_data;

  // Select the write data
  rda_onehot_mux #(
    .INPUTS(16),
    .WIDTH (TRACK_W)
  ) u_source_mux (
    .select(source_select),
    .data  (sources),
    .out   (write_data)
  );

  // Write one entry or shift all entries up by one
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [TRACK_W-1:0] entry_next;
    logic [TRACK_W-1:0] entry_q;
    logic               gated_clk;

    if (i == 0) begin : g_first
      assign entry_next = write_data;
    end else begin : g_next
      assign entry_next = shift[i] ? entries[i-1] : write_data;
    end

    rda_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (entry_load[i]),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= entry_next;
      end
    end

    assign entries[i] = entry_q;
  end

  // Read both operand ports
  rda_onehot_mux #(
    .INPUTS(8),
    .WIDTH (TRACK_W)
  ) u_read_mux0 (
    .select(read_select0),
    .data  (entries),
    .out   (read_data0)
  );

  rda_onehot_mux #(
    .INPUTS(8),
    .WIDTH (TRACK_W)
  ) u_read_mux1 (
    .select(read_select1),
    .data  (entries),
    .out   (read_data1)
  );

endmodule
