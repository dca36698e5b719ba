// AHB-Lite to core register bus bridge

`default_nettype none

module rda_ahb_bridge (
  input  wire        fab_clk,
  input  wire        fab_rst_n,
  input  wire        fab_arst_n,
  input  wire        ahb_arst_n,
  input  wire        fab_clr_core,
  input  wire        ahb_hsel,
  input  wire [31:0] ahb_haddr,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  // Only htrans[1] is decoded, and burst, protection and lock do not change a register access.
  // verilator lint_off UNUSEDSIGNAL
  input  wire [1:0]  ahb_htrans,
  input  wire [2:0]  ahb_hburst,
  input  wire [3:0]  ahb_hprot,
  input  wire        ahb_hmastlock,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output wire [31:0] ahb_hrdata,
  input  wire        core_clk,
  input  wire        core_arst_n,
  input  wire        core_clr_fab,
  output logic       rb_req,
  output logic       rb_write,
  output logic [19:2] rb_addr,
  output logic [31:0] rb_wdata,
  input  wire        rb_ack,
  input  wire [31:0] rb_rdata,
  input  wire        rb_err,

  // Merged answer of the RAM units
  // RAM-unit accesses are answered here instead of through the register bank, so their read
  // data do not cross the cluster row twice (design review, DR-23).
  input  wire        ram_ack,
  input  wire [31:0] ram_rdata
);

  typedef enum logic [2:0] {
    FAB_IDLE,
    FAB_DATA,
    FAB_WAIT,
    FAB_DONE,
    FAB_ERROR1,
    FAB_ERROR2
  } fab_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK,
    CORE_DROP
  } core_state_t;

  fab_state_t fab_state;
  fab_state_t fab_state_next;
  logic       fab_req;
  logic       fab_req_next;
  logic       fab_take_rdata;
  logic       hreadyout_q;
  logic       hresp_q;
  logic       fab_write;
  logic [19:2] fab_addr;
  logic [31:0] fab_wdata;
  logic [31:0] fab_rdata;
  logic       ack_synced;
  logic       transfer;
  logic       bad_request;
  logic       release_transfer;
  logic       release_error;

  core_state_t core_state;
  logic       core_ack;
  logic [31:0] core_rdata;
  logic       core_err;
  logic       req_synced;
  logic       req_armed;
  logic       core_start;
  logic       core_abandon;
  logic       ram_ack_q;
  logic       core_answer;

  // Decode the address phase
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign bad_request = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0) || (ahb_haddr[31:20] != 12'd0) || fab_clr_core || !fab_arst_n;

  // Catch a transfer at the edge that releases the slave
  // The response logic is still held at the first edge after fab_rst_n rises, and a
  // master may start a transfer there. This flop has no reset so that it samples that
  // edge, and its output counts only in the cycle that follows the release.
  always_ff @(posedge fab_clk) begin
    release_transfer <= transfer;
  end

  assign release_error = ahb_arst_n && !fab_arst_n && release_transfer && (fab_state == FAB_IDLE);

  // Find the next AHB-Lite state
  always_comb begin
    fab_state_next = fab_state;
    fab_req_next = fab_req;
    fab_take_rdata = 1'b0;
    case (fab_state)
      FAB_DATA: begin
        if (fab_clr_core) begin
          fab_state_next = FAB_ERROR1;
        end else if (!ack_synced) begin
          fab_req_next = 1'b1;
          fab_state_next = FAB_WAIT;
        end
      end
      FAB_WAIT: begin
        if (ack_synced) begin
          fab_req_next = 1'b0;
          fab_take_rdata = 1'b1;
          if (core_err) begin
            fab_state_next = FAB_ERROR1;
          end else begin
            fab_state_next = FAB_DONE;
          end
        end else if (fab_clr_core) begin
          fab_req_next = 1'b0;
          fab_state_next = FAB_ERROR1;
        end
      end
      FAB_ERROR1: begin
        fab_state_next = FAB_ERROR2;
      end
      default: begin
        if (release_error) begin
          fab_state_next = FAB_ERROR2;
        end else if (transfer && bad_request) begin
          fab_state_next = FAB_ERROR1;
        end else if (transfer) begin
          fab_state_next = FAB_DATA;
        end else begin
          fab_state_next = FAB_IDLE;
        end
      end
    endcase
  end

  // Run the AHB-Lite side
  always_ff @(posedge fab_clk or negedge ahb_arst_n) begin
    if (!ahb_arst_n) begin
      fab_state <= FAB_IDLE;
      fab_req <= 1'b0;
      fab_rdata <= '0;
    end else begin
      fab_state <= fab_state_next;
      fab_req <= fab_req_next;
      if (fab_take_rdata) begin
        fab_rdata <= core_rdata;
      end
    end
  end

  // Register the response of the next cycle
  // These two flops leave reset on the raw pin, one edge before the state machine, so that
  // they can already give the first ERROR cycle to a transfer caught at the release edge.
  // The ports then come straight from fab_clk flops.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else if (!ahb_arst_n) begin
      hreadyout_q <= !transfer;
      hresp_q <= transfer;
    end else begin
      hreadyout_q <= (fab_state_next == FAB_IDLE) || (fab_state_next == FAB_DONE) || (fab_state_next == FAB_ERROR2);
      hresp_q <= (fab_state_next == FAB_ERROR1) || (fab_state_next == FAB_ERROR2);
    end
  end

  // Hold the request fields while the request is up
  // A transfer sampled while the fabric domain is in reset is answered with ERROR and must not
  // replace the fields of an access that the core side may still start.
  always_ff @(posedge fab_clk) begin
    if (ahb_hreadyout && transfer && ahb_arst_n) begin
      fab_write <= ahb_hwrite;
      fab_addr <= ahb_haddr[19:2];
    end
    if (fab_state == FAB_DATA && !fab_clr_core && !ack_synced) begin
      fab_wdata <= ahb_hwdata;
    end
  end

  // Drive the response
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = fab_rdata;

  // Cross the handshake
  rda_sync u_req_sync (
    .clk      (core_clk),
    .arst_n   (core_arst_n),
    .data_in  (fab_req),
    .data_out (req_synced)
  );

  rda_sync u_ack_sync (
    .clk      (fab_clk),
    .arst_n   (fab_arst_n),
    .data_in  (core_ack),
    .data_out (ack_synced)
  );

  // Take a request only after seeing it low
  // After a core reset the fabric side can still hold a request that it is about to end
  // with ERROR, so the core side waits for the request to fall before it takes another.
  assign core_start = (core_state == CORE_IDLE) && req_synced && req_armed && !core_clr_fab;

  always_ff @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      req_armed <= 1'b0;
    end else if (!req_synced) begin
      req_armed <= 1'b1;
    end else if (core_start) begin
      req_armed <= 1'b0;
    end
  end

  // Drop the answer to an access that the fabric side has given up
  // The request falls before the acknowledge only when the fabric side ended the access
  // with ERROR, so the register bus access is finished without an acknowledge.
  assign core_abandon = core_clr_fab || !req_synced;

  // Acknowledge a RAM-unit access one cycle after its answer
  // The extra cycle keeps the wait states that the access had when the register bank passed the
  // answer on, and the read word is taken in the cycle in which the units present it (design
  // review, DR-23).
  always_ff @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      ram_ack_q <= 1'b0;
    end else begin
      ram_ack_q <= ram_ack;
    end
  end

  assign core_answer = rb_ack || ram_ack_q;

  // Run the register bus side
  always_ff @(posedge core_clk or negedge core_arst_n) begin
    if (!core_arst_n) begin
      core_state <= CORE_IDLE;
      core_ack <= 1'b0;
      rb_req <= 1'b0;
      rb_write <= 1'b0;
      rb_addr <= '0;
      rb_wdata <= '0;
    end else begin
      rb_req <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (core_start) begin
            rb_req <= 1'b1;
            rb_write <= fab_write;
            rb_addr <= fab_addr;
            rb_wdata <= fab_wdata;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (core_answer && !core_abandon) begin
            core_ack <= 1'b1;
            core_state <= CORE_ACK;
          end else if (core_answer) begin
            core_state <= CORE_IDLE;
          end else if (core_abandon) begin
            core_state <= CORE_DROP;
          end
        end
        CORE_ACK: begin
          if (!req_synced || core_clr_fab) begin
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          if (core_answer) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the answer while the acknowledge is up
  // When a RAM unit answers, the bank's error bit still holds its own decode of the access, which
  // passed it on and so reads OKAY.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_BUSY && (rb_ack || ram_ack)) begin
      core_rdata <= ram_ack ? ram_rdata : rb_rdata;
      core_err <= rb_err;
    end
  end

endmodule

`default_nettype wire
