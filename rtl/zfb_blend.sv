// Blend partition

module zfb_blend (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [20:0] flow0_tdata,
  input  logic        flow0_tvalid,
  input  logic        flow0_tuser,
  input  logic [20:0] flow1_tdata,
  input  logic        flow1_tvalid,
  input  logic        flow1_tuser,
  input  logic [20:0] flow2_tdata,
  input  logic        flow2_tvalid,
  input  logic        flow2_tuser,
  input  logic [20:0] flow3_tdata,
  input  logic        flow3_tvalid,
  input  logic        flow3_tuser,

  output logic [12:0] rflow0_tdata,
  output logic        rflow0_tvalid,
  output logic [12:0] rflow1_tdata,
  output logic        rflow1_tvalid,
  output logic [12:0] rflow2_tdata,
  output logic        rflow2_tvalid,
  output logic [12:0] rflow3_tdata,
  output logic        rflow3_tvalid,

  input  logic [79:0] warp0_tdata,
  input  logic        warp0_tvalid,
  input  logic        warp0_tuser,
  input  logic        warp0_tlast,
  output logic        warp0_tready,
  input  logic [79:0] warp1_tdata,
  input  logic        warp1_tvalid,
  input  logic        warp1_tuser,
  input  logic        warp1_tlast,
  output logic        warp1_tready,
  input  logic [79:0] warp2_tdata,
  input  logic        warp2_tvalid,
  input  logic        warp2_tuser,
  input  logic        warp2_tlast,
  output logic        warp2_tready,
  input  logic [79:0] warp3_tdata,
  input  logic        warp3_tvalid,
  input  logic        warp3_tuser,
  input  logic        warp3_tlast,
  output logic        warp3_tready,

  output logic [39:0] fused_tdata,
  output logic        fused_tvalid,
  output logic        fused_tuser,
  output logic        fused_tlast,
  input  logic        fused_tready,

  output logic [31:0] fw_tdata,
  output logic        fw_tvalid,
  output logic        fw_tuser,
  input  logic        fw_tready,

  input  logic [8:0]  cfg_bands,
  input  logic [6:0]  cfg_occ_step,
  input  logic [7:0]  cfg_conf_offset,
  input  logic [7:0]  cfg_conf_gain,
  input  logic        cfg_take,

  output logic [15:0] stat_frames,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic             reset_n;

  logic [8:0]       bands_q;
  logic [6:0]       occ_step_q;
  logic [7:0]       conf_offset_q;
  logic [7:0]       conf_gain_q;
  logic             take_q;
  logic [3:0]       lane_frame_first;
  logic [4:0]       frame_advance;
  logic [4:0][31:0] frame_settings;
  logic             fused_ready_q;
  logic             fw_ready_q;

  logic [3:0][20:0] flow_tdata;
  logic [3:0]       flow_tvalid;
  logic [3:0]       flow_tuser;
  logic [3:0][12:0] rflow_tdata;
  logic [3:0]       rflow_tvalid;

  logic [3:0][12:0] seam_up_flow;
  logic [3:0][6:0]  seam_rdx;
  logic [3:0]       seam_parity;
  logic [3:0][12:0] next_up_flow;
  logic [3:0][6:0]  next_rdx;
  logic [3:0]       next_parity;

  logic [3:0]       record_valid;
  logic [3:0][35:0] record_data;
  logic [3:0]       record_pop;

  logic [3:0][79:0] warp_tdata;
  logic [3:0]       warp_tvalid;
  logic [3:0]       warp_tuser;
  logic [3:0]       warp_tlast;
  logic [3:0]       warp_tready;
  logic [3:0]       warp_valid;
  logic [81:0]      warp_head [4];
  logic [79:0]      served_pairs;
  logic [3:0]       warp_first;
  logic [3:0]       warp_last;
  logic [3:0]       warp_pop;

  logic [1:0]       stripe;
  logic             advance;
  logic             word_space;
  logic             word_push;
  logic [29:0]      word_data;
  logic             issue;
  logic             half;
  logic [9:0]       row_left;
  logic [9:0]       row_right;
  logic             beat_first;
  logic             beat_last;
  logic             beat_frame_end;
  logic             frame_done;

  logic             word_valid;
  logic [29:0]      word_head;
  logic             word_send;
  logic [28:0]      fw_word;

  // Register the reset once more
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the settings and the output readies at the edge
  always_ff @(posedge clk) begin
    bands_q <= cfg_bands;
    occ_step_q <= cfg_occ_step;
    conf_offset_q <= cfg_conf_offset;
    conf_gain_q <= cfg_conf_gain;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take_q <= 1'b0;
      lane_frame_first <= 4'b0000;
    end else begin
      take_q <= cfg_take;
      lane_frame_first <= flow_tvalid & flow_tuser;
    end
  end

  // Keep each taken frame's settings until every lane and the block order have started that frame
  assign frame_advance = {record_pop[3] && warp_first[3], lane_frame_first};

  zfb_frame_settings #(.WIDTH(32), .READERS(5)) u_frame_settings (
    .clk      (clk),
    .rst_n    (reset_n),
    .take     (take_q),
    .settings ({bands_q, occ_step_q, conf_offset_q, conf_gain_q}),
    .advance  (frame_advance),
    .current  (frame_settings)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fused_ready_q <= 1'b0;
      fw_ready_q <= 1'b0;
    end else begin
      fused_ready_q <= fused_tready;
      fw_ready_q <= fw_tready;
    end
  end

  // Gather the tile ports by stripe
  assign flow_tdata = {flow3_tdata, flow2_tdata, flow1_tdata, flow0_tdata};
  assign flow_tvalid = {flow3_tvalid, flow2_tvalid, flow1_tvalid, flow0_tvalid};
  assign flow_tuser = {flow3_tuser, flow2_tuser, flow1_tuser, flow0_tuser};
  assign rflow0_tdata = rflow_tdata[0];
  assign rflow1_tdata = rflow_tdata[1];
  assign rflow2_tdata = rflow_tdata[2];
  assign rflow3_tdata = rflow_tdata[3];
  assign {rflow3_tvalid, rflow2_tvalid, rflow1_tvalid, rflow0_tvalid} = rflow_tvalid;

  assign warp_tdata = {warp3_tdata, warp2_tdata, warp1_tdata, warp0_tdata};
  assign warp_tvalid = {warp3_tvalid, warp2_tvalid, warp1_tvalid, warp0_tvalid};
  assign warp_tuser = {warp3_tuser, warp2_tuser, warp1_tuser, warp0_tuser};
  assign warp_tlast = {warp3_tlast, warp2_tlast, warp1_tlast, warp0_tlast};
  assign {warp3_tready, warp2_tready, warp1_tready, warp0_tready} = warp_tready;

  // Pass column 0 of each stripe to the stripe on its left
  assign next_up_flow = {13'd0, seam_up_flow[3:1]};
  assign next_rdx = {7'd0, seam_rdx[3:1]};
  assign next_parity = {1'b0, seam_parity[3:1]};

  // Regularize each stripe's flow and form its block weights
  for (genvar k = 0; k < 4; k++) begin : g_lane
    zfb_blend_lane #(.STRIPE(k)) u_lane (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .flow_tdata   (flow_tdata[k]),
      .flow_tvalid  (flow_tvalid[k]),
      .flow_tuser   (flow_tuser[k]),
      .rflow_tdata  (rflow_tdata[k]),
      .rflow_tvalid (rflow_tvalid[k]),
      .occ_step     (frame_settings[k][22:16]),
      .conf_offset  (frame_settings[k][15:8]),
      .conf_gain    (frame_settings[k][7:0]),
      .next_up_flow (next_up_flow[k]),
      .next_rdx     (next_rdx[k]),
      .next_parity  (next_parity[k]),
      .seam_up_flow (seam_up_flow[k]),
      .seam_rdx     (seam_rdx[k]),
      .seam_parity  (seam_parity[k]),
      .record_valid (record_valid[k]),
      .record_data  (record_data[k]),
      .record_pop   (record_pop[k])
    );

    zfb_skid_buffer #(.WIDTH(82), .DEPTH(8), .SLACK(6)) u_warp_buffer (
      .clk       (clk),
      .rst_n     (reset_n),
      .in_valid  (warp_tvalid[k]),
      .in_data   ({warp_tlast[k], warp_tuser[k], warp_tdata[k]}),
      .in_ready  (warp_tready[k]),
      .out_valid (warp_valid[k]),
      .out_data  (warp_head[k]),
      .out_ready (warp_pop[k])
    );

    assign warp_first[k] = warp_head[k][80];
    assign warp_last[k] = warp_head[k][81];
  end

  // Serve the stripes in turn and feather the weights
  assign advance = fused_ready_q;
  assign served_pairs = warp_head[stripe][79:0];

  zfb_blend_order u_order (
    .clk            (clk),
    .rst_n          (reset_n),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_pop     (record_pop),
    .warp_valid     (warp_valid),
    .warp_first     (warp_first),
    .warp_last      (warp_last),
    .warp_pop       (warp_pop),
    .stripe         (stripe),
    .bands          (frame_settings[4][31:23]),
    .advance        (advance),
    .word_space     (word_space),
    .word_push      (word_push),
    .word_data      (word_data),
    .issue          (issue),
    .half           (half),
    .row_left       (row_left),
    .row_right      (row_right),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_frame_end (beat_frame_end)
  );

  zfb_blend_feather u_feather (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .issue          (issue),
    .pairs          (served_pairs),
    .half           (half),
    .row_left       (row_left),
    .row_right      (row_right),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_frame_end (beat_frame_end),
    .fused_tdata    (fused_tdata),
    .fused_tvalid   (fused_tvalid),
    .fused_tuser    (fused_tuser),
    .fused_tlast    (fused_tlast),
    .frame_done     (frame_done)
  );

  // Queue the flow-and-weight words and send them while the output stage is ready
  zfb_blend_fifo #(.WIDTH(30), .DEPTH(2)) u_words (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .push      (word_push),
    .push_data (word_data),
    .space     (word_space),
    .pop       (word_send),
    .valid     (word_valid),
    .data      (word_head)
  );

  assign word_send = fw_ready_q && word_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fw_tvalid <= 1'b0;
      fw_tuser <= 1'b0;
    end else begin
      fw_tvalid <= word_send;
      fw_tuser <= word_send && word_head[29];
    end
  end

  always_ff @(posedge clk) begin
    if (word_send) begin
      fw_word <= word_head[28:0];
    end
  end

  assign fw_tdata = {3'b000, fw_word};

  // Count the frames whose last beat has left
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_frames <= 16'd0;
    end else if (frame_done) begin
      stat_frames <= stat_frames + 16'd1;
    end
  end

  // Leave the scan chains to the flow
  assign scan_out = 2'b00;

endmodule
