// Simulation model of the kit's fakeram_256x64 macro
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  import bench_pkg::*;

  logic [63:0] mem [0:255];
  logic [63:0] noise;
  int id;

  function automatic logic [63:0] xorshift(logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  initial begin
    id = register_macro($sformatf("%m"));
    noise = 64'h9e37_79b9_7f4a_7c15 ^ {32'(id), 32'(id) * 32'h2545_f491};
  end

  // A read with ce_in low returns a fresh pseudo-random word, because the
  // macro gives no guarantee for its output then and the design must not use it.
  always @(posedge clk) begin
    if (ce_in) begin
      note_access(id, we_in, addr_in, wd_in);
      if (we_in) begin
        mem[addr_in] <= wd_in;
        note_write(id, addr_in, wd_in, $realtime);
      end
      rd_out <= read_word(id, addr_in, mem[addr_in]);
    end else begin
      noise <= xorshift(noise);
      rd_out <= noise;
    end
  end

endmodule
