// Intake queue: compaction of a sub-beat and the 32-entry posting queue.
// The masked postings of a sub-beat are packed lowest index first into a
// staging register, and in the next cycle written behind the last valid
// entry while the lanes pop up to two entries from the head. Entries shift
// down on a pop, so lane 0 reads entry 0 and lane 1 entry 1 from registers.
module part_intake
  import bm25_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic                                  post_valid,
  input  logic                                  post_cfg,
  input  logic [15:0]                           post_mask,
  input  logic [SUB_DATA_W-1:0]                 post_data,
  input  logic [IDF_W-1:0]                      post_idf,

  input  logic [LANES-1:0]                      lane_able,
  output logic [LANES-1:0]                      lane_take,
  output logic [LANES-1:0][INTAKE_ENTRY_W-1:0]  lane_posting,
  output logic [1:0]                            credit,
  output logic                                  empty
);

  localparam int COUNT_W = $clog2(INTAKE_DEPTH + 1);
  localparam int STAGED_W = 3;

  logic [INTAKE_DEPTH-1:0][INTAKE_ENTRY_W-1:0] entry;
  logic [INTAKE_DEPTH+1:0][INTAKE_ENTRY_W-1:0] candidate;
  logic [INTAKE_DEPTH-1:0][INTAKE_ENTRY_W-1:0] entry_next;
  logic [INTAKE_DEPTH-1:0]                     entry_enable;
  logic [COUNT_W-1:0]                          count;
  logic [COUNT_W-1:0]                          count_next;
  logic [INTAKE_DEPTH+1:0]                     occupied;
  logic [INTAKE_DEPTH+2:0]                     occupied_from;

  logic                                        posting_beat;
  logic [15:0]                                 mask;
  logic [7:0][MASK_MAX-1:0]                    pair_count;
  logic [3:0][MASK_MAX-1:0]                    quad_count;
  logic [MASK_MAX-1:0]                         octet_count;
  logic [4:0]                                  beat_count;
  logic [15:0][MASK_MAX-1:0]                   rank;
  logic [MASK_MAX-1:0][INTAKE_ENTRY_W-1:0]     packed_posting;
  logic [MASK_MAX-1:0][INTAKE_ENTRY_W-1:0]     staged;
  logic [STAGED_W-1:0]                         staged_count;
  logic                                        staged_clk;
  logic [COUNT_W-1:0]                          arrivals;
  logic                                        arrival_any;

  logic [1:0]                                  pops;
  logic                                        pop_any;

  assign posting_beat = post_valid & ~post_cfg;
  assign mask         = posting_beat ? post_mask : '0;

  // Ranks are kept as thermometer codes capped at MASK_MAX (bit k set when
  // at least k + 1 postings lie below), because merging two such codes is
  // a plain AND-OR and avoids the XOR chains of a binary count.
  function automatic logic [MASK_MAX-1:0] merge_count(logic [MASK_MAX-1:0] a, logic [MASK_MAX-1:0] b);
    logic [MASK_MAX-1:0] sum;
    sum = a | b;
    for (int k = 1; k < MASK_MAX; k++) begin
      for (int j = 0; j < k; j++) begin
        sum[k] = sum[k] | (a[j] & b[k-1-j]);
      end
    end
    return sum;
  endfunction

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pair_count[p] = merge_count(MASK_MAX'(mask[2*p]), MASK_MAX'(mask[2*p+1]));
    end
    for (int q = 0; q < 4; q++) begin
      quad_count[q] = merge_count(pair_count[2*q], pair_count[2*q+1]);
    end
    octet_count = merge_count(quad_count[0], quad_count[1]);
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [MASK_MAX-1:0] upper;
      logic [MASK_MAX-1:0] lower;
      upper = '0;
      lower = '0;
      if (i[3]) begin
        upper = octet_count;
      end
      if (i[2]) begin
        upper = merge_count(upper, quad_count[i / 4 - 1]);
      end
      if (i[1]) begin
        lower = pair_count[i / 2 - 1];
      end
      if (i[0]) begin
        lower = merge_count(lower, MASK_MAX'(mask[i - 1]));
      end
      rank[i] = merge_count(upper, lower);
    end
  end

  // arrivals as a binary count
  always_comb begin
    beat_count = '0;
    for (int i = 0; i < 16; i++) begin
      beat_count = beat_count + 5'(mask[i]);
    end
  end

  // Posting i goes to slot k when exactly k postings lie below it.
  always_comb begin
    for (int k = 0; k < MASK_MAX; k++) begin
      packed_posting[k] = '0;
      for (int i = k; i < 16; i++) begin
        logic [MASK_MAX:0] at_least;
        at_least = {rank[i], 1'b1};
        if (mask[i] && at_least[k] && !at_least[k+1]) begin
          packed_posting[k] = packed_posting[k] | {post_idf, post_data[i*SUB_POST_W +: SUB_POST_W]};
        end
      end
    end
  end

  // staging register
  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (posting_beat),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged <= packed_posting;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_count <= '0;
    end else begin
      staged_count <= STAGED_W'(beat_count);
    end
  end

  assign arrivals    = COUNT_W'(staged_count);
  assign arrival_any = staged_count != '0;

  // Lane 1 takes the head when lane 0 cannot.
  assign lane_take[0]    = lane_able[0] & occupied[0];
  assign lane_take[1]    = lane_able[1] & (lane_able[0] ? occupied[1] : occupied[0]);
  assign lane_posting[0] = entry[0];
  assign lane_posting[1] = lane_able[0] ? entry[1] : entry[0];

  assign pops    = 2'(lane_take[0]) + 2'(lane_take[1]);
  assign pop_any = |lane_take;

  // Candidate m is what position m would hold without the pop. It does not
  // depend on the pop, which only drives the last select. Arrival k lands
  // on position m when exactly m - k entries are occupied.
  assign occupied_from = {occupied, 1'b1};

  always_comb begin
    for (int m = 0; m < INTAKE_DEPTH + 2; m++) begin
      candidate[m] = '0;
      if (m < INTAKE_DEPTH && occupied[m]) begin
        candidate[m] = entry[m];
      end
      for (int k = 0; k < MASK_MAX; k++) begin
        if (m >= k && occupied_from[m - k] && !occupied_from[m - k + 1]) begin
          candidate[m] = candidate[m] | staged[k];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < INTAKE_DEPTH; j++) begin
      case (pops)
        2'd1:    entry_next[j] = candidate[j + 1];
        2'd2:    entry_next[j] = candidate[j + 2];
        default: entry_next[j] = candidate[j];
      endcase
    end
  end

  // Entry j changes when the head shifts below a valid entry, or when an
  // arrival can land on it.
  always_comb begin
    for (int j = 0; j < INTAKE_DEPTH; j++) begin
      entry_enable[j] = (pop_any & occupied[j]) | (arrival_any & ~occupied[j + 2]);
    end
  end

  for (genvar j = 0; j < INTAKE_DEPTH; j++) begin : g_entry
    logic                      entry_clk;
    logic [INTAKE_ENTRY_W-1:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_next[j];
    end

    assign entry[j] = stored;
  end

  // occupancy and credit return
  assign count_next = count - COUNT_W'(pops) + arrivals;

  // The occupancy is also kept as a thermometer code (bit j set when entry
  // j is valid), which drives the selects without decoding the count.
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
    end else begin
      for (int j = 0; j < INTAKE_DEPTH + 2; j++) begin
        occupied[j] <= COUNT_W'(j) < count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count  <= '0;
      credit <= '0;
    end else begin
      count  <= count_next;
      credit <= pops;
    end
  end

  assign empty = ~occupied[0] & ~arrival_any;

`ifndef SYNTHESIS
  // The checks start once a reset has been held for six cycles. The state
  // before it is arbitrary, and from a random start the reset stages ahead
  // of this module (four at most, in a partition) can pulse the reset
  // before the real one arrives; a run of six includes the real reset,
  // whose minimum length is eight cycles.
  logic       checks_on = 1'b0;
  logic [2:0] reset_run = '0;

  always_ff @(posedge clk) begin
    reset_run <= !reset ? 3'd0 : ((reset_run == 3'd6) ? reset_run : reset_run + 3'd1);
    if (reset && reset_run >= 3'd5) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (int'(beat_count) <= MASK_MAX)
        else $error("intake sub-beat carries %0d postings", beat_count);
      assert (int'(count) + int'(arrivals) <= INTAKE_DEPTH + int'(pops))
        else $error("intake queue overflow: count %0d, arrivals %0d", count, arrivals);
    end
  end
`endif

endmodule
