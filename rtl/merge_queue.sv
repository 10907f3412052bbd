// Credit-fed input queue of a merge node.
// The head always sits in entry 0, so the node compares two registers.
// Entries shift toward the head on a pop, a new entry lands behind the last
// valid one, and each pop returns one credit a cycle later.
module merge_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0]            valid_next;
  logic [DEPTH-1:0]            valid_above;
  logic [DEPTH-1:0]            valid_below;
  logic [DEPTH:0][WIDTH-1:0]   data_chain;

  // Position DEPTH of the chain is the arriving entry.
  assign valid_above       = {1'b0, valid[DEPTH-1:1]};
  assign valid_below       = {valid[DEPTH-2:0], 1'b1};
  assign data_chain[DEPTH] = push_data;

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic             shift_in;
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    // The valid entries always form a run from entry 0, so an entry that
    // loads with a valid entry above it is shifting, with or without a pop.
    // That keeps the pop off the data select of every entry.
    assign shift_in      = valid_above[j];
    assign entry_enable  = pop ? valid[j] : (push & ~valid[j] & valid_below[j]);
    assign valid_next[j] = pop ? (valid_above[j] | (push & valid[j])) : (valid[j] | (push & valid_below[j]));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= shift_in ? data_chain[j + 1] : data_chain[DEPTH];
    end

    assign data_chain[j] = value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid  <= '0;
      credit <= 1'b0;
    end else begin
      valid  <= valid_next;
      credit <= pop;
    end
  end

  assign head_valid = valid[0];
  assign head_data  = data_chain[0];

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
      assert (!push || !valid[DEPTH-1] || pop)
        else $error("merge queue overflow");
      assert (!pop || head_valid)
        else $error("merge queue popped while empty");
      assert ((valid & ~valid_below) == '0)
        else $error("merge queue entries not a run from the head");
    end
  end
`endif

endmodule
