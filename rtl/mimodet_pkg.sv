// Constants shared by the mimodet units.
package mimodet_pkg;

  // Every unit imports the whole package and uses only some of it.
  /* verilator lint_off UNUSEDPARAM */

  // SCHEDULE
  localparam int SYMBOLS_PER_SLOT = 13;
  localparam int MAX_CHUNK = 512;
  localparam int CANDIDATES = 60;
  localparam int QR_CYCLES = 120;

  // WORD LENGTHS
  localparam int SAMPLE_WIDTH = 12;
  localparam int QR_WORD_WIDTH = 16;
  localparam int RECIPROCAL_WIDTH = 24;
  localparam int ROTATED_WIDTH = 20;
  localparam int ESTIMATE_WIDTH = 13;
  localparam int PARTIAL_WIDTH = 22;
  localparam int PRODUCT_WIDTH = 20;
  localparam int RESIDUAL_WIDTH = 12;
  localparam int DISTANCE_WIDTH = 20;
  localparam logic [DISTANCE_WIDTH-1:0] DISTANCE_MAX = '1;

  // MEMORIES
  localparam int RAM_WORDS = 256;
  localparam int RAM_WIDTH = 128;
  localparam int BANK_WORDS = 7;

  // DETECTION PIPELINE
  // Each figure must equal the LATENCY of its unit, because the side queues count it.
  localparam int ROTATE_LATENCY = 6;
  localparam int BACKSUB_LATENCY = 10;
  localparam int EXPAND_LATENCY = 7;
  localparam int LANE_DEPTH = 4;
  localparam int MINSEARCH_LATENCY = 3;
  localparam int OUTPUT_QUEUE_DEPTH = 16;

  // STATUS BEAT
  localparam int STATUS_MODULATION = 6;
  localparam int STATUS_LEN_CLAMPED = 7;
  localparam int STATUS_CFG_DROPPED = 8;
  localparam int STATUS_ORPHAN_BEATS = 9;
  localparam int STATUS_CHAN_TLAST = 10;
  localparam int STATUS_VEC_TLAST = 11;

  /* verilator lint_on UNUSEDPARAM */

endpackage
