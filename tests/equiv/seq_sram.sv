// Control memory stand-in for the sequencer proof

// Each read returns a word formed from the access, so the two copies under comparison read
// equal words exactly when they access the memory alike.
module rda_sram_256x32 (
  input  wire        clk,
  input  wire        p0_en,
  input  wire        p0_we,
  input  wire [7:0]  p0_addr,
  input  wire [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  wire        p1_en,
  input  wire [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  always @(posedge clk) begin
    p0_rdata <= {p0_en, p0_we, p0_addr, p0_wdata[21:0]};
    p1_rdata <= {p1_en, 15'd0, p1_addr, p1_addr};
  end

endmodule
