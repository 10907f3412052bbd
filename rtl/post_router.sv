// Posting router and command sequencer.
// The beat at the head of the register slice is issued straight from
// there as one to three sub-beats as the partitions' intake credits allow.
// IDF and base writes take effect at the head, in stream order. Weight writes and window ends leave only with every credit back,
// and nothing follows a command until all partitions have acknowledged it.
module post_router
  import bm25_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic                                 head_valid,
  input  logic [BEAT_W-1:0]                    head_beat,
  input  logic [TALLY_W-1:0]                   head_tally,
  output logic                                 head_pop,
  output logic                                 started,

  output logic                                 sub_valid,
  output logic                                 sub_cfg,
  output logic [SUB_DATA_W-1:0]                sub_data,
  output logic [IDF_W-1:0]                     sub_idf,
  output logic [PART_N-1:0][POSTINGS-1:0]      sub_mask,

  input  logic [PART_N-1:0][1:0]               credit_return,
  input  logic [PART_N-1:0]                    ack_return,

  output logic                                 request_valid,
  output logic                                 request_status,
  output logic [BASE_W-1:0]                    request_base,
  input  logic                                 packet_sent
);

  // head decode
  beat_kind_t                                         head_kind;
  logic [TERM_W-1:0]                                  head_term;
  logic [TERM_W-1:0]                                  head_idf_term;
  logic [IDF_W-1:0]                                   head_idf_value;
  logic [BASE_W-1:0]                                  head_base_value;
  logic [SUB_DATA_W-1:0]                              head_sub_data;
  logic [POSTINGS-1:0][2:0]                           head_part;
  logic [POSTINGS-1:0][GROUP_W-1:0]                   head_group;
  logic [PART_N-1:0][SUB_BEATS-1:0][SUB_COUNT_W-1:0]  head_count;
  logic [IDF_W-1:0]                                   head_idf;
  logic                                               head_local;
  logic                                               idf_write;
  logic                                               base_write;
  logic [BASE_W-1:0]                                  window_base;

  // head issue state
  logic                                               head_issuing;
  logic                                               head_done;
  logic                                               last_sub;
  logic [1:0]                                         head_sub;

  // issue
  logic [PART_N-1:0][SUB_COUNT_W-1:0]                 count_now;
  logic [PART_N-1:0]                                  fits;
  logic [PART_N-1:0]                                  later_postings;
  logic [PART_N-1:0]                                  all_back;
  logic [PART_N-1:0][INTAKE_CREDIT_W-1:0]             credit;
  logic [PART_N-1:0][INTAKE_CREDIT_W-1:0]             credit_kept;
  logic [PART_N-1:0][INTAKE_CREDIT_W-1:0]             credit_spent;
  logic                                               post_issue;
  logic                                               command_issue;
  logic                                               window_issue;
  logic                                               status_issue;
  logic                                               ack_wait;
  logic [PART_N-1:0]                                  ack_seen;
  logic [PART_N-1:0]                                  ack_seen_next;
  logic                                               output_busy;

  beat_decode u_decode (
    .beat          (head_beat),
    .segment_rank  (head_tally[TALLY_RANK_W-1:0]),
    .segment_count (head_tally[TALLY_W-1:TALLY_RANK_W]),
    .kind          (head_kind),
    .term          (head_term),
    .idf_term      (head_idf_term),
    .idf_value     (head_idf_value),
    .base_value    (head_base_value),
    .sub_data      (head_sub_data),
    .part          (head_part),
    .group         (head_group),
    .count         (head_count)
  );

  // commands at the head
  assign head_local = (head_kind == BEAT_IDF) | (head_kind == BEAT_BASE) | (head_kind == BEAT_IGNORE);
  assign idf_write  = head_valid & (head_kind == BEAT_IDF);
  assign base_write = head_valid & (head_kind == BEAT_BASE);

  idf_table u_idf (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write       (idf_write),
    .write_term  (head_idf_term),
    .write_value (head_idf_value),
    .read_term   (head_term),
    .read_value  (head_idf)
  );

  // A window end reads the base when it issues from the head, so a base
  // write behind it in the slice cannot reach it.
  always_ff @(posedge clk) begin
    if (reset) begin
      window_base <= '0;
    end else if (base_write) begin
      window_base <= head_base_value;
    end
  end

  // sub-beat index of the beat at the head
  assign head_issuing = head_valid & ~head_local;
  assign head_pop     = head_done | (head_valid & head_local);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_sub <= '0;
    end else if (head_pop) begin
      head_sub <= '0;
    end else if (post_issue) begin
      head_sub <= head_sub + 1'b1;
    end
  end

  // credit check
  for (genvar p = 0; p < PART_N; p++) begin : g_check
    assign count_now[p]      = head_count[p][head_sub];
    assign later_postings[p] = (head_sub == 2'd0) ? (head_count[p][1] != '0) | (head_count[p][2] != '0)
                             : (head_sub == 2'd1) ? (head_count[p][2] != '0)
                             : 1'b0;
    assign fits[p]           = credit[p] >= INTAKE_CREDIT_W'(count_now[p]);
    assign all_back[p]       = credit[p] == INTAKE_CREDIT_W'(INTAKE_DEPTH);
  end

  // issue
  assign post_issue    = head_issuing & (head_kind == BEAT_POST) & ~ack_wait & (&fits);
  assign command_issue = head_issuing & ((head_kind == BEAT_WEIGHT) | ((head_kind == BEAT_END) & ~output_busy))
                       & ~ack_wait & (&all_back);
  assign window_issue  = command_issue & (head_kind == BEAT_END);
  assign status_issue  = head_issuing & (head_kind == BEAT_STATUS) & ~output_busy;
  assign last_sub      = ~(|later_postings);
  assign head_done     = (post_issue & last_sub) | command_issue | status_issue;

  // sub-beat
  assign sub_valid = post_issue | command_issue;
  assign sub_cfg   = head_kind != BEAT_POST;
  assign sub_data  = head_sub_data;
  assign sub_idf   = head_idf;

  for (genvar p = 0; p < PART_N; p++) begin : g_mask
    for (genvar i = 0; i < POSTINGS; i++) begin : g_posting
      assign sub_mask[p][i] = (head_part[i] == 3'(p)) & (head_group[i] == head_sub);
    end
  end

  // Intake credits. Both next values are formed ahead of the issue
  // decision, which then only selects between them.
  for (genvar p = 0; p < PART_N; p++) begin : g_credit
    assign credit_kept[p]  = credit[p] + INTAKE_CREDIT_W'(credit_return[p]);
    assign credit_spent[p] = credit_kept[p] - INTAKE_CREDIT_W'(count_now[p]);

    always_ff @(posedge clk) begin
      if (reset) begin
        credit[p] <= INTAKE_CREDIT_W'(INTAKE_DEPTH);
      end else begin
        credit[p] <= post_issue ? credit_spent[p] : credit_kept[p];
      end
    end
  end

  // acknowledge collection, also the start-up wait for the clear sweeps
  assign ack_seen_next = ack_seen | ack_return;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_wait <= 1'b1;
      ack_seen <= '0;
      started  <= 1'b0;
    end else if (command_issue) begin
      ack_wait <= 1'b1;
      ack_seen <= '0;
    end else if (ack_wait) begin
      if (&ack_seen_next) begin
        ack_wait <= 1'b0;
        ack_seen <= '0;
        started  <= 1'b1;
      end else begin
        ack_seen <= ack_seen_next;
      end
    end
  end

  // result packets in flight on m_axis
  always_ff @(posedge clk) begin
    if (reset) begin
      output_busy <= 1'b0;
    end else if (window_issue | status_issue) begin
      output_busy <= 1'b1;
    end else if (packet_sent) begin
      output_busy <= 1'b0;
    end
  end

  // requests to the merge root
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid  <= 1'b0;
      request_status <= 1'b0;
    end else begin
      request_valid  <= window_issue | status_issue;
      request_status <= status_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (window_issue) begin
      request_base <= window_base;
    end
  end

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
      for (int p = 0; p < PART_N; p++) begin
        assert (int'(credit[p]) + int'(credit_return[p]) <= INTAKE_DEPTH + (post_issue ? int'(count_now[p]) : 0))
          else $error("intake credit overflow at partition %0d", p);
        assert (ack_wait || !ack_return[p])
          else $error("acknowledge from partition %0d with no command outstanding", p);
      end
    end
  end
`endif

endmodule
