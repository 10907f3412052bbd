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
  localparam logic [7:0] OP_PROBE_BEHIND = 8'h10;
  localparam logic [7:0] OP_ENTRY       = 8'h11;
  localparam logic [7:0] OP_BIST_CUT    = 8'h12;

  localparam logic [31:0] HEADER_MAGIC = 32'hb25_0001;

  // expected beat flags
  localparam int FLAG_BIST_STATUS = 0;

  // fault kinds
  localparam int FAULT_NONE   = 0;
  localparam int FAULT_BANK   = 1;
  localparam int FAULT_WEIGHT = 2;
  localparam int FAULT_EVERY  = 3;

  localparam int MACROS_MAX = 128;

  // March C- on 256 words: w0, then r0w1 and r1w0 up, r0w1 and r1w0 down, r0
  localparam int MARCH_WORDS = 256;
  localparam int MARCH_OPS   = 10 * MARCH_WORDS;

  // macro registry
  int macro_count = 0;
  string macro_path [MACROS_MAX];

  // stuck-at cell, in one macro or in all of them
  int fault_macro = -1;
  bit fault_every = 1'b0;
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // March C- seen at the macro pins while the collars select their BIST side
  bit march_on = 1'b0;
  bit collar_switching = 1'b0;
  bit march_armed [MACROS_MAX];
  bit march_down [MACROS_MAX];
  int march_step [MACROS_MAX];
  int march_errors = 0;
  string march_message = "";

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

  function automatic void march_fault(int id, string message);
    if (march_errors == 0) march_message = $sformatf("%s %s", macro_path[id], message);
    march_errors = march_errors + 1;
  endfunction

  // The bench clears collar_switching once the collars have taken their BIST
  // side, and accesses before then are not checked. It calls march_leave
  // when they take the functional side again, some edges after mbist_mode
  // falls, because a run cut short still makes operations until then.
  function automatic void march_enter();
    march_on = 1'b1;
    collar_switching = 1'b1;
    for (int id = 0; id < MACROS_MAX; id++) march_armed[id] = 1'b0;
  endfunction

  function automatic void march_leave();
    march_on = 1'b0;
  endfunction

  function automatic void march_restart();
    for (int id = 0; id < MACROS_MAX; id++) begin
      march_armed[id] = 1'b1;
      march_step[id] = 0;
    end
  endfunction

  // Every enabled cycle of a macro in BIST mode must be the next operation
  // of its run. The first and last elements may go either way, and the
  // first address of each decides.
  function automatic void note_access(int id, logic write, logic [7:0] address, logic [63:0] data);
    int position;
    int element;
    int word;
    int op;
    bit want_write;
    bit want_one;
    bit down;
    int want_address;
    if (!march_on || collar_switching || id >= MACROS_MAX) return;
    if (!march_armed[id]) begin
      march_fault(id, "enabled in BIST mode with no run started");
      return;
    end
    if (march_step[id] >= MARCH_OPS) begin
      march_fault(id, "enabled after the last operation of its run");
      return;
    end

    position = march_step[id];
    if (position < MARCH_WORDS) begin
      element = 0;
      word = position;
      op = 0;
    end else if (position < 9 * MARCH_WORDS) begin
      element = 1 + (position - MARCH_WORDS) / (2 * MARCH_WORDS);
      word = ((position - MARCH_WORDS) % (2 * MARCH_WORDS)) / 2;
      op = position % 2;
    end else begin
      element = 5;
      word = position - 9 * MARCH_WORDS;
      op = 0;
    end

    want_write = (element == 0) || (op == 1);
    want_one = (element == 1 || element == 3);
    if (word == 0 && (element == 0 || element == 5)) march_down[id] = (address == 8'(MARCH_WORDS - 1));
    case (element)
      1, 2: down = 1'b0;
      3, 4: down = 1'b1;
      default: down = march_down[id];
    endcase
    want_address = down ? MARCH_WORDS - 1 - word : word;

    if (write !== want_write || int'(address) != want_address || (want_write && data !== {64{want_one}}))
      march_fault(id, $sformatf("operation %0d is a %s of word %0d, expected a %s of word %0d",
                                position, write ? "write" : "read", address,
                                want_write ? (want_one ? "write of ones" : "write of zeros") : "read",
                                want_address));
    march_step[id] = position + 1;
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
