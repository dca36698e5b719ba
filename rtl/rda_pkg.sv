// Array sizes and codes

package rda_pkg;

  // Array size
  localparam int MULTS_PER_CLUSTER = 4;
  localparam int NUM_CLUSTERS = 4;
  localparam int NUM_TRACKS = 8;
  localparam int TRACK_W = 16;
  localparam int CW_W = 64;
  localparam int CW_FIELDS = 16;
  localparam int NUM_CTX = 8;

  // Scan chains
  localparam int CLUSTER_SCAN_CHAINS = 4;
  localparam int TOP_CORE_SCAN_CHAINS = 4;
  localparam int TOP_FAB_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = NUM_CLUSTERS * CLUSTER_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_FAB_SCAN_CHAINS;

  // Stream FIFOs
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_W = 32;

  // Control-word pipeline
  localparam int DRAIN_CYCLES = 12;

  // Operand source codes
  localparam logic [3:0] SRC_RF0_P0 = 4'd8;
  localparam logic [3:0] SRC_RF0_P1 = 4'd9;
  localparam logic [3:0] SRC_RF1_P0 = 4'd10;
  localparam logic [3:0] SRC_RF1_P1 = 4'd11;
  localparam logic [3:0] SRC_MEM0_LO = 4'd12;
  localparam logic [3:0] SRC_MEM0_HI = 4'd13;
  localparam logic [3:0] SRC_MEM1_LO = 4'd14;
  localparam logic [3:0] SRC_MEM1_HI = 4'd15;

  // ALU operations
  localparam logic [3:0] ALU_NOP = 4'd0;
  localparam logic [3:0] ALU_PASS = 4'd1;
  localparam logic [3:0] ALU_ADD = 4'd2;
  localparam logic [3:0] ALU_SUB = 4'd3;
  localparam logic [3:0] ALU_AND = 4'd4;
  localparam logic [3:0] ALU_OR = 4'd5;
  localparam logic [3:0] ALU_XOR = 4'd6;
  localparam logic [3:0] ALU_SHL = 4'd7;
  localparam logic [3:0] ALU_SHR = 4'd8;
  localparam logic [3:0] ALU_SRA = 4'd9;
  localparam logic [3:0] ALU_MIN = 4'd10;
  localparam logic [3:0] ALU_MAX = 4'd11;

  // MAC operations
  localparam logic [2:0] MAC_NOP = 3'd0;
  localparam logic [2:0] MAC_MUL = 3'd1;
  localparam logic [2:0] MAC_MAC = 3'd2;
  localparam logic [2:0] MAC_MULT = 3'd3;
  localparam logic [2:0] MAC_ADDT = 3'd4;
  localparam logic [2:0] MAC_LDT = 3'd5;
  localparam logic [2:0] MAC_CLR = 3'd6;

  // Register-file write operations
  localparam logic [1:0] RF_NONE = 2'd0;
  localparam logic [1:0] RF_WRITE = 2'd1;
  localparam logic [1:0] RF_SHIFT = 2'd2;

  // Memory-write operations
  localparam logic [1:0] MW_NONE = 2'd0;
  localparam logic [1:0] MW_WRITE = 2'd1;
  localparam logic [1:0] MW_UPDATE = 2'd2;

  // Sequencer states
  localparam logic [2:0] SEQ_STOPPED = 3'd0;
  localparam logic [2:0] SEQ_ARMED = 3'd1;
  localparam logic [2:0] SEQ_RUNNING = 3'd2;
  localparam logic [2:0] SEQ_WAITING = 3'd3;
  localparam logic [2:0] SEQ_DRAINING = 3'd4;

endpackage
