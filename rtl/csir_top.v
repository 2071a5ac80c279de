// Top level of the CSI reconstructor: the spine logic and four slices. Hops
// enter at the north end and reach their slice through the north station or,
// two pipeline registers further down, the south station. Beside each
// station a merge joins its pair's records and sends them south to egress on
// a narrow link, a quarter of a beat a cycle, and egress merges the two links
// onto the output port. The register block and its crossings to clk sit at
// the north end.
module csir_top #(
  // Lane count reported in CAPS; it must equal csir_slice's own LANES, which
  // the slices keep because a hardened block takes no parameter override.
  parameter LANES        = 4,
  parameter SPINE_STAGES = 1
) (
  input  wire         clk,
  input  wire         clk_reg,
  input  wire         rst_n,
  input  wire         rst_reg_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [35:0]  scan_in,
  output wire [35:0]  scan_out,

  input  wire         s_axis_srs_tvalid,
  output wire         s_axis_srs_tready,
  input  wire [95:0]  s_axis_srs_tdata,
  input  wire [7:0]   s_axis_srs_tuser,
  input  wire         s_axis_srs_tlast,

  output wire         m_axis_csi_tvalid,
  input  wire         m_axis_csi_tready,
  output wire [191:0] m_axis_csi_tdata,
  output wire [7:0]   m_axis_csi_tuser,
  output wire         m_axis_csi_tlast,

  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [11:0]  s_axil_awaddr,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  output wire [1:0]   s_axil_bresp,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  input  wire [11:0]  s_axil_araddr,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp
);

  // A record link carries a beat in four pieces of two samples, one a cycle.
  // Its credits keep it busy while a beat's credit is back within
  // 4 * LINK_CREDITS cycles of the beat's start, which takes
  // 2 * SPINE_STAGES + 7 on the north link.
  localparam LINK_PIECE = 48;
  localparam LINK_CREDITS = 4;
  localparam LINK_ADDR = 2;

  // register clock
  wire clk_reg_tree;

  csir_clock_mux u_clk_reg_mux (
    .clk_func  (clk_reg),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (clk_reg_tree)
  );

  // Resets. The core reset is synchronized at each end of the spine. The
  // register reset is synchronized on clk_reg for the register block, and on
  // clk at each end as well, so that the joint reset (both asserted) reaches
  // the clk logic with the same latency as the core reset.
  wire core_early_n;
  wire core_rst_n;
  wire south_early_n;
  wire south_rst_n;
  wire reg_early_n;
  wire reg_rst_n;
  wire reg_seen_n;
  wire south_reg_seen_n;

  csir_reset_sync u_core_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_early_n (core_early_n),
    .rst_out_n   (core_rst_n)
  );

  csir_reset_sync u_south_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_early_n (south_early_n),
    .rst_out_n   (south_rst_n)
  );

  csir_reset_sync u_reg_reset (
    .clk         (clk_reg_tree),
    .rst_in_n    (rst_reg_n),
    .test_mode   (test_mode),
    .rst_early_n (reg_early_n),
    .rst_out_n   (reg_rst_n)
  );

  csir_reset_sync u_reg_reset_core (
    .clk         (clk),
    .rst_in_n    (rst_reg_n),
    .test_mode   (test_mode),
    .rst_early_n (),
    .rst_out_n   (reg_seen_n)
  );

  csir_reset_sync u_south_reg_reset_core (
    .clk         (clk),
    .rst_in_n    (rst_reg_n),
    .test_mode   (test_mode),
    .rst_early_n (),
    .rst_out_n   (south_reg_seen_n)
  );

  // low only while both resets are asserted
  wire joint_rst_n = core_rst_n | reg_seen_n;
  wire south_joint_rst_n = south_rst_n | south_reg_seen_n;

  // register block and crossings
  wire        reg_enable;
  wire [59:0] reg_lambda;
  wire [59:0] reg_eps;
  wire [59:0] reg_delta;
  wire        core_enable;
  wire [63:0] core_lambda;
  wire [63:0] core_eps;
  wire [63:0] core_delta;
  wire        reg_edge;
  wire        take_req;
  wire [4:0]  take_user;
  wire        take_bit;
  wire [1:0]  count_malformed;
  wire [1:0]  count_lost;
  wire [1:0]  count_cut;
  wire [3:0]  count_degenerate;
  wire [3:0]  count_hop_done;
  wire [7:0]  count_gs_gap;

  csir_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk_reg_tree),
    .rst_early_n    (reg_early_n),
    .rst_n          (reg_rst_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .ctrl_enable    (reg_enable),
    .cfg_lambda     (reg_lambda),
    .cfg_eps        (reg_eps),
    .cfg_delta      (reg_delta),
    .ev_malformed   (count_malformed),
    .ev_lost        (count_lost),
    .ev_cut         (count_cut),
    .ev_degenerate  (count_degenerate),
    .ev_hop_done    (count_hop_done),
    .ev_gs_gap      (count_gs_gap),
    .take_req       (take_req),
    .take_user      (take_user),
    .take_bit       (take_bit)
  );

  wire        ev_malformed;
  wire        ev_lost;
  wire        ev_cut_south;
  wire        ev_cut;
  wire [3:0]  ev_hop_done;
  wire [3:0]  ev_degenerate;
  wire [31:0] ev_gs_gap;

  csir_crossing u_crossing (
    .clk              (clk),
    .clk_reg          (clk_reg_tree),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .joint_rst_n      (joint_rst_n),
    .reg_edge         (reg_edge),
    .reg_enable       (reg_enable),
    .reg_lambda       (reg_lambda),
    .reg_eps          (reg_eps),
    .reg_delta        (reg_delta),
    .core_enable      (core_enable),
    .core_lambda      (core_lambda),
    .core_eps         (core_eps),
    .core_delta       (core_delta),
    .ev_malformed     (ev_malformed),
    .ev_lost          (ev_lost),
    .ev_cut           (ev_cut),
    .ev_degenerate    (ev_degenerate),
    .ev_hop_done      (ev_hop_done),
    .ev_gs_gap        (ev_gs_gap),
    .count_malformed  (count_malformed),
    .count_lost       (count_lost),
    .count_cut        (count_cut),
    .count_degenerate (count_degenerate),
    .count_hop_done   (count_hop_done),
    .count_gs_gap     (count_gs_gap)
  );

  // ingest
  wire        bus_valid;
  wire        bus_first;
  wire [95:0] bus_data;
  wire [2:0]  bus_user;
  wire [1:0]  bus_index;
  wire        bus_end;
  wire        bus_good;
  wire        bus_restart;
  wire [1:0]  bus_slice;
  wire [1:0]  release_north;
  wire [1:0]  release_south;

  csir_ingest u_ingest (
    .clk          (clk),
    .rst_early_n  (core_early_n),
    .rst_n        (core_rst_n),
    .joint_rst_n  (joint_rst_n),
    .s_tvalid     (s_axis_srs_tvalid),
    .s_tready     (s_axis_srs_tready),
    .s_tdata      (s_axis_srs_tdata),
    .s_tuser      (s_axis_srs_tuser),
    .s_tlast      (s_axis_srs_tlast),
    .cfg_enable   (core_enable),
    .reg_edge     (reg_edge),
    .take_bit     (take_bit),
    .take_req     (take_req),
    .take_user    (take_user),
    .hop_release  ({release_south, release_north}),
    .hop_valid    (bus_valid),
    .hop_first    (bus_first),
    .hop_data     (bus_data),
    .hop_user     (bus_user),
    .hop_index    (bus_index),
    .hop_end      (bus_end),
    .hop_good     (bus_good),
    .hop_restart  (bus_restart),
    .hop_slice    (bus_slice),
    .ev_malformed (ev_malformed),
    .ev_lost      (ev_lost)
  );

  // slice pins, index = slice number
  wire [3:0]   hop_valid;
  wire [3:0]   hop_first;
  wire [383:0] hop_data;
  wire [11:0]  hop_user;
  wire [7:0]   hop_index;
  wire [3:0]   hop_end;
  wire [3:0]   hop_good;
  wire [3:0]   hop_restart;
  wire [3:0]   hop_release;
  wire [63:0]  cfg_lambda;
  wire [63:0]  cfg_eps;
  wire [63:0]  cfg_delta;
  wire [3:0]   sts_hop_done;
  wire [3:0]   sts_degenerate;
  wire [31:0]  sts_gs_gap;
  wire [3:0]   est_valid;
  wire [767:0] est_data;
  wire [3:0]   est_last;
  wire [11:0]  est_user;
  wire [7:0]   est_index;
  wire [3:0]   est_credit;
  wire [31:0]  slice_scan_out;
  wire         north_slice_rst_n;
  wire         south_slice_rst_n;

  // north station
  wire [1:0]   north_done;
  wire [1:0]   north_degenerate;
  wire [15:0]  north_gap;

  csir_station #(
    .BASE (0)
  ) u_station_north (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .rst_local_n        (north_slice_rst_n),
    .bus_valid          (bus_valid),
    .bus_first          (bus_first),
    .bus_data           (bus_data),
    .bus_user           (bus_user),
    .bus_index          (bus_index),
    .bus_end            (bus_end),
    .bus_good           (bus_good),
    .bus_restart        (bus_restart),
    .bus_slice          (bus_slice),
    .release_out        (release_north),
    .cfg_lambda_in      (core_lambda[31:0]),
    .cfg_eps_in         (core_eps[31:0]),
    .cfg_delta_in       (core_delta[31:0]),
    .sts_hop_done_out   (north_done),
    .sts_degenerate_out (north_degenerate),
    .sts_gs_gap_out     (north_gap),
    .hop_valid          (hop_valid[1:0]),
    .hop_first          (hop_first[1:0]),
    .hop_data           (hop_data[191:0]),
    .hop_user           (hop_user[5:0]),
    .hop_index          (hop_index[3:0]),
    .hop_end            (hop_end[1:0]),
    .hop_good           (hop_good[1:0]),
    .hop_restart        (hop_restart[1:0]),
    .hop_release        (hop_release[1:0]),
    .cfg_lambda         (cfg_lambda[31:0]),
    .cfg_eps            (cfg_eps[31:0]),
    .cfg_delta          (cfg_delta[31:0]),
    .sts_hop_done       (sts_hop_done[1:0]),
    .sts_degenerate     (sts_degenerate[1:0]),
    .sts_gs_gap         (sts_gs_gap[15:0])
  );

  // north merge
  wire        north_link_valid;
  wire        north_link_end;
  wire [47:0] north_link_data;
  wire [6:0]  north_link_tag;
  wire        north_link_credit;

  csir_pair_merge #(
    .FIFO_DEPTH   (4),
    .FIFO_ADDR    (2),
    .LINK_CREDITS (LINK_CREDITS),
    .PIECE        (LINK_PIECE)
  ) u_merge_north (
    .clk         (clk),
    .rst_n       (north_slice_rst_n),
    .scan_en     (scan_en),
    .est_valid   (est_valid[1:0]),
    .est_data    (est_data[383:0]),
    .est_last    (est_last[1:0]),
    .est_user    (est_user[5:0]),
    .est_index   (est_index[3:0]),
    .est_credit  (est_credit[1:0]),
    .link_valid  (north_link_valid),
    .link_end    (north_link_end),
    .link_data   (north_link_data),
    .link_tag    (north_link_tag),
    .link_credit (north_link_credit)
  );

  // north to south runs
  wire        south_bus_valid;
  wire        south_bus_first;
  wire [95:0] south_bus_data;
  wire [2:0]  south_bus_user;
  wire [1:0]  south_bus_index;
  wire        south_bus_end;
  wire        south_bus_good;
  wire        south_bus_restart;
  wire [1:0]  south_bus_slice;

  // The south pair's hop, configuration and status runs have a register in
  // the north strip and one in the channel, each off the column's axis, so
  // that the run between them is a straight line over a north slice.
  wire [107:0] hop_run;

  csir_pipe #(
    .CTRL   (2),
    .WIDTH  (108),
    .STAGES (1)
  ) u_pipe_hop_north (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     ({bus_slice, bus_restart, bus_good, bus_index, bus_user, bus_data, bus_first, bus_end, bus_valid}),
    .q     (hop_run)
  );

  csir_pipe #(
    .CTRL   (2),
    .WIDTH  (108),
    .STAGES (1)
  ) u_pipe_hop_channel (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (hop_run),
    .q     ({south_bus_slice, south_bus_restart, south_bus_good, south_bus_index, south_bus_user, south_bus_data, south_bus_first, south_bus_end, south_bus_valid})
  );

  wire [95:0] cfg_run;
  wire [95:0] south_cfg;

  csir_delay #(
    .WIDTH  (96),
    .STAGES (1)
  ) u_delay_cfg_north (
    .clk (clk),
    .d   ({core_delta[63:32], core_eps[63:32], core_lambda[63:32]}),
    .q   (cfg_run)
  );

  csir_delay #(
    .WIDTH  (96),
    .STAGES (1)
  ) u_delay_cfg_channel (
    .clk (clk),
    .d   (cfg_run),
    .q   (south_cfg)
  );

  wire        south_link_valid;
  wire        south_link_end;
  wire [47:0] south_link_data;
  wire [6:0]  south_link_tag;

  csir_pipe #(
    .CTRL   (1),
    .WIDTH  (57),
    .STAGES (SPINE_STAGES)
  ) u_pipe_link (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     ({north_link_tag, north_link_data, north_link_end, north_link_valid}),
    .q     ({south_link_tag, south_link_data, south_link_end, south_link_valid})
  );

  // south station
  wire [1:0]   south_done;
  wire [1:0]   south_degenerate;
  wire [15:0]  south_gap;
  wire [1:0]   south_release_local;

  csir_station #(
    .BASE (2)
  ) u_station_south (
    .clk                (clk),
    .rst_n              (south_rst_n),
    .rst_local_n        (south_slice_rst_n),
    .bus_valid          (south_bus_valid),
    .bus_first          (south_bus_first),
    .bus_data           (south_bus_data),
    .bus_user           (south_bus_user),
    .bus_index          (south_bus_index),
    .bus_end            (south_bus_end),
    .bus_good           (south_bus_good),
    .bus_restart        (south_bus_restart),
    .bus_slice          (south_bus_slice),
    .release_out        (south_release_local),
    .cfg_lambda_in      (south_cfg[31:0]),
    .cfg_eps_in         (south_cfg[63:32]),
    .cfg_delta_in       (south_cfg[95:64]),
    .sts_hop_done_out   (south_done),
    .sts_degenerate_out (south_degenerate),
    .sts_gs_gap_out     (south_gap),
    .hop_valid          (hop_valid[3:2]),
    .hop_first          (hop_first[3:2]),
    .hop_data           (hop_data[383:192]),
    .hop_user           (hop_user[11:6]),
    .hop_index          (hop_index[7:4]),
    .hop_end            (hop_end[3:2]),
    .hop_good           (hop_good[3:2]),
    .hop_restart        (hop_restart[3:2]),
    .hop_release        (hop_release[3:2]),
    .cfg_lambda         (cfg_lambda[63:32]),
    .cfg_eps            (cfg_eps[63:32]),
    .cfg_delta          (cfg_delta[63:32]),
    .sts_hop_done       (sts_hop_done[3:2]),
    .sts_degenerate     (sts_degenerate[3:2]),
    .sts_gs_gap         (sts_gs_gap[31:16])
  );

  // south to north runs
  wire [1:0]  south_done_north;
  wire [1:0]  south_degenerate_north;
  wire [15:0] south_gap_north;

  wire [21:0] status_run;

  csir_pipe #(
    .CTRL   (6),
    .WIDTH  (22),
    .STAGES (1)
  ) u_pipe_status_channel (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     ({south_gap, south_degenerate, south_done, south_release_local}),
    .q     (status_run)
  );

  csir_pipe #(
    .CTRL   (6),
    .WIDTH  (22),
    .STAGES (1)
  ) u_pipe_status_north (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_run),
    .q     ({south_gap_north, south_degenerate_north, south_done_north, release_south})
  );

  wire north_credit_south;

  csir_pipe #(
    .CTRL   (1),
    .WIDTH  (1),
    .STAGES (SPINE_STAGES)
  ) u_pipe_credit (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (north_credit_south),
    .q     (north_link_credit)
  );

  // The cut strobe comes from a core reset, so its run resets only jointly.
  csir_pipe #(
    .CTRL   (1),
    .WIDTH  (1),
    .STAGES (SPINE_STAGES)
  ) u_pipe_cut (
    .clk   (clk),
    .rst_n (joint_rst_n),
    .d     (ev_cut_south),
    .q     (ev_cut)
  );

  assign ev_hop_done = {south_done_north, north_done};
  assign ev_degenerate = {south_degenerate_north, north_degenerate};
  assign ev_gs_gap = {south_gap_north, north_gap};

  // south merge
  wire        pair_link_valid;
  wire        pair_link_end;
  wire [47:0] pair_link_data;
  wire [6:0]  pair_link_tag;
  wire        pair_link_credit;

  csir_pair_merge #(
    .FIFO_DEPTH   (4),
    .FIFO_ADDR    (2),
    .LINK_CREDITS (LINK_CREDITS),
    .PIECE        (LINK_PIECE)
  ) u_merge_south (
    .clk         (clk),
    .rst_n       (south_slice_rst_n),
    .scan_en     (scan_en),
    .est_valid   (est_valid[3:2]),
    .est_data    (est_data[767:384]),
    .est_last    (est_last[3:2]),
    .est_user    (est_user[11:6]),
    .est_index   (est_index[7:4]),
    .est_credit  (est_credit[3:2]),
    .link_valid  (pair_link_valid),
    .link_end    (pair_link_end),
    .link_data   (pair_link_data),
    .link_tag    (pair_link_tag),
    .link_credit (pair_link_credit)
  );

  // egress
  csir_egress #(
    .LINK_DEPTH (LINK_CREDITS),
    .LINK_ADDR  (LINK_ADDR),
    .PIECE      (LINK_PIECE)
  ) u_egress (
    .clk          (clk),
    .rst_early_n  (south_early_n),
    .rst_n        (south_rst_n),
    .joint_rst_n  (south_joint_rst_n),
    .scan_en      (scan_en),
    .north_valid  (south_link_valid),
    .north_end    (south_link_end),
    .north_data   (south_link_data),
    .north_tag    (south_link_tag),
    .north_credit (north_credit_south),
    .south_valid  (pair_link_valid),
    .south_end    (pair_link_end),
    .south_data   (pair_link_data),
    .south_tag    (pair_link_tag),
    .south_credit (pair_link_credit),
    .m_tvalid     (m_axis_csi_tvalid),
    .m_tready     (m_axis_csi_tready),
    .m_tdata      (m_axis_csi_tdata),
    .m_tuser      (m_axis_csi_tuser),
    .m_tlast      (m_axis_csi_tlast),
    .ev_cut       (ev_cut_south)
  );

  // slices
  csir_slice u_slice0 (
    .hop_valid      (hop_valid[0]),
    .hop_first      (hop_first[0]),
    .hop_data       (hop_data[95:0]),
    .hop_user       (hop_user[2:0]),
    .hop_index      (hop_index[1:0]),
    .hop_end        (hop_end[0]),
    .hop_good       (hop_good[0]),
    .hop_restart    (hop_restart[0]),
    .hop_release    (hop_release[0]),
    .cfg_lambda     (cfg_lambda[15:0]),
    .cfg_eps        (cfg_eps[15:0]),
    .cfg_delta      (cfg_delta[15:0]),
    .clk            (clk),
    .rst_n          (north_slice_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .sts_hop_done   (sts_hop_done[0]),
    .sts_degenerate (sts_degenerate[0]),
    .sts_gs_gap     (sts_gs_gap[7:0]),
    .scan_in        (scan_in[7:0]),
    .scan_out       (slice_scan_out[7:0]),
    .est_valid      (est_valid[0]),
    .est_data       (est_data[191:0]),
    .est_last       (est_last[0]),
    .est_user       (est_user[2:0]),
    .est_index      (est_index[1:0]),
    .est_credit     (est_credit[0])
  );

  csir_slice u_slice1 (
    .hop_valid      (hop_valid[1]),
    .hop_first      (hop_first[1]),
    .hop_data       (hop_data[191:96]),
    .hop_user       (hop_user[5:3]),
    .hop_index      (hop_index[3:2]),
    .hop_end        (hop_end[1]),
    .hop_good       (hop_good[1]),
    .hop_restart    (hop_restart[1]),
    .hop_release    (hop_release[1]),
    .cfg_lambda     (cfg_lambda[31:16]),
    .cfg_eps        (cfg_eps[31:16]),
    .cfg_delta      (cfg_delta[31:16]),
    .clk            (clk),
    .rst_n          (north_slice_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .sts_hop_done   (sts_hop_done[1]),
    .sts_degenerate (sts_degenerate[1]),
    .sts_gs_gap     (sts_gs_gap[15:8]),
    .scan_in        (scan_in[15:8]),
    .scan_out       (slice_scan_out[15:8]),
    .est_valid      (est_valid[1]),
    .est_data       (est_data[383:192]),
    .est_last       (est_last[1]),
    .est_user       (est_user[5:3]),
    .est_index      (est_index[3:2]),
    .est_credit     (est_credit[1])
  );

  csir_slice u_slice2 (
    .hop_valid      (hop_valid[2]),
    .hop_first      (hop_first[2]),
    .hop_data       (hop_data[287:192]),
    .hop_user       (hop_user[8:6]),
    .hop_index      (hop_index[5:4]),
    .hop_end        (hop_end[2]),
    .hop_good       (hop_good[2]),
    .hop_restart    (hop_restart[2]),
    .hop_release    (hop_release[2]),
    .cfg_lambda     (cfg_lambda[47:32]),
    .cfg_eps        (cfg_eps[47:32]),
    .cfg_delta      (cfg_delta[47:32]),
    .clk            (clk),
    .rst_n          (south_slice_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .sts_hop_done   (sts_hop_done[2]),
    .sts_degenerate (sts_degenerate[2]),
    .sts_gs_gap     (sts_gs_gap[23:16]),
    .scan_in        (scan_in[23:16]),
    .scan_out       (slice_scan_out[23:16]),
    .est_valid      (est_valid[2]),
    .est_data       (est_data[575:384]),
    .est_last       (est_last[2]),
    .est_user       (est_user[8:6]),
    .est_index      (est_index[5:4]),
    .est_credit     (est_credit[2])
  );

  csir_slice u_slice3 (
    .hop_valid      (hop_valid[3]),
    .hop_first      (hop_first[3]),
    .hop_data       (hop_data[383:288]),
    .hop_user       (hop_user[11:9]),
    .hop_index      (hop_index[7:6]),
    .hop_end        (hop_end[3]),
    .hop_good       (hop_good[3]),
    .hop_restart    (hop_restart[3]),
    .hop_release    (hop_release[3]),
    .cfg_lambda     (cfg_lambda[63:48]),
    .cfg_eps        (cfg_eps[63:48]),
    .cfg_delta      (cfg_delta[63:48]),
    .clk            (clk),
    .rst_n          (south_slice_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .sts_hop_done   (sts_hop_done[3]),
    .sts_degenerate (sts_degenerate[3]),
    .sts_gs_gap     (sts_gs_gap[31:24]),
    .scan_in        (scan_in[31:24]),
    .scan_out       (slice_scan_out[31:24]),
    .est_valid      (est_valid[3]),
    .est_data       (est_data[767:576]),
    .est_last       (est_last[3]),
    .est_user       (est_user[11:9]),
    .est_index      (est_index[7:6]),
    .est_credit     (est_credit[3])
  );

  // Spine chains (scan_in[35:32]) are stitched in the layout, which also
  // drives scan_out[35:32]; the RTL ties them off.
  assign scan_out = {4'd0, slice_scan_out};

endmodule
