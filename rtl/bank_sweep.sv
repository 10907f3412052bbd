// Clear sweep and final scan of the accumulator banks.
// The clear sweep writes zero to one word of every bank each cycle. The
// scan visits the banks in turn, four cycles each: bank b reads word w,
// writes it back as zero, and its four slots then go to the heap one a
// cycle from the bank's read register, so 8,192 scores take 8,192 cycles.
module bank_sweep
  import bm25_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            start_clear,
  input  logic                            start_scan,
  output logic                            clear_done,

  output logic [SRAM_ADDR_W-1:0]          sweep_word,
  output logic [BANKS-1:0]                read_request,
  output logic [BANKS-1:0]                write_request,
  output logic [SLOT_W-1:0]               scan_slot,
  input  logic [BANKS-1:0][SCORE_W-1:0]   bank_score,

  output logic                            insert_valid,
  output logic [SCORE_W-1:0]              insert_score,
  output logic [SHARD_W-1:0]              insert_index,
  output logic                            insert_last
);

  localparam int SCORES = SRAM_WORDS * SLOTS * BANKS;
  localparam int STEP_W = $clog2(SCORES + 8);

  // A read request reaches the bank's read register four cycles later.
  // The slot select, bank select and heap input follow it at steps 3, 4
  // and 5 behind the request, each one register further on.
  localparam int SLOT_OFFSET   = 3;
  localparam int BANK_OFFSET   = 4;
  localparam int INSERT_OFFSET = 5;

  logic                clearing;
  logic                scanning;
  logic [STEP_W-1:0]   step;
  logic [SLOT_W-1:0]   slot_step;
  logic [BANK_W-1:0]   bank_step;
  logic [STEP_W-1:0]   position;
  logic                clear_end;
  logic [BANK_W-1:0]   select_bank;
  logic                request_step;

  assign slot_step    = step[SLOT_W-1:0] - SLOT_W'(SLOT_OFFSET);
  assign bank_step    = step[4:2] - BANK_W'(BANK_OFFSET / SLOTS);
  assign position     = step - STEP_W'(INSERT_OFFSET);
  assign request_step = scanning & (step < STEP_W'(SCORES)) & (step[1:0] == '0);

  // step counter
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b0;
      scanning <= 1'b0;
      step     <= '0;
    end else if (start_clear) begin
      clearing <= 1'b1;
      step     <= '0;
    end else if (start_scan) begin
      scanning <= 1'b1;
      step     <= '0;
    end else if (clearing) begin
      step <= step + 1'b1;
      if (step == STEP_W'(SRAM_WORDS - 1)) begin
        clearing <= 1'b0;
      end
    end else if (scanning) begin
      step <= step + 1'b1;
      if (step == STEP_W'(SCORES + INSERT_OFFSET - 1)) begin
        scanning <= 1'b0;
      end
    end
  end

  // bank requests
  always_ff @(posedge clk) begin
    if (reset) begin
      read_request  <= '0;
      write_request <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        read_request[b]  <= request_step & (step[4:2] == BANK_W'(b));
        write_request[b] <= clearing;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      sweep_word <= step[SRAM_ADDR_W-1:0];
    end else begin
      sweep_word <= step[SRAM_ADDR_W+4:5];
    end
    scan_slot   <= slot_step;
    select_bank <= bank_step;
  end

  // The last zero write lands two cycles after its request.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_end  <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      clear_end  <= clearing & (step == STEP_W'(SRAM_WORDS - 1));
      clear_done <= clear_end;
    end
  end

  // heap input, shard index {word, slot, bank}
  always_ff @(posedge clk) begin
    if (reset) begin
      insert_valid <= 1'b0;
      insert_last  <= 1'b0;
    end else begin
      insert_valid <= scanning & (step >= STEP_W'(INSERT_OFFSET));
      insert_last  <= scanning & (position == STEP_W'(SCORES - 1));
    end
  end

  always_ff @(posedge clk) begin
    insert_score <= bank_score[select_bank];
    insert_index <= {position[12:5], position[1:0], position[4:2]};
  end

endmodule
