// Shared sizes of the intensity estimator.
package pce_pkg;

  // SIZE
  localparam int LANES = 8;                 // pixel lanes per bank, 8 or 4
  localparam int BANKS = 8;
  localparam int COLUMNS = 4;
  localparam int BANK_PIXELS = 8;           // pixels per bank in every segment
  localparam int LANE_BEATS = BANK_PIXELS / LANES;  // cycles a lane takes for one segment

  // The bank latency, from seg_valid to est_valid at the bank pins, counts the input register, three lane
  // stages and the result cycle, plus a cycle for every further beat (5 at 8 lanes, 6 at 4).
  localparam int BANK_LATENCY = 4 + LANE_BEATS;

  // FRAME FORMAT
  localparam int SEG_PIXELS = 64;
  localparam int ROW_SEGMENTS = 4;
  localparam int ROWS = 256;
  localparam int FRAME_SEGMENTS = ROWS * ROW_SEGMENTS;
  localparam int BLOCK_FRAMES = 16;

  // PIXEL STATE
  localparam int COUNT_BITS = 9;
  localparam int BLOCK_BITS = 5;
  localparam int STATE_BITS = 24;
  localparam int BLOCK_UNCOVERED = 31;

  // ESTIMATE WORD
  localparam int EST_BITS = 12;
  localparam int EST_FIELD = EST_BITS + COUNT_BITS;
  localparam int EST_WORD = 8 * EST_FIELD;

  // REGISTERS
  localparam int REG_BITS = 16;
  localparam logic [7:0] ADDR_CAP = 8'h00;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_ERRORS = 8'h03;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h04;
  localparam logic [7:0] ADDR_SHIFT = 8'h05;

  localparam logic [3:0] OP_SHIFT = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;
  localparam logic [3:0] OP_READ = 4'h3;

  localparam int ERR_PKT_IN_FRAME = 0;
  localparam int ERR_SHORT_FRAME = 1;
  localparam int ERR_LONG_FRAME = 2;
  localparam int ERR_ROW_MARKER = 3;
  localparam int ERR_BAD_OPCODE = 4;
  localparam int ERROR_BITS = 5;

  localparam int CAP_MIN = 16;
  localparam int CAP_MAX = 511;
  localparam logic [15:0] THRESHOLD_RESET = 16'h1000;

endpackage
