// Four-deep bank queue that takes one push from each lane in a cycle.
// The head always sits in entry 0, so its word address comes straight
// from a register. A pop shifts the entries down and new entries land
// behind the last valid one, lane 0 ahead of lane 1.
module bank_queue
  import bm25_pkg::*;
#(
  parameter int WIDTH = BANK_ENTRY_W,
  parameter int DEPTH = BANK_QUEUE_DEPTH
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic [LANES-1:0]           push,
  input  logic [LANES-1:0][WIDTH-1:0] push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH:0][WIDTH-1:0]   candidate;
  logic [DEPTH-1:0][WIDTH-1:0] entry_next;
  logic [WIDTH-1:0]            first_data;
  logic [COUNT_W-1:0]          count_next;
  logic                        entry_enable;
  logic                        entry_clk;

  // arrival order
  assign first_data = push[0] ? push_data[0] : push_data[1];

  // Candidate m is what position m holds before the pop shifts it down.
  always_comb begin
    for (int m = 0; m <= DEPTH; m++) begin
      if (m < DEPTH && COUNT_W'(m) < count) begin
        candidate[m] = entry[m];
      end else if (COUNT_W'(m) == count) begin
        candidate[m] = first_data;
      end else begin
        candidate[m] = push_data[1];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      entry_next[j] = pop ? candidate[j + 1] : candidate[j];
    end
  end

  // entries
  assign entry_enable = pop | (|push);

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= entry_next;
  end

  // occupancy
  assign count_next = count - COUNT_W'(pop) + COUNT_W'(push[0]) + COUNT_W'(push[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  assign head_valid = count != '0;
  assign head       = entry[0];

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
      assert (int'(count) + int'(push[0]) + int'(push[1]) <= DEPTH + int'(pop))
        else $error("bank queue overflow: count %0d, push %b, pop %b", count, push, pop);
      assert (!pop || count != '0)
        else $error("bank queue pop while empty");
    end
  end
`endif

endmodule
