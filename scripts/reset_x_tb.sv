// No handshake output of csir_top unknown after a reset (+order=joint, core or register)
`timescale 1ps/1ps

module reset_x_tb;

  localparam integer CLK_PS = 952;
  localparam integer CORE_RESET_CYCLES = 8;
  localparam integer REG_RESET_CYCLES = 8;
  // An assertion takes effect two to three cycles of its clock after the pin
  // falls, so the outputs are watched from the fourth.
  localparam integer TAKE_EFFECT_CYCLES = 4;
  localparam integer RECORD_WAIT_CYCLES = 60000;

  reg clk = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_n = 1'b1;
  reg rst_reg_n = 1'b1;

  always #(CLK_PS / 2) clk = !clk;
  always @(posedge clk) clk_reg <= !clk_reg;

  reg         s_axis_srs_tvalid = 1'b0;
  wire        s_axis_srs_tready;
  reg  [95:0] s_axis_srs_tdata = 96'd0;
  reg  [7:0]  s_axis_srs_tuser = 8'd0;
  reg         s_axis_srs_tlast = 1'b0;
  wire         m_axis_csi_tvalid;
  wire [191:0] m_axis_csi_tdata;
  wire [7:0]   m_axis_csi_tuser;
  wire         m_axis_csi_tlast;
  reg         s_axil_awvalid = 1'b0;
  wire        s_axil_awready;
  reg  [11:0] s_axil_awaddr = 12'd0;
  reg         s_axil_wvalid = 1'b0;
  wire        s_axil_wready;
  reg  [31:0] s_axil_wdata = 32'd0;
  reg  [3:0]  s_axil_wstrb = 4'hF;
  wire        s_axil_bvalid;
  wire [1:0]  s_axil_bresp;
  reg         s_axil_arvalid = 1'b0;
  wire        s_axil_arready;
  reg  [11:0] s_axil_araddr = 12'd0;
  wire        s_axil_rvalid;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire [35:0] scan_out;

  csir_top u_dut (
    .clk               (clk),
    .clk_reg           (clk_reg),
    .rst_n             (rst_n),
    .rst_reg_n         (rst_reg_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (36'd0),
    .scan_out          (scan_out),
    .s_axis_srs_tvalid (s_axis_srs_tvalid),
    .s_axis_srs_tready (s_axis_srs_tready),
    .s_axis_srs_tdata  (s_axis_srs_tdata),
    .s_axis_srs_tuser  (s_axis_srs_tuser),
    .s_axis_srs_tlast  (s_axis_srs_tlast),
    .m_axis_csi_tvalid (m_axis_csi_tvalid),
    .m_axis_csi_tready (1'b1),
    .m_axis_csi_tdata  (m_axis_csi_tdata),
    .m_axis_csi_tuser  (m_axis_csi_tuser),
    .m_axis_csi_tlast  (m_axis_csi_tlast),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (1'b1),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (1'b1),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp)
  );

  // Watched outputs: core domain in bits 1:0, register domain in 6:2.
  // tlast counts as a control output while tvalid is high.
  localparam [6:0] ALL = 7'b1111111;
  wire [6:0] control = {s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                        m_axis_csi_tvalid, s_axis_srs_tready};
  reg [6:0] watch = 7'b0;
  string phase = "power-up";
  integer samples = 0;
  integer unknown = 0;
  integer failures = 0;
  integer bit_index;
  string names [0:6] = '{"s_axis_srs_tready", "m_axis_csi_tvalid", "s_axil_awready", "s_axil_wready",
                         "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"};

  always @(negedge clk) begin
    if (watch != 7'b0) begin
      samples = samples + 1;
      for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin
        if (watch[bit_index] && $isunknown(control[bit_index])) begin
          unknown = unknown + 1;
          if (unknown <= 5) begin
            $display("FAIL unknown: %s is %b at %0t ps, %s", names[bit_index], control[bit_index], $time, phase);
          end
        end
      end
      if (watch[1] && m_axis_csi_tvalid === 1'b1 && $isunknown(m_axis_csi_tlast)) begin
        unknown = unknown + 1;
        if (unknown <= 5) begin
          $display("FAIL unknown: m_axis_csi_tlast with tvalid at %0t ps, %s", $time, phase);
        end
      end
    end
  end

  task automatic enter(input string name);
    phase = name;
    $display("phase %s from %0t ps", name, $time);
  endtask

  // resets, asserted between clock edges and held for their minimum length
  task automatic core_reset(input [6:0] then_watch);
    @(posedge clk);
    #100 rst_n = 1'b0;
    repeat (TAKE_EFFECT_CYCLES) @(posedge clk);
    watch = then_watch;
    repeat (CORE_RESET_CYCLES - TAKE_EFFECT_CYCLES) @(posedge clk);
    #100 rst_n = 1'b1;
  endtask

  task automatic register_reset(input [6:0] then_watch);
    @(posedge clk_reg);
    #100 rst_reg_n = 1'b0;
    repeat (TAKE_EFFECT_CYCLES) @(posedge clk_reg);
    watch = then_watch;
    repeat (REG_RESET_CYCLES - TAKE_EFFECT_CYCLES) @(posedge clk_reg);
    #100 rst_reg_n = 1'b1;
  endtask

  task automatic joint_reset(input [6:0] then_watch);
    @(posedge clk_reg);
    #100;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (TAKE_EFFECT_CYCLES) @(posedge clk_reg);
    watch = then_watch;
    repeat (REG_RESET_CYCLES - TAKE_EFFECT_CYCLES) @(posedge clk_reg);
    #100;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  string order = "joint";

  task automatic reset_of_order();
    if (order == "core") begin
      core_reset(ALL);
    end else if (order == "register") begin
      register_reset(ALL);
    end else begin
      joint_reset(ALL);
    end
  endtask

  // AXI4-Lite and the stream, each handshake sampled between clock edges and
  // bounded so that a reset in the middle cannot hang it
  task automatic axil_write(input [11:0] address, input [31:0] data);
    integer cycles;
    @(posedge clk_reg);
    #100;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles = cycles + 1;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && cycles < 64);
    @(posedge clk_reg);
    #100;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (4) @(posedge clk_reg);
  endtask

  task automatic axil_read(input [11:0] address);
    integer cycles;
    @(posedge clk_reg);
    #100;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles = cycles + 1;
    end while (s_axil_arready !== 1'b1 && cycles < 64);
    @(posedge clk_reg);
    #100;
    s_axil_arvalid = 1'b0;
    repeat (4) @(posedge clk_reg);
  endtask

  // One hop of 128 beats; a beat that waits a few thousand cycles for tready
  // ends the hop
  integer beats_sent = 0;
  reg hop_over = 1'b0;

  task automatic send_hop(input [4:0] user, input [1:0] hop);
    integer beat;
    integer cycles;
    hop_over = 1'b0;
    @(posedge clk);
    #100;
    for (beat = 0; beat < 128; beat = beat + 1) begin
      s_axis_srs_tvalid = 1'b1;
      s_axis_srs_tdata = {8{beat[5:0] + 6'd3, user, 1'b0}};
      s_axis_srs_tuser = (beat == 0) ? {1'b0, hop, user} : 8'd0;
      s_axis_srs_tlast = (beat == 127);
      cycles = 0;
      do begin
        @(negedge clk);
        cycles = cycles + 1;
      end while (s_axis_srs_tready !== 1'b1 && cycles < 4000);
      if (s_axis_srs_tready !== 1'b1) begin
        failures = failures + 1;
        $display("FAIL hop: tready was not high within 4000 cycles at beat %0d of user %0d", beat, user);
        beat = 128;
      end else begin
        @(posedge clk);
        #100;
        beats_sent = beats_sent + 1;
      end
    end
    s_axis_srs_tvalid = 1'b0;
    s_axis_srs_tlast = 1'b0;
    hop_over = 1'b1;
  endtask

  integer record_beats = 0;

  always @(posedge clk) begin
    if (m_axis_csi_tvalid === 1'b1) begin
      record_beats = record_beats + 1;
    end
  end

  // The whole run takes about 10,000 cycles of clk.
  initial begin
    #(200000 * CLK_PS);
    $display("FAIL time: the run did not end within 200000 cycles, %s", phase);
    $display("reset_x bench: done, %0d failures", failures + 1);
    $finish;
  end

  integer start_beats;
  integer waited;

  initial begin
    if (!$value$plusargs("order=%s", order) || !(order == "joint" || order == "core" || order == "register")) begin
      $display("FAIL order: +order must be joint, core or register");
      $finish;
    end

    // Power-up takes a joint reset, since the crossing's clk_reg phase
    // detector is cleared by the joint reset alone. Registers without a
    // reset stay unknown until written, and the tested reset then meets them
    // in traffic.
    #(CLK_PS / 4);
    enter("joint reset from power-up");
    joint_reset(ALL);
    repeat (16) @(posedge clk);

    // traffic: enable, one whole hop, then a hop cut by the reset
    enter("traffic");
    axil_write(12'h008, 32'd1);
    axil_read(12'h000);
    send_hop(5'd0, 2'd0);
    enter({order, " reset during a hop"});
    beats_sent = 0;
    fork
      send_hop(5'd1, 2'd0);
      begin
        wait (beats_sent == 60 || hop_over);
        reset_of_order();
        if (order != "core") begin
          axil_write(12'h008, 32'd1);
        end
      end
    join
    repeat (16) @(posedge clk);
    enter({order, " reset during an AXI4-Lite access"});
    fork
      axil_write(12'h104, 32'h0000_0500);
      begin
        @(posedge clk_reg);
        reset_of_order();
      end
    join
    enter("after the reset");
    repeat (8) @(posedge clk_reg);
    axil_write(12'h008, 32'd1);
    axil_read(12'h008);

    // a record on its way out, cut by the reset
    send_hop(5'd2, 2'd1);
    start_beats = record_beats;
    waited = 0;
    while (record_beats < start_beats + 100 && waited < RECORD_WAIT_CYCLES) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (record_beats < start_beats + 100) begin
      failures = failures + 1;
      $display("FAIL record: none left egress within %0d cycles, so no reset met a record", RECORD_WAIT_CYCLES);
    end else begin
      enter({order, " reset during a record"});
      reset_of_order();
    end
    enter("after the last reset");
    repeat (600) @(posedge clk);
    axil_write(12'h008, 32'd1);
    axil_read(12'h024);
    repeat (64) @(posedge clk);

    if (unknown > 0) begin
      failures = failures + 1;
    end
    if (samples == 0) begin
      failures = failures + 1;
      $display("FAIL samples: no output was watched");
    end
    $display("%s reset_x %s: %0d samples, %0d unknown control outputs, %0d record beats",
             failures == 0 ? "pass" : "FAIL", order, samples, unknown, record_beats);
    $display("reset_x bench: done, %0d failures", failures);
    $finish;
  end

endmodule
