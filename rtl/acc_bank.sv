// Accumulator bank: queue, read-modify-write pipeline and collared SRAM.
// An update reads its word in R0, registers it in R1, adds its score to
// one slot in A and writes the whole word back from W. A read issues only
// in a cycle without a write, and A takes the word from W or from the
// write of the cycle before when either holds the same word.
module acc_bank
  import bm25_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   func_reset,
  input  logic                                   test_reset,
  input  logic                                   scan_en,
  input  logic                                   mode_sync,

  input  logic [LANES-1:0]                       push,
  input  logic [LANES-1:0][BANK_ENTRY_W-1:0]     push_data,
  output logic [$clog2(BANK_QUEUE_DEPTH+1)-1:0]  queue_count,
  output logic                                   idle,

  input  logic                                   read_request,
  input  logic                                   write_request,
  input  logic [SRAM_ADDR_W-1:0]                 sweep_word,
  input  logic [SLOT_W-1:0]                      scan_slot,
  output logic [SCORE_W-1:0]                     scan_score,

  input  logic                                   bist_clear,
  input  logic                                   bist_ce,
  input  logic                                   bist_write,
  input  logic [SRAM_ADDR_W-1:0]                 bist_address,
  input  logic                                   bist_data,
  output logic                                   fail
);

  logic                    head_valid;
  logic [BANK_ENTRY_W-1:0] head;
  logic [SRAM_ADDR_W-1:0]  head_word;
  logic                    pop;
  logic                    func_ce;
  logic [SRAM_ADDR_W-1:0]  func_address;
  logic                    scan_read;
  logic                    read_issued;

  logic                    r1_valid;
  logic [SCORE_W-1:0]      r1_score;
  logic [SLOT_W-1:0]       r1_slot;
  logic [SRAM_ADDR_W-1:0]  r1_word;
  logic [SRAM_DATA_W-1:0]  read_data;
  logic [SRAM_DATA_W-1:0]  read_word;
  logic                    read_clk;

  logic                    a_valid;
  logic [SCORE_W-1:0]      a_score;
  logic [SRAM_ADDR_W-1:0]  a_word;
  logic                    a_from_write;
  logic                    a_from_last;
  logic                    a_from_read;
  logic [SLOTS-1:0]        a_slot_hot;
  logic                    forward_write;
  logic                    forward_last;
  logic [SRAM_DATA_W-1:0]  base_word;
  logic [SCORE_W-1:0]      old_score;
  logic [SCORE_W:0]        sum;
  logic [SCORE_W-1:0]      new_score;
  logic [SRAM_DATA_W-1:0]  new_word;

  logic                    write_pending;
  logic [SRAM_DATA_W-1:0]  write_data;
  logic [SRAM_ADDR_W-1:0]  write_address;
  logic                    func_write_next;
  logic [SRAM_DATA_W-1:0]  func_wdata_next;
  logic [SRAM_DATA_W-1:0]  last_data;
  logic                    last_clk;

  bank_queue u_queue (
    .clk        (clk),
    .reset      (func_reset),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head       (head),
    .count      (queue_count)
  );

  // R0, read of the queue head
  assign head_word    = head[SRAM_ADDR_W-1:0];
  assign pop          = head_valid & ~write_pending & ~scan_read;
  assign func_ce      = write_pending | scan_read | head_valid;
  assign func_address = (write_pending | scan_read) ? write_address : head_word;

  always_ff @(posedge clk) begin
    if (func_reset) begin
      r1_valid    <= 1'b0;
      read_issued <= 1'b0;
      scan_read   <= 1'b0;
    end else begin
      r1_valid    <= pop;
      read_issued <= pop | scan_read;
      scan_read   <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      r1_score <= head[BANK_ENTRY_W-1 -: SCORE_W];
      r1_slot  <= head[SRAM_ADDR_W +: SLOT_W];
      r1_word  <= head_word;
    end
  end

  // R1, read data registered next to the macro
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_data;
  end

  // The update now in A will be in W next cycle, and the one now in W
  // will be the word written in the cycle before. Newer wins.
  assign forward_write = a_valid & (a_word == r1_word);
  assign forward_last  = ~forward_write & write_pending & (write_address == r1_word);

  always_ff @(posedge clk) begin
    if (func_reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= r1_valid;
    end
  end

  // The source and slot selects are registered one-hot to keep A short.
  always_ff @(posedge clk) begin
    if (r1_valid) begin
      a_score      <= r1_score;
      a_word       <= r1_word;
      a_from_write <= forward_write;
      a_from_last  <= forward_last;
      a_from_read  <= ~forward_write & ~forward_last;
      for (int k = 0; k < SLOTS; k++) begin
        a_slot_hot[k] <= r1_slot == SLOT_W'(k);
      end
    end
  end

  // A, newest copy of the word, slot select and saturating add
  assign base_word = ({SRAM_DATA_W{a_from_write}} & write_data)
                   | ({SRAM_DATA_W{a_from_last}} & last_data)
                   | ({SRAM_DATA_W{a_from_read}} & read_word);

  always_comb begin
    old_score = '0;
    for (int k = 0; k < SLOTS; k++) begin
      old_score = old_score | ({SCORE_W{a_slot_hot[k]}} & base_word[k*SCORE_W +: SCORE_W]);
    end
  end

  assign sum       = {1'b0, old_score} + {1'b0, a_score};
  assign new_score = sum[SCORE_W-1:0] | {SCORE_W{sum[SCORE_W]}};

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      new_word[k*SCORE_W +: SCORE_W] = a_slot_hot[k] ? new_score : base_word[k*SCORE_W +: SCORE_W];
    end
  end

  // W, write enable, address and data for the macro
  assign func_write_next = a_valid | write_request | scan_read;
  assign func_wdata_next = a_valid ? new_word : '0;

  // The clear sweep and the final scan use the W address for their reads
  // and zero writes as well.
  always_ff @(posedge clk) begin
    if (a_valid) begin
      write_address <= a_word;
    end else if (read_request | write_request) begin
      write_address <= sweep_word;
    end
  end

  // word written in the previous cycle
  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (write_pending),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_data <= write_data;
  end

  sram_collar u_collar (
    .clk             (clk),
    .test_reset      (test_reset),
    .scan_en         (scan_en),
    .mode_sync       (mode_sync),
    .func_ce         (func_ce),
    .func_address    (func_address),
    .func_write_next (func_write_next),
    .func_wdata_next (func_wdata_next),
    .write_pending   (write_pending),
    .write_data      (write_data),
    .read_data       (read_data),
    .bist_clear      (bist_clear),
    .bist_ce         (bist_ce),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .fail            (fail)
  );

  // scan output, one slot a cycle
  always_ff @(posedge clk) begin
    scan_score <= read_word[scan_slot*SCORE_W +: SCORE_W];
  end

  assign idle = ~head_valid & ~r1_valid & ~a_valid & ~write_pending;

endmodule
