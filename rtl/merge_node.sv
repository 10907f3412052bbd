// Two-way merge of sorted result lists.
// The node passes on the better of its two queue heads, higher score first
// and then the lower window-local doc ID, and takes only the other input
// once one list has shown its last entry. While the root asks for a drop,
// both inputs are popped and discarded until each list has ended, and the
// node then reports itself finished to its parent.
module merge_node
  import bm25_pkg::*;
#(
  parameter int CREDITS       = TREE_CREDITS,
  parameter bit CREDIT_BYPASS = 1'b0,
  parameter int KEY_WIDTH     = KEY_W
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 drop,

  input  logic                 a_valid,
  input  logic                 a_last,
  input  logic [SCORE_W-1:0]   a_score,
  input  logic [KEY_WIDTH-1:0] a_key,
  input  logic                 a_finished,
  output logic                 a_pop,

  input  logic                 b_valid,
  input  logic                 b_last,
  input  logic [SCORE_W-1:0]   b_score,
  input  logic [KEY_WIDTH-1:0] b_key,
  input  logic                 b_finished,
  output logic                 b_pop,

  input  logic [1:0]           out_credit,
  output logic                 out_valid,
  output logic                 out_last,
  output logic [SCORE_W-1:0]   out_score,
  output logic [KEY_WIDTH-1:0] out_key,
  output logic                 finished
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic                drop_q;
  logic                clear;
  logic                a_done;
  logic                b_done;
  logic                a_end;
  logic                b_end;
  logic                a_better;
  logic                take_a;
  logic                take_b;
  logic                credit_ok;
  logic                send;
  logic [CREDIT_W-1:0] credits;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= drop;
    end
  end

  // The end of a drop closes the window, so the list flags start over.
  assign clear = drop_q & ~drop;

  // A child that is finished has no last entry left to send.
  assign a_end = a_done | (drop_q & a_finished);
  assign b_end = b_done | (drop_q & b_finished);

  // selection
  assign a_better  = {a_score, ~a_key} > {b_score, ~b_key};
  assign take_a    = ~a_end & a_valid & (b_end | (b_valid & a_better));
  assign take_b    = ~b_end & b_valid & (a_end | (a_valid & ~a_better));
  assign send      = ~drop_q & (take_a | take_b) & credit_ok;

  // Without CREDIT_BYPASS a returned credit counts from the next cycle, so
  // the credit flag from the parent's queue, which may stand far along the
  // spine, reaches only the count and not the pops and queue gate enables.
  // Four credits still cover the four-cycle loop through that queue.
  if (CREDIT_BYPASS) begin : g_credit_bypass
    assign credit_ok = (credits != '0) | (out_credit != '0);
  end else begin : g_credit_count
    assign credit_ok = credits != '0;
  end

  assign a_pop = drop_q ? a_valid : (take_a & credit_ok);
  assign b_pop = drop_q ? b_valid : (take_b & credit_ok);

  // list state
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      a_done   <= 1'b0;
      b_done   <= 1'b0;
      finished <= 1'b0;
    end else begin
      if (a_pop & a_last) begin
        a_done <= 1'b1;
      end
      if (b_pop & b_last) begin
        b_done <= 1'b1;
      end
      finished <= drop_q & a_end & b_end & ~a_valid & ~b_valid;
    end
  end

  // output credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_W'(CREDITS);
    end else begin
      credits <= credits + CREDIT_W'(out_credit) - CREDIT_W'(send);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= send;
      out_last  <= send & (take_a ? (a_last & b_end) : (b_last & a_end));
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_score <= take_a ? a_score : b_score;
      out_key   <= take_a ? a_key : b_key;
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
      assert (int'(credits) + int'(out_credit) <= CREDITS + int'(send))
        else $error("merge node credit overflow");
    end
  end
`endif

endmodule
