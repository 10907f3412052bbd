// Root of the result tree and the m_axis port.
// The first HEAP_DEPTH entries from the top merge node become the window's
// result packet, each doc ID offset by the window base, and tlast marks the
// last. The root then asks every node to drop the rest until all lists have
// ended. A status read is sent as a two-beat packet between result packets.
module merge_root
  import bm25_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   node_valid,
  input  logic [SCORE_W-1:0]     node_score,
  input  logic [KEY_W-1:0]       node_key,
  input  logic                   node_finished,
  output logic [1:0]             node_credit,
  output logic                   drop,

  input  logic                   request_valid,
  input  logic                   request_status,
  input  logic [BASE_W-1:0]      request_base,
  output logic                   packet_sent,

  input  logic [UNIT_MACROS-1:0] fail_bits,
  input  logic                   bist_done,
  input  logic                   bist_fail,

  output logic [RESULT_W-1:0]    m_axis_tdata,
  output logic                   m_axis_tuser,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_tready
);

  localparam int SENT_W = $clog2(HEAP_DEPTH);

  typedef enum logic [1:0] {
    STATUS_IDLE,
    STATUS_FIRST,
    STATUS_SECOND
  } status_t;

  logic [BASE_W-1:0]   window_base;
  logic [KEY_W-1:0]    base_upper_next;
  logic [KEY_W:0]      lower_sum;
  logic [BASE_W-1:0]   doc_id;
  logic [SENT_W-1:0]   sent;
  logic                take;
  logic                discard;
  logic                list_end;
  status_t             status_beat;
  logic                status_go;
  logic [RESULT_W-1:0] status_word;
  logic [RESULT_W-1:0] result_word;
  logic                room;
  logic                popped;
  logic                result_popped;

  logic                stage_valid;
  logic                stage_user;
  logic                stage_last;
  logic [RESULT_W-1:0] stage_data;
  logic                stage_clk;

  // Window base, taken when the window end issues. The upper half plus
  // one is prepared here, so the doc ID needs only a 16-bit add and a carry
  // select in the cycle that an entry arrives.
  always_ff @(posedge clk) begin
    if (reset) begin
      window_base     <= '0;
      base_upper_next <= KEY_W'(1);
    end else if (request_valid & ~request_status) begin
      window_base     <= request_base;
      base_upper_next <= request_base[BASE_W-1:KEY_W] + 1'b1;
    end
  end

  assign lower_sum = {1'b0, window_base[KEY_W-1:0]} + {1'b0, node_key};
  assign doc_id    = {lower_sum[KEY_W] ? base_upper_next : window_base[BASE_W-1:KEY_W], lower_sum[KEY_W-1:0]};

  // result count and drop
  assign take     = node_valid & ~drop;
  assign discard  = node_valid & drop;
  assign list_end = take & (sent == SENT_W'(HEAP_DEPTH - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      sent <= '0;
      drop <= 1'b0;
    end else begin
      if (take) begin
        sent <= list_end ? '0 : sent + 1'b1;
      end
      if (list_end) begin
        drop <= 1'b1;
      end else if (drop & node_finished) begin
        drop <= 1'b0;
      end
    end
  end

  // status packet
  assign status_go = (status_beat != STATUS_IDLE) & room & ~take;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_beat <= STATUS_IDLE;
    end else if (request_valid & request_status) begin
      status_beat <= STATUS_FIRST;
    end else if (status_go && status_beat == STATUS_FIRST) begin
      status_beat <= STATUS_SECOND;
    end else if (status_go) begin
      status_beat <= STATUS_IDLE;
    end
  end

  assign status_word = (status_beat == STATUS_FIRST) ? fail_bits[63:0]
                     : {46'b0, bist_fail, bist_done, fail_bits[UNIT_MACROS-1:64]};
  assign result_word = {16'b0, node_score, doc_id};

  // stage register
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (take | status_go),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= take | status_go;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_user <= ~take;
    stage_last <= take ? list_end : (status_beat == STATUS_SECOND);
    stage_data <= take ? result_word : status_word;
  end

  result_queue u_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (stage_valid),
    .push_user (stage_user),
    .push_last (stage_last),
    .push_data (stage_data),
    .out_ready (m_axis_tready),
    .out_valid (m_axis_tvalid),
    .out_user  (m_axis_tuser),
    .out_last  (m_axis_tlast),
    .out_data  (m_axis_tdata),
    .popped    (popped),
    .room      (room)
  );

  // Status beats never held a node credit, so only result beats and
  // dropped entries return one.
  assign result_popped = popped & ~m_axis_tuser;

  always_ff @(posedge clk) begin
    if (reset) begin
      node_credit <= '0;
      packet_sent <= 1'b0;
    end else begin
      node_credit <= 2'(result_popped) + 2'(discard);
      packet_sent <= popped & m_axis_tlast;
    end
  end

endmodule
