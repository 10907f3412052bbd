// Partition reset pipeline, one second stage per region
module part_reset #(
  parameter int REGIONS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mbist_mode,
  output logic               mode_sync,
  output logic [REGIONS-1:0] test_reset,
  output logic [REGIONS-1:0] func_reset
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

  // The region copies have the same input, so their registers carry keep
  // to stop synthesis from merging them back into one high-fanout flop.
  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    logic test_stage;
    logic func_stage;

    (* keep *) always_ff @(posedge clk) begin
      test_stage <= ~rst_n_stage;
      func_stage <= ~rst_n_stage | mode_sync;
    end

    assign test_reset[r] = test_stage;
    assign func_reset[r] = func_stage;
  end

endmodule
