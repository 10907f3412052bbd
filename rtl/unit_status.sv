// Memory BIST status collected from the eight partitions
module unit_status
  import bm25_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic [PART_N-1:0]                       part_done,
  input  logic [PART_N-1:0][PART_MACROS-1:0]      part_fail,
  input  logic [6:0]                              mbist_sel,
  output logic                                    mbist_done,
  output logic                                    mbist_fail,
  output logic                                    mbist_sel_fail,
  output logic [UNIT_MACROS-1:0]                  fail_bits
);

  logic [PART_N-1:0] done_copy;
  logic [PART_N-1:0] fail_copy;
  logic [PART_N-1:0] selected_copy;

  // The partitions span the die, so each one's status is reduced and
  // registered before the bits are combined, and every status output is a
  // cycle later for it. The top's own flops fill its four scan chains
  // almost to the limit of 2,000 each, so only three bits a partition are
  // kept. The collars keep their fail bits sticky until the next start or
  // reset, and the status read takes them directly.
  // macro m = 10N + j
  for (genvar n = 0; n < PART_N; n++) begin : g_part
    logic chosen;

    assign chosen = (mbist_sel >= 7'(n * PART_MACROS)) & (mbist_sel < 7'((n + 1) * PART_MACROS));

    always_ff @(posedge clk) begin
      if (reset) begin
        done_copy[n]     <= 1'b0;
        fail_copy[n]     <= 1'b0;
        selected_copy[n] <= 1'b0;
      end else begin
        done_copy[n]     <= part_done[n];
        fail_copy[n]     <= |part_fail[n];
        selected_copy[n] <= chosen & part_fail[n][mbist_sel - 7'(n * PART_MACROS)];
      end
    end
  end

  assign fail_bits = part_fail;

  always_ff @(posedge clk) begin
    if (reset) begin
      mbist_done     <= 1'b0;
      mbist_fail     <= 1'b0;
      mbist_sel_fail <= 1'b0;
    end else begin
      mbist_done     <= &done_copy;
      mbist_fail     <= |fail_copy;
      mbist_sel_fail <= |selected_copy;
    end
  end

endmodule
