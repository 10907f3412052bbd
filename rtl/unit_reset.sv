// Unit reset pipeline and the one mbist_mode synchronizer of the unit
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
  output logic               func_reset_next,
  output logic [COLUMNS-1:0] part_rst_n,
  output logic [COLUMNS-1:0] part_mode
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
  // The value that func_reset takes at the next edge, so that a port's
  // ready can fall at the same edge as the reset rises.
  assign func_reset_next = ~rst_n_stage | mode_sync;

  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    (* keep *)
    always_ff @(posedge clk) begin
      func_reset[r] <= func_reset_next;
    end
  end

  // The partitions take the synchronized mode through one register a
  // column, as they take rst_n, so all eight see each change at one edge.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    (* keep *)
    always_ff @(posedge clk) begin
      part_rst_n[c] <= rst_n_stage;
      part_mode[c]  <= mode_sync;
    end
  end

endmodule
