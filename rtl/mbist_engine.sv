// March C- engine shared by the ten collars of a partition.
// The sequence is w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down and r0,
// one operation a cycle, so a run takes ten cycles a word. Every command
// leaves on a register and is registered again in each collar, and done
// rises once the last read has been compared.
module mbist_engine
  import bm25_pkg::*;
(
  input  logic                   clk,
  input  logic                   test_reset,
  input  logic                   mode_sync,
  input  logic                   mbist_start,
  output logic                   bist_clear,
  output logic                   bist_ce,
  output logic                   bist_write,
  output logic [SRAM_ADDR_W-1:0] bist_address,
  output logic                   bist_data,
  output logic                   mbist_done
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                   running;
  logic [2:0]             element;
  logic [SRAM_ADDR_W-1:0] address;
  logic                   second_op;
  logic [2:0]             finish;
  logic                   two_ops;
  logic                   descending;
  logic                   next_descending;
  logic                   op_write;
  logic                   op_data;
  logic                   op_end;
  logic                   address_end;
  logic                   last_op;

  // element decode
  assign two_ops         = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign op_write        = (element == 3'd0) | (two_ops & second_op);
  assign op_end          = ~two_ops | second_op;
  assign address_end     = descending ? (address == '0) : (address == '1);
  assign last_op         = op_end & address_end & (element == LAST_ELEMENT);

  // Elements 1 and 3 read 0 and write 1, elements 2 and 4 read 1 and write 0.
  always_comb begin
    case (element)
      3'd1:    op_data = second_op;
      3'd2:    op_data = ~second_op;
      3'd3:    op_data = second_op;
      3'd4:    op_data = ~second_op;
      default: op_data = 1'b0;
    endcase
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (test_reset) begin
      running   <= 1'b0;
      element   <= '0;
      address   <= '0;
      second_op <= 1'b0;
    end else if (mbist_start & mode_sync) begin
      running   <= 1'b1;
      element   <= '0;
      address   <= '0;
      second_op <= 1'b0;
    end else if (~mode_sync) begin
      running <= 1'b0;
    end else if (running) begin
      if (~op_end) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (~address_end) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else if (element == LAST_ELEMENT) begin
          running <= 1'b0;
        end else begin
          element <= element + 1'b1;
          address <= next_descending ? '1 : '0;
        end
      end
    end
  end

  // command registers
  always_ff @(posedge clk) begin
    if (test_reset) begin
      bist_clear <= 1'b0;
      bist_ce    <= 1'b0;
      bist_write <= 1'b0;
    end else begin
      bist_clear <= mbist_start & mode_sync;
      bist_ce    <= running & mode_sync;
      bist_write <= running & mode_sync & op_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_address <= address;
    bist_data    <= op_data;
  end

  // The last read is compared three cycles after it leaves the engine.
  always_ff @(posedge clk) begin
    if (test_reset) begin
      finish     <= '0;
      mbist_done <= 1'b0;
    end else if (mbist_start & mode_sync) begin
      finish     <= '0;
      mbist_done <= 1'b0;
    end else if (~mode_sync) begin
      finish <= '0;
    end else begin
      finish <= {finish[1:0], running & last_op};
      if (finish[2]) begin
        mbist_done <= 1'b1;
      end
    end
  end

endmodule
