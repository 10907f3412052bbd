// Systolic top-k heap and result port.
// Each score enters at stage 0 and every stage keeps the better of its
// entry and the arriving carry, passing the other one down a cycle later.
// After the last score the list settles for HEAP_DEPTH cycles and then
// shifts out best first, one entry for each result credit.
module topk_heap
  import bm25_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               insert_valid,
  input  logic [SCORE_W-1:0] insert_score,
  input  logic [SHARD_W-1:0] insert_index,
  input  logic               insert_last,

  input  logic               res_ready,
  output logic               res_valid,
  output logic               res_last,
  output logic [SCORE_W-1:0] res_score,
  output logic [SHARD_W-1:0] res_index,
  output logic               list_done
);

  localparam int DEPTH_W  = $clog2(HEAP_DEPTH + 1);
  localparam int CREDIT_W = $clog2(RES_CREDITS + 1);

  typedef enum logic [1:0] {
    FILL,
    SETTLE,
    DRAIN,
    RETURN
  } phase_t;

  phase_t                            phase;
  logic [DEPTH_W-1:0]                settle_count;
  logic [DEPTH_W-1:0]                sent;
  logic [CREDIT_W-1:0]               credits;
  logic                              send;
  logic                              shift;

  // The carry out of the bottom stage falls off the list.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HEAP_DEPTH:0]               carry_valid;
  logic [HEAP_DEPTH:0][SCORE_W-1:0]  carry_score;
  logic [HEAP_DEPTH:0][SHARD_W-1:0]  carry_index;
  logic [HEAP_DEPTH:0]               entry_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HEAP_DEPTH:0][SCORE_W-1:0]  entry_score;
  logic [HEAP_DEPTH:0][SHARD_W-1:0]  entry_index;

  // stage array
  assign carry_valid[0] = insert_valid;
  assign carry_score[0] = insert_score;
  assign carry_index[0] = insert_index;

  assign entry_valid[HEAP_DEPTH] = 1'b0;
  assign entry_score[HEAP_DEPTH] = '0;
  assign entry_index[HEAP_DEPTH] = '0;

  for (genvar s = 0; s < HEAP_DEPTH; s++) begin : g_stage
    heap_stage u_stage (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .shift           (shift),
      .carry_in_valid  (carry_valid[s]),
      .carry_in_score  (carry_score[s]),
      .carry_in_index  (carry_index[s]),
      .below_valid     (entry_valid[s + 1]),
      .below_score     (entry_score[s + 1]),
      .below_index     (entry_index[s + 1]),
      .entry_valid     (entry_valid[s]),
      .entry_score     (entry_score[s]),
      .entry_index     (entry_index[s]),
      .carry_out_valid (carry_valid[s + 1]),
      .carry_out_score (carry_score[s + 1]),
      .carry_out_index (carry_index[s + 1])
    );
  end

  // A returned credit is used in the cycle it is seen.
  assign send  = (phase == DRAIN) & ((credits != '0) | res_ready);
  assign shift = send;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_W'(RES_CREDITS);
    end else begin
      credits <= credits + CREDIT_W'(res_ready) - CREDIT_W'(send);
    end
  end

  // The last score reaches the bottom stage HEAP_DEPTH - 1 cycles after it
  // enters, so the first shift waits until then.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase        <= FILL;
      settle_count <= '0;
      sent         <= '0;
      list_done    <= 1'b0;
    end else begin
      list_done <= 1'b0;
      case (phase)
        FILL: begin
          if (insert_valid & insert_last) begin
            phase        <= SETTLE;
            settle_count <= DEPTH_W'(HEAP_DEPTH - 1);
          end
        end
        SETTLE: begin
          settle_count <= settle_count - 1'b1;
          if (settle_count == DEPTH_W'(1)) begin
            phase <= DRAIN;
            sent  <= '0;
          end
        end
        DRAIN: begin
          if (send) begin
            sent <= sent + 1'b1;
            if (sent == DEPTH_W'(HEAP_DEPTH - 1)) begin
              phase <= RETURN;
            end
          end
        end
        default: begin
          if (credits + CREDIT_W'(res_ready) == CREDIT_W'(RES_CREDITS)) begin
            phase     <= FILL;
            list_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // result port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
      res_score <= '0;
      res_index <= '0;
    end else begin
      res_valid <= send;
      res_last  <= send & (sent == DEPTH_W'(HEAP_DEPTH - 1));
      if (send) begin
        res_score <= entry_score[0];
        res_index <= entry_index[0];
      end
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
      assert (int'(credits) + int'(res_ready) <= RES_CREDITS + int'(send))
        else $error("result credit overflow");
      assert (!(insert_valid && phase != FILL))
        else $error("score inserted while the list drains");
    end
  end
`endif

endmodule
