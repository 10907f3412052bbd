// Unit reset pipeline and mbist_mode synchronizer
module unit_reset #(
  parameter int REGIONS = 4,
  parameter int COLUMNS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mbist_mode,
  output logic               mode_sync,
  output logic               test_reset,
  output logic [REGIONS-1:0] func_reset,
  output logic [COLUMNS-1:0] part_rst_n
);

  logic rst_n_stage;

  always_ff @(posedge clk) begin
    rst_n_stage <= rst_n;
  end

  sync_2ff u_mode_sync (
    .clk      (clk),
    .async_in (mbist_mode),
    .sync_out (mode_sync)
  );

  always_ff @(posedge clk) begin
    test_reset <= ~rst_n_stage;
  end

  // The copies of the second stage share one input, so the keep on the
  // processes stops synthesis from merging them back into one flop.
  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    (* keep *)
    always_ff @(posedge clk) begin
      func_reset[r] <= ~rst_n_stage | mode_sync;
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    (* keep *)
    always_ff @(posedge clk) begin
      part_rst_n[c] <= rst_n_stage;
    end
  end

endmodule
