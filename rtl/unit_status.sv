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

  logic [UNIT_MACROS-1:0] fail_flat;
  logic                   selected;

  // macro m = 10N + j
  // The collars keep their fail bits sticky until the next start or reset,
  // so the status read takes them as they are, without a copy here.
  assign fail_flat = part_fail;
  assign fail_bits = fail_flat;
  assign selected  = (mbist_sel < 7'(UNIT_MACROS)) ? fail_flat[mbist_sel] : 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      mbist_done     <= 1'b0;
      mbist_fail     <= 1'b0;
      mbist_sel_fail <= 1'b0;
    end else begin
      mbist_done     <= &part_done;
      mbist_fail     <= |fail_flat;
      mbist_sel_fail <= selected;
    end
  end

endmodule
