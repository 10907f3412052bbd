// BIST start: synchronizer, rising edge and one pulse per column
module mbist_start_sync #(
  parameter int COLUMNS = 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               mbist_start,
  input  logic               mode_sync,
  output logic [COLUMNS-1:0] start_pulse
);

  logic start_sync;
  logic start_seen;
  logic start_edge;

  sync_2ff u_start_sync (
    .clk      (clk),
    .async_in (mbist_start),
    .sync_out (start_sync)
  );

  // A start held high through reset is not an edge, so the last value
  // resets to one.
  always_ff @(posedge clk) begin
    if (reset) begin
      start_seen <= 1'b1;
      start_edge <= 1'b0;
    end else begin
      start_seen <= start_sync;
      start_edge <= start_sync & ~start_seen & mode_sync;
    end
  end

  // Every column gets its own copy after the same number of stages.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        start_pulse[c] <= 1'b0;
      end else begin
        start_pulse[c] <= start_edge;
      end
    end
  end

endmodule
