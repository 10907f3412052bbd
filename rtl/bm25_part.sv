// BM25 scoring partition: one shard of 8,192 documents.
// Postings from the port register are packed into the intake queue, two
// lanes weight them and push the scores through the crossbar into eight
// accumulator banks. A window end scans and clears the banks through the
// top-k heap, whose list leaves on the result port.
module bm25_part
  import bm25_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   post_valid,
  input  logic                   post_cfg,
  input  logic [15:0]            post_mask,
  input  logic [SUB_DATA_W-1:0]  post_data,
  input  logic [IDF_W-1:0]       post_idf,
  output logic [1:0]             post_credit,
  output logic                   part_ack,

  output logic                   res_valid,
  output logic                   res_last,
  output logic [SCORE_W-1:0]     res_score,
  output logic [SHARD_W-1:0]     res_index,
  input  logic                   res_ready,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out,

  input  logic                   mbist_mode,
  input  logic                   mbist_start,
  output logic                   mbist_done,
  output logic [PART_MACROS-1:0] mbist_fail
);

  localparam int REGIONS       = 4;
  localparam int REGION_CORE   = 0;
  localparam int REGION_LOW    = 1;
  localparam int REGION_HIGH   = 2;
  localparam int REGION_RESULT = 3;
  localparam int QUEUE_COUNT_W = $clog2(BANK_QUEUE_DEPTH + 1);

  logic                                    mode_sync;
  logic [REGIONS-1:0]                      test_reset;
  logic [REGIONS-1:0]                      func_reset;

  logic                                    post_valid_q;
  logic                                    post_cfg_q;
  logic [15:0]                             post_mask_q;
  logic [SUB_DATA_W-1:0]                   post_data_q;
  logic [IDF_W-1:0]                        post_idf_q;
  logic                                    res_ready_q;
  logic                                    port_clk;

  logic [LANES-1:0]                        lane_able;
  logic [LANES-1:0]                        lane_take;
  logic [LANES-1:0][INTAKE_ENTRY_W-1:0]    lane_posting;
  logic [LANES-1:0]                        lane_idle;
  logic [LANES-1:0]                        lane_valid;
  logic [LANES-1:0][SHARD_W-1:0]           lane_shard;
  logic [LANES-1:0][SCORE_W-1:0]           lane_score;
  logic [LANES-1:0][BANK_W-1:0]            lane_bank;
  logic [LANES-1:0][BANK_ENTRY_W-1:0]      lane_entry;
  logic [LANES-1:0]                        lane_grant;
  logic                                    intake_empty;

  logic [BANKS-1:0][QUEUE_COUNT_W-1:0]     queue_count;
  logic [BANKS-1:0][LANES-1:0]             bank_push;
  logic [BANKS-1:0]                        bank_idle;
  logic [BANKS-1:0][SCORE_W-1:0]           bank_score;

  logic                                    command_valid;
  logic                                    weight_write;
  logic                                    start_clear;
  logic                                    start_scan;
  logic                                    clear_done;
  logic                                    list_done;

  logic [SRAM_ADDR_W-1:0]                  sweep_word;
  logic [BANKS-1:0]                        read_request;
  logic [BANKS-1:0]                        write_request;
  logic [SLOT_W-1:0]                       scan_slot;
  logic                                    insert_valid;
  logic [SCORE_W-1:0]                      insert_score;
  logic [SHARD_W-1:0]                      insert_index;
  logic                                    insert_last;

  logic                                    bist_clear;
  logic                                    bist_ce;
  logic                                    bist_write;
  logic [SRAM_ADDR_W-1:0]                  bist_address;
  logic                                    bist_data;

  part_reset #(
    .REGIONS (REGIONS)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .mbist_mode (mbist_mode),
    .mode_sync  (mode_sync),
    .test_reset (test_reset),
    .func_reset (func_reset)
  );

  // port registers
  always_ff @(posedge clk) begin
    if (func_reset[REGION_CORE]) begin
      post_valid_q <= 1'b0;
      post_cfg_q   <= 1'b0;
    end else begin
      post_valid_q <= post_valid;
      post_cfg_q   <= post_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (func_reset[REGION_RESULT]) begin
      res_ready_q <= 1'b0;
    end else begin
      res_ready_q <= res_ready;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (post_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    post_mask_q <= post_mask;
    post_data_q <= post_data;
    post_idf_q  <= post_idf;
  end

  // intake
  part_intake u_intake (
    .clk          (clk),
    .reset        (func_reset[REGION_CORE]),
    .scan_en      (scan_en),
    .post_valid   (post_valid_q),
    .post_cfg     (post_cfg_q),
    .post_mask    (post_mask_q),
    .post_data    (post_data_q),
    .post_idf     (post_idf_q),
    .lane_able    (lane_able),
    .lane_take    (lane_take),
    .lane_posting (lane_posting),
    .credit       (post_credit),
    .empty        (intake_empty)
  );

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    score_lane u_lane (
      .clk            (clk),
      .func_reset     (func_reset[REGION_CORE]),
      .test_reset     (test_reset[REGION_CORE]),
      .scan_en        (scan_en),
      .mode_sync      (mode_sync),
      .take           (lane_take[l]),
      .posting        (lane_posting[l]),
      .able           (lane_able[l]),
      .idle           (lane_idle[l]),
      .result_valid   (lane_valid[l]),
      .result_shard   (lane_shard[l]),
      .result_score   (lane_score[l]),
      .result_grant   (lane_grant[l]),
      .weight_write   (weight_write),
      .weight_address (post_data_q[15:8]),
      .weight_word    (post_data_q[79:16]),
      .bist_clear     (bist_clear),
      .bist_ce        (bist_ce),
      .bist_write     (bist_write),
      .bist_address   (bist_address),
      .bist_data      (bist_data),
      .fail           (mbist_fail[BANKS + l])
    );

    // bank entry {score, slot, word} from shard {word, slot, bank}
    assign lane_bank[l]  = lane_shard[l][BANK_W-1:0];
    assign lane_entry[l] = {lane_score[l], lane_shard[l][BANK_W +: SLOT_W], lane_shard[l][SHARD_W-1 -: SRAM_ADDR_W]};
  end

  // crossbar
  lane_crossbar u_crossbar (
    .lane_valid  (lane_valid),
    .lane_bank   (lane_bank),
    .queue_count (queue_count),
    .lane_grant  (lane_grant),
    .bank_push   (bank_push)
  );

  // accumulator banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int REGION = (b < BANKS / 2) ? REGION_LOW : REGION_HIGH;

    acc_bank u_bank (
      .clk           (clk),
      .func_reset    (func_reset[REGION]),
      .test_reset    (test_reset[REGION]),
      .scan_en       (scan_en),
      .mode_sync     (mode_sync),
      .push          (bank_push[b]),
      .push_data     (lane_entry),
      .queue_count   (queue_count[b]),
      .idle          (bank_idle[b]),
      .read_request  (read_request[b]),
      .write_request (write_request[b]),
      .sweep_word    (sweep_word),
      .scan_slot     (scan_slot),
      .scan_score    (bank_score[b]),
      .bist_clear    (bist_clear),
      .bist_ce       (bist_ce),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .fail          (mbist_fail[b])
    );
  end

  // commands
  assign command_valid = post_valid_q & post_cfg_q;

  part_control u_control (
    .clk            (clk),
    .reset          (func_reset[REGION_CORE]),
    .command_valid  (command_valid),
    .command_opcode (post_data_q[7:0]),
    .lanes_drained  (intake_empty & (&lane_idle)),
    .banks_drained  (&bank_idle),
    .start_clear    (start_clear),
    .start_scan     (start_scan),
    .weight_write   (weight_write),
    .clear_done     (clear_done),
    .list_done      (list_done),
    .part_ack       (part_ack)
  );

  // final scan and heap
  bank_sweep u_sweep (
    .clk           (clk),
    .reset         (func_reset[REGION_RESULT]),
    .start_clear   (start_clear),
    .start_scan    (start_scan),
    .clear_done    (clear_done),
    .sweep_word    (sweep_word),
    .read_request  (read_request),
    .write_request (write_request),
    .scan_slot     (scan_slot),
    .bank_score    (bank_score),
    .insert_valid  (insert_valid),
    .insert_score  (insert_score),
    .insert_index  (insert_index),
    .insert_last   (insert_last)
  );

  topk_heap u_heap (
    .clk          (clk),
    .reset        (func_reset[REGION_RESULT]),
    .scan_en      (scan_en),
    .insert_valid (insert_valid),
    .insert_score (insert_score),
    .insert_index (insert_index),
    .insert_last  (insert_last),
    .res_ready    (res_ready_q),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_score    (res_score),
    .res_index    (res_index),
    .list_done    (list_done)
  );

  // memory BIST
  mbist_engine u_mbist (
    .clk          (clk),
    .test_reset   (test_reset[REGION_CORE]),
    .mode_sync    (mode_sync),
    .mbist_start  (mbist_start),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .mbist_done   (mbist_done)
  );

  // The chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
