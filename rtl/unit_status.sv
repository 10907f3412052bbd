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

  logic [PART_N-1:0]      done_copy;
  logic [UNIT_MACROS-1:0] fail_copy;
  logic                   selected;

  // The partitions' status bits are registered once before they are
  // combined, because the partitions span the die and the OR of all 80 fail
  // bits would not reach one register in a cycle. Every status output is
  // one cycle later for it. The collars keep their fail bits sticky until
  // the next start or reset, so the status read takes this copy.
  // macro m = 10N + j
  always_ff @(posedge clk) begin
    if (reset) begin
      done_copy <= '0;
      fail_copy <= '0;
    end else begin
      done_copy <= part_done;
      fail_copy <= part_fail;
    end
  end

  assign fail_bits = fail_copy;
  assign selected  = (mbist_sel < 7'(UNIT_MACROS)) ? fail_copy[mbist_sel] : 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      mbist_done     <= 1'b0;
      mbist_fail     <= 1'b0;
      mbist_sel_fail <= 1'b0;
    end else begin
      mbist_done     <= &done_copy;
      mbist_fail     <= |fail_copy;
      mbist_sel_fail <= selected;
    end
  end

endmodule
