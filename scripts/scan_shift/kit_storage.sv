// Two-state stand-ins for the storage primitives of the kit's sequential cell models

// Rising-edge capture, updated in the nonblocking region so that every flop
// on a buffered or gated clock samples the value from before the edge.
module altos_dff (
  output logic q,
  input  logic v,
  input  logic clk,
  input  logic d,
  input  logic xcr
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule

// Marks a clock that goes unknown, which two-state simulation never shows
module altos_dff_err (
  output logic q,
  input  logic clk,
  input  logic d
);

  assign q = 1'b0;

endmodule

// Transparent while clk is high
module altos_latch (
  output logic q,
  input  logic v,
  input  logic clk,
  input  logic d
);

  always_latch begin
    if (clk) q = d;
  end

endmodule
