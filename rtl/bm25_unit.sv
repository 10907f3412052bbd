// BM25 scoring unit top level.
// Beats enter through a register slice, and the router splits each posting
// beat into sub-beats that the spine carries to the eight partitions under
// credit flow control. A tree of seven merge nodes combines the partitions'
// sorted lists, and the root sends the best HEAP_DEPTH on m_axis.
module bm25_unit
  import bm25_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]        s_axis_tdata,
  input  logic [7:0]          s_axis_tuser,
  input  logic                s_axis_tvalid,
  input  logic                s_axis_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                s_axis_tready,

  output logic [RESULT_W-1:0] m_axis_tdata,
  output logic                m_axis_tuser,
  output logic                m_axis_tvalid,
  output logic                m_axis_tlast,
  input  logic                m_axis_tready,

  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]         scan_out,

  input  logic                mbist_mode,
  input  logic                mbist_start,
  input  logic [6:0]          mbist_sel,
  output logic                mbist_done,
  output logic                mbist_fail,
  output logic                mbist_sel_fail
);

  localparam int REGIONS       = 4;
  localparam int REGION_ROUTER = 0;
  localparam int REGION_WEST   = 1;
  localparam int REGION_EAST   = 2;
  localparam int REGION_ROOT   = 3;
  localparam int NODES         = 7;
  localparam int LEAVES        = COLUMNS;
  localparam int HALF_W        = 1 + IDF_W + SUB_DATA_W + 4 * POSTINGS;
  localparam int COLUMN_W      = 1 + IDF_W + SUB_DATA_W + 2 * POSTINGS;

  // A result key is the window-local doc ID, whose low three bits name the
  // partition. Below the root, some of those bits are the same for every
  // entry of a node (bits 1:0 in a column node, bit 1 in nodes 4 and 5), so
  // the nodes and queues carry only the others and the parent adds the
  // fixed bit back.
  localparam int COLUMN_KEY_W   = SHARD_W + 1;
  localparam int PAIR_KEY_W     = SHARD_W + 2;
  localparam int COLUMN_ENTRY_W = 1 + SCORE_W + COLUMN_KEY_W;
  localparam int PAIR_ENTRY_W   = 1 + SCORE_W + PAIR_KEY_W;

  // reset and test
  logic                                                  mode_sync;
  logic                                                  test_reset;
  logic [REGIONS-1:0]                                    func_reset;
  logic                                                  func_reset_next;
  logic [COLUMNS-1:0]                                    part_rst_n;
  logic [COLUMNS-1:0]                                    part_mode;
  logic [COLUMNS-1:0]                                    start_pulse;
  logic [PART_N-1:0]                                     part_done;
  logic [PART_N-1:0][PART_MACROS-1:0]                    part_fail;
  logic [UNIT_MACROS-1:0]                                fail_bits;

  // stream and router
  logic [BEAT_W-1:0]                                     beat_in;
  logic [POSTINGS-1:0][2:0]                              beat_part;
  logic [POSTINGS-1:0]                                   beat_posted;
  logic [POSTINGS-1:0][SEGMENT_RANK_W-1:0]               segment_rank;
  logic [SEGMENTS-1:0][PART_N-1:0][SEGMENT_COUNT_W-1:0]  segment_count;
  logic                                                  head_valid;
  logic [BEAT_W-1:0]                                     head_beat;
  logic [TALLY_W-1:0]                                    head_tally;
  logic                                                  head_pop;
  logic                                                  started;
  logic                                                  sub_valid;
  logic                                                  sub_cfg;
  logic [SUB_DATA_W-1:0]                                 sub_data;
  logic [IDF_W-1:0]                                      sub_idf;
  logic [PART_N-1:0][POSTINGS-1:0]                       sub_mask;
  logic [PART_N-1:0][1:0]                                credit_return;
  logic [PART_N-1:0]                                     ack_return;
  logic                                                  request_valid;
  logic                                                  request_status;
  logic [BASE_W-1:0]                                     request_base;
  logic                                                  root_request_valid;
  logic                                                  root_request_status;
  logic [BASE_W-1:0]                                     root_request_base;
  logic                                                  packet_sent;
  logic                                                  root_packet_sent;

  // spine
  logic [1:0][HALF_W-1:0]                                half_in;
  logic [1:0][HALF_W-1:0]                                half_out;
  logic [1:0]                                            half_valid;
  logic [COLUMNS-1:0]                                    column_valid;
  logic [COLUMNS-1:0]                                    column_cfg;
  logic [COLUMNS-1:0][SUB_DATA_W-1:0]                    column_data;
  logic [COLUMNS-1:0][IDF_W-1:0]                         column_idf;
  logic [PART_N-1:0][POSTINGS-1:0]                       part_mask;
  logic [PART_N-1:0][1:0]                                post_credit;
  logic [PART_N-1:0]                                     part_ack;

  // result tree
  logic [PART_N-1:0]                                     res_valid;
  logic [PART_N-1:0]                                     res_last;
  logic [PART_N-1:0][SCORE_W-1:0]                        res_score;
  logic [PART_N-1:0][SHARD_W-1:0]                        res_index;
  logic [PART_N-1:0]                                     res_ready;
  logic [PART_N-1:0]                                     leaf_valid;
  logic [PART_N-1:0][LEAF_ENTRY_W-1:0]                   leaf_head;
  logic [PART_N-1:0]                                     leaf_pop;
  logic [NODES-2:0]                                      inner_valid;
  logic [LEAVES-1:0][COLUMN_ENTRY_W-1:0]                 column_head;
  logic [1:0][PAIR_ENTRY_W-1:0]                          pair_head;
  logic [NODES-2:0]                                      inner_pop;
  logic [NODES-2:0]                                      inner_credit;
  logic [NODES-1:0]                                      node_valid;
  // The tree holds eight lists, so the root always ends its packet before
  // the merged list ends and never reads the top node's last flag.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NODES-1:0]                                      node_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NODES-1:0][SCORE_W-1:0]                         node_score;
  logic [LEAVES-1:0][COLUMN_KEY_W-1:0]                   column_key;
  logic [1:0][PAIR_KEY_W-1:0]                            pair_key;
  logic [KEY_W-1:0]                                      root_key;
  logic [NODES-1:0]                                      node_finished;
  logic [NODES-1:0][1:0]                                 node_credit;
  logic [NODES-1:0]                                      node_drop;
  logic                                                  drop;
  logic                                                  drop_west;

  unit_reset #(
    .REGIONS (REGIONS),
    .COLUMNS (COLUMNS)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .mbist_mode (mbist_mode),
    .mode_sync  (mode_sync),
    .test_reset (test_reset),
    .func_reset      (func_reset),
    .func_reset_next (func_reset_next),
    .part_rst_n      (part_rst_n),
    .part_mode       (part_mode)
  );

  // register slice
  for (genvar i = 0; i < POSTINGS; i++) begin : g_field
    assign beat_in[i*POST_FIELD_W +: POST_FIELD_W] = s_axis_tdata[32*i +: POST_FIELD_W];
    assign beat_part[i]                            = s_axis_tdata[32*i +: 3];
    assign beat_posted[i]                          = s_axis_tdata[32*i + 26];
  end

  for (genvar i = 1; i < 4; i++) begin : g_upper
    assign beat_in[BEAT_FIELDS_W + 5*(i-1) +: 5] = s_axis_tdata[32*i + POST_FIELD_W +: 5];
  end

  assign beat_in[BEAT_CFG]            = s_axis_tuser[0];
  assign beat_in[BEAT_W-1:BEAT_CFG+1] = s_axis_tuser[5:1];

  beat_tally u_tally (
    .part          (beat_part),
    .posted        (beat_posted),
    .segment_rank  (segment_rank),
    .segment_count (segment_count)
  );

  axis_skid #(
    .WIDTH (BEAT_W + TALLY_W)
  ) u_slice (
    .clk       (clk),
    .reset      (func_reset[REGION_ROUTER]),
    .reset_next (func_reset_next),
    .scan_en    (scan_en),
    .open       (started),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .in_data   ({segment_count, segment_rank, beat_in}),
    .out_valid (head_valid),
    .out_data  ({head_tally, head_beat}),
    .out_pop   (head_pop)
  );

  // router
  post_router u_router (
    .clk            (clk),
    .reset          (func_reset[REGION_ROUTER]),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_beat      (head_beat),
    .head_tally     (head_tally),
    .head_pop       (head_pop),
    .started        (started),
    .sub_valid      (sub_valid),
    .sub_cfg        (sub_cfg),
    .sub_data       (sub_data),
    .sub_idf        (sub_idf),
    .sub_mask       (sub_mask),
    .credit_return  (credit_return),
    .ack_return     (ack_return),
    .request_valid  (request_valid),
    .request_status (request_status),
    .request_base   (request_base),
    .packet_sent    (root_packet_sent)
  );

  // Sub-beat register, one copy on each side of the monitor keep-out. Half
  // h feeds columns 2h and 2h+1, with the masks as {upper, lower} per column.
  // Its data loads whenever the slice holds a beat, not on the issue, so
  // that the clock gates' enable comes straight from a register. Data
  // loaded without an issue is never used, since the valid stays low.
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_in[h] = {sub_cfg, sub_idf, sub_data,
                         sub_mask[2*h+5], sub_mask[2*h+1], sub_mask[2*h+4], sub_mask[2*h]};
  end

  spine_stage #(
    .WIDTH (HALF_W)
  ) u_subbeat_west (
    .clk       (clk),
    .reset     (func_reset[REGION_WEST]),
    .scan_en   (scan_en),
    .in_valid  (sub_valid),
    .in_load   (head_valid),
    .in_data   (half_in[0]),
    .out_valid (half_valid[0]),
    .out_data  (half_out[0])
  );

  spine_stage #(
    .WIDTH (HALF_W)
  ) u_subbeat_east (
    .clk       (clk),
    .reset     (func_reset[REGION_EAST]),
    .scan_en   (scan_en),
    .in_valid  (sub_valid),
    .in_load   (head_valid),
    .in_data   (half_in[1]),
    .out_valid (half_valid[1]),
    .out_data  (half_out[1])
  );

  // Column spine registers and returns. A column loads in the cycle after
  // its sub-beat copy loads, which covers every issued sub-beat, and it
  // registers that load flag itself, so its gate enables stay in the column.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int HALF   = c / 2;
    localparam int REGION = (c < 2) ? REGION_WEST : REGION_EAST;

    logic [COLUMN_W-1:0] column_in;
    logic [COLUMN_W-1:0] column_out;

    assign column_in = {half_out[HALF][HALF_W-1:4*POSTINGS], half_out[HALF][(c%2)*2*POSTINGS +: 2*POSTINGS]};

    spine_stage #(
      .WIDTH      (COLUMN_W),
      .LOAD_AHEAD (1'b1)
    ) u_spine (
      .clk       (clk),
      .reset     (func_reset[REGION]),
      .scan_en   (scan_en),
      .in_valid  (half_valid[HALF]),
      .in_load   (head_valid),
      .in_data   (column_in),
      .out_valid (column_valid[c]),
      .out_data  (column_out)
    );

    assign column_cfg[c]        = column_out[COLUMN_W-1];
    assign column_idf[c]        = column_out[COLUMN_W-2 -: IDF_W];
    assign column_data[c]       = column_out[2*POSTINGS +: SUB_DATA_W];
    assign part_mask[c]         = column_out[POSTINGS-1:0];
    assign part_mask[c+COLUMNS] = column_out[2*POSTINGS-1:POSTINGS];

    spine_return #(
      .WIDTH (6)
    ) u_return (
      .clk      (clk),
      .reset    (func_reset[REGION]),
      .in_data  ({part_ack[c+COLUMNS], post_credit[c+COLUMNS], part_ack[c], post_credit[c]}),
      .out_data ({ack_return[c+COLUMNS], credit_return[c+COLUMNS], ack_return[c], credit_return[c]})
    );
  end

  // partitions, column c holds u_part<c> below the spine and u_part<c+4> above
  bm25_part u_part0 (
    .clk         (clk),
    .rst_n       (part_rst_n[0]),
    .post_valid  (column_valid[0]),
    .post_cfg    (column_cfg[0]),
    .post_mask   (part_mask[0]),
    .post_data   (column_data[0]),
    .post_idf    (column_idf[0]),
    .post_credit (post_credit[0]),
    .part_ack    (part_ack[0]),
    .res_valid   (res_valid[0]),
    .res_last    (res_last[0]),
    .res_score   (res_score[0]),
    .res_index   (res_index[0]),
    .res_ready   (res_ready[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .mbist_mode  (part_mode[0]),
    .mbist_start (start_pulse[0]),
    .mbist_done  (part_done[0]),
    .mbist_fail  (part_fail[0])
  );

  bm25_part u_part1 (
    .clk         (clk),
    .rst_n       (part_rst_n[1]),
    .post_valid  (column_valid[1]),
    .post_cfg    (column_cfg[1]),
    .post_mask   (part_mask[1]),
    .post_data   (column_data[1]),
    .post_idf    (column_idf[1]),
    .post_credit (post_credit[1]),
    .part_ack    (part_ack[1]),
    .res_valid   (res_valid[1]),
    .res_last    (res_last[1]),
    .res_score   (res_score[1]),
    .res_index   (res_index[1]),
    .res_ready   (res_ready[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .mbist_mode  (part_mode[1]),
    .mbist_start (start_pulse[1]),
    .mbist_done  (part_done[1]),
    .mbist_fail  (part_fail[1])
  );

  bm25_part u_part2 (
    .clk         (clk),
    .rst_n       (part_rst_n[2]),
    .post_valid  (column_valid[2]),
    .post_cfg    (column_cfg[2]),
    .post_mask   (part_mask[2]),
    .post_data   (column_data[2]),
    .post_idf    (column_idf[2]),
    .post_credit (post_credit[2]),
    .part_ack    (part_ack[2]),
    .res_valid   (res_valid[2]),
    .res_last    (res_last[2]),
    .res_score   (res_score[2]),
    .res_index   (res_index[2]),
    .res_ready   (res_ready[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .mbist_mode  (part_mode[2]),
    .mbist_start (start_pulse[2]),
    .mbist_done  (part_done[2]),
    .mbist_fail  (part_fail[2])
  );

  bm25_part u_part3 (
    .clk         (clk),
    .rst_n       (part_rst_n[3]),
    .post_valid  (column_valid[3]),
    .post_cfg    (column_cfg[3]),
    .post_mask   (part_mask[3]),
    .post_data   (column_data[3]),
    .post_idf    (column_idf[3]),
    .post_credit (post_credit[3]),
    .part_ack    (part_ack[3]),
    .res_valid   (res_valid[3]),
    .res_last    (res_last[3]),
    .res_score   (res_score[3]),
    .res_index   (res_index[3]),
    .res_ready   (res_ready[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .mbist_mode  (part_mode[3]),
    .mbist_start (start_pulse[3]),
    .mbist_done  (part_done[3]),
    .mbist_fail  (part_fail[3])
  );

  bm25_part u_part4 (
    .clk         (clk),
    .rst_n       (part_rst_n[0]),
    .post_valid  (column_valid[0]),
    .post_cfg    (column_cfg[0]),
    .post_mask   (part_mask[4]),
    .post_data   (column_data[0]),
    .post_idf    (column_idf[0]),
    .post_credit (post_credit[4]),
    .part_ack    (part_ack[4]),
    .res_valid   (res_valid[4]),
    .res_last    (res_last[4]),
    .res_score   (res_score[4]),
    .res_index   (res_index[4]),
    .res_ready   (res_ready[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20]),
    .mbist_mode  (part_mode[0]),
    .mbist_start (start_pulse[0]),
    .mbist_done  (part_done[4]),
    .mbist_fail  (part_fail[4])
  );

  bm25_part u_part5 (
    .clk         (clk),
    .rst_n       (part_rst_n[1]),
    .post_valid  (column_valid[1]),
    .post_cfg    (column_cfg[1]),
    .post_mask   (part_mask[5]),
    .post_data   (column_data[1]),
    .post_idf    (column_idf[1]),
    .post_credit (post_credit[5]),
    .part_ack    (part_ack[5]),
    .res_valid   (res_valid[5]),
    .res_last    (res_last[5]),
    .res_score   (res_score[5]),
    .res_index   (res_index[5]),
    .res_ready   (res_ready[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24]),
    .mbist_mode  (part_mode[1]),
    .mbist_start (start_pulse[1]),
    .mbist_done  (part_done[5]),
    .mbist_fail  (part_fail[5])
  );

  bm25_part u_part6 (
    .clk         (clk),
    .rst_n       (part_rst_n[2]),
    .post_valid  (column_valid[2]),
    .post_cfg    (column_cfg[2]),
    .post_mask   (part_mask[6]),
    .post_data   (column_data[2]),
    .post_idf    (column_idf[2]),
    .post_credit (post_credit[6]),
    .part_ack    (part_ack[6]),
    .res_valid   (res_valid[6]),
    .res_last    (res_last[6]),
    .res_score   (res_score[6]),
    .res_index   (res_index[6]),
    .res_ready   (res_ready[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28]),
    .mbist_mode  (part_mode[2]),
    .mbist_start (start_pulse[2]),
    .mbist_done  (part_done[6]),
    .mbist_fail  (part_fail[6])
  );

  bm25_part u_part7 (
    .clk         (clk),
    .rst_n       (part_rst_n[3]),
    .post_valid  (column_valid[3]),
    .post_cfg    (column_cfg[3]),
    .post_mask   (part_mask[7]),
    .post_data   (column_data[3]),
    .post_idf    (column_idf[3]),
    .post_credit (post_credit[7]),
    .part_ack    (part_ack[7]),
    .res_valid   (res_valid[7]),
    .res_last    (res_last[7]),
    .res_score   (res_score[7]),
    .res_index   (res_index[7]),
    .res_ready   (res_ready[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[35:32]),
    .scan_out    (scan_out[35:32]),
    .mbist_mode  (part_mode[3]),
    .mbist_start (start_pulse[3]),
    .mbist_done  (part_done[7]),
    .mbist_fail  (part_fail[7])
  );

  // leaf queues, one per partition
  for (genvar p = 0; p < PART_N; p++) begin : g_leaf_queue
    localparam int REGION = (p % COLUMNS < 2) ? REGION_WEST : REGION_EAST;

    merge_queue #(
      .DEPTH (RES_CREDITS),
      .WIDTH (LEAF_ENTRY_W)
    ) u_queue (
      .clk        (clk),
      .reset      (func_reset[REGION]),
      .scan_en    (scan_en),
      .push       (res_valid[p]),
      .push_data  ({res_last[p], res_score[p], res_index[p]}),
      .pop        (leaf_pop[p]),
      .head_valid (leaf_valid[p]),
      .head_data  (leaf_head[p]),
      .credit     (res_ready[p])
    );
  end

  // The drop request reaches the western nodes through one more register,
  // because the root sits at the far east end of the spine.
  spine_return #(
    .WIDTH (1)
  ) u_drop_west (
    .clk      (clk),
    .reset    (func_reset[REGION_WEST]),
    .in_data  (drop),
    .out_data (drop_west)
  );

  assign node_drop = {drop, drop, drop_west, drop, drop, drop_west, drop_west};

  // leaf nodes: column c merges partitions c and c+4
  for (genvar c = 0; c < LEAVES; c++) begin : g_leaf
    localparam int REGION = (c < 2) ? REGION_WEST : REGION_EAST;

    merge_node #(
      .CREDITS   (TREE_CREDITS),
      .KEY_WIDTH (COLUMN_KEY_W)
    ) u_node (
      .clk        (clk),
      .reset      (func_reset[REGION]),
      .drop       (node_drop[c]),
      .a_valid    (leaf_valid[c]),
      .a_last     (leaf_head[c][LEAF_ENTRY_W-1]),
      .a_score    (leaf_head[c][SHARD_W +: SCORE_W]),
      .a_key      ({leaf_head[c][SHARD_W-1:0], 1'b0}),
      .a_finished (1'b0),
      .a_pop      (leaf_pop[c]),
      .b_valid    (leaf_valid[c+COLUMNS]),
      .b_last     (leaf_head[c+COLUMNS][LEAF_ENTRY_W-1]),
      .b_score    (leaf_head[c+COLUMNS][SHARD_W +: SCORE_W]),
      .b_key      ({leaf_head[c+COLUMNS][SHARD_W-1:0], 1'b1}),
      .b_finished (1'b0),
      .b_pop      (leaf_pop[c+COLUMNS]),
      .out_credit (node_credit[c]),
      .out_valid  (node_valid[c]),
      .out_last   (node_last[c]),
      .out_score  (node_score[c]),
      .out_key    (column_key[c]),
      .finished   (node_finished[c])
    );
  end

  // inner queues, one per child node, placed with the parent
  for (genvar n = 0; n < NODES - 1; n++) begin : g_inner_queue
    localparam int PARENT = LEAVES + n / 2;
    localparam int REGION = (PARENT == 4) ? REGION_WEST : ((PARENT == 5) ? REGION_EAST : REGION_ROOT);
    localparam int WIDTH  = (n < LEAVES) ? COLUMN_ENTRY_W : PAIR_ENTRY_W;

    logic [WIDTH-1:0] push_data;
    logic [WIDTH-1:0] head_data;

    if (n < LEAVES) begin : g_column
      assign push_data      = {node_last[n], node_score[n], column_key[n]};
      assign column_head[n] = head_data;
    end else begin : g_pair
      assign push_data           = {node_last[n], node_score[n], pair_key[n-LEAVES]};
      assign pair_head[n-LEAVES] = head_data;
    end

    merge_queue #(
      .DEPTH (TREE_CREDITS),
      .WIDTH (WIDTH)
    ) u_queue (
      .clk        (clk),
      .reset      (func_reset[REGION]),
      .scan_en    (scan_en),
      .push       (node_valid[n]),
      .push_data  (push_data),
      .pop        (inner_pop[n]),
      .head_valid (inner_valid[n]),
      .head_data  (head_data),
      .credit     (inner_credit[n])
    );

    assign node_credit[n] = {1'b0, inner_credit[n]};
  end

  // Upper nodes: node 4 merges columns 0 and 1, node 5 columns 2 and 3,
  // and node 6 at the east end merges those two. Node 6 keeps the credit
  // bypass, because its credits return through the root's stage register
  // and result queue, a loop of four cycles only with the bypass.
  for (genvar n = LEAVES; n < NODES; n++) begin : g_upper_node
    localparam int A         = 2 * (n - LEAVES);
    localparam int B         = A + 1;
    localparam int REGION    = (n == 4) ? REGION_WEST : ((n == 5) ? REGION_EAST : REGION_ROOT);
    localparam int KEY_WIDTH = (n < NODES - 1) ? PAIR_KEY_W : KEY_W;

    logic                 a_last;
    logic                 b_last;
    logic [SCORE_W-1:0]   a_score;
    logic [SCORE_W-1:0]   b_score;
    logic [KEY_WIDTH-1:0] a_key;
    logic [KEY_WIDTH-1:0] b_key;
    logic [KEY_WIDTH-1:0] out_key;

    // The even column or pair comes in on A, so A's fixed key bit is 0.
    if (n < NODES - 1) begin : g_pair
      assign {a_last, a_score}  = column_head[A][COLUMN_KEY_W +: 1 + SCORE_W];
      assign {b_last, b_score}  = column_head[B][COLUMN_KEY_W +: 1 + SCORE_W];
      assign a_key              = {column_head[A][COLUMN_KEY_W-1:0], 1'b0};
      assign b_key              = {column_head[B][COLUMN_KEY_W-1:0], 1'b1};
      assign pair_key[n-LEAVES] = out_key;
    end else begin : g_root
      assign {a_last, a_score}  = pair_head[0][PAIR_KEY_W +: 1 + SCORE_W];
      assign {b_last, b_score}  = pair_head[1][PAIR_KEY_W +: 1 + SCORE_W];
      assign a_key              = {pair_head[0][PAIR_KEY_W-1:1], 1'b0, pair_head[0][0]};
      assign b_key              = {pair_head[1][PAIR_KEY_W-1:1], 1'b1, pair_head[1][0]};
      assign root_key           = out_key;
    end

    merge_node #(
      .CREDITS       ((n == NODES - 1) ? RESULT_DEPTH : TREE_CREDITS),
      .CREDIT_BYPASS (n == NODES - 1),
      .KEY_WIDTH     (KEY_WIDTH)
    ) u_node (
      .clk        (clk),
      .reset      (func_reset[REGION]),
      .drop       (node_drop[n]),
      .a_valid    (inner_valid[A]),
      .a_last     (a_last),
      .a_score    (a_score),
      .a_key      (a_key),
      .a_finished (node_finished[A]),
      .a_pop      (inner_pop[A]),
      .b_valid    (inner_valid[B]),
      .b_last     (b_last),
      .b_score    (b_score),
      .b_key      (b_key),
      .b_finished (node_finished[B]),
      .b_pop      (inner_pop[B]),
      .out_credit (node_credit[n]),
      .out_valid  (node_valid[n]),
      .out_last   (node_last[n]),
      .out_score  (node_score[n]),
      .out_key    (out_key),
      .finished   (node_finished[n])
    );
  end

  // requests from the router and packet completion, halfway along the spine
  spine_stage #(
    .WIDTH (1 + BASE_W)
  ) u_request_spine (
    .clk       (clk),
    .reset     (func_reset[REGION_EAST]),
    .scan_en   (scan_en),
    .in_valid  (request_valid),
    .in_load   (request_valid),
    .in_data   ({request_status, request_base}),
    .out_valid (root_request_valid),
    .out_data  ({root_request_status, root_request_base})
  );

  spine_return #(
    .WIDTH (1)
  ) u_sent_spine (
    .clk      (clk),
    .reset    (func_reset[REGION_EAST]),
    .in_data  (packet_sent),
    .out_data (root_packet_sent)
  );

  // root and result port
  merge_root u_root (
    .clk            (clk),
    .reset          (func_reset[REGION_ROOT]),
    .scan_en        (scan_en),
    .node_valid     (node_valid[NODES-1]),
    .node_score     (node_score[NODES-1]),
    .node_key       (root_key),
    .node_finished  (node_finished[NODES-1]),
    .node_credit    (node_credit[NODES-1]),
    .drop           (drop),
    .request_valid  (root_request_valid),
    .request_status (root_request_status),
    .request_base   (root_request_base),
    .packet_sent    (packet_sent),
    .fail_bits      (fail_bits),
    .bist_done      (mbist_done),
    .bist_fail      (mbist_fail),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready)
  );

  // memory BIST start and status
  mbist_start_sync #(
    .COLUMNS (COLUMNS)
  ) u_start (
    .clk         (clk),
    .reset       (test_reset),
    .mbist_start (mbist_start),
    .mode_sync   (mode_sync),
    .start_pulse (start_pulse)
  );

  unit_status u_status (
    .clk            (clk),
    .reset          (test_reset),
    .part_done      (part_done),
    .part_fail      (part_fail),
    .mbist_sel      (mbist_sel),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .mbist_sel_fail (mbist_sel_fail),
    .fail_bits      (fail_bits)
  );

  // The unit chains are stitched after synthesis.
  assign scan_out[3:0] = '0;

endmodule
