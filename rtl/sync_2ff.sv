// Two-flop synchronizer for a level from outside the clock domain
module sync_2ff (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic meta;

  always_ff @(posedge clk) begin
    meta     <= async_in;
    sync_out <= meta;
  end

endmodule
