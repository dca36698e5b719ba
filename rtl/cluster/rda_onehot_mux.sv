// One-hot multiplexer

module rda_onehot_mux #(
  parameter int INPUTS = 4,
  parameter int WIDTH = 16
) (
  input  logic [INPUTS-1:0]            select,
  input  logic [INPUTS-1:0][WIDTH-1:0] data,
  output logic [WIDTH-1:0]             out
);

  // AND each input with its select bit and OR the results
  always_comb begin
    out = '0;
    for (int i = 0; i < INPUTS; i++) begin
      out = out | (data[i] & {WIDTH{select[i]}});
    end
  end

endmodule
