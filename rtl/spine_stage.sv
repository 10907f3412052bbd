// Spine register for the sub-beat bus, data gated by its load enable
module spine_stage #(
  parameter int WIDTH      = 8,
  parameter bit LOAD_AHEAD = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_load,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic load;
  logic data_clk;

  // With LOAD_AHEAD set, in_load comes a cycle early and is registered
  // here, so the gate enable is a flop beside the gate copies and not a net
  // along the spine. The keep stops synthesis from merging this flop
  // between stages that share in_load.
  if (LOAD_AHEAD) begin : g_load_ahead
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        load <= 1'b0;
      end else begin
        load <= in_load;
      end
    end
  end else begin : g_load_now
    assign load = in_load;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Copies of this stage load the same data, and the keep on the
  // processes stops synthesis from merging them across instances.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  (* keep *)
  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
