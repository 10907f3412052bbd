// BM25 scoring unit constants and field layouts
package bm25_pkg;

  // list and queue sizes
  localparam int HEAP_DEPTH   = 16;
  localparam int INTAKE_DEPTH = 32;
  localparam int MASK_MAX     = 6;
  localparam int RES_CREDITS  = 8;
  localparam int RESET_CYCLES = 8;

  // scoring
  localparam int SCORE_SHIFT = 12;
  localparam int SCORE_W     = 16;
  localparam int IDF_W       = 16;
  localparam int WEIGHT_W    = 16;

  // document fields
  localparam int DOC_W   = 16;
  localparam int SHARD_W = 13;
  localparam int TF_W    = 4;
  localparam int LNORM_W = 6;
  localparam int PART_N  = 8;

  // sub-beat posting: {lnorm, tf, shard}
  localparam int SUB_POST_W = LNORM_W + TF_W + SHARD_W;
  localparam int SUB_DATA_W = 16 * SUB_POST_W;

  // command opcodes
  localparam logic [7:0] OP_WEIGHT_WRITE = 8'h01;
  localparam logic [7:0] OP_IDF_WRITE    = 8'h02;
  localparam logic [7:0] OP_BASE_WRITE   = 8'h03;
  localparam logic [7:0] OP_WINDOW_END   = 8'h04;
  localparam logic [7:0] OP_STATUS_READ  = 8'h05;

  // macros per partition: banks 0 to 7, weight tables 8 and 9
  localparam int BANKS          = 8;
  localparam int PART_MACROS    = 10;
  localparam int UNIT_MACROS    = PART_N * PART_MACROS;
  localparam int SRAM_WORDS     = 256;
  localparam int SRAM_ADDR_W    = 8;
  localparam int SRAM_DATA_W    = 64;

  // partition datapath
  localparam int LANES            = 2;
  localparam int BANK_W           = 3;
  localparam int SLOT_W           = 2;
  localparam int SLOTS            = 4;
  localparam int BANK_QUEUE_DEPTH = 4;
  localparam int INTAKE_ENTRY_W   = SUB_POST_W + IDF_W;
  localparam int BANK_ENTRY_W     = SCORE_W + SLOT_W + SRAM_ADDR_W;

  // unit stream and router
  localparam int POSTINGS        = 16;
  localparam int TERMS           = 32;
  localparam int TERM_W          = 5;
  localparam int COLUMNS         = 4;
  localparam int BASE_W          = 32;
  localparam int SUB_BEATS       = 3;
  localparam int GROUP_W         = 2;
  localparam int SUB_COUNT_W     = 3;
  localparam int INTAKE_CREDIT_W = $clog2(INTAKE_DEPTH + 1);

  // A stored beat keeps bits [26:0] of every posting, bits [31:27] of
  // postings 1 to 3 (command fields), the command flag and the term slot.
  localparam int POST_FIELD_W  = 27;
  localparam int BEAT_FIELDS_W = POSTINGS * POST_FIELD_W;
  localparam int BEAT_UPPER_W  = 15;
  localparam int BEAT_CFG      = BEAT_FIELDS_W + BEAT_UPPER_W;
  localparam int BEAT_W        = BEAT_CFG + 1 + TERM_W;

  // Segment tallies stored with each beat: the rank of a posting among the
  // earlier postings of its partition in its segment of four, and the
  // postings of each partition in each segment.
  localparam int SEGMENTS         = 4;
  localparam int SEGMENT_POSTINGS = POSTINGS / SEGMENTS;
  localparam int SEGMENT_RANK_W   = $clog2(SEGMENT_POSTINGS);
  localparam int SEGMENT_COUNT_W  = $clog2(SEGMENT_POSTINGS + 1);
  localparam int TALLY_RANK_W     = POSTINGS * SEGMENT_RANK_W;
  localparam int TALLY_W          = TALLY_RANK_W + SEGMENTS * PART_N * SEGMENT_COUNT_W;

  typedef enum logic [2:0] {
    BEAT_POST,
    BEAT_WEIGHT,
    BEAT_END,
    BEAT_STATUS,
    BEAT_IDF,
    BEAT_BASE,
    BEAT_IGNORE
  } beat_kind_t;

  // result tree: entries are {last, score, key}, key = window-local doc ID
  localparam int KEY_W          = DOC_W;
  localparam int LEAF_ENTRY_W   = 1 + SCORE_W + SHARD_W;
  localparam int NODE_ENTRY_W   = 1 + SCORE_W + KEY_W;
  localparam int TREE_CREDITS   = 4;
  localparam int RESULT_DEPTH   = 4;
  localparam int RESULT_W       = 64;

endpackage
