// Testbench register map and shared data

package rda_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Top registers
  localparam logic [31:0] A_CTRL = 32'h0000_0000;
  localparam logic [31:0] A_STATUS = 32'h0000_0004;
  localparam logic [31:0] A_FLAGS = 32'h0000_0008;
  localparam logic [31:0] A_IRQ_EN = 32'h0000_000C;
  localparam logic [31:0] A_PROG_START = 32'h0000_0010;
  localparam logic [31:0] A_PROG_END = 32'h0000_0014;
  localparam logic [31:0] A_LOOP_BASE = 32'h0000_0020;
  localparam logic [31:0] A_IO_CFG = 32'h0000_0050;
  localparam logic [31:0] A_FIELD_TOP = 32'h0000_0054;
  localparam logic [31:0] A_IO_CTX = 32'h0000_0058;
  localparam logic [31:0] A_ADC_CFG = 32'h0000_0060;
  localparam logic [31:0] A_LOAD_CTRL = 32'h0000_0070;
  localparam logic [31:0] A_LOAD_DATA = 32'h0000_0074;
  localparam logic [31:0] A_RAM_REGS = 32'h0000_0100;
  localparam logic [31:0] A_CLUSTER = 32'h0001_0000;
  localparam logic [31:0] A_CWMEM = 32'h0002_0000;
  localparam logic [31:0] A_RAM = 32'h0003_0000;

  // Control bits
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_STOP = 32'h2;

  // Flags
  localparam int F_OVERFLOW = 0;
  localparam int F_UNDERFLOW = 1;
  localparam int F_CONFLICT = 2;
  localparam int F_ERR_ACCESS = 3;
  localparam int F_ERR_CONFIG = 4;
  localparam int F_IN_REFUSED = 5;
  localparam int F_OUT_REFUSED = 6;
  localparam logic [31:0] FLAGS_ALL = 32'h7F;

  // Sequencer states
  localparam logic [2:0] S_STOPPED = 3'd0;
  localparam logic [2:0] S_ARMED = 3'd1;
  localparam logic [2:0] S_RUNNING = 3'd2;
  localparam logic [2:0] S_WAITING = 3'd3;
  localparam logic [2:0] S_DRAINING = 3'd4;

  // Cluster identity
  localparam logic [15:0] CLUSTER_ID_TAG = 16'h0C17;
  localparam int CLUSTER_CTX = 8;

  // Stream FIFO entries
  localparam int FIFO_DEPTH = 16;

  // Sink ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_STALLS = 1;
  localparam int READY_NEVER = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_PULSES = 4;

  // Case file sizes
  localparam int MAX_AHB = 8192;
  localparam int MAX_WORDS = 16384;
  localparam int RAM_WORDS = 512;
  localparam int CW_WORDS = 256;

  // Memory runs at least this long go in through the load port
  localparam int STREAM_RUN = 64;

  // One AHB-Lite transfer of a pipelined list, with the rising edge that ends its data phase
  typedef struct {
    logic        write;
    logic [31:0] addr;
    logic [31:0] data;
    logic        error;
    realtime     done;
  } ahb_op_t;

  // Stream data shared by the bench, source and sink
  logic [31:0] sin_words [0:MAX_WORDS-1];
  int sin_count;
  logic [31:0] sout_words [0:MAX_WORDS-1];
  int sout_count;

  function automatic logic [31:0] loop_addr(int level, int offset);
    return A_LOOP_BASE + 32'(16 * level + offset);
  endfunction

  function automatic logic [31:0] ram_reg_addr(int unit, int offset);
    return A_RAM_REGS + 32'(64 * unit + offset);
  endfunction

  function automatic logic [31:0] cluster_addr(int cluster, int index);
    return A_CLUSTER + 32'(32'h1000 * cluster + 4 * index);
  endfunction

  function automatic logic [31:0] ram_addr(int unit, int word);
    return A_RAM + 32'(32'h1000 * unit + 4 * word);
  endfunction

  function automatic logic [31:0] cwmem_addr(int word, int half);
    return A_CWMEM + 32'(8 * word + 4 * half);
  endfunction

  // Mask the bits that a cluster register keeps, for the multiplier count in its ID
  function automatic logic [31:0] cluster_mask(int index, int mults);
    if (index == 'h00) return 32'h0000_FFFF;
    if (index == 'h01) return 32'h0000_00FF;
    if (index == 'h02) return mults >= 4 ? 32'hFFFF_FFFF : 32'hFFFF_FFFF >> (32 - 16 - 4 * mults);
    if (index == 'h03) return mults == 5 ? 32'h000F_FFFF : 32'h000F_FFF0;
    if (index >= 'h10 && index < 'h30) return 32'h0000_0FFF;
    if (index >= 'h40 && index < 'h40 + 8 * mults) return 32'h0000_3FF7;
    if (index >= 'h70 && index < 'h80) return 32'h000F_7377;
    if (index >= 'h80 && index < 'h88) return 32'h0000_FFFF;
    if (index >= 'h88 && index < 'h90) return 32'h0000_0073;
    return 32'h0;
  endfunction

  // Mask the bits that a top register keeps, 0 where writes do not read back
  function automatic logic [31:0] top_mask(logic [31:0] addr);
    logic [31:0] offset;
    if (addr == A_IRQ_EN) return FLAGS_ALL;
    if (addr == A_PROG_START || addr == A_PROG_END) return 32'hFF;
    for (int level = 0; level < 3; level++) begin
      if (addr == loop_addr(level, 0) || addr == loop_addr(level, 4)) return 32'hFF;
      if (addr == loop_addr(level, 8)) return 32'hFFFF;
    end
    if (addr == A_IO_CFG) return 32'h1F1F_1F1F;
    if (addr == A_FIELD_TOP) return 32'h000F_FFFF;
    if (addr == A_IO_CTX) return 32'h0000_FFFF;
    if (addr == A_ADC_CFG) return 32'h0000_007F;
    if (addr == A_LOAD_CTRL) return 32'h0000_001F;
    if (addr >= A_RAM_REGS && addr < A_RAM_REGS + 32'h100) begin
      offset = (addr - A_RAM_REGS) & 32'h3F;
      case (offset)
        32'h00: return 32'hFFFF_FFFF;
        32'h04: return 32'h0000_01FF;
        32'h08: return 32'h0000_03FF;
        32'h10, 32'h20: return 32'h0000_01FF;
        32'h14, 32'h24: return 32'h01FF_01FF;
        32'h18, 32'h28: return 32'h0000_01FF;
        32'h1C, 32'h2C: return 32'h0000_03FF;
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

endpackage
