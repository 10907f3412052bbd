// Segment tallies of a posting beat, computed on the way into the slice.
// The beat is cut into four segments of four postings. Each segment is
// counted per partition, and every posting gets its rank among the earlier
// postings of its partition in its segment. Stage R adds the segments up.
module beat_tally
  import bm25_pkg::*;
(
  input  logic [POSTINGS-1:0][2:0]                              part,
  input  logic [POSTINGS-1:0]                                   posted,
  output logic [POSTINGS-1:0][SEGMENT_RANK_W-1:0]               segment_rank,
  output logic [SEGMENTS-1:0][PART_N-1:0][SEGMENT_COUNT_W-1:0]  segment_count
);

  // Command beats are tallied as well and masked in stage R, which keeps
  // the command flag off this input path.
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    for (genvar k = 0; k < SEGMENT_POSTINGS; k++) begin : g_rank
      localparam int I = s * SEGMENT_POSTINGS + k;

      logic [SEGMENT_POSTINGS-1:0] earlier;

      for (genvar j = 0; j < SEGMENT_POSTINGS; j++) begin : g_earlier
        localparam int J = s * SEGMENT_POSTINGS + j;

        if (j < k) begin : g_below
          assign earlier[j] = posted[J] & (part[J] == part[I]);
        end else begin : g_above
          assign earlier[j] = 1'b0;
        end
      end

      assign segment_rank[I] = SEGMENT_RANK_W'($countones(earlier));
    end

    for (genvar p = 0; p < PART_N; p++) begin : g_count
      logic [SEGMENT_POSTINGS-1:0] match;

      for (genvar k = 0; k < SEGMENT_POSTINGS; k++) begin : g_match
        assign match[k] = posted[s*SEGMENT_POSTINGS + k] & (part[s*SEGMENT_POSTINGS + k] == 3'(p));
      end

      assign segment_count[s][p] = SEGMENT_COUNT_W'($countones(match));
    end
  end

endmodule
