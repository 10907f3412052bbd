// Per-term IDF table, one gated register per term slot
module idf_table
  import bm25_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              write,
  input  logic [TERM_W-1:0] write_term,
  input  logic [IDF_W-1:0]  write_value,

  input  logic [TERM_W-1:0] read_term,
  output logic [IDF_W-1:0]  read_value
);

  logic [TERMS-1:0][IDF_W-1:0] entry;

  // Reset clears the table through the gated clocks, so every gate is
  // enabled while reset is asserted.
  for (genvar t = 0; t < TERMS; t++) begin : g_term
    logic             entry_enable;
    logic             entry_clk;
    logic [IDF_W-1:0] value;

    assign entry_enable = reset | (write & (write_term == TERM_W'(t)));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= write_value;
      end
    end

    assign entry[t] = value;
  end

  assign read_value = entry[read_term];

endmodule
