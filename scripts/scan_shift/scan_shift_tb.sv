// Shifts a known pattern through every scan chain at 100 MHz
`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int CYCLES = 2256
);

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic mbist_mode = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] sampled;
  wire  [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .clk(clk),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // pattern generators, one per chain
  logic [63:0] state [CHAINS];

  function automatic logic [63:0] xorshift(logic [63:0] value);
    logic [63:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  // Each line holds the bit driven into every chain for the next rising
  // edge and the bit seen on every scan_out after the edges so far.
  initial begin
    string path;
    int file;

    if (!$value$plusargs("log=%s", path)) begin
      $fatal(1, "scan_shift_tb: no +log=FILE given");
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", path);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 64'h9e37_79b9_7f4a_7c15 ^ (64'(chain + 1) * 64'h2545_f491_4f6c_dd1d);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      sampled = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      $fdisplay(file, "%0d %b %b", cycle, scan_in, sampled);
    end

    $fdisplay(file, "end %0d", CYCLES);
    $fclose(file);
    $finish;
  end

endmodule
