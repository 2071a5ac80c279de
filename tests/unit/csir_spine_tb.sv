// Spine testbench: csir_top with four slice test doubles (csir_slice_double.sv)
`timescale 1ps/1ps
module csir_spine_tb #(
  parameter LANES = 4
);

  localparam int HALF_PERIOD = 476;
  localparam int NORTH_RECORD_LATENCY = 8;
  localparam int SOUTH_RECORD_LATENCY = 7;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CAPS = 12'h004;
  localparam logic [11:0] CTRL = 12'h008;
  localparam logic [11:0] STATUS = 12'h00c;
  localparam logic [11:0] MALFORMED_COUNT = 12'h010;
  localparam logic [11:0] LOST_COUNT = 12'h014;
  localparam logic [11:0] CUT_COUNT = 12'h018;
  localparam logic [11:0] DEGENERATE_COUNT = 12'h01c;
  localparam logic [11:0] HOP_COUNT = 12'h020;
  localparam logic [11:0] GS_GAP_MAX = 12'h024;
  localparam logic [11:0] RESTART = 12'h030;

  function automatic logic [11:0] lambda_addr(int s);
    return 12'h100 + 12'(16 * s);
  endfunction

  function automatic logic [11:0] eps_addr(int s);
    return 12'h104 + 12'(16 * s);
  endfunction

  function automatic logic [11:0] delta_addr(int s);
    return 12'h108 + 12'(16 * s);
  endfunction

  // clocks: clk_reg rises with every other rising edge of clk
  logic clk = 1'b0;
  logic clk_reg = 1'b0;

  always #HALF_PERIOD clk = ~clk;

  initial begin
    #HALF_PERIOD;
    forever begin
      clk_reg = ~clk_reg;
      #(2 * HALF_PERIOD);
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // design under test
  logic         rst_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = 36'd0;
  wire  [35:0]  scan_out;

  logic         s_tvalid = 1'b0;
  wire          s_tready;
  logic [95:0]  s_tdata = 96'd0;
  logic [7:0]   s_tuser = 8'd0;
  logic         s_tlast = 1'b0;

  wire          m_tvalid;
  logic         m_tready = 1'b0;
  wire  [191:0] m_tdata;
  wire  [7:0]   m_tuser;
  wire          m_tlast;

  logic         awvalid = 1'b0;
  wire          awready;
  logic [11:0]  awaddr = 12'd0;
  logic         wvalid = 1'b0;
  wire          wready;
  logic [31:0]  wdata = 32'd0;
  logic [3:0]   wstrb = 4'd0;
  wire          bvalid;
  logic         bready = 1'b0;
  wire  [1:0]   bresp;
  logic         arvalid = 1'b0;
  wire          arready;
  logic [11:0]  araddr = 12'd0;
  wire          rvalid;
  logic         rready = 1'b0;
  wire  [31:0]  rdata;
  wire  [1:0]   rresp;

  localparam logic [31:0] CAPS_VALUE = {8'd32, 8'd4, 12'd0, 4'(LANES)};

  csir_top #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .clk_reg           (clk_reg),
    .rst_n             (rst_n),
    .rst_reg_n         (rst_reg_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .s_axis_srs_tvalid (s_tvalid),
    .s_axis_srs_tready (s_tready),
    .s_axis_srs_tdata  (s_tdata),
    .s_axis_srs_tuser  (s_tuser),
    .s_axis_srs_tlast  (s_tlast),
    .m_axis_csi_tvalid (m_tvalid),
    .m_axis_csi_tready (m_tready),
    .m_axis_csi_tdata  (m_tdata),
    .m_axis_csi_tuser  (m_tuser),
    .m_axis_csi_tlast  (m_tlast),
    .s_axil_awvalid    (awvalid),
    .s_axil_awready    (awready),
    .s_axil_awaddr     (awaddr),
    .s_axil_wvalid     (wvalid),
    .s_axil_wready     (wready),
    .s_axil_wdata      (wdata),
    .s_axil_wstrb      (wstrb),
    .s_axil_bvalid     (bvalid),
    .s_axil_bready     (bready),
    .s_axil_bresp      (bresp),
    .s_axil_arvalid    (arvalid),
    .s_axil_arready    (arready),
    .s_axil_araddr     (araddr),
    .s_axil_rvalid     (rvalid),
    .s_axil_rready     (rready),
    .s_axil_rdata      (rdata),
    .s_axil_rresp      (rresp)
  );

  // checks
  int failures = 0;
  int test_failures = 0;
  int tests_passed = 0;
  int tests_failed = 0;

  // the sink and the monitors start once the power-up reset has taken effect
  bit armed = 1'b0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      if (failures <= 40) begin
        $display("FAIL: %s (cycle %0d)", what, cycle);
      end
    end
  endtask

  task automatic begin_test(input string name);
    test_failures = failures;
    $display("---- %s", name);
  endtask

  task automatic end_test(input string name);
    if (failures == test_failures) begin
      tests_passed++;
      $display("PASS %s", name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d checks)", name, failures - test_failures);
    end
  endtask

  // hop contents: beat 0 bits [7:0] give the double's Gram-Schmidt gap and
  // bits [9:8] its number of degenerate pulses
  function automatic logic [95:0] beat_data(input logic [31:0] seed, input int k);
    logic [31:0] low;
    logic [31:0] middle;
    logic [31:0] high;
    low = seed + 32'(k) * 32'h01000193;
    middle = (seed ^ 32'h5bd1e995) * 32'(k + 1);
    high = {8'(k), seed[31:8]};
    return {high, middle, low};
  endfunction

  // expected records
  typedef struct packed {
    logic [31:0] seed;
    logic [1:0]  index;
    logic        tuser_restart;
    logic [15:0] lambda;
    logic [15:0] eps;
    logic [15:0] delta;
    logic        check_config;
  } expect_t;

  expect_t expected [32][$];
  bit      take_result [32][$];
  logic [15:0] model_lambda [4];
  logic [15:0] model_eps [4];
  logic [15:0] model_delta [4];
  bit      config_known = 1'b1;
  int      good_hops_sent = 0;

  // input stream source
  typedef struct packed {
    logic [95:0] data;
    logic [7:0]  user;
    logic        last;
  } beat_t;

  beat_t tx_queue [$];
  int    idle_percent = 0;
  bit    source_hold = 1'b0;
  int    accepted = 0;
  bit    source_flush = 1'b0;

  // source_flush models a reset of the sender: the beat on offer is withdrawn
  always @(posedge clk) begin
    if (s_tvalid && s_tready) begin
      accepted++;
    end
    if (source_flush) begin
      tx_queue.delete();
      s_tvalid <= 1'b0;
      source_flush = 1'b0;
    end else if (!s_tvalid || s_tready) begin
      if (tx_queue.size() != 0 && !source_hold && $urandom_range(99) >= idle_percent) begin
        beat_t beat;
        beat = tx_queue.pop_front();
        s_tvalid <= 1'b1;
        s_tdata <= beat.data;
        s_tuser <= beat.user;
        s_tlast <= beat.last;
      end else begin
        s_tvalid <= 1'b0;
      end
    end
  end

  // A hop of LENGTH beats with tlast on beat LAST_AT (-1: none), then EXTRA
  // junk beats of which the last has tlast.
  task automatic queue_beats(input int user, input int index, input bit restart, input logic [31:0] seed,
                             input int length, input int last_at, input int extra);
    for (int k = 0; k < length; k++) begin
      beat_t beat;
      beat.data = beat_data(seed, k);
      beat.user = (k == 0) ? {restart, 2'(index), 5'(user)} : 8'($urandom);
      beat.last = (k == last_at);
      tx_queue.push_back(beat);
    end
    for (int k = 0; k < extra; k++) begin
      beat_t beat;
      beat.data = 96'($urandom);
      beat.user = 8'($urandom);
      beat.last = (k == extra - 1);
      tx_queue.push_back(beat);
    end
  endtask

  task automatic send_hop(input int user, input int index, input bit restart, input logic [31:0] seed);
    expect_t e;
    int s;
    s = user % 4;
    e.seed = seed;
    e.index = 2'(index);
    e.tuser_restart = restart;
    e.lambda = model_lambda[s];
    e.eps = model_eps[s];
    e.delta = model_delta[s];
    e.check_config = config_known;
    expected[user].push_back(e);
    good_hops_sent++;
    queue_beats(user, index, restart, seed, 128, 127, 0);
  endtask

  // output stream sink
  int  ready_percent = 100;
  int  hold_at = -1;
  bit  sink_hold = 1'b0;
  int  rx_beat = 0;
  logic [7:0] rx_tuser;
  int  rx_cut_at = -1;
  expect_t rx_expect;
  bit  rx_restart;
  bit  rx_expected = 1'b0;
  int  records_done = 0;
  int  cut_records = 0;
  int  last_cut_at = -1;
  int  records_from [4] = '{0, 0, 0, 0};

  function automatic logic [191:0] record_beat(input expect_t e, input int user, input bit restart, input int r);
    logic [191:0] value;
    value = {beat_data(e.seed, r / 2), 8'(r), e.lambda, e.eps, e.delta, restart, 3'(user >> 2), e.index, 34'd0};
    return value;
  endfunction

  task automatic take_beat();
    int user;
    if (rx_beat == 0) begin
      rx_tuser = m_tuser;
      rx_cut_at = -1;
      user = m_tuser[4:0];
      check(!m_tuser[7], "record starts with the cut flag");
      rx_expected = (expected[user].size() != 0);
      check(rx_expected, $sformatf("unexpected record of user %0d", user));
      if (rx_expected) begin
        rx_expect = expected[user].pop_front();
        check(take_result[user].size() != 0, $sformatf("no restart take for user %0d", user));
        rx_restart = rx_expect.tuser_restart;
        if (take_result[user].size() != 0) begin
          rx_restart = rx_restart | take_result[user].pop_front();
        end
        check(m_tuser[6:5] == rx_expect.index, $sformatf("hop index of user %0d", user));
      end
      records_from[user % 4]++;
    end else begin
      check(m_tuser[6:0] == rx_tuser[6:0], $sformatf("tuser changed inside a record (beat %0d)", rx_beat));
      if (m_tuser[7] && !rx_tuser[7]) begin
        rx_cut_at = rx_beat;
        rx_tuser = m_tuser;
      end
      check(!(rx_tuser[7] && !m_tuser[7]), "cut flag cleared inside a record");
    end
    user = rx_tuser[4:0];
    check(m_tlast == (rx_beat == 255), $sformatf("tlast at beat %0d", rx_beat));
    if (m_tuser[7]) begin
      check(m_tdata == 192'd0, "cut record beat not zero");
    end else if (rx_expected) begin
      logic [191:0] want;
      logic [191:0] mask;
      want = record_beat(rx_expect, user, rx_restart, rx_beat);
      mask = rx_expect.check_config ? {192{1'b1}} : ~{96'd0, 8'd0, 48'hffffffffffff, 40'd0};
      check((m_tdata & mask) == (want & mask), $sformatf("record data of user %0d beat %0d", user, rx_beat));
    end
    rx_beat++;
    if (rx_beat == 256) begin
      rx_beat = 0;
      records_done++;
      if (rx_cut_at >= 0) begin
        cut_records++;
        last_cut_at = rx_cut_at;
      end
    end
  endtask

  always @(posedge clk) begin
    if (m_tvalid && m_tready && armed) begin
      take_beat();
    end
    if (hold_at >= 0 && rx_beat == hold_at) begin
      sink_hold = 1'b1;
      hold_at = -1;
    end
    m_tready <= armed && !sink_hold && ($urandom_range(99) < ready_percent);
  end

  // restart model: at a clk_reg edge a take returns the bit, a write of 1 on
  // the same edge included, clears it, and the write leaves it set
  logic [31:0] model_pending = 32'd0;
  int  takes = 0;
  time last_take_time = 0;
  int  last_take_user = -1;

  always @(posedge clk_reg) begin
    logic [31:0] set;
    set = 32'd0;
    if (awvalid && awready && wvalid && wready && awaddr == RESTART) begin
      set = wdata & {{8{wstrb[3]}}, {8{wstrb[2]}}, {8{wstrb[1]}}, {8{wstrb[0]}}};
    end
    if (armed && dut.u_regs.take_req) begin
      int user;
      bit result;
      user = dut.u_regs.take_user;
      result = dut.u_regs.rst_n ? (model_pending[user] | set[user]) : 1'b0;
      take_result[user].push_back(result);
      takes++;
      last_take_time = $time;
      last_take_user = user;
      model_pending[user] = 1'b0;
    end
    model_pending = model_pending | set;
    if (!dut.u_regs.rst_n) begin
      model_pending = 32'd0;
    end
  end

  // protocol monitors: a handshake output is low in every cycle in which its
  // domain's synchronized reset is asserted, so it clears on the edge where
  // that reset asserts, before the logic behind it
  int  max_credit = 0;

  always @(posedge clk) begin
    if (armed && s_tready && !dut.core_rst_n) begin
      check(0, "tready high while the core reset is asserted");
    end
    if (armed && m_tvalid && !dut.south_rst_n) begin
      check(0, "m_axis_csi_tvalid high while the core reset is asserted");
    end
    for (int s = 0; s < 4; s++) begin
      int c;
      c = dut.u_ingest.credit[2*s +: 2];
      if (armed && dut.core_rst_n && c > max_credit) begin
        max_credit = c;
      end
    end
  end

  always @(posedge clk_reg) begin
    if (armed && (awready || wready || arready || bvalid || rvalid) && !dut.reg_rst_n) begin
      check(0, "AXI4-Lite ready or valid while the register reset is asserted");
    end
  end

  // latency from an accepted first beat to the slice pins
  int edges = 0;
  int first_accept_edge = -1;
  int latency [4] = '{-1, -1, -1, -1};

  always @(posedge clk) begin
    edges++;
    if (s_tvalid && s_tready && dut.u_ingest.port_mode == 2'd0 && dut.u_ingest.fill == 2'd0) begin
      first_accept_edge = edges;
    end
    if (dut.u_slice0.hop_valid && dut.u_slice0.hop_first && first_accept_edge >= 0) begin
      latency[0] = edges - first_accept_edge;
    end
    if (dut.u_slice1.hop_valid && dut.u_slice1.hop_first && first_accept_edge >= 0) begin
      latency[1] = edges - first_accept_edge;
    end
    if (dut.u_slice2.hop_valid && dut.u_slice2.hop_first && first_accept_edge >= 0) begin
      latency[2] = edges - first_accept_edge;
    end
    if (dut.u_slice3.hop_valid && dut.u_slice3.hop_first && first_accept_edge >= 0) begin
      latency[3] = edges - first_accept_edge;
    end
  end

  // latency of a record from the slice pins to the port, and the spacing of
  // its beats at the port
  int est_start_edge [4] = '{-1, -1, -1, -1};
  bit est_open [4] = '{0, 0, 0, 0};
  int record_latency [4] = '{-1, -1, -1, -1};
  int last_out_edge = -1;
  int out_in_record = 0;
  int spacing_min = 1000;
  int spacing_max = 0;
  wire [3:0] est_valid_pins = {dut.u_slice3.est_valid, dut.u_slice2.est_valid, dut.u_slice1.est_valid, dut.u_slice0.est_valid};
  wire [3:0] est_last_pins = {dut.u_slice3.est_last, dut.u_slice2.est_last, dut.u_slice1.est_last, dut.u_slice0.est_last};

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (est_valid_pins[s] && !est_open[s]) begin
        est_start_edge[s] = edges;
      end
      if (est_valid_pins[s]) begin
        est_open[s] = !est_last_pins[s];
      end
    end
    if (m_tvalid && m_tready && rst_n) begin
      if (out_in_record == 0) begin
        if (est_start_edge[m_tuser[1:0]] >= 0) begin
          record_latency[m_tuser[1:0]] = edges - est_start_edge[m_tuser[1:0]];
        end
      end else begin
        spacing_min = (edges - last_out_edge < spacing_min) ? edges - last_out_edge : spacing_min;
        spacing_max = (edges - last_out_edge > spacing_max) ? edges - last_out_edge : spacing_max;
      end
      last_out_edge = edges;
      out_in_record = m_tlast ? 0 : out_in_record + 1;
    end
  end

  // AXI4-Lite master, driven 1 ps after clk_reg edges
  time write_edge = 0;
  time read_edge = 0;

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
    bit seen;
    #1;
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    do begin
      seen = awready && wready;
      @(posedge clk_reg);
      #1;
    end while (!seen);
    write_edge = $time - 1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    do begin
      seen = bvalid;
      check(!bvalid || bresp == 2'b00, "write response not OKAY");
      @(posedge clk_reg);
      #1;
    end while (!seen);
    bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data);
    bit seen;
    #1;
    arvalid = 1'b1;
    araddr = addr;
    do begin
      seen = arready;
      @(posedge clk_reg);
      #1;
    end while (!seen);
    read_edge = $time - 1;
    arvalid = 1'b0;
    rready = 1'b1;
    do begin
      seen = rvalid;
      data = rdata;
      check(!rvalid || rresp == 2'b00, "read response not OKAY");
      @(posedge clk_reg);
      #1;
    end while (!seen);
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] value;
    axil_read(addr, value);
    check(value == want, $sformatf("%s: read 0x%08h at 0x%03h, want 0x%08h", what, value, addr, want));
  endtask

  task automatic expect_bits(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] want, input string what);
    logic [31:0] value;
    axil_read(addr, value);
    check((value & mask) == want, $sformatf("%s: read 0x%08h at 0x%03h, want 0x%08h under 0x%08h", what, value, addr, want, mask));
  endtask

  // waits
  function automatic int pending_records();
    int n;
    n = 0;
    for (int u = 0; u < 32; u++) begin
      n += expected[u].size();
    end
    return n;
  endfunction

  task automatic wait_drained(input int limit, input string what);
    int start;
    start = cycle;
    while ((pending_records() != 0 || rx_beat != 0 || tx_queue.size() != 0 || s_tvalid) && cycle - start < limit) begin
      @(posedge clk);
    end
    check(pending_records() == 0 && rx_beat == 0 && tx_queue.size() == 0, $sformatf("%s: traffic did not drain (%0d records left)", what, pending_records()));
    repeat (40) @(posedge clk);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // clear every expectation after a reset that drops queued work
  task automatic flush_expectations();
    for (int u = 0; u < 32; u++) begin
      expected[u].delete();
      take_result[u].delete();
    end
  endtask

  function automatic int double_errors();
    return dut.u_slice0.error_count + dut.u_slice1.error_count + dut.u_slice2.error_count + dut.u_slice3.error_count;
  endfunction

  function automatic int double_discards();
    return dut.u_slice0.hops_discarded + dut.u_slice1.hops_discarded + dut.u_slice2.hops_discarded + dut.u_slice3.hops_discarded;
  endfunction

  task automatic set_config(input int s, input logic [15:0] lambda, input logic [15:0] eps, input logic [15:0] delta);
    axil_write(lambda_addr(s), {16'd0, lambda});
    axil_write(eps_addr(s), {16'd0, eps});
    axil_write(delta_addr(s), {16'd0, delta});
    model_lambda[s] = lambda;
    model_eps[s] = eps;
    model_delta[s] = delta;
  endtask

  task automatic reset_config_model();
    for (int s = 0; s < 4; s++) begin
      model_lambda[s] = 16'h7800;
      model_eps[s] = 16'h0400;
      model_delta[s] = 16'h0040;
    end
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic register_reset(input int cycles);
    @(posedge clk_reg);
    #1;
    rst_reg_n = 1'b0;
    repeat (cycles) @(posedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  task automatic test_registers();
    time w;
    time r;
    logic [31:0] value;
    begin_test("registers");
    expect_read(ID, 32'h43534952, "ID");
    expect_read(CAPS, CAPS_VALUE, "CAPS");
    expect_read(CTRL, 32'h0, "CTRL reset");
    expect_read(STATUS, 32'h0, "STATUS reset");
    expect_read(MALFORMED_COUNT, 32'h0, "MALFORMED_COUNT reset");
    expect_read(LOST_COUNT, 32'h0, "LOST_COUNT reset");
    expect_read(CUT_COUNT, 32'h0, "CUT_COUNT reset");
    expect_read(DEGENERATE_COUNT, 32'h0, "DEGENERATE_COUNT reset");
    expect_read(HOP_COUNT, 32'h0, "HOP_COUNT reset");
    expect_read(GS_GAP_MAX, 32'h0, "GS_GAP_MAX reset");
    expect_read(RESTART, 32'h0, "RESTART reset");
    for (int s = 0; s < 4; s++) begin
      expect_read(lambda_addr(s), 32'h7800, "LAMBDA reset");
      expect_read(eps_addr(s), 32'h0400, "EPS reset");
      expect_read(delta_addr(s), 32'h0040, "DELTA reset");
      expect_read(12'h10c + 12'(16 * s), 32'h0, "unmapped slot after DELTA");
    end
    expect_read(12'h028, 32'h0, "unmapped 0x028");
    expect_read(12'h034, 32'h0, "unmapped 0x034");
    expect_read(12'h140, 32'h0, "unmapped 0x140");
    expect_read(12'hffc, 32'h0, "unmapped 0xffc");

    // read-only and unmapped writes
    axil_write(ID, 32'h0);
    axil_write(CAPS, 32'hffffffff);
    axil_write(12'h028, 32'hffffffff);
    axil_write(12'h10c, 32'hffffffff);
    expect_read(ID, 32'h43534952, "ID after write");
    expect_read(CAPS, CAPS_VALUE, "CAPS after write");
    expect_read(12'h028, 32'h0, "unmapped after write");
    expect_read(CTRL, 32'h0, "CTRL after unmapped writes");

    // clamps and byte strobes
    axil_write(lambda_addr(1), 32'h1234);
    expect_read(lambda_addr(1), 32'h4000, "LAMBDA clamps below 0x4000");
    axil_write(lambda_addr(1), 32'h7abc);
    expect_read(lambda_addr(1), 32'h7abc, "LAMBDA in range");
    axil_write(lambda_addr(1), 32'h000000ff, 4'b0001);
    expect_read(lambda_addr(1), 32'h7aff, "LAMBDA low byte strobe");
    axil_write(lambda_addr(1), 32'h00001100, 4'b0010);
    expect_read(lambda_addr(1), 32'h4000, "LAMBDA high byte strobe clamped");
    axil_write(lambda_addr(1), 32'hffffffff);
    expect_read(lambda_addr(1), 32'h7fff, "LAMBDA upper bound");
    axil_write(lambda_addr(1), 32'h3fff);
    expect_read(lambda_addr(1), 32'h4000, "LAMBDA just below the floor");
    axil_write(lambda_addr(1), 32'h4001);
    expect_read(lambda_addr(1), 32'h4001, "LAMBDA just above the floor");
    axil_write(eps_addr(1), 32'h00ff);
    expect_read(eps_addr(1), 32'h0100, "EPS just below the floor");
    axil_write(eps_addr(1), 32'h0101);
    expect_read(eps_addr(1), 32'h0101, "EPS just above the floor");
    axil_write(delta_addr(1), 32'h0007);
    expect_read(delta_addr(1), 32'h0008, "DELTA just below the floor");
    axil_write(delta_addr(1), 32'h0009);
    expect_read(delta_addr(1), 32'h0009, "DELTA just above the floor");
    axil_write(eps_addr(2), 32'h0050);
    expect_read(eps_addr(2), 32'h0100, "EPS floor");
    axil_write(eps_addr(2), 32'h0000, 4'b0000);
    expect_read(eps_addr(2), 32'h0100, "EPS write without strobes");
    axil_write(delta_addr(3), 32'h0001);
    expect_read(delta_addr(3), 32'h0008, "DELTA floor");
    axil_write(delta_addr(3), 32'h0123);
    expect_read(delta_addr(3), 32'h0123, "DELTA in range");
    axil_write(eps_addr(0), 32'h0000ffff);
    expect_read(eps_addr(0), 32'h7fff, "EPS keeps 15 bits");
    expect_read(lambda_addr(0), 32'h7800, "LAMBDA_0 untouched");

    // CTRL
    axil_write(CTRL, 32'h1, 4'b0000);
    expect_read(CTRL, 32'h0, "CTRL write without strobes");
    axil_write(CTRL, 32'hffffffff);
    expect_read(CTRL, 32'h1, "CTRL holds ENABLE only");
    axil_write(CTRL, 32'h0);

    // RESTART is write-one-to-set
    axil_write(RESTART, 32'h5);
    axil_write(RESTART, 32'h100);
    expect_read(RESTART, 32'h105, "RESTART sets, never clears");
    axil_write(RESTART, 32'hffffffff, 4'b0100);
    expect_read(RESTART, 32'h00ff0105, "RESTART byte strobe");

    // read and write on one edge: the read returns the old value
    fork
      axil_write(lambda_addr(0), 32'h5555);
      axil_read(lambda_addr(0), value);
    join
    w = write_edge;
    r = read_edge;
    check(w == r, $sformatf("read and write not on one edge (%0t, %0t)", w, r));
    check(value == 32'h7800, $sformatf("read on the write's edge gave 0x%08h", value));
    expect_read(lambda_addr(0), 32'h5555, "value after the same-edge write");

    // register reset alone, with a read issued in the first cycle after it
    register_reset(8);
    expect_read(RESTART, 32'h0, "RESTART after register reset");
    expect_read(lambda_addr(0), 32'h7800, "LAMBDA_0 after register reset");
    expect_read(lambda_addr(1), 32'h7800, "LAMBDA_1 after register reset");
    expect_read(eps_addr(2), 32'h0400, "EPS_2 after register reset");
    expect_read(delta_addr(3), 32'h0040, "DELTA_3 after register reset");
    end_test("registers");
  endtask

  // ------------------------------------------------------------------
  task automatic test_routing();
    int gap_max;
    int degenerate_sum;
    int hops;
    begin_test("routing and merge");
    for (int s = 0; s < 4; s++) begin
      set_config(s, 16'h4100 + 16'(16'h0111 * s), 16'h0200 + 16'(s), 16'h0010 + 16'(s));
    end
    axil_write(CTRL, 32'h1);
    wait_cycles(10);
    gap_max = 0;
    degenerate_sum = 0;
    hops = 0;

    // random users, random input gaps and output stalls
    idle_percent = 20;
    ready_percent = 70;
    for (int n = 0; n < 24; n++) begin
      logic [31:0] seed;
      seed = $urandom;
      send_hop($urandom_range(31), $urandom_range(3), ($urandom_range(3) == 0), seed);
      gap_max = (seed[7:0] > gap_max) ? seed[7:0] : gap_max;
      degenerate_sum += seed[9:8];
      hops++;
    end
    wait_drained(60000, "random users");

    // all slices at once in user order, output stopped until every FIFO is full
    idle_percent = 0;
    sink_hold = 1'b1;
    for (int n = 0; n < 16; n++) begin
      logic [31:0] seed;
      seed = $urandom;
      send_hop(n, n / 4, 1'b0, seed);
      gap_max = (seed[7:0] > gap_max) ? seed[7:0] : gap_max;
      degenerate_sum += seed[9:8];
      hops++;
    end
    wait_cycles(3000);
    sink_hold = 1'b0;
    ready_percent = 30;
    wait_drained(80000, "user order");
    ready_percent = 100;

    check(double_errors() == 0, "slice doubles saw protocol errors");
    check(records_from[0] > 0 && records_from[1] > 0 && records_from[2] > 0 && records_from[3] > 0, "records from every slice");
    check(max_credit <= 2, "ping-pong credit above two");
    check(takes == good_hops_sent, $sformatf("%0d takes for %0d good hops", takes, good_hops_sent));
    expect_read(HOP_COUNT, 32'(hops), "HOP_COUNT");
    expect_read(GS_GAP_MAX, 32'(gap_max), "GS_GAP_MAX");
    expect_read(DEGENERATE_COUNT, 32'(degenerate_sum), "DEGENERATE_COUNT");
    expect_read(STATUS, (degenerate_sum != 0) ? 32'h8 : 32'h0, "STATUS after good traffic");
    axil_write(STATUS, 32'h7);
    expect_read(STATUS, (degenerate_sum != 0) ? 32'h8 : 32'h0, "STATUS W1C of clear bits");
    axil_write(STATUS, 32'h8);
    expect_read(STATUS, 32'h0, "STATUS W1C");
    axil_write(HOP_COUNT, 32'h0);
    axil_write(GS_GAP_MAX, 32'h12345678);
    axil_write(DEGENERATE_COUNT, 32'h0, 4'b0000);
    expect_read(HOP_COUNT, 32'h0, "HOP_COUNT cleared by a write");
    expect_read(GS_GAP_MAX, 32'h0, "GS_GAP_MAX cleared by a write");
    expect_read(DEGENERATE_COUNT, 32'h0, "DEGENERATE_COUNT cleared by any write");
    end_test("routing and merge");
  endtask

  // ------------------------------------------------------------------
  // one hop per slice into an idle spine
  task automatic test_latency();
    begin_test("latency to the slice pins and the port");
    idle_percent = 0;
    ready_percent = 100;
    spacing_min = 1000;
    spacing_max = 0;
    for (int s = 0; s < 4; s++) begin
      latency[s] = -1;
      record_latency[s] = -1;
      send_hop(s + 16, 0, 1'b0, $urandom);
      wait_drained(20000, "latency");
      $display("FIGURE hop_latency_slice%0d %0d clk edges from the edge that accepts a first beat to the edge where slice %0d samples it", s, latency[s], s);
      $display("FIGURE record_latency_slice%0d %0d clk edges from the first est_valid of slice %0d to the port's first beat", s, record_latency[s], s);
    end
    $display("FIGURE record_beat_spacing %0d to %0d clk edges between the beats of a record", spacing_min, spacing_max);
    check(latency[0] == 3 && latency[1] == 3, "north slices sample a first beat three edges after it was accepted");
    check(latency[2] == 5 && latency[3] == 5, "south slices sample a first beat five edges after it was accepted");
    check(record_latency[0] == NORTH_RECORD_LATENCY && record_latency[1] == NORTH_RECORD_LATENCY, "north records reach the port at their latency");
    check(record_latency[2] == SOUTH_RECORD_LATENCY && record_latency[3] == SOUTH_RECORD_LATENCY, "south records reach the port at their latency");
    check(spacing_min == 4 && spacing_max == 4, "a record's beats leave every fourth edge with the sink ready");
    end_test("latency to the slice pins and the port");
  endtask

  // ------------------------------------------------------------------
  task automatic test_malformed();
    int discards;
    int done_before;
    begin_test("malformed hops");
    discards = double_discards();
    done_before = records_done;
    idle_percent = 10;
    queue_beats(3, 0, 1'b0, 32'h11, 1, 0, 0);
    queue_beats(3, 1, 1'b0, 32'h22, 50, 49, 0);
    queue_beats(7, 2, 1'b0, 32'h33, 128, -1, 10);
    send_hop(3, 2, 1'b0, $urandom);
    queue_beats(0, 3, 1'b0, 32'h44, 127, 126, 0);
    send_hop(0, 3, 1'b0, $urandom);
    queue_beats(9, 0, 1'b0, 32'h55, 128, -1, 1);
    send_hop(9, 0, 1'b0, $urandom);
    wait_drained(40000, "malformed");
    check(records_done - done_before == 3, "records of the good hops only");
    check(double_discards() - discards == 5, $sformatf("%0d hops discarded, want 5", double_discards() - discards));
    check(double_errors() == 0, "slice doubles saw protocol errors");
    expect_read(MALFORMED_COUNT, 32'd5, "MALFORMED_COUNT");
    expect_bits(STATUS, 32'h7, 32'h1, "STATUS.MALFORMED");
    expect_read(LOST_COUNT, 32'd0, "LOST_COUNT");
    axil_write(MALFORMED_COUNT, 32'h0);
    axil_write(STATUS, 32'h1);
    expect_read(MALFORMED_COUNT, 32'd0, "MALFORMED_COUNT cleared");
    expect_bits(STATUS, 32'h7, 32'h0, "STATUS cleared");
    end_test("malformed hops");
  endtask

  // ------------------------------------------------------------------
  task automatic test_credits();
    int third_first;
    int released_at;
    int accepted_before_release;
    int start;
    begin_test("ping-pong credits");
    idle_percent = 0;
    ready_percent = 100;
    start = accepted;
    for (int n = 0; n < 4; n++) begin
      send_hop(1 + 4 * n, n, 1'b0, $urandom);
    end

    // the third hop's first beat finds no free half in slice 1
    third_first = start + 256;
    while (accepted <= third_first) begin
      @(posedge clk);
    end
    while (!dut.u_ingest.hop_release[1]) begin
      @(posedge clk);
    end
    accepted_before_release = accepted - third_first;
    check(accepted_before_release <= 2, $sformatf("%0d beats of the waiting hop accepted before a half was free", accepted_before_release));
    wait_drained(40000, "credits");
    check(double_errors() == 0, "slice doubles saw protocol errors");
    check(max_credit <= 2, "ping-pong credit above two");
    end_test("ping-pong credits");
  endtask

  // ------------------------------------------------------------------
  task automatic test_restart();
    int writes_before;
    int writes_on;
    int writes_after;
    logic [31:0] value;
    begin_test("restart take");
    idle_percent = 0;
    ready_percent = 100;

    // pending bit consumed by the user's next good hop
    axil_write(RESTART, 32'h20);
    send_hop(5, 1, 1'b0, $urandom);
    wait_drained(20000, "restart");
    expect_read(RESTART, 32'h0, "RESTART taken by the hop");
    check(dut.u_slice1.record_restart === 1'b1, "user 5 restarted by its pending bit");

    // malformed hops leave the bit alone
    axil_write(RESTART, 32'h40);
    queue_beats(6, 0, 1'b0, 32'h1, 20, 19, 0);
    wait_cycles(200);
    expect_read(RESTART, 32'h40, "RESTART kept by a malformed hop");
    send_hop(6, 0, 1'b0, $urandom);
    send_hop(6, 1, 1'b1, $urandom);
    send_hop(6, 2, 1'b0, $urandom);
    wait_drained(20000, "restart by tuser");
    expect_read(RESTART, 32'h0, "RESTART after user 6");

    // a set on the edge of the take survives it
    writes_before = 0;
    writes_on = 0;
    writes_after = 0;
    for (int offset = 0; offset < 16; offset++) begin
      int write_at;
      int records_before;
      bit flag_want;
      bit flag_seen;
      bit bit_want;
      send_hop(9, offset % 4, 1'b0, $urandom);
      write_at = accepted + 120 + offset;
      while (accepted < write_at && accepted < write_at - offset + 8) begin
        @(posedge clk);
      end
      repeat (offset > 8 ? offset - 8 : 0) @(posedge clk);
      records_before = records_done;
      axil_write(RESTART, 32'h200);
      while (records_done == records_before) begin
        @(posedge clk);
      end
      check(last_take_user == 9, "take for user 9");
      flag_seen = (dut.u_slice1.record_restart === 1'b1);
      if (write_edge < last_take_time) begin
        writes_before++;
        flag_want = 1'b1;
        bit_want = 1'b0;
      end else if (write_edge == last_take_time) begin
        writes_on++;
        flag_want = 1'b1;
        bit_want = 1'b1;
      end else begin
        writes_after++;
        flag_want = 1'b0;
        bit_want = 1'b1;
      end
      check(flag_seen == flag_want, $sformatf("offset %0d: restart verdict %0d, want %0d", offset, flag_seen, flag_want));
      axil_read(RESTART, value);
      check(value[9] == bit_want, $sformatf("offset %0d: RESTART bit %0d, want %0d", offset, value[9], bit_want));
      if (value[9]) begin
        send_hop(9, 0, 1'b0, $urandom);
        wait_drained(20000, "restart cleanup");
      end
    end
    $display("restart race: %0d writes before the take, %0d on its edge, %0d after", writes_before, writes_on, writes_after);
    check(writes_on > 0, "no write landed on the take's edge");
    check(writes_before > 0 && writes_after > 0, "sweep did not straddle the take");
    expect_read(RESTART, 32'h0, "RESTART after the sweep");
    check(double_errors() == 0, "slice doubles saw protocol errors");
    end_test("restart take");
  endtask

  // ------------------------------------------------------------------
  int cut_positions [4] = '{100, 1, 255, 37};
  bit cut_hop_open [4] = '{1'b1, 1'b0, 1'b1, 1'b0};

  // core reset with the output held after CUT_AT beats and a hop half
  // received at ingest
  task automatic cut_record(input int cut_at, input bit hop_open, output int lost_hops);
    int start;
    lost_hops = 0;
    hold_at = cut_at;
    send_hop(2, 1, 1'b0, $urandom);
    while (!sink_hold) begin
      @(posedge clk);
    end
    if (hop_open) begin
      queue_beats(10, 0, 1'b0, $urandom, 128, 127, 0);
      start = accepted;
      while (accepted < start + 60) begin
        @(posedge clk);
      end
      lost_hops = 1;
    end
    source_hold = 1'b1;
    wait_cycles(3);

    // eight clk cycles, the specification's minimum
    core_reset(8);
    flush_expectations();
    source_hold = 1'b0;
    sink_hold = 1'b0;
    // the rest of the cut hop is skipped, the next hop goes through
    send_hop(8, 2, 1'b0, $urandom);
    wait_drained(40000, "after core reset");
  endtask

  task automatic test_core_reset();
    int cuts;
    int lost;
    int lost_total;
    int cut_before;
    int tready_rise;
    int logic_release;
    begin_test("core reset alone");
    idle_percent = 0;
    ready_percent = 100;
    for (int s = 0; s < 4; s++) begin
      set_config(s, 16'h6000 + 16'(s), 16'h0300 + 16'(s), 16'h0020 + 16'(s));
    end
    axil_write(STATUS, 32'hf);
    axil_write(CUT_COUNT, 32'h0);
    axil_write(LOST_COUNT, 32'h0);
    cuts = 0;
    lost_total = 0;
    foreach (cut_positions[i]) begin
      cut_before = cut_records;
      cut_record(cut_positions[i], cut_hop_open[i], lost);
      lost_total += lost;
      cuts++;
      check(cut_records - cut_before == 1, $sformatf("cut at %0d: record not completed", cut_positions[i]));
      check(last_cut_at == cut_positions[i], $sformatf("cut at beat %0d, want %0d", last_cut_at, cut_positions[i]));
    end

    // a core reset between records cuts nothing
    cut_before = cut_records;
    core_reset(8);
    flush_expectations();
    send_hop(12, 0, 1'b0, $urandom);
    wait_drained(40000, "idle core reset");
    check(cut_records == cut_before, "idle core reset cut a record");

    expect_read(CUT_COUNT, 32'(cuts), "CUT_COUNT");
    expect_read(LOST_COUNT, 32'(lost_total), "LOST_COUNT");
    expect_bits(STATUS, 32'h7, 32'h6, "STATUS.LOST and STATUS.CUT");
    expect_read(CTRL, 32'h1, "CTRL kept over core resets");
    expect_read(lambda_addr(3), 32'h6003, "LAMBDA_3 kept over core resets");
    check(dut.u_slice3.cfg_lambda == 16'h6003, "slice 3 sees LAMBDA_3 again");
    check(dut.u_slice0.cfg_eps == 16'h0300, "slice 0 sees EPS_0 again");

    // tready timing around a reset
    fork
      core_reset(8);
      begin
        while (dut.u_ingest.rst_n) begin
          @(posedge clk);
          #1;
        end
        while (!dut.u_ingest.rst_n) begin
          check(!s_tready, "tready high in reset");
          @(posedge clk);
          #1;
        end
        logic_release = cycle;
        while (!s_tready) begin
          @(posedge clk);
          #1;
        end
        tready_rise = cycle;
      end
    join
    check(tready_rise - logic_release == 4, $sformatf("tready rose %0d cycles after the reset released", tready_rise - logic_release));

    // core reset at each cycle of a restart take
    for (int offset = 0; offset < 6; offset++) begin
      int last_beat;
      axil_write(RESTART, 32'h800);
      send_hop(11, 0, 1'b0, $urandom);
      last_beat = accepted + 128;
      while (accepted < last_beat) begin
        @(posedge clk);
      end
      repeat (offset) @(posedge clk);
      core_reset(8);
      flush_expectations();
      send_hop(11, 1, 1'b0, $urandom);
      wait_drained(40000, "core reset in a take");
      expect_read(RESTART, model_pending, $sformatf("RESTART after a core reset at take offset %0d", offset));
    end
    check(double_errors() == 0, "slice doubles saw protocol errors");
    end_test("core reset alone");
  endtask

  // ------------------------------------------------------------------
  task automatic test_register_reset();
    bit held;
    begin_test("register reset alone");
    idle_percent = 30;
    ready_percent = 60;
    config_known = 1'b0;
    for (int n = 0; n < 8; n++) begin
      send_hop(n * 3 % 32, n % 4, 1'b0, $urandom);
    end
    wait_cycles(300);

    // slices keep the programmed values while the register block is in reset
    held = 1'b1;
    fork
      register_reset(8);
      begin
        while (dut.u_regs.rst_n) begin
          @(posedge clk);
          held = held && (dut.u_slice0.cfg_lambda == 16'h6000) && (dut.u_slice3.cfg_delta == 16'h0023);
        end
        while (!dut.u_regs.rst_n) begin
          @(posedge clk);
          held = held && (dut.u_slice0.cfg_lambda == 16'h6000) && (dut.u_slice3.cfg_delta == 16'h0023);
        end
      end
    join
    check(held, "configuration copies changed during the register reset");
    expect_read(lambda_addr(0), 32'h7800, "LAMBDA_0 after register reset");
    expect_read(CTRL, 32'h0, "CTRL after register reset");
    expect_read(CUT_COUNT, 32'h0, "CUT_COUNT after register reset");
    expect_read(STATUS, 32'h0, "STATUS after register reset");
    reset_config_model();
    wait_cycles(10);
    check(dut.u_slice0.cfg_lambda == 16'h7800, "copies follow the registers after the reset");
    axil_write(CTRL, 32'h1);
    wait_drained(60000, "register reset");
    config_known = 1'b1;

    // register reset at each cycle of a restart take
    for (int offset = 0; offset < 6; offset++) begin
      int last_beat;
      axil_write(CTRL, 32'h1);
      axil_write(RESTART, 32'h1000);
      send_hop(12, 0, 1'b0, $urandom);
      last_beat = accepted + 128;
      while (accepted < last_beat) begin
        @(posedge clk);
      end
      repeat (offset) @(posedge clk);
      register_reset(8);
      axil_write(CTRL, 32'h1);
      send_hop(12, 1, 1'b0, $urandom);
      wait_drained(40000, "register reset in a take");
      expect_read(RESTART, 32'h0, "RESTART after register reset in a take");
    end
    check(double_errors() == 0, "slice doubles saw protocol errors");
    end_test("register reset alone");
  endtask

  // ------------------------------------------------------------------
  // rst_reg_n falls OFFSET clk cycles after rst_n, both at their minimum length
  task automatic joint_reset(input int offset);
    fork
      core_reset(8);
      begin
        @(posedge clk);
        repeat (offset) @(posedge clk);
        #1;
        rst_reg_n = 1'b0;
        repeat (16) @(posedge clk);
        #1;
        rst_reg_n = 1'b1;
      end
    join
  endtask

  task automatic test_joint_reset();
    int cut_before;
    int start;
    bit silent;
    begin_test("both resets");
    idle_percent = 0;
    ready_percent = 100;
    // up to one cycle of overlap with the core reset
    for (int offset = 0; offset < 8; offset++) begin
      axil_write(CTRL, 32'h1);
      hold_at = 77 + offset;
      send_hop(1, 0, 1'b0, $urandom);
      while (!sink_hold) begin
        @(posedge clk);
      end
      queue_beats(14, 0, 1'b0, $urandom, 128, 127, 0);
      start = accepted;
      while (accepted < start + 30) begin
        @(posedge clk);
      end
      cut_before = cut_records;
      // the sender is reset with the design and withdraws its beats at once
      source_flush = 1'b1;
      joint_reset(offset);
      flush_expectations();
      sink_hold = 1'b0;
      silent = 1'b1;
      start = cycle;
      while (cycle - start < 600) begin
        @(posedge clk);
        silent = silent && !(m_tvalid && m_tready);
      end
      check(silent, $sformatf("output moved after both resets (register reset %0d cycles later)", offset));
      rx_beat = 0;
      expect_read(CUT_COUNT, 32'h0, "CUT_COUNT after both resets");
      expect_read(LOST_COUNT, 32'h0, "LOST_COUNT after both resets");
      expect_read(STATUS, 32'h0, "STATUS after both resets");
      expect_read(CTRL, 32'h0, "CTRL after both resets");
      reset_config_model();
      axil_write(CTRL, 32'h1);
      send_hop(14, 3, 1'b0, $urandom);
      wait_drained(40000, "after both resets");
      check(cut_records == cut_before, "a record was completed after both resets");
    end
    check(double_errors() == 0, "slice doubles saw protocol errors");
    end_test("both resets");
  endtask

  // ------------------------------------------------------------------
  initial begin
    reset_config_model();
    repeat (20) @(posedge clk);
    armed = 1'b1;
    #1;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (20) @(posedge clk);

    test_registers();
    test_routing();
    test_latency();
    test_malformed();
    test_credits();
    test_restart();
    test_core_reset();
    test_register_reset();
    test_joint_reset();

    if (failures > 40) begin
      $display("(%0d more failed checks not shown)", failures - 40);
    end
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (failures == 0) begin
      $display("PASS csir_spine_tb LANES=%0d", LANES);
      $finish;
    end else begin
      $fatal(1, "FAIL csir_spine_tb LANES=%0d, %0d failed checks", LANES, failures);
    end
  end

  initial begin
    #(64'd2000000000);
    $fatal(1, "FAIL csir_spine_tb: timeout");
  end

endmodule
