// Drive contexts and decode

module rda_drive_context
  import rda_pkg::*;
#(
  parameter logic [4:0] BLOCK = 5'h10
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic                                       cfg_we,
  input  logic [7:0]                                 cfg_addr,
  input  logic [31:0]                                cfg_wdata,
  output logic [31:0]                                read_word,
  input  logic                                       cwv_q,
  input  logic [3:0]                                 value,
  input  logic [NUM_TRACKS-1:0]                      sw_east_next,
  input  logic [1:0][1:0][2:0]                       rf_read_address,
  output logic [NUM_TRACKS-1:0][TRACK_W/4-1:0][10:0] drive_select
);

  logic        issue;
  logic [31:0] context_word;

  // Issue when the word is valid and the field's issue bit is set
  assign issue = cwv_q & value[3];

  rda_context_regs #(
    .BLOCK(BLOCK),
    .MASK (32'h0000_FFFF)
  ) u_contexts (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .context_index(value[2:0]),
    .context_word (context_word),
    .read_word    (read_word)
  );

  // Decode each track's select, idle driving the track from its register
  for (genvar t = 0; t < NUM_TRACKS; t++) begin : g_drive
    localparam int RF_INDEX = t % 2;
    localparam int RF_PORT = (t % 4 < 2) ? 1 : 0;

    logic [1:0]  code;
    logic [3:0]  source;
    logic [10:0] select_next;

    assign code = issue ? context_word[2*t+:2] : 2'd0;
    assign source = 4'b0001 << code;

    // Select the register-file entry here, so the drive needs no read word
    assign select_next = {8'(source[3]) << rf_read_address[RF_INDEX][RF_PORT], source[2:0]};

    // Fold the east switch in with the value it takes at this edge
    // Every group of four track bits gets its own copy of the selects, which synthesis would
    // otherwise merge into one flop with a buffer tree in the launch path, so each copy is kept.
    for (genvar g = 0; g < TRACK_W / 4; g++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          drive_select[t][g] <= '0;
        end else begin
          drive_select[t][g] <= select_next & {11{sw_east_next[t]}};
        end
      end
    end
  end

endmodule
