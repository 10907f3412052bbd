// Two-entry register slice with a registered ready.
// The head entry drives the router straight from its flops, and a beat
// that arrives while the head is held waits in the skid entry. Ready
// falls when the skid entry fills or the unit is closed, and at the edge at
// which the reset rises, so that no beat is taken while it is asserted.
module axis_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_next,
  input  logic             scan_en,
  input  logic             open,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             push;
  logic             head_load;
  logic             head_enable;
  logic             skid_enable;
  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;
  logic             head_clk;
  logic             skid_clk;

  assign push        = in_valid & in_ready;
  assign head_load   = ~out_valid | out_pop;

  // The entries load whenever a beat could arrive, whether or not one does,
  // which keeps the stream's valid off the clock gates' enables and the pop
  // off the skid entry's. An entry loaded without a beat is never read,
  // because its valid flag stays low, and a full skid entry drops ready.
  assign head_enable = head_load & (skid_valid | in_ready);
  assign skid_enable = in_ready & out_valid;

  assign skid_valid_next = skid_valid ? ~head_load : (push & ~head_load);

  // entries
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // valid flags and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= (out_valid & ~out_pop) | skid_valid | push;
      skid_valid <= skid_valid_next;
      in_ready   <= open & ~skid_valid_next & ~reset_next;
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
      assert (!out_pop || out_valid)
        else $error("register slice popped while empty");
      assert (!(skid_valid && push))
        else $error("register slice accepted a beat with both entries full");
    end
  end
`endif

endmodule
