// Scoring lane: weight table read, IDF multiply and saturation.
// The weight read starts in the pop cycle and its data is registered in
// the next one. The multiply reduces the partial products to two rows in
// one stage and adds them in the next, and the product waits in the result
// register for its bank queue, saturating on the way. A lane that cannot
// push holds every stage, and the reads still in flight wait in a skid
// queue, so the lane takes no new posting until the skid has drained.
module score_lane
  import bm25_pkg::*;
(
  input  logic                      clk,
  input  logic                      func_reset,
  input  logic                      test_reset,
  input  logic                      scan_en,
  input  logic                      mode_sync,

  input  logic                      take,
  input  logic [INTAKE_ENTRY_W-1:0] posting,
  output logic                      able,
  output logic                      idle,

  output logic                      result_valid,
  output logic [SHARD_W-1:0]        result_shard,
  output logic [SCORE_W-1:0]        result_score,
  input  logic                      result_grant,

  input  logic                      weight_write,
  input  logic [SRAM_ADDR_W-1:0]    weight_address,
  input  logic [SRAM_DATA_W-1:0]    weight_word,

  input  logic                      bist_clear,
  input  logic                      bist_ce,
  input  logic                      bist_write,
  input  logic [SRAM_ADDR_W-1:0]    bist_address,
  input  logic                      bist_data,
  output logic                      fail
);

  localparam int INDEX_W   = TF_W + LNORM_W;
  localparam int PRODUCT_W = WEIGHT_W + IDF_W;
  localparam int SCALED_W  = PRODUCT_W - SCORE_SHIFT;
  localparam int ITEM_W    = WEIGHT_W + IDF_W + SHARD_W;

  logic [SHARD_W-1:0]         posting_shard;
  logic [INDEX_W-1:0]         posting_index;
  logic [IDF_W-1:0]           posting_idf;
  logic                       write_pending;
  logic [SRAM_DATA_W-1:0]     read_data;
  logic                       func_ce;
  logic [SRAM_ADDR_W-1:0]     func_address;
  logic                       stall;

  logic                       read_valid;
  logic [1:0]                 read_entry;
  logic [IDF_W-1:0]           read_idf;
  logic [SHARD_W-1:0]         read_shard;
  logic [WEIGHT_W-1:0]        read_weight;

  logic [ITEM_W-1:0]          read_item;
  logic [1:0]                 skid_count;
  logic [ITEM_W-1:0]          skid [2];
  logic                       skid_advance;
  logic                       skid_arrival;

  logic                       weight_valid;
  logic [WEIGHT_W-1:0]        weight;
  logic [IDF_W-1:0]           weight_idf;
  logic [SHARD_W-1:0]         weight_shard;

  logic [PRODUCT_W-1:0]       partial [IDF_W];
  logic [1:0][PRODUCT_W-1:0]  reduced;
  logic                       part_valid;
  logic [1:0][PRODUCT_W-1:0]  part_rows;
  logic [SHARD_W-1:0]         part_shard;
  logic                       part_enable;
  logic                       part_clk;
  logic [SCALED_W-1:0]        scaled;
  logic [SCALED_W-1:0]        result_scaled;

  // The low product bits only carry into the score.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_W-1:0]       product;
  /* verilator lint_on UNUSEDSIGNAL */

  // Three rows in, two out with the same total. The carry out of the top
  // bit is dropped, which is exact because the product fits in 32 bits.
  function automatic logic [PRODUCT_W-1:0] carry_save_sum(logic [PRODUCT_W-1:0] a, logic [PRODUCT_W-1:0] b, logic [PRODUCT_W-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [PRODUCT_W-1:0] carry_save_carry(logic [PRODUCT_W-1:0] a, logic [PRODUCT_W-1:0] b, logic [PRODUCT_W-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // posting fields {idf, lnorm, tf, shard}
  assign posting_shard = posting[SHARD_W-1:0];
  assign posting_index = {posting[SHARD_W +: TF_W], posting[SHARD_W + TF_W +: LNORM_W]};
  assign posting_idf   = posting[INTAKE_ENTRY_W-1 -: IDF_W];

  // weight word {tf, lnorm}[9:2] through the address select
  assign func_ce      = write_pending | take;
  assign func_address = write_pending ? weight_address : posting_index[INDEX_W-1:2];

  sram_collar u_collar (
    .clk             (clk),
    .test_reset      (test_reset),
    .scan_en         (scan_en),
    .mode_sync       (mode_sync),
    .func_ce         (func_ce),
    .func_address    (func_address),
    .func_write_next (weight_write),
    .func_wdata_next (weight_word),
    .write_pending   (write_pending),
    .write_data      (),
    .read_data       (read_data),
    .bist_clear      (bist_clear),
    .bist_ce         (bist_ce),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .fail            (fail)
  );

  always_ff @(posedge clk) begin
    if (func_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      read_entry <= posting_index[1:0];
      read_idf   <= posting_idf;
      read_shard <= posting_shard;
    end
  end

  // entry select at the macro output
  assign read_weight  = read_data[read_entry*WEIGHT_W +: WEIGHT_W];
  assign read_item    = {read_weight, read_idf, read_shard};
  assign stall        = result_valid & ~result_grant;
  assign able         = skid_count == '0;
  assign skid_advance = ~stall & (skid_count != '0);
  assign skid_arrival = read_valid & (stall | (skid_count != '0));

  // The skid is a two-entry queue, oldest first. A pop needs an empty skid
  // and does not look at the stall, which keeps the bank queue levels out
  // of the pop and weight read paths. Both reads in flight when a stall
  // starts then fit in the skid.
  always_ff @(posedge clk) begin
    if (func_reset) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count - 2'(skid_advance) + 2'(skid_arrival);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_advance) begin
      skid[0] <= (skid_count == 2'd2) ? skid[1] : read_item;
    end else if (skid_arrival & (skid_count == '0)) begin
      skid[0] <= read_item;
    end
    if (skid_arrival & (skid_count == 2'd1) & stall) begin
      skid[1] <= read_item;
    end
  end

  always_ff @(posedge clk) begin
    if (func_reset) begin
      weight_valid <= 1'b0;
    end else if (~stall) begin
      weight_valid <= (skid_count != '0) | read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_advance) begin
      {weight, weight_idf, weight_shard} <= skid[0];
    end else if (~stall & read_valid) begin
      {weight, weight_idf, weight_shard} <= read_item;
    end
  end

  // partial products reduced to two rows
  always_comb begin
    logic [PRODUCT_W-1:0] level_one   [11];
    logic [PRODUCT_W-1:0] level_two   [8];
    logic [PRODUCT_W-1:0] level_three [6];
    logic [PRODUCT_W-1:0] level_four  [4];
    logic [PRODUCT_W-1:0] level_five  [3];

    for (int j = 0; j < IDF_W; j++) begin
      partial[j] = weight_idf[j] ? (PRODUCT_W'(weight) << j) : '0;
    end

    // 16 to 11
    for (int g = 0; g < 5; g++) begin
      level_one[2*g]   = carry_save_sum(partial[3*g], partial[3*g+1], partial[3*g+2]);
      level_one[2*g+1] = carry_save_carry(partial[3*g], partial[3*g+1], partial[3*g+2]);
    end
    level_one[10] = partial[15];

    // 11 to 8
    for (int g = 0; g < 3; g++) begin
      level_two[2*g]   = carry_save_sum(level_one[3*g], level_one[3*g+1], level_one[3*g+2]);
      level_two[2*g+1] = carry_save_carry(level_one[3*g], level_one[3*g+1], level_one[3*g+2]);
    end
    level_two[6] = level_one[9];
    level_two[7] = level_one[10];

    // 8 to 6
    for (int g = 0; g < 2; g++) begin
      level_three[2*g]   = carry_save_sum(level_two[3*g], level_two[3*g+1], level_two[3*g+2]);
      level_three[2*g+1] = carry_save_carry(level_two[3*g], level_two[3*g+1], level_two[3*g+2]);
    end
    level_three[4] = level_two[6];
    level_three[5] = level_two[7];

    // 6 to 4
    for (int g = 0; g < 2; g++) begin
      level_four[2*g]   = carry_save_sum(level_three[3*g], level_three[3*g+1], level_three[3*g+2]);
      level_four[2*g+1] = carry_save_carry(level_three[3*g], level_three[3*g+1], level_three[3*g+2]);
    end

    // 4 to 3 to 2
    level_five[0] = carry_save_sum(level_four[0], level_four[1], level_four[2]);
    level_five[1] = carry_save_carry(level_four[0], level_four[1], level_four[2]);
    level_five[2] = level_four[3];
    reduced[0]    = carry_save_sum(level_five[0], level_five[1], level_five[2]);
    reduced[1]    = carry_save_carry(level_five[0], level_five[1], level_five[2]);
  end

  assign part_enable = ~stall & weight_valid;

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (part_enable),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_rows  <= reduced;
    part_shard <= weight_shard;
  end

  always_ff @(posedge clk) begin
    if (func_reset) begin
      part_valid <= 1'b0;
    end else if (~stall) begin
      part_valid <= weight_valid;
    end
  end

  // final add and shift
  assign product = part_rows[0] + part_rows[1];
  assign scaled  = product[PRODUCT_W-1:SCORE_SHIFT];

  always_ff @(posedge clk) begin
    if (func_reset) begin
      result_valid <= 1'b0;
    end else if (~stall) begin
      result_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (~stall & part_valid) begin
      result_shard  <= part_shard;
      result_scaled <= scaled;
    end
  end

  // saturation on the way to the bank queue
  assign result_score = result_scaled[SCORE_W-1:0] | {SCORE_W{|result_scaled[SCALED_W-1:SCORE_W]}};

  assign idle = ~read_valid & (skid_count == '0) & ~weight_valid & ~part_valid & ~result_valid;

`ifndef SYNTHESIS
  // The checks start once a reset has been held for six cycles. The state
  // before it is arbitrary, and from a random start the reset stages ahead
  // of this module (four at most, in a partition) can pulse the reset
  // before the real one arrives; a run of six includes the real reset,
  // whose minimum length is eight cycles.
  logic       checks_on = 1'b0;
  logic [2:0] reset_run = '0;

  always_ff @(posedge clk) begin
    reset_run <= !func_reset ? 3'd0 : ((reset_run == 3'd6) ? reset_run : reset_run + 3'd1);
    if (func_reset && reset_run >= 3'd5) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !func_reset) begin
      assert (!(skid_arrival && skid_count == 2'd2))
        else $error("lane skid overrun");
      assert (!(take && write_pending))
        else $error("lane read during weight write");
    end
  end
`endif

endmodule
