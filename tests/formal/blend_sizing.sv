// Record queue of blend lane 0 under the flow lead that a tile keeps

module blend_sizing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [20:0] flow0_tdata,
  input  logic        flow0_offer,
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
  input  logic [79:0] warp0_tdata,
  input  logic        warp0_offer,
  input  logic        warp0_tuser,
  input  logic [79:0] warp1_tdata,
  input  logic        warp1_tvalid,
  input  logic        warp1_tuser,
  input  logic        warp1_tlast,
  input  logic [79:0] warp2_tdata,
  input  logic        warp2_tvalid,
  input  logic        warp2_tuser,
  input  logic        warp2_tlast,
  input  logic [79:0] warp3_tdata,
  input  logic        warp3_tvalid,
  input  logic        warp3_tuser,
  input  logic        warp3_tlast,
  input  logic        fused_tready,
  input  logic        fw_tready,
  input  logic [8:0]  cfg_bands,
  input  logic [6:0]  cfg_occ_step,
  input  logic [7:0]  cfg_conf_offset,
  input  logic [7:0]  cfg_conf_gain,
  input  logic        cfg_take
);

  logic       started;
  logic       reset_q;
  logic       reset_qq;
  logic       flow0_tvalid;
  logic       warp0_tvalid;
  logic       warp0_tlast;
  logic       warp0_tready;
  logic [3:0] ready_seen;
  logic [3:0] beat;
  logic [2:0] flow_gap;
  logic [2:0] flows_ahead;
  logic       block_arrived;
  logic [1:0] in_lane;
  logic [1:0] open_lead;

  // Lane 0's record queue, connected by the setup script
  logic       record_push;
  logic       record_pop;
  logic [2:0] record_count;

  // Drive stripe 0 as tile 0 does, seen through the top's repeaters: a beat only where the blend's tready of four
  // edges before allows it, 16 beats a block with the last one marked
  assign flow0_tvalid = flow0_offer && rst_n && reset_q;
  assign warp0_tvalid = warp0_offer && rst_n && reset_q && ready_seen[3];
  assign warp0_tlast = (beat == 4'd15);
  assign block_arrived = warp0_tvalid && warp0_tlast;

  zfb_blend u_blend (
    .clk             (clk),
    .rst_n           (rst_n),
    .flow0_tdata     (flow0_tdata),
    .flow0_tvalid    (flow0_tvalid),
    .flow0_tuser     (flow0_tuser),
    .flow1_tdata     (flow1_tdata),
    .flow1_tvalid    (flow1_tvalid),
    .flow1_tuser     (flow1_tuser),
    .flow2_tdata     (flow2_tdata),
    .flow2_tvalid    (flow2_tvalid),
    .flow2_tuser     (flow2_tuser),
    .flow3_tdata     (flow3_tdata),
    .flow3_tvalid    (flow3_tvalid),
    .flow3_tuser     (flow3_tuser),
    .rflow0_tdata    (),
    .rflow0_tvalid   (),
    .rflow1_tdata    (),
    .rflow1_tvalid   (),
    .rflow2_tdata    (),
    .rflow2_tvalid   (),
    .rflow3_tdata    (),
    .rflow3_tvalid   (),
    .warp0_tdata     (warp0_tdata),
    .warp0_tvalid    (warp0_tvalid),
    .warp0_tuser     (warp0_tuser),
    .warp0_tlast     (warp0_tlast),
    .warp0_tready    (warp0_tready),
    .warp1_tdata     (warp1_tdata),
    .warp1_tvalid    (warp1_tvalid),
    .warp1_tuser     (warp1_tuser),
    .warp1_tlast     (warp1_tlast),
    .warp1_tready    (),
    .warp2_tdata     (warp2_tdata),
    .warp2_tvalid    (warp2_tvalid),
    .warp2_tuser     (warp2_tuser),
    .warp2_tlast     (warp2_tlast),
    .warp2_tready    (),
    .warp3_tdata     (warp3_tdata),
    .warp3_tvalid    (warp3_tvalid),
    .warp3_tuser     (warp3_tuser),
    .warp3_tlast     (warp3_tlast),
    .warp3_tready    (),
    .fused_tdata     (),
    .fused_tvalid    (),
    .fused_tuser     (),
    .fused_tlast     (),
    .fused_tready    (fused_tready),
    .fw_tdata        (),
    .fw_tvalid       (),
    .fw_tuser        (),
    .fw_tready       (fw_tready),
    .cfg_bands       (cfg_bands),
    .cfg_occ_step    (cfg_occ_step),
    .cfg_conf_offset (cfg_conf_offset),
    .cfg_conf_gain   (cfg_conf_gain),
    .cfg_take        (cfg_take),
    .stat_frames     (),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        ()
  );

  // Count the beats of each block, the cycles since the last flow word and the blocks between each pair of steps:
  // flow word arrived (F), record pushed (P), block opened (O) and last beat arrived (B). Clear the counts at the
  // edges that clear the blend partition, which registers the reset once.
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
    reset_qq <= reset_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ready_seen <= '0;
      beat <= '0;
      flow_gap <= 3'd7;
      flows_ahead <= '0;
      in_lane <= '0;
      open_lead <= '0;
    end else begin
      ready_seen <= {ready_seen[2:0], warp0_tready};
      if (warp0_tvalid) begin
        beat <= beat + 4'd1;
      end
      flow_gap <= flow0_tvalid ? 3'd1 : ((flow_gap == 3'd7) ? 3'd7 : flow_gap + 3'd1);
      flows_ahead <= flows_ahead + 3'(flow0_tvalid) - 3'(block_arrived);
      in_lane <= in_lane + 2'(flow0_tvalid) - 2'(record_push);
      open_lead <= open_lead + 2'(record_pop) - 2'(block_arrived);
    end
  end

  // Start in reset and hold a core reset for two edges at least. Keep the flow words of tile 0 at least six cycles
  // apart, never more than six ahead of its blocks and never behind them, as the tile's own run shows. The control
  // run lets them go seven ahead.
  initial started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else if (!reset_q && reset_qq) begin
      assume (!rst_n);
    end
    if (flow0_tvalid) begin
      assume (flow_gap >= 3'd6);
    end
    assume (!(block_arrived && !flow0_tvalid && flows_ahead == 3'd0));
`ifdef CONTROL
    assume (!(flow0_tvalid && !block_arrived && flows_ahead == 3'd7));
`else
    assume (!(flow0_tvalid && !block_arrived && flows_ahead == 3'd6));
`endif
  end

  // Push no record into a full queue. The queue holds P - O = (F - B) - (F - P) - (O - B) records, and a push finds
  // F - P = 1 and O - B at least 0, so it finds at most 5 records. The steps are checked too, which lets the
  // proof close quickly.
  always_comb begin
    if (started) begin
      assert (!(record_push && record_count == 3'd6));
      assert (in_lane <= 2'd1);
      assert (!(record_push && in_lane == 2'd0));
      assert (open_lead <= 2'd1);
      assert (!(block_arrived && !record_pop && open_lead == 2'd0));
      assert (3'(record_count) + 3'(in_lane) + 3'(open_lead) == flows_ahead);
    end
  end

endmodule
