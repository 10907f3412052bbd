// Memory BIST collar and pin registers of one 256x64 macro
module sram_collar
  import bm25_pkg::*;
(
  input  logic                   clk,
  input  logic                   test_reset,
  input  logic                   scan_en,
  input  logic                   mode_sync,

  input  logic                   func_ce,
  input  logic [SRAM_ADDR_W-1:0] func_address,
  input  logic                   func_write_next,
  input  logic [SRAM_DATA_W-1:0] func_wdata_next,
  output logic                   write_pending,
  output logic [SRAM_DATA_W-1:0] write_data,
  output logic [SRAM_DATA_W-1:0] read_data,

  input  logic                   bist_clear,
  input  logic                   bist_ce,
  input  logic                   bist_write,
  input  logic [SRAM_ADDR_W-1:0] bist_address,
  input  logic                   bist_data,
  output logic                   fail
);

  logic                   bist_ce_q;
  logic [SRAM_ADDR_W-1:0] bist_address_q;
  logic                   check_issue;
  logic                   check_expect;
  logic                   check_now;
  logic                   check_value;
  logic                   data_enable;
  logic                   data_clk;
  logic                   mismatch;
  logic                   sram_ce;
  logic [SRAM_ADDR_W-1:0] sram_address;

  // BIST command stage
  // A read is compared only if the select still gave it to the macro, so
  // that a run stopped by mbist_mode falling counts no read that was lost.
  always_ff @(posedge clk) begin
    if (test_reset) begin
      bist_ce_q   <= 1'b0;
      check_issue <= 1'b0;
      check_now   <= 1'b0;
    end else begin
      bist_ce_q   <= bist_ce;
      check_issue <= bist_ce & ~bist_write;
      check_now   <= check_issue & mode_sync;
    end
  end

  always_ff @(posedge clk) begin
    bist_address_q <= bist_address;
    check_expect   <= bist_data;
    check_value    <= check_expect;
  end

  // write enable and data, test select ahead of the pin registers
  always_ff @(posedge clk) begin
    if (test_reset) begin
      write_pending <= 1'b0;
    end else if (mode_sync) begin
      write_pending <= bist_write;
    end else begin
      write_pending <= func_write_next;
    end
  end

  assign data_enable = mode_sync | func_write_next;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (mode_sync) begin
      write_data <= {SRAM_DATA_W{bist_data}};
    end else begin
      write_data <= func_wdata_next;
    end
  end

  // address and enable select after the registers
  assign sram_ce      = mode_sync ? bist_ce_q : func_ce;
  assign sram_address = mode_sync ? bist_address_q : func_address;

  sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (write_pending),
    .addr  (sram_address),
    .wdata (write_data),
    .rdata (read_data)
  );

  // compare and sticky fail
  assign mismatch = check_now & (|(read_data ^ {SRAM_DATA_W{check_value}}));

  always_ff @(posedge clk) begin
    if (test_reset | bist_clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
