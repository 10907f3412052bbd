// One stage of the systolic top-k list
module heap_stage
  import bm25_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               shift,

  input  logic               carry_in_valid,
  input  logic [SCORE_W-1:0] carry_in_score,
  input  logic [SHARD_W-1:0] carry_in_index,

  input  logic               below_valid,
  input  logic [SCORE_W-1:0] below_score,
  input  logic [SHARD_W-1:0] below_index,

  output logic               entry_valid,
  output logic [SCORE_W-1:0] entry_score,
  output logic [SHARD_W-1:0] entry_index,

  output logic               carry_out_valid,
  output logic [SCORE_W-1:0] carry_out_score,
  output logic [SHARD_W-1:0] carry_out_index
);

  logic carry_wins;
  logic entry_enable;
  logic entry_clk;
  logic carry_clk;

  // A lower index wins a tie, so the index enters the key inverted.
  assign carry_wins = carry_in_valid
                    & (~entry_valid | ({carry_in_score, ~carry_in_index} > {entry_score, ~entry_index}));

  // entry
  assign entry_enable = shift | carry_wins;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (shift) begin
      entry_score <= below_score;
      entry_index <= below_index;
    end else begin
      entry_score <= carry_in_score;
      entry_index <= carry_in_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else if (shift) begin
      entry_valid <= below_valid;
    end else if (carry_wins) begin
      entry_valid <= 1'b1;
    end
  end

  // loser passes down
  clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (carry_in_valid),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    if (carry_wins) begin
      carry_out_score <= entry_score;
      carry_out_index <= entry_index;
    end else begin
      carry_out_score <= carry_in_score;
      carry_out_index <= carry_in_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | shift) begin
      carry_out_valid <= 1'b0;
    end else if (carry_wins) begin
      carry_out_valid <= entry_valid;
    end else begin
      carry_out_valid <= carry_in_valid;
    end
  end

endmodule
