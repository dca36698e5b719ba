// Memory read and write registers

module rda_mem_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [31:0]      mem_rdata0,
  input  logic [31:0]      mem_rdata1,
  input  logic             write_load,
  input  logic             update_request,
  input  logic [7:0]       source_select,
  input  logic [7:0][31:0] sources,
  output logic [31:0]      read_word0,
  output logic [31:0]      read_word1,
  output logic [31:0]      mem_wdata,
  output logic             mem_wvalid,
  output logic             mem_wacc
);

  logic        read_clk;
  logic        write_clk;
  logic [31:0] write_data;

  // Register the read words
  rda_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (advance),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word0 <= '0;
      read_word1 <= '0;
    end else begin
      read_word0 <= mem_rdata0;
      read_word1 <= mem_rdata1;
    end
  end

  // Select and register the write data
  rda_onehot_mux #(
    .INPUTS(8),
    .WIDTH (32)
  ) u_source_mux (
    .select(source_select),
    .data  (sources),
    .out   (write_data)
  );

  rda_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_load),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata <= '0;
    end else begin
      mem_wdata <= write_data;
    end
  end

  // Pulse the write strobes for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wvalid <= 1'b0;
      mem_wacc <= 1'b0;
    end else begin
      mem_wvalid <= write_load;
      mem_wacc <= update_request;
    end
  end

endmodule
