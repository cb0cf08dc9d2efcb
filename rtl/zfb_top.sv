// Zoom fusion block top level

module zfb_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_aresetn,
  output logic        axil_phase,

  input  logic [39:0] s_wide_tdata,
  input  logic        s_wide_tvalid,
  input  logic [2:0]  s_wide_tuser,
  input  logic        s_wide_tlast,
  output logic        s_wide_tready,

  input  logic [39:0] s_tele_tdata,
  input  logic        s_tele_tvalid,
  input  logic [2:0]  s_tele_tuser,
  input  logic        s_tele_tlast,
  output logic        s_tele_tready,

  output logic [39:0] m_fused_tdata,
  output logic        m_fused_tvalid,
  output logic        m_fused_tuser,
  output logic        m_fused_tlast,
  input  logic        m_fused_tready,

  output logic [31:0] m_flow_tdata,
  output logic        m_flow_tvalid,
  output logic        m_flow_tuser,
  input  logic        m_flow_tready,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // Clocks and resets
  logic core_rst_n;
  logic input_port_rst_n;
  logic output_port_rst_n;
  logic axil_run_n;
  logic axil_clk;
  logic axil_rst_n;

  // Configuration and status
  logic            frame_start;
  logic            pairing;
  logic            commit_pending;
  logic            commit_written;
  logic            commit_clear;
  logic [8:0]      frame_bands;
  logic [6:0]      occ_step;
  logic [7:0]      conf_offset;
  logic [7:0]      conf_gain;
  logic [8:0]      cfg_bands;
  logic [6:0]      cfg_occ_step;
  logic [7:0]      cfg_conf_offset;
  logic [7:0]      cfg_conf_gain;
  logic            cfg_take;
  logic [15:0]     stat_frames;
  logic [3:0][8:0] stat_band;
  logic            status_pairing;
  logic [15:0]     status_frames;
  logic [3:0][8:0] status_band;

  // Splitter outputs
  logic [3:0]  split_wide_valid;
  logic [39:0] split_wide_data;
  logic        split_wide_user;
  logic        split_wide_last;
  logic [3:0]  split_wide_ready;
  logic [3:0]  split_tele_valid;
  logic [39:0] split_tele_data;
  logic [3:0]  split_tele_user;
  logic [3:0]  split_tele_last;
  logic [3:0]  split_tele_ready;

  // Tile ports
  logic [3:0]        tile_wide_valid;
  logic [3:0][39:0]  tile_wide_data;
  logic [3:0]        tile_wide_user;
  logic [3:0]        tile_wide_last;
  logic [3:0]        tile_wide_ready;
  logic [3:0]        tile_tele_valid;
  logic [3:0][39:0]  tile_tele_data;
  logic [3:0]        tile_tele_user;
  logic [3:0]        tile_tele_last;
  logic [3:0]        tile_tele_ready;
  logic [3:0]        tile_flow_valid;
  logic [3:0][20:0]  tile_flow_data;
  logic [3:0]        tile_flow_user;
  logic [3:0]        tile_rflow_valid;
  logic [3:0][12:0]  tile_rflow_data;
  logic [3:0]        tile_warp_valid;
  logic [3:0][79:0]  tile_warp_data;
  logic [3:0]        tile_warp_user;
  logic [3:0]        tile_warp_last;
  logic [3:0]        tile_warp_ready;

  // Blend ports
  logic [3:0]        blend_flow_valid;
  logic [3:0][20:0]  blend_flow_data;
  logic [3:0]        blend_flow_user;
  logic [3:0]        blend_rflow_valid;
  logic [3:0][12:0]  blend_rflow_data;
  logic [3:0]        blend_warp_valid;
  logic [3:0][79:0]  blend_warp_data;
  logic [3:0]        blend_warp_user;
  logic [3:0]        blend_warp_last;
  logic [3:0]        blend_warp_ready;
  logic              blend_fused_valid;
  logic [39:0]       blend_fused_data;
  logic              blend_fused_user;
  logic              blend_fused_last;
  logic              blend_fused_ready;
  logic              blend_fw_valid;
  logic [31:0]       blend_fw_data;
  logic              blend_fw_user;
  logic              blend_fw_ready;

  // Output stage inputs
  logic        out_fused_valid;
  logic [41:0] out_fused_data;
  logic        out_fused_ready;
  logic        out_fw_valid;
  logic [32:0] out_fw_data;
  logic        out_fw_ready;

  // Synchronize the core reset
  zfb_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  // Synchronize the core reset again for the stream handshakes at each port edge, so that the gating clears at once
  // when rst_n falls with no path through the core reset's tree. A copy may release one edge apart from
  // u_core_reset_sync, which is harmless because no ready or valid register is high in the first cycle after release.
  zfb_reset_sync u_input_port_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (input_port_rst_n)
  );

  zfb_reset_sync u_output_port_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (output_port_rst_n)
  );

  // Synchronize the AXI4-Lite reset on clk to run the divider
  zfb_reset_sync u_axil_run_sync (
    .clk         (clk),
    .async_rst_n (axil_aresetn),
    .sync_rst_n  (axil_run_n)
  );

  zfb_clock_divider u_clock_divider (
    .clk         (clk),
    .rst_n       (axil_run_n),
    .divided_clk (axil_clk),
    .phase       (axil_phase)
  );

  // Hold the AXI4-Lite domain in reset for two edges of the restarted clock
  zfb_reset_sync u_axil_reset_sync (
    .clk         (axil_clk),
    .async_rst_n (axil_run_n),
    .sync_rst_n  (axil_rst_n)
  );

  // Registers on axil_clk
  zfb_axil_slave u_axil_slave (
    .clk            (axil_clk),
    .rst_n          (axil_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .commit_pending (commit_pending),
    .commit_written (commit_written),
    .commit_clear   (commit_clear),
    .frame_bands    (frame_bands),
    .occ_step       (occ_step),
    .conf_offset    (conf_offset),
    .conf_gain      (conf_gain),
    .pairing        (status_pairing),
    .frames         (status_frames),
    .tile_band      (status_band)
  );

  // Shadow set and status on clk
  zfb_top_config u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .axil_run_n      (axil_run_n),
    .axil_rst_n      (axil_rst_n),
    .axil_phase      (axil_phase),
    .frame_start     (frame_start),
    .commit_pending  (commit_pending),
    .commit_written  (commit_written),
    .commit_clear    (commit_clear),
    .frame_bands     (frame_bands),
    .occ_step        (occ_step),
    .conf_offset     (conf_offset),
    .conf_gain       (conf_gain),
    .cfg_bands       (cfg_bands),
    .cfg_occ_step    (cfg_occ_step),
    .cfg_conf_offset (cfg_conf_offset),
    .cfg_conf_gain   (cfg_conf_gain),
    .cfg_take        (cfg_take),
    .pairing         (pairing),
    .stat_frames     (stat_frames),
    .stat_band       (stat_band),
    .status_pairing  (status_pairing),
    .status_frames   (status_frames),
    .status_band     (status_band)
  );

  // Input stage and splitter
  zfb_splitter u_splitter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (input_port_rst_n),
    .s_wide_tdata  (s_wide_tdata),
    .s_wide_tvalid (s_wide_tvalid),
    .s_wide_tuser  (s_wide_tuser),
    .s_wide_tlast  (s_wide_tlast),
    .s_wide_tready (s_wide_tready),
    .s_tele_tdata  (s_tele_tdata),
    .s_tele_tvalid (s_tele_tvalid),
    .s_tele_tuser  (s_tele_tuser),
    .s_tele_tlast  (s_tele_tlast),
    .s_tele_tready (s_tele_tready),
    .wide_valid    (split_wide_valid),
    .wide_data     (split_wide_data),
    .wide_user     (split_wide_user),
    .wide_last     (split_wide_last),
    .wide_ready    (split_wide_ready),
    .tele_valid    (split_tele_valid),
    .tele_data     (split_tele_data),
    .tele_user     (split_tele_user),
    .tele_last     (split_tele_last),
    .tele_ready    (split_tele_ready),
    .frame_start   (frame_start),
    .pairing       (pairing)
  );

  // Repeat every path between partitions once
  for (genvar k = 0; k < 4; k++) begin : g_stripe

    zfb_repeater #(
      .WIDTH (42)
    ) u_wide_repeater (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (split_wide_valid[k]),
      .in_data   ({split_wide_last, split_wide_user, split_wide_data}),
      .out_valid (tile_wide_valid[k]),
      .out_data  ({tile_wide_last[k], tile_wide_user[k], tile_wide_data[k]})
    );

    zfb_repeater #(
      .WIDTH (42)
    ) u_tele_repeater (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (split_tele_valid[k]),
      .in_data   ({split_tele_last[k], split_tele_user[k], split_tele_data}),
      .out_valid (tile_tele_valid[k]),
      .out_data  ({tile_tele_last[k], tile_tele_user[k], tile_tele_data[k]})
    );

    zfb_repeater_ready #(
      .WIDTH (2)
    ) u_stream_ready_repeater (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_ready  ({tile_wide_ready[k], tile_tele_ready[k]}),
      .out_ready ({split_wide_ready[k], split_tele_ready[k]})
    );

    zfb_repeater #(
      .WIDTH (22)
    ) u_flow_repeater (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (tile_flow_valid[k]),
      .in_data   ({tile_flow_user[k], tile_flow_data[k]}),
      .out_valid (blend_flow_valid[k]),
      .out_data  ({blend_flow_user[k], blend_flow_data[k]})
    );

    zfb_repeater #(
      .WIDTH (13)
    ) u_rflow_repeater (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (blend_rflow_valid[k]),
      .in_data   (blend_rflow_data[k]),
      .out_valid (tile_rflow_valid[k]),
      .out_data  (tile_rflow_data[k])
    );

    zfb_repeater #(
      .WIDTH (82)
    ) u_warp_repeater (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (tile_warp_valid[k]),
      .in_data   ({tile_warp_last[k], tile_warp_user[k], tile_warp_data[k]}),
      .out_valid (blend_warp_valid[k]),
      .out_data  ({blend_warp_last[k], blend_warp_user[k], blend_warp_data[k]})
    );

    zfb_repeater_ready #(
      .WIDTH (1)
    ) u_warp_ready_repeater (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_ready  (blend_warp_ready[k]),
      .out_ready (tile_warp_ready[k])
    );

  end

  zfb_repeater #(
    .WIDTH (42)
  ) u_fused_repeater (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (blend_fused_valid),
    .in_data   ({blend_fused_last, blend_fused_user, blend_fused_data}),
    .out_valid (out_fused_valid),
    .out_data  (out_fused_data)
  );

  // Repeat the flow-and-weight word without its reserved bits 31:29, which the blend partition drives 0 and which
  // would otherwise leave three repeater registers with no timed input
  zfb_repeater #(
    .WIDTH (30)
  ) u_fw_repeater (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (blend_fw_valid),
    .in_data   ({blend_fw_user, blend_fw_data[28:0]}),
    .out_valid (out_fw_valid),
    .out_data  ({out_fw_data[32], out_fw_data[28:0]})
  );
  assign out_fw_data[31:29] = 3'b000;

  zfb_repeater_ready #(
    .WIDTH (2)
  ) u_output_ready_repeater (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_ready  ({out_fw_ready, out_fused_ready}),
    .out_ready ({blend_fw_ready, blend_fused_ready})
  );

  // Search tiles
  zfb_tile u_tile0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tele_tdata  (tile_tele_data[0]),
    .tele_tvalid (tile_tele_valid[0]),
    .tele_tuser  (tile_tele_user[0]),
    .tele_tlast  (tile_tele_last[0]),
    .tele_tready (tile_tele_ready[0]),
    .wide_tdata  (tile_wide_data[0]),
    .wide_tvalid (tile_wide_valid[0]),
    .wide_tuser  (tile_wide_user[0]),
    .wide_tlast  (tile_wide_last[0]),
    .wide_tready (tile_wide_ready[0]),
    .flow_tdata  (tile_flow_data[0]),
    .flow_tvalid (tile_flow_valid[0]),
    .flow_tuser  (tile_flow_user[0]),
    .rflow_tdata (tile_rflow_data[0]),
    .rflow_tvalid (tile_rflow_valid[0]),
    .warp_tdata  (tile_warp_data[0]),
    .warp_tvalid (tile_warp_valid[0]),
    .warp_tuser  (tile_warp_user[0]),
    .warp_tlast  (tile_warp_last[0]),
    .warp_tready (tile_warp_ready[0]),
    .cfg_bands   (cfg_bands),
    .cfg_take    (cfg_take),
    .stat_band   (stat_band[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  zfb_tile u_tile1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tele_tdata  (tile_tele_data[1]),
    .tele_tvalid (tile_tele_valid[1]),
    .tele_tuser  (tile_tele_user[1]),
    .tele_tlast  (tile_tele_last[1]),
    .tele_tready (tile_tele_ready[1]),
    .wide_tdata  (tile_wide_data[1]),
    .wide_tvalid (tile_wide_valid[1]),
    .wide_tuser  (tile_wide_user[1]),
    .wide_tlast  (tile_wide_last[1]),
    .wide_tready (tile_wide_ready[1]),
    .flow_tdata  (tile_flow_data[1]),
    .flow_tvalid (tile_flow_valid[1]),
    .flow_tuser  (tile_flow_user[1]),
    .rflow_tdata (tile_rflow_data[1]),
    .rflow_tvalid (tile_rflow_valid[1]),
    .warp_tdata  (tile_warp_data[1]),
    .warp_tvalid (tile_warp_valid[1]),
    .warp_tuser  (tile_warp_user[1]),
    .warp_tlast  (tile_warp_last[1]),
    .warp_tready (tile_warp_ready[1]),
    .cfg_bands   (cfg_bands),
    .cfg_take    (cfg_take),
    .stat_band   (stat_band[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  zfb_tile u_tile2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tele_tdata  (tile_tele_data[2]),
    .tele_tvalid (tile_tele_valid[2]),
    .tele_tuser  (tile_tele_user[2]),
    .tele_tlast  (tile_tele_last[2]),
    .tele_tready (tile_tele_ready[2]),
    .wide_tdata  (tile_wide_data[2]),
    .wide_tvalid (tile_wide_valid[2]),
    .wide_tuser  (tile_wide_user[2]),
    .wide_tlast  (tile_wide_last[2]),
    .wide_tready (tile_wide_ready[2]),
    .flow_tdata  (tile_flow_data[2]),
    .flow_tvalid (tile_flow_valid[2]),
    .flow_tuser  (tile_flow_user[2]),
    .rflow_tdata (tile_rflow_data[2]),
    .rflow_tvalid (tile_rflow_valid[2]),
    .warp_tdata  (tile_warp_data[2]),
    .warp_tvalid (tile_warp_valid[2]),
    .warp_tuser  (tile_warp_user[2]),
    .warp_tlast  (tile_warp_last[2]),
    .warp_tready (tile_warp_ready[2]),
    .cfg_bands   (cfg_bands),
    .cfg_take    (cfg_take),
    .stat_band   (stat_band[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  zfb_tile u_tile3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tele_tdata  (tile_tele_data[3]),
    .tele_tvalid (tile_tele_valid[3]),
    .tele_tuser  (tile_tele_user[3]),
    .tele_tlast  (tile_tele_last[3]),
    .tele_tready (tile_tele_ready[3]),
    .wide_tdata  (tile_wide_data[3]),
    .wide_tvalid (tile_wide_valid[3]),
    .wide_tuser  (tile_wide_user[3]),
    .wide_tlast  (tile_wide_last[3]),
    .wide_tready (tile_wide_ready[3]),
    .flow_tdata  (tile_flow_data[3]),
    .flow_tvalid (tile_flow_valid[3]),
    .flow_tuser  (tile_flow_user[3]),
    .rflow_tdata (tile_rflow_data[3]),
    .rflow_tvalid (tile_rflow_valid[3]),
    .warp_tdata  (tile_warp_data[3]),
    .warp_tvalid (tile_warp_valid[3]),
    .warp_tuser  (tile_warp_user[3]),
    .warp_tlast  (tile_warp_last[3]),
    .warp_tready (tile_warp_ready[3]),
    .cfg_bands   (cfg_bands),
    .cfg_take    (cfg_take),
    .stat_band   (stat_band[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  // Blend partition
  zfb_blend u_blend (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .flow0_tdata     (blend_flow_data[0]),
    .flow0_tvalid    (blend_flow_valid[0]),
    .flow0_tuser     (blend_flow_user[0]),
    .flow1_tdata     (blend_flow_data[1]),
    .flow1_tvalid    (blend_flow_valid[1]),
    .flow1_tuser     (blend_flow_user[1]),
    .flow2_tdata     (blend_flow_data[2]),
    .flow2_tvalid    (blend_flow_valid[2]),
    .flow2_tuser     (blend_flow_user[2]),
    .flow3_tdata     (blend_flow_data[3]),
    .flow3_tvalid    (blend_flow_valid[3]),
    .flow3_tuser     (blend_flow_user[3]),
    .rflow0_tdata    (blend_rflow_data[0]),
    .rflow0_tvalid   (blend_rflow_valid[0]),
    .rflow1_tdata    (blend_rflow_data[1]),
    .rflow1_tvalid   (blend_rflow_valid[1]),
    .rflow2_tdata    (blend_rflow_data[2]),
    .rflow2_tvalid   (blend_rflow_valid[2]),
    .rflow3_tdata    (blend_rflow_data[3]),
    .rflow3_tvalid   (blend_rflow_valid[3]),
    .warp0_tdata     (blend_warp_data[0]),
    .warp0_tvalid    (blend_warp_valid[0]),
    .warp0_tuser     (blend_warp_user[0]),
    .warp0_tlast     (blend_warp_last[0]),
    .warp0_tready    (blend_warp_ready[0]),
    .warp1_tdata     (blend_warp_data[1]),
    .warp1_tvalid    (blend_warp_valid[1]),
    .warp1_tuser     (blend_warp_user[1]),
    .warp1_tlast     (blend_warp_last[1]),
    .warp1_tready    (blend_warp_ready[1]),
    .warp2_tdata     (blend_warp_data[2]),
    .warp2_tvalid    (blend_warp_valid[2]),
    .warp2_tuser     (blend_warp_user[2]),
    .warp2_tlast     (blend_warp_last[2]),
    .warp2_tready    (blend_warp_ready[2]),
    .warp3_tdata     (blend_warp_data[3]),
    .warp3_tvalid    (blend_warp_valid[3]),
    .warp3_tuser     (blend_warp_user[3]),
    .warp3_tlast     (blend_warp_last[3]),
    .warp3_tready    (blend_warp_ready[3]),
    .fused_tdata     (blend_fused_data),
    .fused_tvalid    (blend_fused_valid),
    .fused_tuser     (blend_fused_user),
    .fused_tlast     (blend_fused_last),
    .fused_tready    (blend_fused_ready),
    .fw_tdata        (blend_fw_data),
    .fw_tvalid       (blend_fw_valid),
    .fw_tuser        (blend_fw_user),
    .fw_tready       (blend_fw_ready),
    .cfg_bands       (cfg_bands),
    .cfg_occ_step    (cfg_occ_step),
    .cfg_conf_offset (cfg_conf_offset),
    .cfg_conf_gain   (cfg_conf_gain),
    .cfg_take        (cfg_take),
    .stat_frames     (stat_frames),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8])
  );

  // Output stages
  zfb_output_stage #(
    .WIDTH (42),
    .FLAGS (2)
  ) u_fused_output (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (output_port_rst_n),
    .in_valid   (out_fused_valid),
    .in_data    (out_fused_data),
    .in_ready   (out_fused_ready),
    .out_valid  (m_fused_tvalid),
    .out_data   ({m_fused_tlast, m_fused_tuser, m_fused_tdata}),
    .out_ready  (m_fused_tready)
  );

  zfb_output_stage #(
    .WIDTH (33),
    .FLAGS (1)
  ) u_fw_output (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (output_port_rst_n),
    .in_valid   (out_fw_valid),
    .in_data    (out_fw_data),
    .in_ready   (out_fw_ready),
    .out_valid  (m_flow_tvalid),
    .out_data   ({m_flow_tuser, m_flow_tdata}),
    .out_ready  (m_flow_tready)
  );

  // Leave the top's own chains to the scan stitching
  assign scan_out[11:10] = 2'b00;

endmodule
