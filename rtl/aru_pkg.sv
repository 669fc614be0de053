// Kelvin-ARU constants

package aru_pkg;

  // Stream and chunk sizes
  localparam int BEAT_BITS = 256;
  localparam int ELEMENTS = 16;
  localparam int CHUNK_ID_BITS = 8;
  localparam int BEAT_INDEX_BITS = 7;
  localparam int MAX_CHUNK_SIZE = 128;
  localparam int SIG_INDEX_BITS = 7;
  localparam int PARITY_WINDOW = 8;

  // BF16 constants
  localparam logic [15:0] BF16_NEGATIVE_ZERO = 16'h8000;
  localparam logic [15:0] BF16_QUIET_NAN = 16'h7FC0;

  // Event codes
  localparam logic [3:0] EVT_CLEAN = 4'd0;
  localparam logic [3:0] EVT_RETRY = 4'd1;
  localparam logic [3:0] EVT_REPLAY_CLEAN = 4'd2;
  localparam logic [3:0] EVT_FAILED = 4'd3;
  localparam logic [3:0] EVT_UNCHECKED = 4'd4;
  localparam logic [3:0] EVT_PARITY_RETRY = 4'd5;
  localparam logic [3:0] EVT_PARITY_FAILED = 4'd6;

  // Event error bits
  localparam int EVT_ERROR_ORDER = 0;
  localparam int EVT_ERROR_FRAMING = 1;

  // Register addresses
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_CHUNK_SIZE = 12'h004;
  localparam logic [11:0] REG_RING_SIZE = 12'h008;
  localparam logic [11:0] REG_RING_POS = 12'h00C;
  localparam logic [11:0] REG_START_ROUND = 12'h010;
  localparam logic [11:0] REG_RETRY_LIMIT = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_CNT_CHUNKS = 12'h020;
  localparam logic [11:0] REG_CNT_CLEAN = 12'h024;
  localparam logic [11:0] REG_CNT_RETRY = 12'h028;
  localparam logic [11:0] REG_CNT_FAILED = 12'h02C;
  localparam logic [11:0] REG_CNT_UNCHECKED = 12'h030;
  localparam logic [11:0] REG_CNT_FRAMING = 12'h034;
  localparam logic [11:0] REG_CNT_ORDER = 12'h038;
  localparam logic [11:0] REG_CNT_PARITY = 12'h03C;
  localparam logic [11:0] REG_INJ_LANE = 12'h040;
  localparam logic [11:0] REG_INJ_STAGING = 12'h044;
  localparam logic [11:0] REG_INJ_OUTBUF = 12'h048;
  localparam logic [11:0] REG_SIG_BASE = 12'h800;

  // Register reset values
  localparam logic [7:0] CHUNK_SIZE_RESET = 8'd128;
  localparam logic [3:0] RING_SIZE_RESET = 4'd2;
  localparam logic [1:0] RETRY_LIMIT_RESET = 2'd1;

  // Register fields
  localparam int CTRL_ENABLE = 0;
  localparam int CTRL_RESTART = 1;
  localparam int STATUS_HALTED = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_REPLAY_PENDING = 2;
  localparam int INJ_ARM = 0;

  // Signature word 3 fields
  localparam int SIG_TOL_LSB = 0;
  localparam int SIG_ORDER = 16;
  localparam int SIG_FRAMING = 17;
  localparam int SIG_REPLAY_COUNT_LSB = 18;
  localparam int SIG_CODE_LSB = 20;
  localparam int SIG_CHUNK_ID_LSB = 24;

endpackage
