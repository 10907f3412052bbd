// Lane to bank crossbar grants
module lane_crossbar
  import bm25_pkg::*;
#(
  parameter int COUNT_W = $clog2(BANK_QUEUE_DEPTH + 1)
) (
  input  logic [LANES-1:0]                  lane_valid,
  input  logic [LANES-1:0][BANK_W-1:0]      lane_bank,
  input  logic [BANKS-1:0][COUNT_W-1:0]     queue_count,
  output logic [LANES-1:0]                  lane_grant,
  output logic [BANKS-1:0][LANES-1:0]       bank_push
);

  logic [BANKS-1:0] one_free;
  logic [BANKS-1:0] two_free;
  logic             same_bank;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      one_free[b] = queue_count[b] < COUNT_W'(BANK_QUEUE_DEPTH);
      two_free[b] = queue_count[b] < COUNT_W'(BANK_QUEUE_DEPTH - 1);
    end
  end

  // Lane 1 needs two free entries when lane 0 aims at the same bank, even
  // if lane 0 is held, so that two pushes never meet one free entry.
  assign same_bank     = lane_valid[0] & (lane_bank[0] == lane_bank[1]);
  assign lane_grant[0] = lane_valid[0] & one_free[lane_bank[0]];
  assign lane_grant[1] = lane_valid[1] & (same_bank ? two_free[lane_bank[1]] : one_free[lane_bank[1]]);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign bank_push[b][l] = lane_grant[l] & (lane_bank[l] == BANK_W'(b));
    end
  end

endmodule
