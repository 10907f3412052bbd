// Four-state reset check: no control output of bm25_unit is unknown after reset
module xcheck_tb;

  localparam int RESET_LOW    = 8;
  localparam int SETTLE_LIMIT = 2000;

  logic         clk = 1'b0;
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

  always #1 clk = ~clk;

  logic [6:0] controls;
  assign controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
                     mbist_done, mbist_fail, mbist_sel_fail};

  int checking = 0;
  int unknown_edges = 0;

  always @(posedge clk) begin
    if (checking && $isunknown(controls)) begin
      unknown_edges++;
      if (unknown_edges <= 5)
        $display("ERROR @%0t: unknown control output: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b mbist_done %b mbist_fail %b mbist_sel_fail %b",
                 $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, mbist_done, mbist_fail, mbist_sel_fail);
    end
  end

  task automatic send(logic [511:0] data, logic [7:0] user);
    int waited;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tvalid = 1'b1;
    waited = 0;
    forever begin
      @(negedge clk);
      if (s_axis_tready === 1'b1) break;
      waited++;
      if (waited > SETTLE_LIMIT) begin
        $display("ERROR: beat not accepted");
        $display("XCHECK FAIL");
        $finish;
      end
    end
    s_axis_tvalid = 1'b0;
  endtask

  bit stream_undriven = 1'b0;
  int waited;
  bit status_seen = 1'b0;

  initial begin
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

    // a deliberately undriven input shows that the check can fail
    if ($test$plusargs("undriven=mbist_mode")) mbist_mode = 1'bx;
    if ($test$plusargs("undriven=mbist_sel")) mbist_sel = 'x;
    if ($test$plusargs("undriven=m_axis_tready")) m_axis_tready = 1'bx;
    if ($test$plusargs("undriven=s_axis_tvalid")) begin
      s_axis_tvalid = 1'bx;
      stream_undriven = 1'b1;
    end

    repeat (RESET_LOW) @(negedge clk);
    rst_n = 1'b1;
    checking = 1;

    // clear sweep, then a status read and a weight write
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < SETTLE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1) $display("ERROR: s_axis_tready is %b %0d cycles after reset", s_axis_tready, waited);
    else $display("s_axis_tready rose %0d cycles after reset", waited);

    if (!stream_undriven && s_axis_tready === 1'b1) begin
      send({504'd0, 8'h05}, 8'h01);
      for (int i = 0; i < 200 && !status_seen; i++) begin
        @(negedge clk);
        status_seen = (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && m_axis_tready === 1'b1);
      end
      if (!status_seen) $display("ERROR: no status packet");
      send({384'd0, 64'h0123_4567_89ab_cdef, 56'd0, 8'h01}, 8'h01);
    end
    repeat (100) @(negedge clk);

    if (unknown_edges > 0) $display("ERROR: %0d edges with an unknown control output", unknown_edges);
    if (unknown_edges > 0 || s_axis_tready !== 1'b1 || (!stream_undriven && !status_seen))
      $display("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
