// Top-level testbench of bm25_unit, run once per case of tests/cases (+test=NAME)
module bm25_tb;

  import bench_pkg::*;

  localparam int STIM_DEPTH   = 16384;
  localparam int EXPECT_DEPTH = 8192;
  localparam int UNIT_MACROS  = 80;
  localparam int BANK_MACROS  = 64;
  localparam logic [7:0] OPCODE_WINDOW_END = 8'h04;
  localparam logic [7:0] OPCODE_STATUS_READ = 8'h05;

  // limits of the specification
  localparam real POSTINGS_PER_CYCLE_MIN = 14.0;
  localparam int  LATENCY_MAX            = 15;
  localparam int  SCAN_MAX               = 8400;
  localparam int  BIST_MAX               = 3000;
  localparam int  RESET_READY_MAX        = 270;
  localparam int  MODE_READY_MAX         = 273;
  localparam int  RESTART_CLEAR_MAX      = 8;
  localparam int  STATUS_FIRST_BEAT      = 6;
  localparam int  CUT_DONE_EDGE_MAX      = 7;

  // edges of rst_n low, counted from the first that samples it
  localparam int RESET_READY_LOW = 3;
  localparam int RESET_VALID_LOW = 4;

  // edges of mbist_mode high, counted the same way
  localparam int MODE_READY_LOW = 4;
  localparam int MODE_VALID_LOW = 5;

  // The macros take their BIST side from the sixth edge of mbist_mode high,
  // and may still see functional accesses at the first five. They take the
  // functional side again at the sixth edge of it low.
  localparam int MODE_COLLAR_EDGE = 6;

  localparam int WAIT_LIMIT = 40000;
  localparam int PROBE_SPAN = 24;
  localparam int SEL_SETTLE = 4;

  // clock
  real period_ns;
  logic clk = 1'b0;

  // unit ports
  logic         rst_n;
  logic [511:0] s_axis_tdata;
  logic [7:0]   s_axis_tuser;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;
  logic         mbist_mode;
  logic         mbist_start;
  logic [6:0]   mbist_sel;
  logic         mbist_done;
  logic         mbist_fail;
  logic         mbist_sel_fail;

  bm25_unit dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (mbist_mode),
    .mbist_start    (mbist_start),
    .mbist_sel      (mbist_sel),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .mbist_sel_fail (mbist_sel_fail)
  );

  // case data
  string test_name;
  logic [STIM_W-1:0]   stim [0:STIM_DEPTH-1];
  logic [EXPECT_W-1:0] expect_mem [0:EXPECT_DEPTH-1];
  int expect_count = 0;
  int stim_beats = 0;

  // edges and modes
  longint edge_count = 0;
  real last_rise = 0.0;
  int reset_edges = 0;
  int mode_edges = 0;
  int mode_low_edges = 0;
  bit reset_seen = 1'b0;
  int ready_percent = 100;

  // result checking
  bit discard = 1'b0;
  int expect_index = 0;
  int errors = 0;
  bit out_held = 1'b0;
  logic [65:0] out_held_beat;

  // clear sweep
  bit sweep_pending = 1'b0;
  bit sweep_after_reset = 1'b0;
  bit bank_set_known = 1'b0;
  bit is_bank [MACROS_MAX];
  int unsigned writes_at_clear [MACROS_MAX];

  // bank macro of each partition and bank, learned from probes
  int bank_map [8][8];
  bit macro_mapped [MACROS_MAX];

  // BIST status that the pins and a status read must show
  bit status_pins_checked = 1'b0;
  bit status_known = 1'b0;
  bit [UNIT_MACROS-1:0] status_fails = '0;
  bit status_done = 1'b0;
  bit status_fail = 1'b0;

  // injected fault
  int fault_kind = FAULT_NONE;
  int fault_partition = 0;
  int fault_index = 0;
  int weight_index_of [MACROS_MAX];

  // figures
  bit throughput_on = 1'b0;
  longint throughput_postings = 0;
  longint throughput_first = -1;
  longint throughput_last = -1;
  int latency_max = -1;
  int latency_min = -1;
  int probes = 0;
  int scan_max = -1;
  int bist_max = -1;

  // BIST runs cut short, timed against the last clean run
  int clean_done_edge = -1;
  int cut_runs = 0;
  int cut_failures = 0;
  int cut_done_max = -1;

  // window ends waiting for their result packet
  longint window_end_at [$];
  bit window_pressed [$];
  longint packet_end_at = -1;

  // status reads waiting for their packet, timed when nothing is ahead
  longint status_read_at [$];
  bit status_read_timed [$];
  int status_delay_min = -1;
  int status_delay_max = -1;

  // from the end of a reset or a BIST entry to s_axis_tready
  longint released_at = -1;
  bit released_from_mode = 1'b0;
  int reset_ready_max = -1;
  int mode_ready_max = -1;
  int restart_clear_max = -1;

  // failures

  // $finish ends the run only after the current time step, so every
  // process stops printing once the verdict is out.
  bit stopped = 1'b0;

  function automatic void fail(string message);
    if (stopped) return;
    stopped = 1'b1;
    $display("ERROR @%0d: %s", edge_count, message);
    $display("BENCH FAIL");
    $finish(0);
  endfunction

  function automatic void mismatch(string message);
    if (stopped) return;
    $display("ERROR @%0d: %s", edge_count, message);
    errors++;
    if (errors >= 20) fail("too many mismatches");
  endfunction

  // helpers

  function automatic int valid_postings(logic [511:0] data);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) count += int'(data[32 * i + 26]);
    return count;
  endfunction

  function automatic int path_partition(string path);
    string key;
    int after;
    for (int p = 0; p < 8; p++) begin
      key = $sformatf("u_part%0d", p);
      for (int i = 0; i + key.len() <= path.len(); i++) begin
        if (path.substr(i, i + key.len() - 1) == key) begin
          after = i + key.len();
          if (after == path.len()) return p;
          if (path[after] < "0" || path[after] > "9") return p;
        end
      end
    end
    return -1;
  endfunction

  // clock

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    last_rise <= $realtime;
  end

  // Every input changes at the falling edge, so no flop of the unit, on a
  // gated clock or not, can see a new value at the edge that samples it.
  always @(negedge clk) begin
    m_axis_tready = ($urandom_range(99) < ready_percent);
    scan_in = 36'({$urandom, $urandom});
  end

  // reset and mode

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges + 1 >= RESET_READY_LOW) begin
        if (s_axis_tvalid && s_axis_tready)
          fail($sformatf("s_axis beat taken at edge %0d of rst_n low", reset_edges + 1));
        if (s_axis_tready) fail($sformatf("s_axis_tready high at edge %0d of rst_n low", reset_edges + 1));
      end
      if (reset_edges + 1 >= RESET_VALID_LOW) begin
        reset_seen <= 1'b1;
        if (m_axis_tvalid) fail($sformatf("m_axis_tvalid high at edge %0d of rst_n low", reset_edges + 1));
      end
    end else begin
      reset_edges <= 0;
    end

    if (mbist_mode) begin
      mode_edges <= mode_edges + 1;
      if (mode_edges + 1 >= MODE_READY_LOW) begin
        if (s_axis_tvalid && s_axis_tready)
          fail($sformatf("s_axis beat taken at edge %0d of mbist_mode high", mode_edges + 1));
        if (s_axis_tready) fail($sformatf("s_axis_tready high at edge %0d of mbist_mode high", mode_edges + 1));
      end
      if (mode_edges + 1 >= MODE_VALID_LOW && m_axis_tvalid)
        fail($sformatf("m_axis_tvalid high at edge %0d of mbist_mode high", mode_edges + 1));
    end else begin
      mode_edges <= 0;
    end

    if (mbist_mode) mode_low_edges <= 0;
    else if (mode_low_edges < MODE_COLLAR_EDGE) mode_low_edges <= mode_low_edges + 1;
  end

  // from the end of reset or BIST to s_axis_tready, in edges
  always @(posedge clk) begin
    int waited;
    if (rst_n && reset_edges > 0) begin
      released_at = edge_count;
      released_from_mode = 1'b0;
    end else if (rst_n && !mbist_mode && mode_edges > 0) begin
      released_at = edge_count;
      released_from_mode = 1'b1;
    end else if (released_at >= 0 && rst_n && !mbist_mode && s_axis_tready) begin
      waited = int'(edge_count - released_at);
      released_at = -1;
      if (released_from_mode) begin
        if (waited > mode_ready_max) mode_ready_max = waited;
        if (waited > MODE_READY_MAX)
          fail($sformatf("s_axis_tready rose %0d cycles after mbist_mode fell, over %0d", waited, MODE_READY_MAX));
      end else begin
        if (waited > reset_ready_max) reset_ready_max = waited;
        if (waited > RESET_READY_MAX)
          fail($sformatf("s_axis_tready rose %0d cycles after reset, over %0d", waited, RESET_READY_MAX));
      end
    end
  end

  // BIST side of the collars
  always @(negedge clk) begin
    if (collar_switching && mbist_mode && mode_edges >= MODE_COLLAR_EDGE - 1) collar_switching = 1'b0;

    // The clear sweep is tracked only once the collars are back on the
    // functional side, so that a BIST write of zeros does not count for it.
    if (march_on && !mbist_mode && mode_low_edges >= MODE_COLLAR_EDGE - 1) begin
      march_leave();
      start_sweep_tracking(1'b0);
    end
  end

  // clear sweep ahead of s_axis_tready

  function automatic void start_sweep_tracking(bit after_reset);
    clear_zero_tracking();
    for (int id = 0; id < MACROS_MAX; id++) writes_at_clear[id] = write_count[id];
    sweep_pending = 1'b1;
    sweep_after_reset = after_reset;
  endfunction

  function automatic void check_sweep();
    int swept;
    swept = 0;
    for (int id = 0; id < macro_count; id++) swept += int'(&zero_written[id]);
    if (!bank_set_known) begin
      if (macro_count != UNIT_MACROS)
        fail($sformatf("%0d SRAM macros in the unit, expected %0d", macro_count, UNIT_MACROS));
      if (swept != BANK_MACROS)
        fail($sformatf("s_axis_tready rose with %0d macros cleared, expected the %0d banks", swept, BANK_MACROS));
      for (int id = 0; id < macro_count; id++) is_bank[id] = &zero_written[id];
      bank_set_known = 1'b1;
    end
    for (int id = 0; id < macro_count; id++) begin
      if (is_bank[id] && !(&zero_written[id]))
        fail($sformatf("s_axis_tready rose before %s was cleared", macro_path[id]));
      if (sweep_after_reset && !is_bank[id] && write_count[id] != writes_at_clear[id])
        fail($sformatf("weight table %s written during the reset sweep", macro_path[id]));
    end
    sweep_pending = 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst_n && !mbist_mode && sweep_pending && s_axis_tready) check_sweep();
  end

  // BIST pins hold their status between runs

  always @(posedge clk) begin
    if (!rst_n && reset_edges + 1 >= RESET_VALID_LOW) begin
      status_fails = '0;
      status_done = 1'b0;
      status_fail = 1'b0;
      status_known = 1'b1;
      status_pins_checked = 1'b1;
    end else if (rst_n && reset_seen && status_pins_checked && reset_edges == 0) begin
      if (mbist_done !== status_done)
        fail($sformatf("mbist_done is %b, expected %b", mbist_done, status_done));
      if (mbist_fail !== status_fail)
        fail($sformatf("mbist_fail is %b, expected %b", mbist_fail, status_fail));
      if (mbist_sel_fail !== (int'(mbist_sel) < UNIT_MACROS ? status_fails[mbist_sel] : 1'b0))
        fail($sformatf("mbist_sel_fail is %b for macro %0d", mbist_sel_fail, mbist_sel));
    end
  end

  // BIST operations at the macro pins

  always @(posedge clk) begin
    if (march_errors > 0) fail($sformatf("March C- at the macro pins: %s", march_message));
  end

  // m_axis checker

  task automatic check_beat(logic [63:0] data, logic user, logic last);
    logic [EXPECT_W-1:0] record;
    logic [63:0] want;
    logic want_user;
    logic want_last;
    record = expect_mem[expect_index];
    want_user = record[72];
    want_last = record[64];
    want = record[63:0];
    if (record[80 + FLAG_BIST_STATUS]) begin
      if (!status_known) fail("status packet read while the BIST status is unknown");
      want = want_last ? {46'd0, status_fail, status_done, status_fails[79:64]} : status_fails[63:0];
    end
    if (user !== want_user || last !== want_last || data !== want) begin
      mismatch($sformatf("m_axis beat %0d: %016h tuser %b tlast %b, expected %016h tuser %b tlast %b",
                         expect_index, data, user, last, want, want_user, want_last));
      if (user) $display("  pins: mbist_done %b, mbist_fail %b, mbist_sel_fail %b (mbist_sel %0d), checked %b",
                         mbist_done, mbist_fail, mbist_sel_fail, mbist_sel, status_pins_checked);
    end
    expect_index++;
    if (last && errors > 0) fail("result mismatch");
  endtask

  always @(posedge clk) begin
    longint scan_from;
    int delay;
    if (reset_seen) begin
      if (m_axis_tvalid && m_axis_tready && !discard) begin
        if (expect_index >= expect_count) begin
          fail($sformatf("unexpected m_axis beat %016h tuser %b tlast %b", m_axis_tdata, m_axis_tuser, m_axis_tlast));
        end else begin
          check_beat(m_axis_tdata, m_axis_tuser, m_axis_tlast);
          if (!m_axis_tuser && m_axis_tlast && window_end_at.size() > 0) begin
            scan_from = window_end_at[0] > packet_end_at ? window_end_at[0] : packet_end_at;
            if (!window_pressed[0] && int'(edge_count - scan_from) > scan_max)
              scan_max = int'(edge_count - scan_from);
            void'(window_end_at.pop_front());
            void'(window_pressed.pop_front());
          end
        end
      end

      // first status beat, discarded or not
      if (m_axis_tvalid && m_axis_tready && m_axis_tuser && !m_axis_tlast && status_read_at.size() > 0) begin
        delay = int'(edge_count - status_read_at[0]);
        if (status_read_timed[0]) begin
          if (status_delay_min < 0 || delay < status_delay_min) status_delay_min = delay;
          if (delay > status_delay_max) status_delay_max = delay;
          if (delay != STATUS_FIRST_BEAT)
            fail($sformatf("status packet taken at edge %0d after the read, expected %0d", delay, STATUS_FIRST_BEAT));
        end
        void'(status_read_at.pop_front());
        void'(status_read_timed.pop_front());
      end
      if (m_axis_tvalid && m_axis_tready && m_axis_tlast) packet_end_at = edge_count;

      if (!m_axis_tready) begin
        for (int i = 0; i < window_pressed.size(); i++) window_pressed[i] = 1'b1;
        for (int i = 0; i < status_read_timed.size(); i++) status_read_timed[i] = 1'b0;
      end

      // a beat offered and not taken is offered again unchanged
      if (out_held && rst_n && reset_edges == 0 && !mbist_mode) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before the beat was taken");
        else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== out_held_beat)
          fail("m_axis beat changed before it was taken");
      end
      out_held = m_axis_tvalid && !m_axis_tready && rst_n && !mbist_mode;
      out_held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    end
  end

  // stimulus, always driven at the falling edge

  task automatic next_cycle();
    @(negedge clk);
  endtask

  function automatic longint last_edge();
    return edge_count - 1;
  endfunction

  function automatic void note_accepted(logic [511:0] data, logic [7:0] user);
    if (user[0]) begin
      if (data[7:0] == OPCODE_WINDOW_END) begin
        window_end_at.push_back(last_edge());
        window_pressed.push_back(1'b0);
      end
      if (data[7:0] == OPCODE_STATUS_READ) begin
        status_read_timed.push_back(window_end_at.size() == 0 && status_read_at.size() == 0 && !m_axis_tvalid);
        status_read_at.push_back(last_edge());
      end
    end else if (throughput_on) begin
      throughput_postings += longint'(valid_postings(data));
      if (throughput_first < 0) throughput_first = last_edge();
      throughput_last = last_edge();
    end
  endfunction

  task automatic send_beat(logic [511:0] data, logic [7:0] user, int gap, output real accepted_at);
    bit taken;
    int waited;
    if (gap > 0) begin
      s_axis_tvalid = 1'b0;
      repeat (gap) next_cycle();
    end
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = 1'($urandom);
    s_axis_tvalid = 1'b1;
    waited = 0;
    forever begin
      taken = s_axis_tready;
      next_cycle();
      if (taken) break;
      waited++;
      if (waited > WAIT_LIMIT) fail($sformatf("beat %0d not accepted in %0d cycles", stim_beats, WAIT_LIMIT));
    end
    accepted_at = last_rise;
    s_axis_tvalid = 1'b0;
    note_accepted(data, user);
  endtask

  task automatic drain(int count);
    int waited;
    waited = 0;
    while (expect_index < count) begin
      next_cycle();
      waited++;
      if (waited > WAIT_LIMIT) fail($sformatf("still waiting for m_axis beat %0d of %0d", expect_index, count));
    end
  endtask

  function automatic void forget_pending();
    window_end_at.delete();
    window_pressed.delete();
    status_read_at.delete();
    status_read_timed.delete();
  endfunction

  function automatic void set_mode(bit level);
    mbist_mode = level;
    if (level) begin
      march_enter();
      forget_pending();
    end
  endfunction

  task automatic apply_reset(int cycles, bit hold, logic [511:0] junk_data, logic [7:0] junk_user,
                             logic [511:0] next_data, logic [7:0] next_user);
    rst_n = 1'b0;
    forget_pending();
    s_axis_tvalid = hold;
    s_axis_tdata = junk_data;
    s_axis_tuser = junk_user;
    for (int i = 1; i <= cycles; i++) begin
      next_cycle();
      if (i == RESET_READY_LOW - 1) begin
        s_axis_tdata = next_data;
        s_axis_tuser = next_user;
      end
    end
    rst_n = 1'b1;
    start_sweep_tracking(1'b1);
  endtask

  // The beat is offered in every cycle, from the lead-th edge after the last
  // accepted beat through the reset or BIST entry until the unit takes it
  // again. Beats taken at the first edges are lost with the open window.
  task automatic run_entry(bit to_mode, int cycles, int lead, logic [511:0] data, logic [7:0] user);
    string name;
    string taken_in;
    string taken_out;
    bit taken;
    int waited;
    name = to_mode ? "mbist_mode high" : "rst_n low";
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = 1'($urandom);
    s_axis_tvalid = 1'b1;
    repeat (lead - 1) next_cycle();

    if (to_mode) set_mode(1'b1);
    else begin
      rst_n = 1'b0;
      forget_pending();
    end
    taken_in = "";
    taken_out = "";
    for (int i = 1; i <= cycles; i++) begin
      if (s_axis_tready) taken_in = {taken_in, $sformatf(" %0d", i)};
      if (m_axis_tvalid && m_axis_tready) taken_out = {taken_out, $sformatf(" %0d", i)};
      next_cycle();
    end
    if (to_mode) set_mode(1'b0);
    else begin
      rst_n = 1'b1;
      start_sweep_tracking(1'b1);
    end
    if (!stopped)
      $display("%s from edge %0d after the last beat: s_axis beats at edges%s, m_axis beats at edges%s",
               name, lead, taken_in == "" ? " none" : taken_in, taken_out == "" ? " none" : taken_out);

    waited = 0;
    forever begin
      taken = s_axis_tready;
      next_cycle();
      if (taken) break;
      waited++;
      if (waited > WAIT_LIMIT) fail($sformatf("no beat accepted in %0d cycles after %s", WAIT_LIMIT, name));
    end
    s_axis_tvalid = 1'b0;
  endtask

  task automatic run_probe(logic [511:0] data, logic [7:0] user, int doc, logic [15:0] score, bit timed,
                           bit behind);
    real accepted_at;
    int partition;
    int bank;
    int latency;
    int id;
    if (!bank_set_known) fail("probe before the banks are known");
    s_axis_tvalid = 1'b0;
    if (!behind) repeat (PROBE_SPAN) next_cycle();
    clear_log();
    log_enable = 1'b1;
    send_beat(data, user, 0, accepted_at);
    repeat (PROBE_SPAN) next_cycle();
    log_enable = 1'b0;

    partition = doc % 8;
    bank = (doc >> 3) % 8;
    if (log_macro.size() != 1)
      fail($sformatf("probe of doc %04h gave %0d SRAM writes, expected 1", doc, log_macro.size()));
    id = log_macro[0];
    if (!is_bank[id]) fail($sformatf("probe of doc %04h wrote weight table %s", doc, macro_path[id]));
    if (log_address[0] != (doc >> 8))
      fail($sformatf("probe of doc %04h wrote word %0d of %s", doc, log_address[0], macro_path[id]));
    if (log_data[0] !== (64'(score) << (16 * ((doc >> 6) % 4))))
      fail($sformatf("probe of doc %04h wrote %016h, expected score %0d in slot %0d",
                     doc, log_data[0], score, (doc >> 6) % 4));
    if (path_partition(macro_path[id]) != partition)
      fail($sformatf("probe of doc %04h wrote %s, outside u_part%0d", doc, macro_path[id], partition));

    latency = int'((log_time[0] - accepted_at) / period_ns + 0.5);
    if (timed) begin
      if (latency > latency_max) latency_max = latency;
      if (latency_min < 0 || latency < latency_min) latency_min = latency;
      probes++;
    end

    if (bank_map[partition][bank] < 0) begin
      if (macro_mapped[id]) fail($sformatf("%s written for two banks", macro_path[id]));
      bank_map[partition][bank] = id;
      macro_mapped[id] = 1'b1;
    end else if (bank_map[partition][bank] != id) begin
      fail($sformatf("bank %0d of u_part%0d written in two macros", bank, partition));
    end
    clear_log();
  endtask

  task automatic apply_fault(logic [31:0] arg);
    int which;
    int candidates [$];
    fault_kind = int'(arg[1:0]);
    fault_partition = int'(arg[4:2]);
    which = int'(arg[7:5]);
    fault_address = int'(arg[15:8]);
    fault_bit = int'(arg[21:16]);
    fault_value = arg[22];
    fault_macro = -1;
    fault_every = (fault_kind == FAULT_EVERY);
    case (fault_kind)
      FAULT_NONE, FAULT_EVERY: ;
      FAULT_BANK: begin
        if (bank_map[fault_partition][which] < 0)
          fail($sformatf("bank %0d of u_part%0d has not been probed", which, fault_partition));
        fault_macro = bank_map[fault_partition][which];
        fault_index = 10 * fault_partition + which;
      end
      default: begin
        for (int id = 0; id < macro_count; id++)
          if (!is_bank[id] && path_partition(macro_path[id]) == fault_partition) candidates.push_back(id);
        if (candidates.size() != 2)
          fail($sformatf("u_part%0d has %0d weight tables", fault_partition, candidates.size()));
        if (macro_path[candidates[0]] > macro_path[candidates[1]]) candidates.reverse();
        fault_macro = candidates[which % 2];
      end
    endcase
    if (fault_macro >= 0 && !stopped)
      $display("fault: %s word %0d bit %0d stuck at %b", macro_path[fault_macro], fault_address, fault_bit, fault_value);
    if (fault_every && !stopped)
      $display("fault: every macro, word %0d bit %0d stuck at %b", fault_address, fault_bit, fault_value);
  endtask

  task automatic run_bist(logic [31:0] arg);
    int hold;
    int waited;
    int cleared_at;
    hold = int'(arg[7:0]);
    status_pins_checked = 1'b0;
    status_known = 1'b0;
    mbist_start = 1'b1;
    march_restart();
    if (!arg[8]) begin
      repeat (hold) next_cycle();
      mbist_start = 1'b0;
      return;
    end

    // a new start clears the status of the run before
    waited = 0;
    cleared_at = (mbist_done || mbist_fail) ? -1 : 0;
    forever begin
      next_cycle();
      waited++;
      if (waited == hold) mbist_start = 1'b0;
      if (cleared_at < 0) begin
        if (!mbist_done && !mbist_fail) begin
          cleared_at = waited;
          if (waited > restart_clear_max) restart_clear_max = waited;
        end else if (waited >= RESTART_CLEAR_MAX) begin
          fail($sformatf("mbist_done %b and mbist_fail %b at edge %0d after a new start",
                         mbist_done, mbist_fail, waited));
        end
      end else if (mbist_done) begin
        break;
      end
      if (waited > 4 * BIST_MAX) fail("mbist_done did not rise");
    end
    if (fault_kind == FAULT_NONE && waited > bist_max) bist_max = waited;
    if (fault_kind == FAULT_NONE) clean_done_edge = waited;
    if (waited < hold) begin
      repeat (hold - waited) next_cycle();
      mbist_start = 1'b0;
    end
  endtask

  // Edges here count the first that samples mbist_start high as edge 1. The
  // run starts as run_bist starts one, so a clean run would raise mbist_done
  // at clean_done_edge, and mbist_mode falls so that fall_edge is the first
  // edge to sample it low. A wrong run is reported and the sweep goes on.
  task automatic run_cut(logic [31:0] arg);
    int hold;
    int fall_edge;
    bit completes;
    int waited;
    int done_at;
    int done_fell_at;
    int fail_at;
    int sel_fail_at;
    int scan_from;
    int scan_to;
    bit released;
    bit [UNIT_MACROS-1:0] seen;
    int fewest;
    int fewest_id;
    int most;
    string problems [$];

    if (clean_done_edge < 0) fail("cut BIST run with no clean run to time it against");
    hold = int'(arg[23:16]);
    fall_edge = clean_done_edge + int'($signed(arg[15:0]));
    completes = (clean_done_edge <= fall_edge + CUT_DONE_EDGE_MAX - 1);
    status_pins_checked = 1'b0;
    status_known = 1'b0;
    mbist_start = 1'b1;
    march_restart();

    // fail bits are read one by one once the run is over either way
    scan_from = completes ? clean_done_edge : fall_edge + CUT_DONE_EDGE_MAX - 1;
    scan_from = scan_from + 1;
    scan_to = scan_from + SEL_SETTLE * UNIT_MACROS;
    seen = '0;
    done_at = -1;
    done_fell_at = -1;
    fail_at = -1;
    sel_fail_at = -1;
    released = 1'b0;
    waited = 0;
    while (!released || waited < scan_to + SEL_SETTLE) begin
      next_cycle();
      waited++;
      if (waited == hold) mbist_start = 1'b0;
      if (waited == fall_edge - 1) set_mode(1'b0);
      if (waited >= fall_edge && s_axis_tready) released = 1'b1;
      if (waited > fall_edge + WAIT_LIMIT) fail("s_axis_tready did not rise after a cut BIST run");

      // pins, once the start has cleared the status of the run before
      if (waited >= RESTART_CLEAR_MAX) begin
        if (mbist_done && done_at < 0) done_at = waited;
        if (!mbist_done && done_at >= 0 && done_fell_at < 0) done_fell_at = waited;
        if (mbist_fail && fail_at < 0) fail_at = waited;
        if (mbist_sel_fail && waited < scan_from && sel_fail_at < 0) sel_fail_at = waited;
      end

      // one macro at a time through mbist_sel
      if (waited >= scan_from && waited <= scan_to && (waited - scan_from) % SEL_SETTLE == 0) begin
        if (waited > scan_from) seen[(waited - scan_from) / SEL_SETTLE - 1] = mbist_sel_fail;
        mbist_sel = waited < scan_to ? 7'((waited - scan_from) / SEL_SETTLE) : 7'd0;
      end
    end

    fewest = MARCH_OPS;
    fewest_id = 0;
    most = 0;
    for (int id = 0; id < macro_count; id++) begin
      if (march_step[id] < fewest) begin
        fewest = march_step[id];
        fewest_id = id;
      end
      if (march_step[id] > most) most = march_step[id];
    end

    if (completes) begin
      if (done_at < 0)
        problems.push_back($sformatf("mbist_done never rose, expected at edge %0d", clean_done_edge));
      else if (done_at != clean_done_edge)
        problems.push_back($sformatf("mbist_done rose at edge %0d, expected %0d", done_at, clean_done_edge));
      if (done_fell_at >= 0) problems.push_back($sformatf("mbist_done fell at edge %0d", done_fell_at));
      if (fewest != MARCH_OPS)
        problems.push_back($sformatf("mbist_done with %s at %0d of the %0d operations",
                                     macro_path[fewest_id], fewest, MARCH_OPS));
      if (done_at == clean_done_edge && done_at >= fall_edge && done_at - fall_edge + 1 > cut_done_max)
        cut_done_max = done_at - fall_edge + 1;
    end else if (done_at >= 0) begin
      problems.push_back($sformatf("mbist_done rose at edge %0d in a run cut short", done_at));
    end
    if (fail_at >= 0) problems.push_back($sformatf("mbist_fail rose at edge %0d", fail_at));
    if (sel_fail_at >= 0) problems.push_back($sformatf("mbist_sel_fail high for macro 0 at edge %0d", sel_fail_at));
    if (seen != '0) problems.push_back($sformatf("fail map %020h on clean macros", seen));

    cut_runs++;
    if (!stopped)
      $display("BIST cut: mbist_mode low from edge %0d, clean run done at %0d: done %s, fail %s, fail map %020h, %0d to %0d operations",
               fall_edge, clean_done_edge, done_at < 0 ? "never" : $sformatf("at %0d", done_at),
               fail_at < 0 ? "never" : $sformatf("at %0d", fail_at), seen, fewest, most);
    foreach (problems[i])
      if (!stopped) $display("ERROR @%0d: cut at edge %0d: %s", edge_count, fall_edge, problems[i]);
    if (problems.size() > 0) begin
      cut_failures++;
      return;
    end

    status_fails = '0;
    status_done = completes;
    status_fail = 1'b0;
    status_known = 1'b1;
    status_pins_checked = 1'b1;
  endtask

  task automatic check_bist();
    bit [127:0] seen;
    bit [127:0] wanted;
    int set_count;
    int set_index;
    if (mbist_done !== 1'b1) fail("mbist_done low after the run");
    for (int id = 0; id < macro_count; id++)
      if (march_step[id] != MARCH_OPS)
        fail($sformatf("%s made %0d of the %0d March C- operations", macro_path[id], march_step[id], MARCH_OPS));
    for (int sel = 0; sel < 128; sel++) begin
      mbist_sel = 7'(sel);
      repeat (SEL_SETTLE) next_cycle();
      seen[sel] = mbist_sel_fail;
    end
    mbist_sel = 7'd0;
    repeat (SEL_SETTLE) next_cycle();

    set_count = 0;
    set_index = -1;
    for (int sel = 0; sel < 128; sel++) begin
      if (seen[sel]) begin
        set_count++;
        set_index = sel;
      end
    end

    wanted = '0;
    case (fault_kind)
      FAULT_BANK: wanted[fault_index] = 1'b1;
      FAULT_EVERY: wanted[UNIT_MACROS-1:0] = '1;
      FAULT_WEIGHT: begin
        if (set_count != 1 || (set_index != 10 * fault_partition + 8 && set_index != 10 * fault_partition + 9))
          fail($sformatf("weight table fault in u_part%0d shows %0d fail bits, the last at %0d",
                         fault_partition, set_count, set_index));
        if (weight_index_of[fault_macro] >= 0 && weight_index_of[fault_macro] != set_index)
          fail($sformatf("%s reported as macro %0d and as %0d", macro_path[fault_macro],
                         weight_index_of[fault_macro], set_index));
        for (int id = 0; id < macro_count; id++)
          if (id != fault_macro && weight_index_of[id] == set_index)
            fail($sformatf("macro %0d reported for %s and %s", set_index, macro_path[id], macro_path[fault_macro]));
        weight_index_of[fault_macro] = set_index;
        wanted[set_index] = 1'b1;
      end
      default: ;
    endcase
    if (seen !== wanted)
      fail($sformatf("mbist_sel_fail over macros 79..0 is %020h, expected %020h", seen[79:0], wanted[79:0]));
    if (mbist_fail !== (fault_kind != FAULT_NONE)) fail($sformatf("mbist_fail is %b", mbist_fail));
    if (mbist_done !== 1'b1) fail("mbist_done fell");
    if (!stopped) $display("BIST: fail map %020h, done %b, fail %b", seen[79:0], mbist_done, mbist_fail);

    status_fails = wanted[79:0];
    status_done = 1'b1;
    status_fail = (fault_kind != FAULT_NONE);
    status_known = 1'b1;
    status_pins_checked = 1'b1;
  endtask

  task automatic report_throughput();
    real rate;
    longint span;
    if (throughput_first < 0) fail("no posting beat in the throughput window");
    span = throughput_last - throughput_first + 1;
    rate = real'(throughput_postings) / real'(span);
    if (stopped) return;
    $display("%0d postings accepted in %0d cycles", throughput_postings, span);
    $display("FIGURE postings_per_cycle %.2f", rate);
    if (rate < POSTINGS_PER_CYCLE_MIN) fail($sformatf("%.2f postings a cycle, under %.1f", rate, POSTINGS_PER_CYCLE_MIN));
  endtask

  task automatic finish_run();
    drain(expect_count);
    repeat (200) next_cycle();
    if (errors > 0) fail("result mismatch");
    if (cut_failures > 0) fail($sformatf("%0d of %0d cut BIST runs wrong", cut_failures, cut_runs));
    if (stopped) return;
    if (latency_max >= 0) begin
      $display("%0d lone postings written %0d to %0d cycles after acceptance", probes, latency_min, latency_max);
      $display("FIGURE posting_latency_cycles %0d", latency_max);
      if (latency_max > LATENCY_MAX) fail($sformatf("posting latency %0d cycles, over %0d", latency_max, LATENCY_MAX));
    end
    if (scan_max >= 0) begin
      $display("FIGURE scan_cycles %0d", scan_max);
      if (scan_max > SCAN_MAX) fail($sformatf("scan took %0d cycles, over %0d", scan_max, SCAN_MAX));
    end
    if (bist_max >= 0) begin
      $display("FIGURE bist_cycles %0d", bist_max);
      if (bist_max > BIST_MAX) fail($sformatf("BIST run took %0d cycles, over %0d", bist_max, BIST_MAX));
    end
    if (reset_ready_max >= 0) $display("FIGURE reset_ready_cycles %0d", reset_ready_max);
    if (mode_ready_max >= 0) $display("FIGURE mode_ready_cycles %0d", mode_ready_max);
    if (restart_clear_max >= 0) $display("FIGURE bist_restart_cycles %0d", restart_clear_max);
    if (cut_done_max >= 0) begin
      $display("FIGURE bist_cut_done_edge %0d", cut_done_max);
      if (cut_done_max > CUT_DONE_EDGE_MAX)
        fail($sformatf("mbist_done rose at edge %0d of mbist_mode low, over %0d", cut_done_max, CUT_DONE_EDGE_MAX));
    end
    if (status_delay_max >= 0) begin
      $display("status packets taken %0d to %0d edges after the read", status_delay_min, status_delay_max);
      $display("FIGURE status_read_cycles %0d", status_delay_max);
    end
    $display("%s: %0d beats sent, %0d result and status beats checked, %0d cycles",
             test_name, stim_beats, expect_index, edge_count);
    if (stopped) return;
    stopped = 1'b1;
    $display("BENCH PASS");
    $finish(0);
  endtask

  // case interpreter

  initial begin
    int pc;
    int watchdog;
    int seed;
    logic [STIM_W-1:0] record;
    logic [STIM_W-1:0] next_record;
    logic [7:0] op;
    logic [31:0] arg;
    logic [7:0] user;
    logic [511:0] data;
    real accepted_at;

    rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_mode = 1'b0;
    mbist_start = 1'b0;
    mbist_sel = 7'd0;
    for (int p = 0; p < 8; p++)
      for (int b = 0; b < 8; b++) bank_map[p][b] = -1;
    for (int id = 0; id < MACROS_MAX; id++) begin
      is_bank[id] = 1'b0;
      macro_mapped[id] = 1'b0;
      weight_index_of[id] = -1;
    end

    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_mem[i] = '1;
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_mem);
    record = stim[0];
    if (record[559:552] != OP_HEADER || record[31:0] != HEADER_MAGIC)
      fail($sformatf("tests/cases/%s.stim.hex is missing or is not a case file", test_name));
    watchdog = int'(record[551:520]);
    expect_count = int'(record[63:32]);
    if (expect_count > EXPECT_DEPTH) fail("expected beats do not fit the bench memory");
    if (expect_count > 0 && expect_mem[expect_count - 1][87:80] === 8'hff)
      fail($sformatf("tests/cases/%s.expect.hex is missing or short", test_name));

    fork
      begin
        repeat (watchdog) @(posedge clk);
        fail($sformatf("watchdog after %0d cycles", watchdog));
      end
    join_none

    next_cycle();
    pc = 1;
    while (!stopped) begin
      record = stim[pc];
      op = record[559:552];
      arg = record[551:520];
      user = record[519:512];
      data = record[511:0];
      case (op)
        OP_BEAT: begin
          send_beat(data, user, int'(arg[15:0]), accepted_at);
          stim_beats++;
        end
        OP_IDLE: begin
          s_axis_tvalid = 1'b0;
          repeat (int'(arg)) next_cycle();
        end
        OP_DRAIN: drain(int'(arg));
        OP_READY: ready_percent = int'(arg);
        OP_RESET: begin
          // the beat held through reset is the next one of the case
          for (int ahead = pc + 1; ahead < STIM_DEPTH; ahead++) begin
            next_record = stim[ahead];
            if (next_record[559:552] != OP_DISCARD && next_record[559:552] != OP_READY) break;
          end
          if (arg[16] && next_record[559:552] != OP_BEAT) fail("a reset held through must be followed by a beat");
          apply_reset(int'(arg[15:0]), arg[16], data, user, next_record[511:0], next_record[519:512]);
        end
        OP_DISCARD: begin
          if (arg[0]) begin
            if (int'(arg[31:8]) < expect_index) fail("discarding result beats that were already checked");
            expect_index = int'(arg[31:8]);
          end
          discard = arg[0];
          forget_pending();
        end
        OP_MODE: begin
          s_axis_tvalid = 1'b0;
          set_mode(arg[0]);
        end
        OP_ENTRY: run_entry(arg[0], int'(arg[15:8]), int'(arg[23:16]), data, user);
        OP_BIST_START: run_bist(arg);
        OP_BIST_CHECK: check_bist();
        OP_BIST_CUT: run_cut(arg);
        OP_FAULT: apply_fault(arg);
        OP_PROBE, OP_LOCATE, OP_PROBE_BEHIND: begin
          run_probe(data, user, int'(arg[15:0]), arg[31:16], op != OP_LOCATE, op == OP_PROBE_BEHIND);
          stim_beats++;
        end
        OP_THROUGHPUT: begin
          if (arg[0]) begin
            throughput_on = 1'b1;
            throughput_postings = 0;
            throughput_first = -1;
            throughput_last = -1;
          end else begin
            throughput_on = 1'b0;
            report_throughput();
          end
        end
        OP_END: finish_run();
        default: fail($sformatf("unknown operation %02h in record %0d", op, pc));
      endcase
      pc++;
      if (pc >= STIM_DEPTH) fail("case runs past the stimulus memory");
    end
  end

endmodule
