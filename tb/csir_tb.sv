// Self-checking top-level testbench of csir_top
`timescale 1ns/1ps

module csir_tb;

  localparam int STIM_DEPTH = 1 << 16;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam int USERS = 32;
  localparam int HOP_BEATS = 128;
  localparam int RECORD_BEATS = 256;
  localparam int NEVER = 32'h7fff_ffff;

  // Register map
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CAPS_ADDR = 12'h004;
  localparam logic [11:0] CTRL_ADDR = 12'h008;
  localparam logic [11:0] STATUS_ADDR = 12'h00C;
  localparam logic [11:0] MALFORMED_ADDR = 12'h010;
  localparam logic [11:0] LOST_ADDR = 12'h014;
  localparam logic [11:0] CUT_ADDR = 12'h018;
  localparam logic [11:0] DEGENERATE_ADDR = 12'h01C;
  localparam logic [11:0] HOP_COUNT_ADDR = 12'h020;
  localparam logic [11:0] GS_GAP_ADDR = 12'h024;
  localparam logic [11:0] RESTART_ADDR = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4353_4952;
  localparam logic [31:0] LAMBDA_RESET = 32'h7800;
  localparam logic [31:0] EPS_RESET = 32'h0400;
  localparam logic [31:0] DELTA_RESET = 32'h0040;

  function automatic logic [11:0] config_addr(int slice, int kind);
    return 12'h100 + 12'(16 * slice) + 12'(4 * kind);
  endfunction

  function automatic logic [31:0] config_reset(int kind);
    return kind == 0 ? LAMBDA_RESET : kind == 1 ? EPS_RESET : DELTA_RESET;
  endfunction

  // The clamp acts on the 15-bit field.
  function automatic logic [31:0] clamp(int kind, logic [31:0] value);
    logic [14:0] field;
    field = value[14:0];
    if (kind == 0 && field < 15'h4000) field = 15'h4000;
    if (kind == 1 && field < 15'h0100) field = 15'h0100;
    if (kind == 2 && field < 15'h0008) field = 15'h0008;
    return {17'd0, field};
  endfunction

  // Ports
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  logic s_axis_srs_tvalid = 1'b0;
  wire s_axis_srs_tready;
  logic [95:0] s_axis_srs_tdata = '0;
  logic [7:0] s_axis_srs_tuser = '0;
  logic s_axis_srs_tlast = 1'b0;

  wire m_axis_csi_tvalid;
  logic m_axis_csi_tready = 1'b0;
  wire [191:0] m_axis_csi_tdata;
  wire [7:0] m_axis_csi_tuser;
  wire m_axis_csi_tlast;

  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;

  csir_top dut (
    .clk(clk),
    .clk_reg(clk_reg),
    .rst_n(rst_n),
    .rst_reg_n(rst_reg_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_srs_tvalid(s_axis_srs_tvalid),
    .s_axis_srs_tready(s_axis_srs_tready),
    .s_axis_srs_tdata(s_axis_srs_tdata),
    .s_axis_srs_tuser(s_axis_srs_tuser),
    .s_axis_srs_tlast(s_axis_srs_tlast),
    .m_axis_csi_tvalid(m_axis_csi_tvalid),
    .m_axis_csi_tready(m_axis_csi_tready),
    .m_axis_csi_tdata(m_axis_csi_tdata),
    .m_axis_csi_tuser(m_axis_csi_tuser),
    .m_axis_csi_tlast(m_axis_csi_tlast),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp)
  );

  // Clocks
  // clk_reg toggles on every rising edge of clk, in the same step, so both
  // domains see the same pre-edge values at a shared edge.
  real period_ns = 0.952;

  initial begin : clocks
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_reg = ~clk_reg;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Verdict
  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 40) $display("[%0t] ERROR: %s", $time, what);
    if (errors == 41) $display("[%0t] ERROR: further errors not shown", $time);
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Watchdog
  longint progress_in = 0;
  longint progress_out = 0;
  longint progress_reg = 0;
  longint watchdog_cycles = 150000;
  longint cycle_limit = 3000000;

  always @(posedge clk) begin
    longint last;
    last = progress_in;
    if (progress_out > last) last = progress_out;
    if (progress_reg > last) last = progress_reg;
    if (cycle - last > watchdog_cycles || cycle > cycle_limit) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (cycle %0d)", cycle - last, cycle));
      finish_bench();
    end
  end

  // Vector store
  logic [107:0] stim [STIM_DEPTH];
  logic [199:0] expect_beats [EXPECT_DEPTH];
  logic [31:0] cfg [12];
  logic [31:0] expect_index [USERS];
  bit stim_first [STIM_DEPTH];
  string case_name;
  string cases_dir = "tests/cases";
  int stim_count;
  int record_count;
  int exp_first [USERS];
  int exp_count [USERS];
  int good_first [$];
  int good_user [$];
  int good_hop [$];
  int malformed_hops;

  task automatic load_case(string name);
    int state;
    int k;
    int start;
    int per_user [USERS];
    case_name = name;
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_beats[i] = '1;
    for (int i = 0; i < 12; i++) cfg[i] = 'x;
    for (int i = 0; i < USERS; i++) expect_index[i] = 'x;
    $readmemh({cases_dir, "/", name, "/stim.hex"}, stim);
    $readmemh({cases_dir, "/", name, "/expect.hex"}, expect_beats);
    $readmemh({cases_dir, "/", name, "/cfg.hex"}, cfg);
    $readmemh({cases_dir, "/", name, "/expect_index.hex"}, expect_index);

    stim_count = -1;
    for (int i = 0; i < STIM_DEPTH && stim_count < 0; i++) begin
      if (stim[i] === '1) stim_count = i;
    end
    record_count = -1;
    for (int i = 0; i < EXPECT_DEPTH && record_count < 0; i++) begin
      if (expect_beats[i] === '1) record_count = i / RECORD_BEATS;
    end
    if (stim_count <= 0 || record_count < 0) begin
      fail($sformatf("case %s: missing vectors or no sentinel (stim %0d, records %0d)", name, stim_count, record_count));
      finish_bench();
    end
    for (int i = 0; i < 12; i++) begin
      if ($isunknown(cfg[i])) fail($sformatf("case %s: cfg.hex has fewer than 12 lines", name));
    end

    // Expected records per user
    for (int u = 0; u < USERS; u++) begin
      exp_first[u] = int'(expect_index[u][31:16]);
      exp_count[u] = int'(expect_index[u][15:0]);
      if ($isunknown(expect_index[u]) || exp_first[u] + exp_count[u] > record_count) begin
        fail($sformatf("case %s: bad expect_index line for user %0d", name, u));
        exp_count[u] = 0;
      end
    end

    // Hops as ingest frames them
    good_first.delete();
    good_user.delete();
    good_hop.delete();
    malformed_hops = 0;
    state = 0;
    k = 0;
    start = 0;
    for (int i = 0; i < stim_count; i++) begin
      logic last;
      last = stim[i][104];
      stim_first[i] = 1'b0;
      if (state == 0) begin
        stim_first[i] = 1'b1;
        start = i;
        k = 0;
        state = 1;
      end
      if (state == 1) begin
        if (last) begin
          if (k == HOP_BEATS - 1) begin
            good_first.push_back(start);
            good_user.push_back(int'(stim[start][100:96]));
            good_hop.push_back(int'(stim[start][102:101]));
          end else begin
            malformed_hops++;
          end
          state = 0;
        end else if (k == HOP_BEATS - 1) begin
          malformed_hops++;
          state = 2;
        end
        k++;
      end else if (state == 2 && last) begin
        state = 0;
      end
    end

    // The case must agree with the framing rules
    for (int u = 0; u < USERS; u++) per_user[u] = 0;
    foreach (good_user[n]) begin
      int u;
      int r;
      u = good_user[n];
      r = exp_first[u] + per_user[u];
      if (per_user[u] >= exp_count[u]) begin
        fail($sformatf("case %s: good hop %0d of user %0d has no expected record", name, n, u));
      end else if (expect_beats[r * RECORD_BEATS][199:192] !== {1'b0, 2'(good_hop[n]), 5'(u)}) begin
        fail($sformatf("case %s: record %0d tuser %h does not match hop %0d", name, r, expect_beats[r * RECORD_BEATS][199:192], n));
      end
      per_user[u]++;
    end
    for (int u = 0; u < USERS; u++) begin
      if (per_user[u] != exp_count[u]) begin
        fail($sformatf("case %s: user %0d has %0d good hops and %0d expected records", name, u, per_user[u], exp_count[u]));
      end
    end
    $display("[%0t] case %s: %0d beats, %0d good hops, %0d malformed, %0d records", $time, name, stim_count,
             good_first.size(), malformed_hops, record_count);
  endtask

  // Stream source
  typedef struct packed {
    int id;
    int first;
    int count;
    logic [1:0] restart;    // 0: as in the case, 2: force 0, 3: force 1
    logic [1:0] last_mode;  // 0: as in the case, 1: only on the item's last beat, 2: never
  } item_t;

  item_t send_queue [$];
  item_t src_item;
  bit src_busy = 0;
  int src_pos = 0;
  int src_accepted = 0;
  int src_pushed = 0;
  int src_limit = NEVER;
  int src_gap_pct = 0;
  bit src_scramble = 0;
  int src_flush_request = 0;
  int src_flush_done = 0;
  int next_item_id = 0;
  longint item_done_cycle [int];
  bit noise_on = 0;

  always @(posedge clk) begin : source
    if (!noise_on && s_axis_srs_tvalid && s_axis_srs_tready === 1'b1) begin
      src_accepted++;
      src_pos++;
      progress_in = cycle;
      if (src_pos == src_item.count) begin
        item_done_cycle[src_item.id] = cycle;
        src_busy = 0;
      end
    end
    if (noise_on) begin
      s_axis_srs_tvalid <= 1'($urandom);
      s_axis_srs_tdata <= {$urandom, $urandom, $urandom};
      s_axis_srs_tuser <= 8'($urandom);
      s_axis_srs_tlast <= ($urandom_range(7) == 0);
    end else if (src_flush_request != src_flush_done) begin
      send_queue.delete();
      src_busy = 0;
      s_axis_srs_tvalid <= 1'b0;
      src_flush_done = src_flush_request;
    end else if (!s_axis_srs_tvalid || s_axis_srs_tready === 1'b1) begin
      if (!src_busy && send_queue.size() != 0) begin
        src_item = send_queue.pop_front();
        src_pos = 0;
        src_busy = 1;
      end
      if (src_busy && src_accepted < src_limit && $urandom_range(99) >= src_gap_pct) begin
        present_beat();
      end else begin
        s_axis_srs_tvalid <= 1'b0;
      end
    end
  end

  task automatic present_beat();
    int index;
    logic [7:0] tuser;
    logic last;
    index = src_item.first + src_pos;
    tuser = stim[index][103:96];
    last = stim[index][104];
    if (src_pos == 0) begin
      if (src_item.restart == 2'd2) tuser[7] = 1'b0;
      if (src_item.restart == 2'd3) tuser[7] = 1'b1;
    end else if (src_scramble && !stim_first[index]) begin
      tuser = 8'($urandom);
    end
    if (src_item.last_mode == 2'd1) last = (src_pos == src_item.count - 1);
    if (src_item.last_mode == 2'd2) last = 1'b0;
    s_axis_srs_tvalid <= 1'b1;
    s_axis_srs_tdata <= stim[index][95:0];
    s_axis_srs_tuser <= tuser;
    s_axis_srs_tlast <= last;
  endtask

  // Returns the total beat count at which the item's last beat is taken.
  function automatic int push_item(int first, int count, logic [1:0] restart = 2'd0, logic [1:0] last_mode = 2'd0);
    item_t item;
    item.id = next_item_id;
    item.first = first;
    item.count = count;
    item.restart = restart;
    item.last_mode = last_mode;
    next_item_id++;
    send_queue.push_back(item);
    src_pushed += count;
    return src_pushed;
  endfunction

  function automatic int send_hop(int n, logic [1:0] restart = 2'd0);
    return push_item(good_first[n], HOP_BEATS, restart);
  endfunction

  function automatic int send_hops(int from, int count);
    int end_count;
    end_count = src_pushed;
    for (int n = from; n < from + count; n++) end_count = send_hop(n);
    return end_count;
  endfunction

  task automatic flush_source();
    src_flush_request++;
    wait (src_flush_done == src_flush_request);
    src_pushed = src_accepted;
    src_limit = NEVER;
  endtask

  task automatic wait_source_idle(longint limit = 400000);
    longint start;
    start = cycle;
    while ((src_busy || send_queue.size() != 0) && cycle - start < limit) @(posedge clk);
    if (src_busy || send_queue.size() != 0) fail($sformatf("source still has beats after %0d cycles", limit));
  endtask

  // Egress checker
  bit monitors_on = 0;
  bit reg_monitors_on = 0;
  int exp_next [USERS];
  bit classify [USERS];
  int class_result [USERS][$];
  longint record_start [4][$];
  bit in_record = 0;
  int rec_user;
  int rec_beat;
  int rec_index;
  logic [7:0] rec_tuser;
  bit rec_cutting;
  bit rec_must_cut;
  bit rec_orphan;
  bit rec_classify;
  bit rec_match;
  bit rec_reported;
  bit orphan_cut_ok = 0;
  int records_ok = 0;
  int records_cut = 0;
  int records_classified = 0;
  int beats_out = 0;
  int mismatch_reports = 0;
  int epoch = 0;
  int epoch_seen = 0;
  bit epoch_joint = 0;
  int sink_ready_pct = 100;
  bit sink_hold = 0;
  int sink_stop_beat = 0;
  bit sink_stopped = 0;
  bit out_valid_before = 0;
  bit out_ready_before = 0;
  logic [200:0] out_payload_before;
  bit core_disturbed;

  task automatic clear_checker();
    in_record = 0;
    for (int u = 0; u < USERS; u++) begin
      exp_next[u] = 0;
      class_result[u].delete();
    end
    for (int s = 0; s < 4; s++) record_start[s].delete();
  endtask

  always @(posedge clk) begin : sink
    if (epoch_seen != epoch) begin
      epoch_seen = epoch;
      for (int u = 0; u < USERS; u++) exp_next[u] = 0;
      if (epoch_joint) in_record = 0;
      rec_must_cut = in_record;
    end
    if (monitors_on) begin
      if ($isunknown(m_axis_csi_tvalid) || $isunknown(s_axis_srs_tready)) fail("stream handshake output is unknown");
      if (out_valid_before && !out_ready_before && !core_disturbed) begin
        if (m_axis_csi_tvalid !== 1'b1) begin
          fail("m_axis_csi_tvalid fell without a transfer");
        end else if ({m_axis_csi_tlast, m_axis_csi_tuser, m_axis_csi_tdata} !== out_payload_before) begin
          fail("egress beat changed while stalled");
        end
      end
      if (m_axis_csi_tvalid === 1'b1 && m_axis_csi_tready) take_beat();
    end
    out_valid_before = monitors_on && m_axis_csi_tvalid === 1'b1;
    out_ready_before = m_axis_csi_tready;
    out_payload_before = {m_axis_csi_tlast, m_axis_csi_tuser, m_axis_csi_tdata};

    if (sink_stop_beat == 0) sink_stopped = 0;
    if (noise_on) begin
      m_axis_csi_tready <= 1'($urandom);
    end else if (sink_stop_beat != 0 && in_record && rec_beat == sink_stop_beat) begin
      m_axis_csi_tready <= 1'b0;
      sink_stopped = 1;
    end else if (sink_hold) begin
      m_axis_csi_tready <= 1'b0;
    end else begin
      m_axis_csi_tready <= $urandom_range(99) < sink_ready_pct;
    end
  end

  task automatic take_beat();
    logic [7:0] tuser;
    logic [199:0] want;
    tuser = m_axis_csi_tuser;
    beats_out++;
    progress_out = cycle;
    if (!in_record) begin
      in_record = 1;
      rec_beat = 0;
      rec_tuser = tuser;
      rec_user = int'(tuser[4:0]);
      rec_cutting = 0;
      rec_must_cut = 0;
      rec_orphan = 0;
      rec_reported = 0;
      rec_match = 1;
      rec_index = -1;
      rec_classify = classify[rec_user];
      if (tuser[7]) begin
        if (orphan_cut_ok) begin
          rec_orphan = 1;
        end else begin
          fail($sformatf("record of user %0d starts with the cut status", rec_user));
        end
      end else if (rec_classify) begin
        rec_index = exp_first[rec_user];
      end else if (exp_next[rec_user] >= exp_count[rec_user]) begin
        fail($sformatf("unexpected record of user %0d hop %0d (record %0d of that user)", rec_user, tuser[6:5], exp_next[rec_user]));
      end else begin
        rec_index = exp_first[rec_user] + exp_next[rec_user];
      end
      if (!tuser[7]) record_start[rec_user % 4].push_back(cycle);
    end

    if (tuser[6:0] !== rec_tuser[6:0]) begin
      fail($sformatf("tuser changed within a record: %h after %h at beat %0d", tuser, rec_tuser, rec_beat));
    end
    if (tuser[7] === 1'b1) begin
      if (!(rec_must_cut || rec_orphan)) begin
        if (!rec_reported) fail($sformatf("cut beat %0d in a record of user %0d that no core reset cut", rec_beat, rec_user));
        rec_reported = 1;
      end else if (m_axis_csi_tdata !== '0) begin
        if (!rec_reported) fail($sformatf("cut beat %0d of user %0d carries data", rec_beat, rec_user));
        rec_reported = 1;
      end
      rec_cutting = 1;
    end else if (rec_cutting || rec_must_cut || rec_orphan) begin
      if (!rec_reported) fail($sformatf("normal beat %0d of user %0d after the record was cut", rec_beat, rec_user));
      rec_reported = 1;
    end else if (rec_index >= 0) begin
      want = expect_beats[rec_index * RECORD_BEATS + rec_beat];
      if ({tuser, m_axis_csi_tdata} !== want) begin
        if (rec_classify && tuser === want[199:192]) begin
          rec_match = 0;
        end else if (!rec_reported) begin
          rec_reported = 1;
          fail($sformatf("user %0d record %0d (case record %0d) beat %0d differs", rec_user, exp_next[rec_user], rec_index, rec_beat));
          if (mismatch_reports < 6) begin
            $display("  got      %h %h", tuser, m_axis_csi_tdata);
            $display("  expected %h %h", want[199:192], want[191:0]);
          end
          mismatch_reports++;
        end
      end
    end
    if (m_axis_csi_tlast !== (rec_beat == RECORD_BEATS - 1)) begin
      fail($sformatf("tlast is %b at beat %0d of a record of user %0d", m_axis_csi_tlast, rec_beat, rec_user));
    end

    rec_beat++;
    if (rec_beat == RECORD_BEATS) begin
      in_record = 0;
      if (rec_cutting || rec_orphan) begin
        records_cut++;
        orphan_cut_ok = 0;
      end else if (rec_classify) begin
        class_result[rec_user].push_back(rec_match);
        records_classified++;
      end else if (rec_index >= 0) begin
        exp_next[rec_user]++;
        records_ok++;
      end
    end
  endtask

  task automatic wait_records(int count, longint limit = 400000);
    longint start;
    start = cycle;
    while (records_ok < count && cycle - start < limit) @(posedge clk);
    if (records_ok < count) fail($sformatf("%0d of %0d records arrived within %0d cycles", records_ok, count, limit));
  endtask

  task automatic wait_classified(int count, longint limit = 400000);
    longint start;
    start = cycle;
    while (records_classified < count && cycle - start < limit) @(posedge clk);
    if (records_classified < count) fail($sformatf("%0d of %0d records arrived within %0d cycles", records_classified, count, limit));
  endtask

  task automatic expect_no_egress(int cycles);
    int earlier;
    earlier = beats_out;
    repeat (cycles) @(posedge clk);
    if (beats_out != earlier) fail($sformatf("%0d egress beats where none were due", beats_out - earlier));
  endtask

  // Reset windows
  // A raw reset is sampled, passed through two flops and registered once, so
  // the ports must be quiet from the sixth sampled low edge on. Ingest must
  // stay closed for its four recovery cycles after release as well.
  int core_low = 0;
  int core_high = 1000;
  int core_last_low = 0;
  int reg_low = 0;
  int reg_high = 1000;
  int reg_last_low = 0;
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  bit reg_disturbed;
  bit b_valid_before = 0;
  bit b_ready_before = 0;
  bit r_valid_before = 0;
  bit r_ready_before = 0;
  logic [33:0] r_payload_before;

  always @(posedge clk) begin : core_reset_window
    bit window;
    if (!rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      if (core_high == 0) core_last_low = core_low;
      core_low = 0;
      if (core_high < 1000) core_high++;
    end
    core_disturbed = !rst_n || core_high < 16;
    window = (!rst_n && core_low >= 6) || (rst_n && core_last_low >= 6 && core_high <= 6);
    if (monitors_on && window && s_axis_srs_tready !== 1'b0) fail("s_axis_srs_tready is not low while the core is in reset");
    window = (!rst_n && core_low >= 6) || (rst_n && core_last_low >= 6 && core_high <= 2);
    if (monitors_on && window && m_axis_csi_tvalid !== 1'b0) fail("m_axis_csi_tvalid is not low while the core is in reset");
  end

  always @(posedge clk_reg) begin : register_port_monitor
    bit window;
    if (!rst_reg_n) begin
      reg_low++;
      reg_high = 0;
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
    end else begin
      if (reg_high == 0) reg_last_low = reg_low;
      reg_low = 0;
      if (reg_high < 1000) reg_high++;
    end
    reg_disturbed = !rst_reg_n || reg_high < 8;
    window = (!rst_reg_n && reg_low >= 6) || (rst_reg_n && reg_last_low >= 6 && reg_high <= 3);
    if (reg_monitors_on) begin
      if (window && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
        fail("AXI4-Lite ready or valid is not low while the register block is in reset");
      end
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
        fail("AXI4-Lite handshake output is unknown");
      end
      if (rst_reg_n) begin
        if (s_axil_awvalid && s_axil_awready) aw_count++;
        if (s_axil_wvalid && s_axil_wready) w_count++;
        if (s_axil_arvalid && s_axil_arready) ar_count++;
        if (s_axil_bvalid && b_count >= (aw_count < w_count ? aw_count : w_count)) fail("bvalid without a write");
        if (s_axil_rvalid && r_count >= ar_count) fail("rvalid without a read");
        if (s_axil_bvalid && s_axil_bready) b_count++;
        if (s_axil_rvalid && s_axil_rready) r_count++;
        if (!reg_disturbed) begin
          if (b_valid_before && !b_ready_before && s_axil_bvalid !== 1'b1) fail("bvalid fell without a transfer");
          if (r_valid_before && !r_ready_before && {s_axil_rvalid, s_axil_rresp, s_axil_rdata} !== {1'b1, r_payload_before}) begin
            fail("read response changed while stalled");
          end
        end
      end
    end
    b_valid_before = s_axil_bvalid === 1'b1;
    b_ready_before = s_axil_bready;
    r_valid_before = s_axil_rvalid === 1'b1;
    r_ready_before = s_axil_rready;
    r_payload_before = {s_axil_rresp, s_axil_rdata};
  end

  // The register block runs on clk_reg, so its outputs only change on a
  // clk_reg rising edge. Sampled before each clk edge, they must read the
  // same at a clk_reg rising edge as at the clk edge before it.
  logic [40:0] axil_out_before;

  always @(posedge clk) begin : register_clock_check
    logic [40:0] now;
    now = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp,
           s_axil_rdata};
    if (reg_monitors_on && clk_reg === 1'b1 && now !== axil_out_before) begin
      fail("an AXI4-Lite output changed between clk_reg edges");
    end
    axil_out_before = now;
  end

  // AXI4-Lite master
  // Tasks sample at rising edges and drive at the falling edge of clk that
  // follows, so no drive meets the edge that samples it. A register reset
  // that begins during a transfer ends it, as it would for a master reset
  // with the block; a request presented while the reset is already low is
  // held until the block takes it.
  bit axil_random_ready = 0;
  bit axil_aborted = 0;
  longint write_accept_cycle;
  longint read_accept_cycle;

  function automatic bit response_ready();
    return !axil_random_ready || $urandom_range(2) == 0;
  endfunction

  // Each channel pair is served by its own process, so a read and a write
  // can be presented on the same edge.
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  int write_aw_lag;
  int write_w_lag;
  int write_request = 0;
  int write_served = 0;
  logic [11:0] read_addr;
  logic [31:0] read_data;
  int read_ar_lag;
  int read_request = 0;
  int read_served = 0;

  task automatic axil_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, int aw_lag = 0, int w_lag = 0);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_aw_lag = aw_lag;
    write_w_lag = w_lag;
    write_request++;
    wait (write_served == write_request);
  endtask

  task automatic axil_read(logic [11:0] addr, output logic [31:0] data, input int ar_lag = 0);
    read_addr = addr;
    read_ar_lag = ar_lag;
    read_request++;
    wait (read_served == read_request);
    data = read_data;
  endtask

  initial begin : write_engine
    bit aw_done;
    bit w_done;
    bit held_in_reset;
    bit ready;
    int waited;
    forever begin
      wait (write_request != write_served);
      aw_done = 0;
      w_done = 0;
      waited = 0;
      axil_aborted = 0;
      write_accept_cycle = -1;
      @(posedge clk_reg);
      @(negedge clk);
      held_in_reset = !rst_reg_n;
      s_axil_awaddr = write_addr;
      s_axil_wdata = write_data;
      s_axil_wstrb = write_strb;
      s_axil_awvalid = write_aw_lag == 0;
      s_axil_wvalid = write_w_lag == 0;
      while (!(aw_done && w_done)) begin
        @(posedge clk_reg);
        waited++;
        if (s_axil_awvalid && s_axil_awready === 1'b1) aw_done = 1;
        if (s_axil_wvalid && s_axil_wready === 1'b1) w_done = 1;
        @(negedge clk);
        if (!rst_reg_n && (!held_in_reset || aw_done || w_done)) begin
          axil_aborted = 1;
          break;
        end
        if (rst_reg_n) held_in_reset = 0;
        s_axil_awvalid = !aw_done && waited >= write_aw_lag;
        s_axil_wvalid = !w_done && waited >= write_w_lag;
        if (waited > 4000) begin
          fail($sformatf("write to %h not accepted", write_addr));
          axil_aborted = 1;
          break;
        end
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      if (!axil_aborted) begin
        write_accept_cycle = cycle;
        progress_reg = cycle;
        s_axil_bready = response_ready();
        waited = 0;
        forever begin
          @(posedge clk_reg);
          waited++;
          ready = s_axil_bvalid === 1'b1 && s_axil_bready;
          if (ready && s_axil_bresp !== 2'b00) fail($sformatf("write to %h answered %b", write_addr, s_axil_bresp));
          @(negedge clk);
          if (ready || !rst_reg_n) break;
          s_axil_bready = response_ready();
          if (waited > 4000) begin
            fail($sformatf("no write response from %h", write_addr));
            break;
          end
        end
        if (!ready) axil_aborted = 1;
        s_axil_bready = 1'b0;
        progress_reg = cycle;
      end
      write_served = write_request;
    end
  end

  initial begin : read_engine
    bit held_in_reset;
    bit ready;
    bit taken;
    int waited;
    forever begin
      wait (read_request != read_served);
      waited = 0;
      taken = 0;
      read_data = 'x;
      read_accept_cycle = -1;
      @(posedge clk_reg);
      repeat (read_ar_lag) @(posedge clk_reg);
      @(negedge clk);
      held_in_reset = !rst_reg_n;
      s_axil_araddr = read_addr;
      s_axil_arvalid = 1'b1;
      forever begin
        @(posedge clk_reg);
        waited++;
        taken = s_axil_arready === 1'b1;
        if (taken) read_accept_cycle = cycle;
        @(negedge clk);
        if (taken || (!rst_reg_n && !held_in_reset)) break;
        if (rst_reg_n) held_in_reset = 0;
        if (waited > 4000) begin
          fail($sformatf("read of %h not accepted", read_addr));
          break;
        end
      end
      s_axil_arvalid = 1'b0;
      if (taken) begin
        s_axil_rready = response_ready();
        waited = 0;
        forever begin
          @(posedge clk_reg);
          waited++;
          ready = s_axil_rvalid === 1'b1 && s_axil_rready;
          if (ready) begin
            read_data = s_axil_rdata;
            if (s_axil_rresp !== 2'b00) fail($sformatf("read of %h answered %b", read_addr, s_axil_rresp));
          end
          @(negedge clk);
          if (ready || !rst_reg_n) break;
          s_axil_rready = response_ready();
          if (waited > 4000) begin
            fail($sformatf("no read response from %h", read_addr));
            break;
          end
        end
        s_axil_rready = 1'b0;
        progress_reg = cycle;
      end
      read_served = read_request;
    end
  end

  task automatic check_reg(logic [11:0] addr, logic [31:0] want, string what, logic [31:0] mask = '1);
    logic [31:0] got;
    axil_read(addr, got);
    if ((got & mask) !== (want & mask)) fail($sformatf("%s (%h) reads %h, expected %h", what, addr, got, want & mask));
  endtask

  task automatic check_status(logic [3:0] want, logic [3:0] mask, string what);
    check_reg(STATUS_ADDR, {28'd0, want}, {"STATUS ", what}, {28'hFFFFFFF, mask});
  endtask

  task automatic check_caps(output int lanes);
    logic [31:0] caps;
    axil_read(CAPS_ADDR, caps);
    lanes = int'(caps[3:0]);
    if (caps[31:24] !== 8'd32 || caps[23:16] !== 8'd4 || caps[15:4] !== 12'd0 || lanes < 4 || lanes > 8) begin
      fail($sformatf("CAPS reads %h", caps));
    end
  endtask

  task automatic check_reset_values(bit events = 1);
    int lanes;
    check_reg(ID_ADDR, ID_VALUE, "ID");
    check_caps(lanes);
    check_reg(CTRL_ADDR, 0, "CTRL");
    check_reg(RESTART_ADDR, 0, "RESTART");
    if (events) begin
      check_reg(STATUS_ADDR, 0, "STATUS");
      check_reg(MALFORMED_ADDR, 0, "MALFORMED_COUNT");
      check_reg(LOST_ADDR, 0, "LOST_COUNT");
      check_reg(CUT_ADDR, 0, "CUT_COUNT");
      check_reg(DEGENERATE_ADDR, 0, "DEGENERATE_COUNT");
      check_reg(HOP_COUNT_ADDR, 0, "HOP_COUNT");
      check_reg(GS_GAP_ADDR, 0, "GS_GAP_MAX");
    end
    for (int s = 0; s < 4; s++) begin
      for (int kind = 0; kind < 3; kind++) begin
        check_reg(config_addr(s, kind), config_reset(kind), $sformatf("configuration %0d of slice %0d", kind, s));
      end
    end
  endtask

  task automatic write_config();
    for (int s = 0; s < 4; s++) begin
      for (int kind = 0; kind < 3; kind++) begin
        axil_write(config_addr(s, kind), cfg[3 * s + kind]);
        if (cfg[3 * s + kind][31:15] != 0) $display("note: case value %h has bits above the 15-bit field", cfg[3 * s + kind]);
        check_reg(config_addr(s, kind), clamp(kind, cfg[3 * s + kind]), $sformatf("configuration %0d of slice %0d", kind, s));
      end
    end
  endtask

  task automatic enable_ingest();
    axil_write(CTRL_ADDR, 1);
  endtask

  task automatic clear_counters();
    axil_write(STATUS_ADDR, 32'hF);
    axil_write(MALFORMED_ADDR, 0);
    axil_write(LOST_ADDR, 0);
    axil_write(CUT_ADDR, 0);
    axil_write(DEGENERATE_ADDR, 0);
    axil_write(HOP_COUNT_ADDR, 0);
    axil_write(GS_GAP_ADDR, 0);
  endtask

  // Hops finish after their records leave, so the count is polled.
  task automatic wait_hop_count(int want, longint limit = 200000);
    logic [31:0] got;
    longint start;
    start = cycle;
    forever begin
      axil_read(HOP_COUNT_ADDR, got);
      if (got >= want || cycle - start > limit) break;
      repeat (400) @(posedge clk);
    end
    if (got !== want) fail($sformatf("HOP_COUNT reads %0d, expected %0d", got, want));
  endtask

  // The 40-cycle bound is judged on the printed figure, so that a long gap
  // does not hide the run's other results. Here the register must hold a
  // measured gap at all.
  task automatic check_gs_gap(output int gap);
    logic [31:0] value;
    axil_read(GS_GAP_ADDR, value);
    gap = int'(value);
    if (value == 0 || value > 255) fail($sformatf("GS_GAP_MAX reads %0d, expected 1 to 255", value));
  endtask

  task automatic check_counters(int malformed, int lost, int cut);
    check_reg(MALFORMED_ADDR, malformed, "MALFORMED_COUNT");
    check_reg(LOST_ADDR, lost, "LOST_COUNT");
    check_reg(CUT_ADDR, cut, "CUT_COUNT");
    check_status({1'b0, cut != 0, lost != 0, malformed != 0}, 4'b0111, "after the run");
  endtask

  // Resets
  // A reset is driven at a falling edge of clk. phase 1 makes its first
  // sampling edge a clk_reg rising edge, phase 0 the clk edge between.
  task automatic before_phase(bit phase);
    do @(posedge clk); while (clk_reg !== !phase);
    @(negedge clk);
  endtask

  task automatic core_reset(int cycles = 8, bit phase = 1);
    before_phase(phase);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    epoch_joint = 0;
    epoch++;
  endtask

  task automatic reg_reset(int cycles = 16, bit phase = 1);
    before_phase(phase);
    rst_reg_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_reg_n = 1'b1;
  endtask

  task automatic joint_reset(int core_cycles = 8, int reg_cycles = 16, bit phase = 1);
    int longest;
    longest = core_cycles > reg_cycles ? core_cycles : reg_cycles;
    before_phase(phase);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    for (int c = 1; c <= longest; c++) begin
      @(posedge clk);
      @(negedge clk);
      if (c == core_cycles) rst_n = 1'b1;
      if (c == reg_cycles) rst_reg_n = 1'b1;
    end
    epoch_joint = 1;
    epoch++;
    monitors_on = 1;
    reg_monitors_on = 1;
  endtask

  // Random input noise with both resets released, to leave a random state
  task automatic noise(int cycles);
    monitors_on = 0;
    reg_monitors_on = 0;
    noise_on = 1;
    repeat (cycles) begin
      @(negedge clk);
      if (!clk_reg) begin
        s_axil_awvalid = 1'($urandom);
        s_axil_awaddr = 12'($urandom) & 12'h13C;
        s_axil_wvalid = 1'($urandom);
        s_axil_wdata = $urandom;
        s_axil_wstrb = 4'($urandom);
        s_axil_bready = 1'($urandom);
        s_axil_arvalid = 1'($urandom);
        s_axil_araddr = 12'($urandom);
        s_axil_rready = 1'($urandom);
      end
    end
    noise_on = 0;
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    flush_source();
  endtask

  task automatic bring_up(bit phase = 1);
    flush_source();
    joint_reset(8, 16, phase);
    clear_checker();
    check_reset_values();
    write_config();
    enable_ingest();
  endtask

  // Runs

  // The sustained workload (case sustained): users 0 to 3 and 16 to 19, two
  // on every slice, in user order, each with hop indices 0 to 3 three times.
  // No gap at ingest and a sink that is always ready. A hop is tracked when
  // its user has measured all four hop indices before it, as from its fifth
  // hop on, and the figures are taken over tracked hops alone.
  task automatic run_workload();
    int lanes;
    int gap;
    int hops;
    logic [3:0] measured [USERS];
    bit tracked [4][$];
    longint total;
    int spacings;
    longint tracked_from;
    load_case("sustained");
    hops = good_first.size();
    for (int u = 0; u < USERS; u++) measured[u] = '0;
    foreach (good_user[n]) begin
      tracked[good_user[n] % 4].push_back(measured[good_user[n]] == 4'hF);
      measured[good_user[n]][good_hop[n]] = 1'b1;
    end
    bring_up();
    check_caps(lanes);
    void'(push_item(0, stim_count));
    wait_records(hops, 2000000);
    wait_hop_count(hops);
    check_counters(0, 0, 0);
    check_gs_gap(gap);

    // Hop interval: the spacing of a slice's record starts, between tracked
    // hops. A slice's next hop waits in its other buffer, so it starts the
    // cycle the one before finishes, and every tracked record starts within
    // a few cycles of the same time after its hop's start. The merge can hold a record start back by
    // whole records, but in each round it serves one record of every slice,
    // so the mean over the four slices cancels that. A single spacing keeps
    // it, so a slice's longest is an upper bound.
    total = 0;
    spacings = 0;
    for (int s = 0; s < 4; s++) begin
      int count;
      longint span;
      longint longest;
      if (record_start[s].size() != tracked[s].size()) begin
        fail($sformatf("slice %0d gave %0d records, not %0d", s, record_start[s].size(), tracked[s].size()));
        continue;
      end
      count = 0;
      span = 0;
      longest = 0;
      for (int k = 1; k < tracked[s].size(); k++) begin
        if (tracked[s][k] && tracked[s][k - 1]) begin
          longint spacing;
          spacing = record_start[s][k] - record_start[s][k - 1];
          if (spacing > longest) longest = spacing;
          span += spacing;
          count++;
        end
      end
      if (count == 0) begin
        fail($sformatf("slice %0d has no two tracked hops in a row", s));
        continue;
      end
      $display("slice %0d: %0d tracked hop intervals, mean %0d, longest %0d cycles", s, count, span / count, longest);
      total += span;
      spacings += count;
    end
    if (spacings == 0) fail("no tracked hop interval measured");
    else $display("FIGURE hop_cycles %0d", total / spacings);

    // Power is taken from the time every slice has started its first
    // tracked record, so the first round of each user stays out of it.
    tracked_from = 0;
    for (int s = 0; s < 4; s++) begin
      foreach (tracked[s][k]) begin
        if (tracked[s][k] && k < record_start[s].size()) begin
          if (record_start[s][k] > tracked_from) tracked_from = record_start[s][k];
          break;
        end
      end
    end
    if (tracked_from == 0) fail("no tracked record start");
    else $display("FIGURE tracked_from_ns %0d", longint'(tracked_from * period_ns));
    $display("FIGURE mac_lanes %0d", lanes);
    $display("FIGURE gs_gap_cycles %0d", gap);
  endtask

  // Records are never interleaved (Maipo-CSIR interface, section "Egress
  // stream"): the merge of a slice pair sends each record whole before the
  // other slice gets a turn. Slice 2 sends two records in a row. The sink
  // stops inside the second of them until slice 3's first record has long
  // been ready, and then takes a beat in a fifth of the cycles, so that the
  // link stops on its credits again and again while slice 3 waits. The
  // egress checker fails a record whose tuser changes within it.
  task automatic run_merge_order();
    int hops;
    load_case("workload");
    hops = good_first.size();
    bring_up();
    void'(send_hops(2, 1));
    void'(send_hops(hops - 2, 1));
    wait (record_start[2].size() == 2 && in_record && rec_beat >= 8);
    sink_hold = 1;
    void'(send_hops(3, 1));
    repeat (12000) @(posedge clk);
    if (record_start[3].size() != 0) fail("merge_order: slice 3's record started inside slice 2's");
    sink_ready_pct = 20;
    sink_hold = 0;
    wait_records(3, 2000000);
    if (record_start[3].size() != 1) fail($sformatf("merge_order: slice 3 gave %0d records, not 1", record_start[3].size()));
    sink_ready_pct = 100;
    void'(send_hops(0, 2));
    void'(send_hops(hops - 4, 2));
    void'(send_hops(hops - 1, 1));
    wait_records(8, 2000000);
    wait_hop_count(8);
  endtask

  // Each reset alone in mid-traffic, at its minimum length
  task automatic run_resets();
    int held;
    int cut;
    load_case("workload");
    bring_up();

    // The register block runs on through a long core reset between hops
    fork
      core_reset(80, 1);
      begin
        repeat (12) @(posedge clk);
        check_reg(ID_ADDR, ID_VALUE, "ID during a core reset");
        axil_write(config_addr(3, 1), 32'h0123);
        check_reg(config_addr(3, 1), 32'h0123, "EPS_3 written during a core reset");
        axil_write(config_addr(3, 1), cfg[10]);
        check_reg(CTRL_ADDR, 1, "CTRL during a core reset");
      end
    join
    repeat (20) @(posedge clk);
    check_reg(LOST_ADDR, 0, "LOST_COUNT after a core reset between hops");

    // Register reset while four hops are processed and a fifth is half in
    axil_write(RESTART_ADDR, 32'h8000_0000);
    held = send_hops(0, 5) - HOP_BEATS + 64;
    src_limit = held;
    wait (src_accepted == held);
    repeat (20) @(posedge clk);
    fork
      reg_reset(16, 0);
      begin
        // presented inside the reset, to be taken after it
        repeat (14) @(posedge clk);
        fork
          axil_write(config_addr(0, 0), cfg[0]);
          check_reg(ID_ADDR, ID_VALUE, "ID read across the end of a register reset");
        join
      end
    join
    check_reg(config_addr(0, 0), clamp(0, cfg[0]), "LAMBDA_0 written across the end of a register reset");
    check_reg(CTRL_ADDR, 0, "CTRL after a register reset");
    check_reg(RESTART_ADDR, 0, "RESTART after a register reset");
    check_reg(STATUS_ADDR, 0, "STATUS after a register reset");
    check_reg(HOP_COUNT_ADDR, 0, "HOP_COUNT after a register reset");
    check_reg(config_addr(3, 1), EPS_RESET, "EPS_3 after a register reset");
    check_reg(config_addr(1, 2), DELTA_RESET, "DELTA_1 after a register reset");
    src_limit = NEVER;
    repeat (200) @(posedge clk);
    if (src_accepted != held) fail("ingest took beats with ENABLE at its reset value");
    write_config();
    enable_ingest();

    // Core reset with a record stalled at beat 128 and a hop one beat in
    held = send_hop(5) - HOP_BEATS + 1;
    src_limit = held;
    sink_stop_beat = 128;
    wait (sink_stopped && src_accepted == held);
    repeat (4) @(posedge clk);
    // The rest of the cut hop is presented once the reset has taken hold, and
    // ingest drops it afterwards.
    fork
      core_reset(8, 1);
      release_source(6);
    join
    sink_stop_beat = 0;
    wait_cut(1);
    check_counters(0, 1, 1);

    // Again after a replay, the record flowing, with a register reset in it
    held = send_hops(0, 5) - 1;
    src_limit = held;
    wait (in_record && rec_beat >= 40);
    reg_reset(17, 1);
    write_config();
    enable_ingest();
    wait (in_record && rec_beat >= 200 && src_accepted == held);
    cut = rec_beat;
    fork
      core_reset(8, 0);
      release_source(6);
    join
    wait_cut(2);
    $display("flowing record cut after about %0d beats", cut);
    expect_ready(1, "after the core reset");
    expect_no_egress(300);
    check_counters(0, 1, 1);

    // A core reset that asserts on the edge which takes a record's last beat.
    // The raw reset is sampled at the first edge, and the synchronized one
    // asserts at the third, where the sink takes the held beat. The record
    // is whole, so nothing is completed after the reset.
    void'(send_hop(0));
    sink_stop_beat = RECORD_BEATS - 1;
    wait (sink_stopped);
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    @(negedge clk);
    sink_stop_beat = 0;
    @(posedge clk);
    @(negedge clk);
    if (!(m_axis_csi_tvalid === 1'b1 && m_axis_csi_tready && in_record && rec_beat == RECORD_BEATS - 1)) begin
      fail("the last beat is not offered for the edge where the core reset asserts");
    end
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    epoch_joint = 0;
    epoch++;
    expect_no_egress(300);
    if (in_record) fail("the record that ended with the core reset was continued");
    check_counters(0, 1, 1);
  endtask

  task automatic release_source(int cycles);
    repeat (cycles) @(posedge clk);
    src_limit = NEVER;
  endtask

  task automatic wait_cut(int count, longint limit = 4000);
    longint start;
    start = cycle;
    while (records_cut < count && cycle - start < limit) @(posedge clk);
    if (records_cut < count) fail($sformatf("the cut record was not completed (%0d of %0d)", records_cut, count));
  endtask

  // After random noise, ingest may sit inside a hop; one beat with tlast ends
  // it either way.
  task automatic resync_ingest();
    int finish;
    finish = push_item(good_first[0], 1, 2'd0, 2'd1);
    wait (src_accepted == finish);
    repeat (20) @(posedge clk);
    clear_counters();
  endtask

  // Both resets from a random state, then each alone from a random state
  task automatic run_reset_joint();
    int base;
    load_case("workload");
    noise(400);
    joint_reset(8, 16, 1);
    clear_checker();
    check_reset_values();
    write_config();
    enable_ingest();
    resync_ingest();

    // A joint reset cuts a record, which is then not completed
    void'(send_hops(0, 4));
    sink_stop_beat = 64;
    wait (sink_stopped);
    fork
      joint_reset(8, 16, 0);
      begin
        repeat (10) @(posedge clk);
        axil_write(config_addr(2, 2), 32'h0100);
      end
    join
    sink_stop_beat = 0;
    expect_no_egress(300);
    check_reg(config_addr(2, 2), 32'h0100, "DELTA_2 written across the end of a joint reset");
    check_reg(CTRL_ADDR, 0, "CTRL after a joint reset");
    check_reg(CUT_ADDR, 0, "CUT_COUNT after a joint reset");
    check_reg(LOST_ADDR, 0, "LOST_COUNT after a joint reset");

    // Register reset alone, then core reset alone, from a random state
    noise(400);
    reg_reset(16, 1);
    reg_monitors_on = 1;
    check_reset_values(0);
    core_reset(8, 0);
    clear_checker();
    orphan_cut_ok = 1;
    monitors_on = 1;
    write_config();
    enable_ingest();
    resync_ingest();
    repeat (300) @(posedge clk);
    orphan_cut_ok = 0;
    base = records_ok;
    void'(send_hops(0, 4));
    wait_records(base + 4, 200000);
    check_counters(0, 0, 0);
  endtask

  // Resets at both clk_reg phases and across clock-crossing transfers
  task automatic run_reset_phase();
    logic [31:0] value;
    int earlier;
    load_case("workload");
    bring_up();

    // Joint resets asserted and released at each phase, accessed at once
    for (int i = 0; i < 8; i++) begin
      joint_reset(8 + i % 2, 16 + (i / 2) % 2, i / 4);
      clear_checker();
      fork
        axil_write(CTRL_ADDR, 1);
        check_reg(ID_ADDR, ID_VALUE, "ID right after a joint reset");
      join
      check_reg(config_addr(2, 0), LAMBDA_RESET, "LAMBDA_2 after a joint reset");
      expect_ready(1, "after a joint reset and ENABLE");
    end

    // Resets meeting the ENABLE crossing: the core's copy must end equal to
    // CTRL, whichever side of the reset the write fell on.
    for (int d = 0; d < 12; d++) begin
      axil_write(CTRL_ADDR, 0);
      expect_ready(0, "with ENABLE cleared");
      fork
        if (d % 3 == 2) core_reset(8 + d % 2, d % 2);
        else reg_reset(16 + d % 2, d % 2);
        begin
          repeat (d) @(posedge clk);
          axil_write(CTRL_ADDR, 1);
        end
      join
      repeat (8) @(posedge clk);
      axil_read(CTRL_ADDR, value);
      if (d % 3 == 2 && value !== 1) fail("CTRL lost by a core reset");
      expect_ready(value[0], $sformatf("to match CTRL = %0d after a reset %0d cycles before its write", value, d));
    end
    write_config();
    enable_ingest();

    // A malformed-hop event meeting each reset
    for (int d = 0; d < 6; d++) begin
      int finish;
      finish = push_item(good_first[0], 10, 2'd0, 2'd1);
      wait (src_accepted == finish);
      repeat (d) @(posedge clk);
      reg_reset(16, d % 2);
      repeat (4) @(posedge clk);
      check_reg(MALFORMED_ADDR, 0, "MALFORMED_COUNT after a register reset that met its event");
      check_reg(STATUS_ADDR, 0, "STATUS after a register reset that met its event");
      write_config();
      enable_ingest();
    end
    earlier = 0;
    for (int d = 0; d < 6; d++) begin
      int finish;
      finish = push_item(good_first[0], 10, 2'd0, 2'd1);
      wait (src_accepted == finish);
      repeat (d) @(posedge clk);
      core_reset(8, d % 2);
      repeat (12) @(posedge clk);
      axil_read(MALFORMED_ADDR, value);
      if (value != earlier && value != earlier + 1) fail($sformatf("MALFORMED_COUNT went from %0d to %0d", earlier, value));
      earlier = int'(value);
    end

    // The design still works
    void'(send_hops(0, 4));
    wait_records(records_ok + 4, 200000);
  endtask

  task automatic expect_ready(bit want, string what);
    bit seen;
    seen = 0;
    for (int c = 0; c < 40 && !seen; c++) begin
      @(posedge clk);
      seen = s_axis_srs_tready === want;
    end
    if (want == 0) begin
      for (int c = 0; c < 40 && seen; c++) begin
        @(posedge clk);
        seen = s_axis_srs_tready === 1'b0;
      end
    end
    if (!seen) fail($sformatf("s_axis_srs_tready is not %b %s", want, what));
  endtask

  // The malformed case, with gaps, ignored tuser bits and a slow sink that
  // also stops for a long time in mid-record: nothing is dropped
  task automatic run_malformed();
    logic [31:0] value;
    int counts [24];
    int sticky [24];
    load_case("malformed");
    bring_up();
    src_gap_pct = 20;
    src_scramble = 1;
    sink_ready_pct = 30;
    void'(push_item(0, stim_count));
    wait (in_record && rec_beat >= 100);
    sink_hold = 1;
    repeat (3000) @(posedge clk);
    sink_hold = 0;
    wait_records(good_first.size(), 2000000);
    if (malformed_hops == 0) fail("the malformed case holds no malformed hop");
    check_counters(malformed_hops, 0, 0);

    // W1C, write-clear, and a read meeting the clearing write
    axil_write(STATUS_ADDR, 32'hE);
    check_status(4'b0001, 4'b0001, "after a W1C of other bits");
    axil_write(STATUS_ADDR, 32'h1);
    check_status(4'b0000, 4'b0001, "after a W1C of MALFORMED");
    fork
      axil_read(MALFORMED_ADDR, value);
      axil_write(MALFORMED_ADDR, 32'hFFFF_FFFF);
    join
    if (value !== (read_accept_cycle <= write_accept_cycle ? malformed_hops : 0)) begin
      fail($sformatf("MALFORMED_COUNT read against its clearing write gave %0d", value));
    end
    check_reg(MALFORMED_ADDR, 0, "MALFORMED_COUNT after a write");
    axil_write(HOP_COUNT_ADDR, 32'h5);
    check_reg(HOP_COUNT_ADDR, 0, "HOP_COUNT after a write");

    // An event meeting a clearing write. The clear wins on a shared edge and
    // a W1C loses to the event, so a later write never leaves more behind.
    src_gap_pct = 0;
    src_scramble = 0;
    for (int d = 0; d < 24; d++) begin
      int finish;
      axil_write(MALFORMED_ADDR, 0);
      axil_write(STATUS_ADDR, 32'h1);
      finish = push_item(good_first[0], 10, 2'd0, 2'd1);
      wait (src_accepted == finish - 6);
      repeat (d) @(posedge clk);
      if (d % 2 == 0) axil_write(MALFORMED_ADDR, 0);
      else axil_write(STATUS_ADDR, 32'h1);
      repeat (16) @(posedge clk);
      axil_read(MALFORMED_ADDR, value);
      counts[d] = int'(value);
      axil_read(STATUS_ADDR, value);
      sticky[d] = int'(value[0]);
      if (counts[d] > 1) fail($sformatf("MALFORMED_COUNT reads %0d after one event", counts[d]));
      if (d % 2 == 0 && sticky[d] != 1) fail("STATUS.MALFORMED lost its event to a clear of the count");
      if (d % 2 == 1 && counts[d] != 1) fail("a W1C of STATUS changed MALFORMED_COUNT");
      if (d >= 2 && d % 2 == 0 && counts[d] > counts[d - 2]) fail("a later clear kept an event that an earlier clear lost");
      if (d >= 2 && d % 2 == 1 && sticky[d] > sticky[d - 2]) fail("a later W1C kept an event that an earlier W1C lost");
    end
    if (counts[0] != 1 || counts[22] != 0 || sticky[1] != 1 || sticky[23] != 0) fail("the clearing writes did not straddle the event");
  endtask

  // Register block alone
  task automatic run_registers();
    logic [11:0] unmapped [9] = '{12'h028, 12'h02C, 12'h034, 12'h03C, 12'h0FC, 12'h10C, 12'h140, 12'h800, 12'hFFC};
    flush_source();
    joint_reset(8, 16, 1);
    clear_checker();
    check_reset_values();
    foreach (unmapped[i]) check_reg(unmapped[i], 0, "unmapped address");
    axil_random_ready = 1;

    // Read-only and unmapped writes
    axil_write(ID_ADDR, 32'hFFFF_FFFF);
    axil_write(CAPS_ADDR, 32'h0);
    foreach (unmapped[i]) axil_write(unmapped[i], 32'hFFFF_FFFF);
    check_reset_values();
    foreach (unmapped[i]) check_reg(unmapped[i], 0, "unmapped address after a write");

    // CTRL and its effect on ingest
    axil_write(CTRL_ADDR, 32'hFFFF_FFFF);
    check_reg(CTRL_ADDR, 1, "CTRL after writing all ones");
    expect_ready(1, "with ENABLE set");
    axil_write(CTRL_ADDR, 0);
    check_reg(CTRL_ADDR, 0, "CTRL");
    expect_ready(0, "with ENABLE cleared");

    // Clamps
    clamp_case(0, 0, 32'h0000);
    clamp_case(0, 0, 32'h3FFF);
    clamp_case(0, 0, 32'h4000);
    clamp_case(0, 0, 32'h7FFF);
    clamp_case(0, 0, 32'h5A5A);
    clamp_case(2, 1, 32'h0000);
    clamp_case(2, 1, 32'h00FF);
    clamp_case(2, 1, 32'h0100);
    clamp_case(2, 1, 32'h1234);
    clamp_case(2, 1, 32'h7FFF);
    clamp_case(3, 2, 32'h0000);
    clamp_case(3, 2, 32'h0007);
    clamp_case(3, 2, 32'h0008);
    clamp_case(3, 2, 32'h7FFF);

    // Byte strobes, with the clamp on the merged value
    axil_write(config_addr(1, 0), 32'h0000_00AB, 4'b0001);
    check_reg(config_addr(1, 0), 32'h78AB, "LAMBDA_1 after a low-byte write");
    axil_write(config_addr(1, 0), 32'h0000_1200, 4'b0010);
    check_reg(config_addr(1, 0), 32'h4000, "LAMBDA_1 after a high-byte write below the floor");
    axil_write(config_addr(1, 1), 32'hFFFF_FFFF, 4'b0000);
    check_reg(config_addr(1, 1), EPS_RESET, "EPS_1 after a write with no strobe");
    axil_write(config_addr(1, 2), 32'h0000_0055, 4'b0001);
    check_reg(config_addr(1, 2), 32'h0055, "DELTA_1 after a low-byte write");

    // RESTART is write-1-to-set
    axil_write(RESTART_ADDR, 32'h0000_0005);
    check_reg(RESTART_ADDR, 32'h0000_0005, "RESTART");
    axil_write(RESTART_ADDR, 32'h8000_0000);
    check_reg(RESTART_ADDR, 32'h8000_0005, "RESTART");
    axil_write(RESTART_ADDR, 32'h0);
    check_reg(RESTART_ADDR, 32'h8000_0005, "RESTART after writing 0");
    axil_write(RESTART_ADDR, 32'h0100_0000, 4'b0111);
    check_reg(RESTART_ADDR, 32'h8000_0005, "RESTART after a masked write");

    // Event registers while nothing happened
    axil_write(STATUS_ADDR, 32'hF);
    check_reg(STATUS_ADDR, 0, "STATUS");
    axil_write(MALFORMED_ADDR, 32'hFFFF);
    check_reg(MALFORMED_ADDR, 0, "MALFORMED_COUNT");

    // AW and W apart
    axil_write(config_addr(0, 1), 32'h0777, 4'hF, 0, 3);
    check_reg(config_addr(0, 1), 32'h0777, "EPS_0 written with W late");
    axil_write(config_addr(0, 1), 32'h0666, 4'hF, 3, 0);
    check_reg(config_addr(0, 1), 32'h0666, "EPS_0 written with AW late");

    // A read and a write meeting on one address
    for (int lag = 0; lag < 3; lag++) begin
      contend(CTRL_ADDR, 32'h1, 0, lag);
      contend(CTRL_ADDR, 32'h0, 0, lag);
      contend(config_addr(2, 0), 32'h6000 + 32'(lag), 0, lag);
      contend(config_addr(2, 0), 32'h0001, 0, lag);
      contend(RESTART_ADDR, 32'h0000_0100 << lag, 1, lag);
      contend(config_addr(3, 2), 32'h0002, 2, lag);
    end

    // The register block keeps running through a core reset
    fork
      core_reset(60, 1);
      begin
        repeat (10) @(posedge clk);
        check_reg(ID_ADDR, ID_VALUE, "ID during a core reset");
        axil_write(config_addr(0, 2), 32'h0033);
        check_reg(config_addr(0, 2), 32'h0033, "DELTA_0 during a core reset");
      end
    join
    axil_random_ready = 0;
  endtask

  // kind 0 plain or LAMBDA-clamped, 1 write-1-to-set, 2 DELTA-clamped
  task automatic contend(logic [11:0] addr, logic [31:0] data, int kind, int lag);
    logic [31:0] earlier;
    logic [31:0] after;
    logic [31:0] got;
    axil_read(addr, earlier);
    after = kind == 1 ? earlier | data : kind == 2 ? clamp(2, data) : addr >= 12'h100 ? clamp(0, data) : data;
    fork
      axil_write(addr, data, 4'hF, lag == 2 ? 1 : 0, lag == 2 ? 1 : 0);
      axil_read(addr, got, lag == 1 ? 1 : 0);
    join
    if (read_accept_cycle <= write_accept_cycle) begin
      if (got !== earlier) fail($sformatf("read of %h taken with or before a write returned %h, not %h", addr, got, earlier));
    end else if (got !== after) begin
      fail($sformatf("read of %h taken after a write returned %h, not %h", addr, got, after));
    end
    check_reg(addr, after, "value after a read met a write");
  endtask

  task automatic clamp_case(int slice, int kind, logic [31:0] value);
    axil_write(config_addr(slice, kind), value);
    check_reg(config_addr(slice, kind), clamp(kind, value), $sformatf("configuration %0d of slice %0d after writing %h", kind, slice, value));
  endtask

  // Restart by tuser and by the RESTART register
  // A user's first hop sent again gives its first record only when the hop
  // restarts the user, so each of these records is sorted by that match.
  // Offsets count clk cycles from the hop's last beat to the write.
  localparam int NO_WRITE = 1000;
  localparam int AHEAD = -60;
  localparam int LATE = 40;

  task automatic restart_wave(int users [4], logic [1:0] modes [4], int offsets [4]);
    int ends [4];
    for (int i = 0; i < 4; i++) ends[i] = send_hop(i, modes[i]);
    for (int i = 0; i < 4; i++) begin
      if (offsets[i] == NO_WRITE) continue;
      if (offsets[i] < 0) begin
        wait (src_accepted >= ends[i] + offsets[i]);
      end else begin
        wait (src_accepted >= ends[i]);
        repeat (offsets[i]) @(posedge clk);
      end
      axil_write(RESTART_ADDR, 32'd1 << users[i]);
    end
    wait (src_accepted >= ends[3]);
    repeat (80) @(posedge clk);
  endtask

  task automatic run_restart();
    int users [4];
    logic [31:0] pending;
    logic [31:0] mask;
    int results [4][3];
    int malformed_end;
    load_case("workload");
    bring_up();
    mask = 0;
    for (int i = 0; i < 4; i++) begin
      users[i] = good_user[i];
      classify[users[i]] = 1;
      mask |= 32'd1 << users[i];
      if (users[i] % 4 != i) fail("the first four hops of the case do not cover the four slices in order");
    end

    // Fresh users give their first records
    restart_wave(users, '{2'd2, 2'd2, 2'd2, 2'd2}, '{NO_WRITE, NO_WRITE, NO_WRITE, NO_WRITE});

    // RESTART written ahead, tuser bit 7, RESTART written late, and a
    // pending bit that a malformed hop of its user must not take
    axil_write(RESTART_ADDR, 32'd1 << users[3]);
    malformed_end = push_item(good_first[3], 20, 2'd2, 2'd1);
    wait (src_accepted == malformed_end);
    repeat (60) @(posedge clk);
    check_reg(RESTART_ADDR, 32'd1 << users[3], "RESTART after a malformed hop", mask);
    restart_wave(users, '{2'd2, 2'd3, 2'd2, 2'd2}, '{AHEAD, NO_WRITE, LATE, NO_WRITE});
    check_reg(RESTART_ADDR, 32'd1 << users[2], "RESTART after the restarting hops", mask);

    // Nothing asked for users 0 and 1 (a consumed bit and a tuser bit must not
    // linger), the late bit for user 2, and writes near the take for user 3
    // and late ones for users 0 and 1. These hops come once the slices are
    // idle, so no later hop in a queue hides a restart that lingers there.
    wait_hop_count(8, 100000);
    restart_wave(users, '{2'd2, 2'd2, 2'd2, 2'd2}, '{LATE, LATE, NO_WRITE, 2});
    axil_read(RESTART_ADDR, pending);

    wait_classified(12, 600000);
    for (int i = 0; i < 4; i++) begin
      if (class_result[users[i]].size() != 3) continue;
      for (int w = 0; w < 3; w++) results[i][w] = class_result[users[i]][w];
      if (results[i][0] != 1) fail($sformatf("the first hop of user %0d does not give its first record", users[i]));
    end
    if (results[0][1] != 1) fail("a RESTART bit written ahead of the hop did not restart user 0's hop");
    if (results[1][1] != 1) fail("tuser bit 7 did not restart user 1's hop");
    if (results[2][1] != 0) fail("a RESTART bit written after the take restarted user 2's hop");
    if (results[3][1] != 1) fail("a RESTART bit kept over a malformed hop did not restart user 3's hop");
    if (results[0][2] != 0) fail("user 0 restarted again without a new request");
    if (results[1][2] != 0) fail("user 1 restarted again without a new request");
    if (results[2][2] != 1) fail("a RESTART bit left pending did not restart user 2's next hop");
    if (pending[users[0]] !== 1'b1 || pending[users[1]] !== 1'b1) fail("a RESTART bit written after the take was not left pending");
    if (pending[users[2]] !== 1'b0) fail("user 2's RESTART bit was not consumed");
    if (results[3][2] != 1 && pending[users[3]] !== 1'b1) fail("a RESTART write near the take was lost");
    $display("restart near the take: hop restarted %0d, bit left %0d", results[3][2], pending[users[3]]);
  endtask

  // Gram-Schmidt columns that the model replaces over the whole case
  localparam int TRACKING_REPLACED = 39;
  localparam int CONTINUATION_REPLACED = 34;

  // A model case checked record by record
  task automatic run_case(string name);
    logic [31:0] value;
    int gap;
    load_case(name);
    bring_up();
    // Every slice sends records while the sink takes a beat in three cycles
    // of ten, so that both pairs' links run out of credits and their beat
    // FIFOs stay full while the next beats arrive.
    if (name == "phase_turns") sink_ready_pct = 30;
    void'(push_item(0, stim_count));
    if (name == "extremes") begin
      // The sink stops in the first record until every slice has its next
      // stitch ready, which must then wait for the record to leave.
      wait (in_record && rec_beat >= 100);
      sink_hold = 1;
      repeat (18000) @(posedge clk);
      sink_hold = 0;

      // Every slice has finished its first hop here, and its second one has
      // waited for the held record, so GS_GAP_MAX holds the first hops' gaps
      // alone. They replace no column, so each gap must be within 40 cycles.
      wait_hop_count(4);
      check_reg(DEGENERATE_ADDR, 0, "DEGENERATE_COUNT after the first extreme hops");
      check_gs_gap(gap);
      if (gap > 40) fail($sformatf("GS_GAP_MAX reads %0d after hops that replaced no column, expected at most 40", gap));
    end
    if (name == "tracking") begin
      // A slice samples its configuration as a hop starts, so words written
      // while the first hops run, and written back before the second ones
      // start, change no record.
      for (int s = 0; s < 4; s++) begin
        wait (src_accepted >= HOP_BEATS * (s + 1));
        repeat (60) @(posedge clk);
        axil_write(config_addr(s, 1), 32'h1234);
        axil_write(config_addr(s, 0), 32'h4321);
      end
      wait (records_ok >= 4);
      for (int s = 0; s < 4; s++) begin
        axil_write(config_addr(s, 1), cfg[3 * s + 1]);
        axil_write(config_addr(s, 0), cfg[3 * s]);
      end
    end
    wait_records(good_first.size(), 3000000);
    check_counters(malformed_hops, 0, 0);
    // The basis follows the covariance from a user's first hop, so the
    // tracking case's users outside the start span and of rank one replace
    // columns from their first hop on, and the continuation case's users in
    // their second and third hops.
    if (name == "tracking" || name == "continuation") begin
      // A hop's Gram-Schmidt pass runs after its record has left, so the
      // count is read once every hop is done.
      wait_hop_count(good_first.size());
      check_status(4'b1000, 4'b1000, $sformatf("after the %s hops", name));
      axil_read(DEGENERATE_ADDR, value);
      if (value != (name == "tracking" ? TRACKING_REPLACED : CONTINUATION_REPLACED)) begin
        fail($sformatf("DEGENERATE_COUNT reads %0d after the %s hops, expected %0d", value, name,
                       name == "tracking" ? TRACKING_REPLACED : CONTINUATION_REPLACED));
      end
    end
  endtask

  // Static channels
  // Every record of the case's one user is kept as it leaves egress, and
  // each is then compared with the channel that all hops sample: the turn of
  // its measured bins, and the error of its other 24 bins after their best
  // common phase. Both bounds apply from the fifth record on. In
  // static_turned and static_turned_order every hop carries a turn of its
  // own from turns.hex, so a record is judged on the angle between its
  // measured and expanded bins instead, both taken against the channel as
  // turned for its hop.
  localparam real STITCH_TURN_LIMIT = 0.05;    // rad
  localparam real STITCH_ERROR_LIMIT = -20.0;  // dB
  localparam int STITCH_FIRST_JUDGED = 4;
  localparam int CHANNEL_SAMPLES = 64 * 32;
  localparam int TURNS_MAX = 64;
  localparam real TWO_PI = 6.283185307179586;

  logic [23:0] channel [CHANNEL_SAMPLES];
  logic [15:0] hop_turns [TURNS_MAX];
  logic [199:0] kept_beats [$];
  bit keep_egress = 0;

  always @(posedge clk) begin : egress_keeper
    if (keep_egress && monitors_on && m_axis_csi_tvalid === 1'b1 && m_axis_csi_tready) begin
      kept_beats.push_back({m_axis_csi_tuser, m_axis_csi_tdata});
    end
  end

  function automatic real sample_i(logic [23:0] word);
    return $itor($signed(word[11:0]));
  endfunction

  function automatic real sample_q(logic [23:0] word);
    return $itor($signed(word[23:12]));
  endfunction

  task automatic load_channel(string name);
    int fd;
    string path;
    path = {cases_dir, "/", name, "/channel.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: no channel.hex", name));
      finish_bench();
    end
    $fclose(fd);
    for (int i = 0; i < CHANNEL_SAMPLES; i++) channel[i] = 'x;
    $readmemh(path, channel);
    for (int i = 0; i < CHANNEL_SAMPLES; i++) begin
      if ($isunknown(channel[i])) begin
        fail($sformatf("case %s: channel.hex has fewer than %0d samples", name, CHANNEL_SAMPLES));
        finish_bench();
      end
    end
  endtask

  // turns.hex: one line a hop, the turn as a signed fraction of 2^16 of a circle
  task automatic load_turns(string name);
    int fd;
    string path;
    path = {cases_dir, "/", name, "/turns.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: no turns.hex", name));
      finish_bench();
    end
    $fclose(fd);
    for (int i = 0; i < TURNS_MAX; i++) hop_turns[i] = 'x;
    $readmemh(path, hop_turns);
  endtask

  function automatic real turn_angle(logic [15:0] code);
    return TWO_PI * $itor($signed(code)) / 65536.0;
  endfunction

  // One loop over all 2048 samples of a record, so that Verilator does not
  // unroll it. The channel is turned by channel_turn first; expanded is the
  // angle of the expanded bins against it.
  task automatic stitch_figures(int first_beat, int hop_index, real channel_turn, output real turn,
                                output real expanded, output real error_db);
    real x_i [CHANNEL_SAMPLES];
    real x_q [CHANNEL_SAMPLES];
    real turn_i;
    real turn_q;
    real phase_i;
    real phase_q;
    real rotation_i;
    real rotation_q;
    real channel_i;
    real channel_q;
    real error;
    real energy;

    // turn at the measured bins, best phase at the others
    channel_i = $cos(channel_turn);
    channel_q = $sin(channel_turn);
    turn_i = 0.0;
    turn_q = 0.0;
    phase_i = 0.0;
    phase_q = 0.0;
    for (int i = 0; i < CHANNEL_SAMPLES; i++) begin
      logic [23:0] word;
      real y_i;
      real y_q;
      word = kept_beats[first_beat + i / 8][24 * (i % 8) +: 24];
      x_i[i] = sample_i(word);
      x_q[i] = sample_q(word);
      y_i = sample_i(channel[i]) * channel_i - sample_q(channel[i]) * channel_q;
      y_q = sample_i(channel[i]) * channel_q + sample_q(channel[i]) * channel_i;
      if ((i % 32) / 8 == hop_index) begin
        turn_i += y_i * x_i[i] + y_q * x_q[i];
        turn_q += y_i * x_q[i] - y_q * x_i[i];
      end else begin
        phase_i += x_i[i] * y_i + x_q[i] * y_q;
        phase_q += x_i[i] * y_q - x_q[i] * y_i;
      end
    end
    turn = $atan2(turn_q, turn_i);
    expanded = -$atan2(phase_q, phase_i);
    rotation_i = $cos($atan2(phase_q, phase_i));
    rotation_q = $sin($atan2(phase_q, phase_i));

    // error of the expanded bins
    error = 0.0;
    energy = 0.0;
    for (int i = 0; i < CHANNEL_SAMPLES; i++) begin
      real y_i;
      real y_q;
      real d_i;
      real d_q;
      if ((i % 32) / 8 == hop_index) continue;
      y_i = sample_i(channel[i]) * channel_i - sample_q(channel[i]) * channel_q;
      y_q = sample_i(channel[i]) * channel_q + sample_q(channel[i]) * channel_i;
      d_i = x_i[i] * rotation_i - x_q[i] * rotation_q - y_i;
      d_q = x_i[i] * rotation_q + x_q[i] * rotation_i - y_q;
      error += d_i * d_i + d_q * d_q;
      energy += y_i * y_i + y_q * y_q;
    end
    if (energy == 0.0) fail("the channel has no energy outside the measured bins");
    error_db = 10.0 * $log10(error / energy);
  endtask

  // A case of one user on a static channel: its records against expect.hex
  // as in every case, then their figures against the channel
  task automatic run_static(string name);
    int records;
    bit turned;
    turned = (name == "static_turned" || name == "static_turned_order");
    load_channel(name);
    if (turned) load_turns(name);
    keep_egress = 1;
    run_case(name);
    keep_egress = 0;
    records = kept_beats.size() / RECORD_BEATS;
    if (kept_beats.size() != RECORD_BEATS * good_first.size()) begin
      fail($sformatf("static %s: %0d egress beats kept for %0d hops", name, kept_beats.size(), good_first.size()));
    end
    for (int k = 0; k < records; k++) begin
      int user;
      int hop_index;
      real channel_turn;
      real turn;
      real expanded;
      real coherence;
      real error_db;
      user = int'(kept_beats[k * RECORD_BEATS][196:192]);
      hop_index = int'(kept_beats[k * RECORD_BEATS][198:197]);
      if (user != good_user[0]) begin
        fail($sformatf("static %s: record %0d is of user %0d, not %0d", name, k, user, good_user[0]));
        continue;
      end
      if (turned && (k >= TURNS_MAX || $isunknown(hop_turns[k]))) begin
        fail($sformatf("static %s: turns.hex holds no turn for record %0d", name, k));
        continue;
      end
      channel_turn = turned ? turn_angle(hop_turns[k]) : 0.0;
      stitch_figures(k * RECORD_BEATS, hop_index, channel_turn, turn, expanded, error_db);
      if (turned) begin
        // the difference wrapped to -pi to pi
        coherence = turn - expanded;
        if (coherence > TWO_PI / 2.0) coherence -= TWO_PI;
        if (coherence < -TWO_PI / 2.0) coherence += TWO_PI;
        $display("stitch %s record %0d hop %0d: measured %.3f rad, expanded %.3f rad, coherence %.3f rad, error %.2f dB",
                 name, k, hop_index, turn, expanded, coherence, error_db);
      end else begin
        $display("stitch %s record %0d hop %0d: turn %.3f rad, error %.2f dB", name, k, hop_index, turn, error_db);
      end
      if (k < STITCH_FIRST_JUDGED) continue;
      if (turned && (coherence > STITCH_TURN_LIMIT || coherence < -STITCH_TURN_LIMIT)) begin
        fail($sformatf("stitch bound: record %0d of user %0d has %.3f rad between its measured and expanded bins, beyond %.2f rad",
                       k, user, coherence, STITCH_TURN_LIMIT));
      end
      if (!turned && (turn > STITCH_TURN_LIMIT || turn < -STITCH_TURN_LIMIT)) begin
        fail($sformatf("stitch bound: record %0d of user %0d turns by %.3f rad, beyond %.2f rad", k, user, turn,
                       STITCH_TURN_LIMIT));
      end
      if (error_db > STITCH_ERROR_LIMIT) begin
        fail($sformatf("stitch bound: record %0d of user %0d has an error of %.2f dB, above %.1f dB", k, user, error_db,
                       STITCH_ERROR_LIMIT));
      end
    end
  endtask

  // Main
  string test_name;

  initial begin : main
    int seed;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases_dir=%s", cases_dir));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (test_name == "reset_joint") begin
      rst_n = 1'b1;
      rst_reg_n = 1'b1;
    end
    for (int u = 0; u < USERS; u++) classify[u] = 0;
    repeat (4) @(posedge clk);

    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "reset_joint": run_reset_joint();
      "reset_phase": run_reset_phase();
      "malformed": run_malformed();
      "registers": run_registers();
      "restart": run_restart();
      "merge_order": run_merge_order();
      "tracking", "extremes", "continuation", "phase_turns": run_case(test_name);
      "static_flat", "static_multipath", "static_early_path", "static_turned", "static_turned_order", "static_four_paths",
      "static_four_paths_order", "static_bound_met", "static_bound_missed":
        run_static(test_name);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    if (in_record) fail($sformatf("a record of user %0d stopped at beat %0d", rec_user, rec_beat));
    $display("[%0t] %s: %0d records checked, %0d cut records, %0d cycles", $time, test_name,
             records_ok + records_classified, records_cut, cycle);
    finish_bench();
  end

endmodule
