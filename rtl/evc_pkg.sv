// Shared widths, constants and beat layouts of the event classifier.
package evc_pkg;

  // HIT WORD
  localparam int HIT_WIDTH = 40;
  localparam int TOA_WIDTH = 16;
  localparam int TOT_WIDTH = 10;
  localparam int COORD_WIDTH = 7;

  // REORDER BUFFER
  localparam int BIN_SHIFT = 4;
  localparam int COARSE_WIDTH = TOA_WIDTH - BIN_SHIFT;
  localparam int BINS = 64;
  localparam int REORDER_WINDOW = 8;
  localparam int IDLE_CYCLES = 64;
  localparam int PAGES = 128;
  localparam int SLOTS = 8;

  // CLUSTERING AND OUTPUT
  localparam int CLOSE_QUEUE = 4;
  localparam int ENERGY_WIDTH = 16;
  localparam int SUM_E_WIDTH = 22;
  localparam int MOMENT_WIDTH = 23;
  localparam int SUM_MOMENT_WIDTH = 29;
  localparam int ENTRY_WIDTH = 11;
  localparam int RECORD_WIDTH = 64;

  // BEAT KINDS
  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_MARK = 2'd1;
  localparam logic [1:0] KIND_FLUSH = 2'd2;

  // RECORD FLAGS
  localparam int FLAG_ZERO_SUM = 0;
  localparam int FLAG_ZERO_DEN = 1;
  localparam int FLAG_LATE = 2;
  localparam int FLAG_EVICTED = 3;

  // RING
  localparam int FRAME_WIDTH = 80;
  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_WRITE_REG = 3'd1;
  localparam logic [2:0] OP_READ_REG = 3'd2;
  localparam logic [2:0] OP_WRITE_CORE = 3'd3;
  localparam logic [2:0] OP_READ_CORE = 3'd4;
  localparam logic [2:0] OP_WRITE_CAL = 3'd5;
  localparam logic [2:0] OP_READ_CAL = 3'd6;

  // RING REGISTERS
  localparam logic [12:0] REG_CTRL = 13'h00;
  localparam logic [12:0] REG_STATUS = 13'h01;
  localparam logic [12:0] REG_RDATA_LO = 13'h02;
  localparam logic [12:0] REG_RDATA_HI = 13'h03;
  localparam logic [12:0] REG_ID = 13'h04;
  localparam logic [31:0] ID_VALUE = 32'h45564301;

  // CORE REGISTERS AND COUNTERS
  localparam logic [12:0] CORE_E_LOW = 13'h00;
  localparam logic [12:0] CORE_E_HIGH = 13'h01;
  localparam logic [12:0] CORE_CLUSTER_WINDOW = 13'h02;
  localparam logic [12:0] CORE_HITS_IN = 13'h10;
  localparam logic [12:0] CORE_HITS_LATE = 13'h11;
  localparam logic [12:0] CORE_RECORDS = 13'h12;
  localparam logic [12:0] CORE_REJECTED = 13'h13;
  localparam logic [12:0] CORE_REJECTED_HITS = 13'h14;
  localparam logic [12:0] CORE_EVICTIONS = 13'h15;
  localparam logic [12:0] CORE_FLUSHES = 13'h16;
  localparam logic [15:0] E_HIGH_RESET = 16'hFFFF;
  localparam logic [15:0] CLUSTER_WINDOW_RESET = 16'd32;

endpackage
