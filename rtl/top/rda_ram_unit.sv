// RAM unit

`default_nettype none

module rda_ram_unit (
  input  wire        core_clk,
  input  wire        core_srst,
  input  wire        scan_en,

  // Control word, distribution stage
  input  wire [3:0]  field_value,
  input  wire [2:0]  loop_event,
  input  wire        prog_clear,

  // Cluster side
  output wire [31:0] mem_rdata0,
  output wire [31:0] mem_rdata1,
  input  wire [31:0] mem_wdata,
  input  wire        mem_wvalid,
  input  wire        mem_wacc,

  // Register bus request, held for the whole access
  input  wire        bus_write,
  input  wire [8:0]  bus_addr,
  input  wire [31:0] bus_wdata,

  // Register access and direct memory access while stopped
  input  wire        reg_sel,
  input  wire        direct_req,

  // Answers, merged along the RAM-unit band and taken by the bridge
  input  wire [31:0] west_rdata,
  input  wire [31:0] east_rdata,
  output wire [31:0] bus_rdata,
  input  wire        west_ack,
  input  wire        east_ack,
  output wire        bus_ack,
  input  wire        west_conflict,
  input  wire        east_conflict,
  output wire        conflict,

  // Load branch
  input  wire        load_valid,
  input  wire        load_from_bus,
  input  wire [31:0] fifo_data
);

  logic        ctx_gated_clk;
  logic        reg_we;
  logic [3:0]  reg_addr;
  logic [31:0] ctx_table;
  logic [8:0]  load_addr;

  logic [3:0]  ctx;
  logic        issue;
  logic [8:0]  ag0_addr;
  logic [8:0]  ag1_addr;
  logic [31:0] ag0_cfg [4];
  logic [31:0] ag1_cfg [4];
  logic [31:0] reg_rdata_q;

  logic        req_rd0;
  logic        req_rd1;
  logic [8:0]  req_addr0;
  logic [8:0]  req_addr1;

  logic [8:0]  addr0_s5;
  logic [8:0]  addr1_s5;
  logic [8:0]  addr0_s6;
  logic [8:0]  addr1_s6;
  logic        done0_s5;
  logic        older0_s5;
  logic        older1_s5;
  logic        macro1_s5;
  logic        near0_plain_s5;
  logic        near0_update_s5;
  logic        near1_plain_s5;
  logic        near1_update_s5;
  logic [31:0] write_data_s5;
  logic [31:0] read1_q;
  logic        conflict_q;

  logic        write_now;
  logic [31:0] update_sum;
  logic        hit1_now;
  logic        keep0;
  logic        keep1;
  logic [8:0]  write_addr_now;
  logic [31:0] write_data_now;
  logic        newer0;
  logic        newer1;
  logic        newer_update0;
  logic        newer_plain0;
  logic        newer_update1;
  logic        newer_plain1;
  logic [31:0] forward0;
  logic [31:0] forward1;
  logic [31:0] p0_rdata;
  logic [31:0] p1_rdata;

  logic        load_valid_q;
  logic [31:0] load_data_q;

  logic        direct_pending;
  logic        direct_write_q;
  logic [8:0]  direct_addr_q;
  logic [31:0] direct_wdata_q;
  logic        direct_go;
  logic        direct_read_s5;
  logic        answer_ack_q;
  logic [31:0] direct_rdata_q;

  logic        p0_en;
  logic        p0_we;
  logic [8:0]  p0_addr;
  logic [31:0] p0_wdata;
  logic        p1_en;
  logic [8:0]  p1_addr;

  // Decode the register access
  assign reg_we = reg_sel && bus_write;
  assign reg_addr = bus_addr[3:0];

  // Hold the context table
  rda_clock_gate u_ctx_gate (
    .clk       (core_clk),
    .enable    ((reg_we && reg_addr == 4'd0) || core_srst),
    .scan_en   (scan_en),
    .gated_clk (ctx_gated_clk)
  );

  always_ff @(posedge ctx_gated_clk) begin
    if (core_srst) begin
      ctx_table <= '0;
    end else begin
      ctx_table <= bus_wdata;
    end
  end

  // Decode the field of this word
  // The distribution stage zeroes the field and the events of an invalid word.
  assign issue = field_value[3];
  assign ctx = issue ? ctx_table[4*field_value[2:0] +: 4] : 4'd0;

  // Generate one address per port
  rda_addr_gen u_ag0 (
    .clk          (core_clk),
    .srst         (core_srst),
    .scan_en      (scan_en),
    .cfg_we       ({4{reg_we && reg_addr[3:2] == 2'd1}} & (4'd1 << reg_addr[1:0])),
    .cfg_wdata    (bus_wdata),
    .cfg_base     (ag0_cfg[0]),
    .cfg_stride01 (ag0_cfg[1]),
    .cfg_stride2  (ag0_cfg[2]),
    .cfg_modulus  (ag0_cfg[3]),
    .clear        (prog_clear),
    .step         (ctx[2]),
    .loop_event   (loop_event),
    .addr         (ag0_addr)
  );

  rda_addr_gen u_ag1 (
    .clk          (core_clk),
    .srst         (core_srst),
    .scan_en      (scan_en),
    .cfg_we       ({4{reg_we && reg_addr[3:2] == 2'd2}} & (4'd1 << reg_addr[1:0])),
    .cfg_wdata    (bus_wdata),
    .cfg_base     (ag1_cfg[0]),
    .cfg_stride01 (ag1_cfg[1]),
    .cfg_stride2  (ag1_cfg[2]),
    .cfg_modulus  (ag1_cfg[3]),
    .clear        (prog_clear),
    .step         (ctx[3]),
    .loop_event   (loop_event),
    .addr         (ag1_addr)
  );

  // Register the request
  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      req_rd0 <= 1'b0;
      req_rd1 <= 1'b0;
      req_addr0 <= '0;
      req_addr1 <= '0;
    end else begin
      req_rd0 <= ctx[0];
      req_rd1 <= ctx[1];
      req_addr0 <= ag0_addr;
      req_addr1 <= ag1_addr;
    end
  end

  // Form the write that the cluster presents
  rda_tree_adder #(
    .WIDTH (32)
  ) u_update_adder (
    .a   (read1_q),
    .b   (mem_wdata),
    .sum (update_sum)
  );

  assign write_now = mem_wvalid;
  assign write_addr_now = mem_wacc ? addr1_s6 : addr0_s6;
  assign write_data_now = mem_wacc ? update_sum : mem_wdata;

  // Register the load branch
  // A bus word comes from the held request, a FIFO word straight from the input FIFO.
  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      load_valid_q <= 1'b0;
      load_data_q <= '0;
    end else begin
      load_valid_q <= load_valid;
      load_data_q <= load_from_bus ? bus_wdata : fifo_data;
    end
  end

  // Advance the load address
  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      load_addr <= '0;
    end else if (reg_we && reg_addr == 4'd1) begin
      load_addr <= bus_wdata[8:0];
    end else if (load_valid_q) begin
      load_addr <= load_addr + 9'd1;
    end
  end

  // Hold a direct access until both ports are free
  assign direct_go = direct_pending && !write_now && !req_rd0 && !req_rd1 && !load_valid_q;

  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      direct_pending <= 1'b0;
      direct_write_q <= 1'b0;
      direct_addr_q <= '0;
      direct_wdata_q <= '0;
    end else if (direct_req) begin
      direct_pending <= 1'b1;
      direct_write_q <= bus_write;
      direct_addr_q <= bus_addr;
      direct_wdata_q <= bus_wdata;
    end else if (direct_go) begin
      direct_pending <= 1'b0;
    end
  end

  // Share port 0 among cluster write, load, operand read and direct write
  assign p0_en = write_now || load_valid_q || req_rd0 || (direct_go && direct_write_q);
  assign p0_we = write_now || load_valid_q || (direct_go && direct_write_q);

  always_comb begin
    if (write_now) begin
      p0_addr = write_addr_now;
      p0_wdata = write_data_now;
    end else if (load_valid_q) begin
      p0_addr = load_addr;
      p0_wdata = load_data_q;
    end else if (req_rd0) begin
      p0_addr = req_addr0;
      p0_wdata = direct_wdata_q;
    end else begin
      p0_addr = direct_addr_q;
      p0_wdata = direct_wdata_q;
    end
  end

  // Share port 1 between operand and direct reads
  assign p1_en = req_rd1 || (direct_go && !direct_write_q);
  assign p1_addr = req_rd1 ? req_addr1 : direct_addr_q;

  rda_sram_512x32 u_ram (
    .clk      (core_clk),
    .p0_en    (p0_en),
    .p0_we    (p0_we),
    .p0_addr  (p0_addr),
    .p0_wdata (p0_wdata),
    .p0_rdata (p0_rdata),
    .p1_en    (p1_en),
    .p1_addr  (p1_addr),
    .p1_rdata (p1_rdata)
  );

  // Compare read addresses with the writes around them
  // A port-0 read that meets a write loses its slot and returns the written word.
  assign hit1_now = req_rd1 && write_now && write_addr_now == req_addr1;

  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      addr0_s5 <= '0;
      addr1_s5 <= '0;
      done0_s5 <= 1'b0;
      older0_s5 <= 1'b0;
      older1_s5 <= 1'b0;
      macro1_s5 <= 1'b0;
      near0_plain_s5 <= 1'b0;
      near0_update_s5 <= 1'b0;
      near1_plain_s5 <= 1'b0;
      near1_update_s5 <= 1'b0;
      write_data_s5 <= '0;
      conflict_q <= 1'b0;
      direct_read_s5 <= 1'b0;
    end else begin
      addr0_s5 <= req_addr0;
      addr1_s5 <= req_addr1;
      done0_s5 <= req_rd0 && !write_now && !load_valid_q;
      older0_s5 <= req_rd0 && write_now;
      older1_s5 <= hit1_now;
      macro1_s5 <= req_rd1 && !hit1_now;
      near0_plain_s5 <= req_rd0 && req_addr0 == addr0_s5;
      near0_update_s5 <= req_rd0 && req_addr0 == addr1_s5;
      near1_plain_s5 <= req_rd1 && req_addr1 == addr0_s5;
      near1_update_s5 <= req_rd1 && req_addr1 == addr1_s5;
      write_data_s5 <= write_now ? write_data_now : 32'd0;
      conflict_q <= req_rd0 && write_now;
      direct_read_s5 <= direct_go && !direct_write_q;
    end
  end

  // Forward the newest write, else read the macro
  // The update sum enters the output AND-OR directly, without the write data multiplexer.
  assign newer_update0 = write_now && mem_wacc && near0_update_s5;
  assign newer_plain0 = write_now && !mem_wacc && near0_plain_s5;
  assign newer_update1 = write_now && mem_wacc && near1_update_s5;
  assign newer_plain1 = write_now && !mem_wacc && near1_plain_s5;
  assign newer0 = newer_update0 || newer_plain0;
  assign newer1 = newer_update1 || newer_plain1;

  assign forward0 = (update_sum & {32{newer_update0}}) | (mem_wdata & {32{newer_plain0}}) | (write_data_s5 & {32{older0_s5 && !newer0}});
  assign forward1 = (update_sum & {32{newer_update1}}) | (mem_wdata & {32{newer_plain1}}) | (write_data_s5 & {32{older1_s5 && !newer1}});

  // Pass macro data only when the port read, because they are unknown otherwise
  // The selects settle long before the macro data, which then pass a single AND-OR level.
  assign keep0 = done0_s5 && !newer0;
  assign keep1 = macro1_s5 && !newer1;
  assign mem_rdata0 = (p0_rdata & {32{keep0}}) | forward0;
  assign mem_rdata1 = (p1_rdata & {32{keep1}}) | forward1;

  // Keep the port-1 word for the update
  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      addr0_s6 <= '0;
      addr1_s6 <= '0;
      read1_q <= '0;
    end else begin
      addr0_s6 <= addr0_s5;
      addr1_s6 <= addr1_s5;
      read1_q <= mem_rdata1;
    end
  end

  // Acknowledge a register or direct access
  // The unit answers its own register accesses too, because its answer goes to the bridge and
  // never passes the register bank (design review, DR-23).
  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      answer_ack_q <= 1'b0;
      direct_rdata_q <= '0;
    end else begin
      answer_ack_q <= reg_sel || (direct_go && direct_write_q) || direct_read_s5;
      direct_rdata_q <= direct_read_s5 ? p1_rdata : 32'd0;
    end
  end

  // Read back the unit registers
  // The word is zero unless this unit is selected for a read, so the four units share one answer
  // bus and a write returns 0.
  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      reg_rdata_q <= '0;
    end else if (!reg_sel || bus_write) begin
      reg_rdata_q <= '0;
    end else begin
      case (reg_addr)
        4'd0: reg_rdata_q <= ctx_table;
        4'd1: reg_rdata_q <= {23'd0, load_addr};
        4'd4: reg_rdata_q <= ag0_cfg[0];
        4'd5: reg_rdata_q <= ag0_cfg[1];
        4'd6: reg_rdata_q <= ag0_cfg[2];
        4'd7: reg_rdata_q <= ag0_cfg[3];
        4'd8: reg_rdata_q <= ag1_cfg[0];
        4'd9: reg_rdata_q <= ag1_cfg[1];
        4'd10: reg_rdata_q <= ag1_cfg[2];
        4'd11: reg_rdata_q <= ag1_cfg[3];
        default: reg_rdata_q <= '0;
      endcase
    end
  end

  // Merge the answers with the neighbours
  assign bus_rdata = west_rdata | east_rdata | reg_rdata_q | direct_rdata_q;
  assign bus_ack = west_ack | east_ack | answer_ack_q;
  assign conflict = west_conflict | east_conflict | conflict_q;

endmodule

`default_nettype wire
