// Bench records, and the state shared between the bench and the SRAM model
package bench_pkg;

  // case record layout
  localparam int STIM_W   = 560;
  localparam int EXPECT_W = 88;

  // case operations
  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_HEADER      = 8'h01;
  localparam logic [7:0] OP_BEAT        = 8'h02;
  localparam logic [7:0] OP_IDLE        = 8'h03;
  localparam logic [7:0] OP_DRAIN       = 8'h04;
  localparam logic [7:0] OP_READY       = 8'h05;
  localparam logic [7:0] OP_RESET       = 8'h06;
  localparam logic [7:0] OP_DISCARD     = 8'h07;
  localparam logic [7:0] OP_MODE        = 8'h09;
  localparam logic [7:0] OP_BIST_START  = 8'h0a;
  localparam logic [7:0] OP_BIST_CHECK  = 8'h0b;
  localparam logic [7:0] OP_FAULT       = 8'h0c;
  localparam logic [7:0] OP_PROBE       = 8'h0d;
  localparam logic [7:0] OP_THROUGHPUT  = 8'h0e;
  localparam logic [7:0] OP_LOCATE      = 8'h0f;

  localparam logic [31:0] HEADER_MAGIC = 32'hb25_0001;

  // expected beat flags
  localparam int FLAG_BIST_STATUS = 0;

  // fault kinds
  localparam int FAULT_NONE   = 0;
  localparam int FAULT_BANK   = 1;
  localparam int FAULT_WEIGHT = 2;
  localparam int FAULT_EVERY  = 3;

  localparam int MACROS_MAX = 128;

  // macro registry
  int macro_count = 0;
  string macro_path [MACROS_MAX];

  // stuck-at cell, in one macro or in all of them
  int fault_macro = -1;
  bit fault_every = 1'b0;
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // write reports
  int unsigned write_count [MACROS_MAX];
  bit [255:0] zero_written [MACROS_MAX];
  bit log_enable = 1'b0;
  real log_time [$];
  int log_macro [$];
  int log_address [$];
  logic [63:0] log_data [$];

  function automatic int register_macro(string path);
    int id;
    id = macro_count;
    if (id < MACROS_MAX) begin
      macro_path[id] = path;
      write_count[id] = 0;
      zero_written[id] = '0;
    end
    macro_count = macro_count + 1;
    return id;
  endfunction

  function automatic void note_write(int id, logic [7:0] address, logic [63:0] data, real at);
    if (id >= MACROS_MAX) return;
    write_count[id] = write_count[id] + 1;
    if (data == 64'd0) zero_written[id][address] = 1'b1;
    if (log_enable) begin
      log_time.push_back(at);
      log_macro.push_back(id);
      log_address.push_back(int'(address));
      log_data.push_back(data);
    end
  endfunction

  function automatic logic [63:0] read_word(int id, logic [7:0] address, logic [63:0] stored);
    logic [63:0] word;
    word = stored;
    if ((id == fault_macro || fault_every) && int'(address) == fault_address) word[fault_bit] = fault_value;
    return word;
  endfunction

  function automatic void clear_zero_tracking();
    for (int id = 0; id < MACROS_MAX; id++) zero_written[id] = '0;
  endfunction

  function automatic void clear_log();
    log_time.delete();
    log_macro.delete();
    log_address.delete();
    log_data.delete();
  endfunction

endpackage
