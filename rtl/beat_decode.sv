// Stream beat decode for the router stage.
// A posting beat is split into groups of at most MASK_MAX postings per
// partition, lowest index first. Group k holds the ranks 6k to 6k+5 of each
// partition, so sub-beat k of the beat carries exactly group k. Command
// beats are classified and their fields brought into sub-beat layout.
module beat_decode
  import bm25_pkg::*;
(
  input  logic [BEAT_W-1:0]                                     beat,
  input  logic [POSTINGS-1:0][SEGMENT_RANK_W-1:0]               segment_rank,
  input  logic [SEGMENTS-1:0][PART_N-1:0][SEGMENT_COUNT_W-1:0]  segment_count,

  output beat_kind_t                                            kind,
  output logic [TERM_W-1:0]                                     term,
  output logic [TERM_W-1:0]                                     idf_term,
  output logic [IDF_W-1:0]                                      idf_value,
  output logic [BASE_W-1:0]                                     base_value,

  output logic [SUB_DATA_W-1:0]                                 sub_data,
  output logic [POSTINGS-1:0][2:0]                              part,
  output logic [POSTINGS-1:0][GROUP_W-1:0]                      group,
  output logic [PART_N-1:0][SUB_BEATS-1:0][SUB_COUNT_W-1:0]     count
);

  localparam int RANK_W  = $clog2(POSTINGS);
  localparam int TOTAL_W = $clog2(POSTINGS + 1);

  logic [POSTINGS-1:0][POST_FIELD_W-1:0]  field;
  logic [3:1][4:0]                        upper;
  logic                                   cfg;
  logic [7:0]                             opcode;
  logic [SRAM_DATA_W-1:0]                 weight_word;
  logic [79:0]                            command_data;
  logic [SUB_DATA_W-1:0]                  posting_data;
  logic [POSTINGS-1:0]                    valid;
  logic [POSTINGS-1:0][RANK_W-1:0]        rank;
  logic [PART_N-1:0][TOTAL_W-1:0]         total;

  // fields
  assign field = beat[BEAT_FIELDS_W-1:0];
  assign upper = beat[BEAT_CFG-1:BEAT_FIELDS_W];
  assign cfg   = beat[BEAT_CFG];
  assign term  = beat[BEAT_W-1:BEAT_CFG+1];

  assign opcode      = field[0][7:0];
  assign idf_term    = field[0][12:8];
  assign idf_value   = field[1][15:0];
  assign base_value  = {upper[1], field[1]};
  assign weight_word = {upper[3], field[3], upper[2], field[2]};

  always_comb begin
    if (!cfg) begin
      kind = BEAT_POST;
    end else begin
      case (opcode)
        OP_WEIGHT_WRITE: kind = BEAT_WEIGHT;
        OP_IDF_WRITE:    kind = BEAT_IDF;
        OP_BASE_WRITE:   kind = BEAT_BASE;
        OP_WINDOW_END:   kind = BEAT_END;
        OP_STATUS_READ:  kind = BEAT_STATUS;
        default:         kind = BEAT_IGNORE;
      endcase
    end
  end

  // sub-beat data: {lnorm, tf, shard index} per posting
  for (genvar i = 0; i < POSTINGS; i++) begin : g_posting
    assign valid[i] = ~cfg & field[i][26];
    assign part[i]  = field[i][2:0];
    assign posting_data[i*SUB_POST_W +: SUB_POST_W] = {field[i][25:16], field[i][15:3]};
  end

  // Commands only use bits [79:0], and a partition ignores the rest of a
  // command sub-beat, so the upper bits carry the posting layout always.
  assign command_data = {weight_word, field[0][15:8], opcode};

  assign sub_data[SUB_DATA_W-1:80] = posting_data[SUB_DATA_W-1:80];
  assign sub_data[79:0]            = cfg ? command_data : posting_data[79:0];

  // rank among the earlier postings of the same partition
  for (genvar i = 0; i < POSTINGS; i++) begin : g_rank
    logic [SEGMENTS:0][RANK_W-1:0] partial;

    assign partial[0] = RANK_W'(segment_rank[i]);

    for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
      if (s < i / SEGMENT_POSTINGS) begin : g_earlier
        assign partial[s+1] = partial[s] + RANK_W'(segment_count[s][part[i]]);
      end else begin : g_later
        assign partial[s+1] = partial[s];
      end
    end

    assign rank[i] = partial[SEGMENTS];

    // Group 3 never matches a sub-beat, which keeps invalid postings and
    // command beats out of every mask.
    always_comb begin
      if (!valid[i]) begin
        group[i] = 2'd3;
      end else if (rank[i] >= RANK_W'(2 * MASK_MAX)) begin
        group[i] = 2'd2;
      end else if (rank[i] >= RANK_W'(MASK_MAX)) begin
        group[i] = 2'd1;
      end else begin
        group[i] = 2'd0;
      end
    end
  end

  // postings of each partition in each sub-beat
  for (genvar p = 0; p < PART_N; p++) begin : g_total
    logic [SEGMENTS:0][TOTAL_W-1:0] partial;

    assign partial[0] = '0;

    for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
      assign partial[s+1] = partial[s] + TOTAL_W'(segment_count[s][p]);
    end

    assign total[p] = cfg ? '0 : partial[SEGMENTS];

    for (genvar k = 0; k < SUB_BEATS; k++) begin : g_sub
      localparam int FIRST = k * MASK_MAX;

      logic none;
      logic full;

      assign none        = total[p] <= TOTAL_W'(FIRST);
      assign full        = total[p] >= TOTAL_W'(FIRST + MASK_MAX);
      assign count[p][k] = none ? '0 : (full ? SUB_COUNT_W'(MASK_MAX) : SUB_COUNT_W'(total[p] - TOTAL_W'(FIRST)));
    end
  end

endmodule
