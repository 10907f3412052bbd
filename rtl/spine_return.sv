// Spine register for pulses and levels running back along the spine
module spine_return #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      out_data <= '0;
    end else begin
      out_data <= in_data;
    end
  end

endmodule
