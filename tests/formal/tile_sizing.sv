// Flow lead of a search tile over its warped blocks

module tile_sizing (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [12:0]  rflow_tdata,
  input  logic         rflow_offer,
  input  logic         warp_tready,
  input  logic [8:0]   cfg_bands,
  input  logic         cfg_take,
  input  logic         tele_row_done,
  input  logic         wide_row_done,
  input  logic         credit_offer
);

  logic        started;
  logic        reset_q;
  logic        reset_qq;
  logic [20:0] flow_tdata;
  logic        flow_tvalid;
  logic        flow_tuser;
  logic [79:0] warp_tdata;
  logic        warp_tvalid;
  logic        warp_tuser;
  logic        warp_tlast;
  logic        rflow_tvalid;
  logic        returnable;
  logic [3:0]  flows_waiting;
  logic [1:0]  ready_seen;
  logic [3:0]  beat;
  logic [2:0]  flow_gap;
  logic        block_sent;
  logic [3:0]  unflowed;
  logic [3:0]  unreturned;
  logic [1:0]  taken;
  logic [1:0]  unsent;
  logic        take_q;
  logic [2:0]  frames_waiting;

  // Block events inside the tile, connected by the setup script
  logic        block_start;
  logic        block_frame_first;
  logic        take_block;
  logic        block_done;
  logic [2:0]  tag_count;
  logic        busy;
  logic        front_pass;
  logic        pixel_active;
  logic        current_pass;
  logic        difference_valid;
  logic        difference_last;
  logic        difference_pass_last;
  logic        cost_valid;
  logic        cost_last;
  logic        estimate_pass_last;
  logic        scan_busy;
  logic [2:0]  scan_valid_line;
  logic        result_valid;
  logic        estimate_busy;
  logic        flow_valid;
  logic [2:0]  flow_count;
  logic        rflow_valid_q;
  logic [2:0]  drain_row;
  logic        drain_half;
  logic [7:0]  tele_full;
  logic [7:0]  wide_full;
  logic        in_array;
  logic        in_lanes;
  logic        in_estimator;

  zfb_tile u_tile (
    .clk          (clk),
    .rst_n        (rst_n),
    .tele_tdata   (40'd0),
    .tele_tvalid  (1'b0),
    .tele_tuser   (1'b0),
    .tele_tlast   (1'b0),
    .tele_tready  (),
    .wide_tdata   (40'd0),
    .wide_tvalid  (1'b0),
    .wide_tuser   (1'b0),
    .wide_tlast   (1'b0),
    .wide_tready  (),
    .flow_tdata   (flow_tdata),
    .flow_tvalid  (flow_tvalid),
    .flow_tuser   (flow_tuser),
    .rflow_tdata  (rflow_tdata),
    .rflow_tvalid (rflow_tvalid),
    .warp_tdata   (warp_tdata),
    .warp_tvalid  (warp_tvalid),
    .warp_tuser   (warp_tuser),
    .warp_tlast   (warp_tlast),
    .warp_tready  (warp_tready),
    .cfg_bands    (cfg_bands),
    .cfg_take     (cfg_take),
    .stat_band    (),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     ()
  );

  // Return a regularized flow only for a raw flow that has left. The warp run counts the blocks started instead,
  // which the array run shows to be at least the flow words sent.
`ifdef WARP
  assign returnable = block_start;
`else
  assign returnable = flow_tvalid;
`endif
  assign rflow_tvalid = rflow_offer && (flows_waiting != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flows_waiting <= '0;
    end else begin
      flows_waiting <= flows_waiting + 4'(returnable) - 4'(rflow_tvalid);
    end
  end

  // Count the beats of each block and the cycles since the last flow word. Count the blocks between each pair of
  // steps: started in the SAD array (S), flow word sent (F), regularized flow returned (R), taken by the warp (T),
  // done in the warp buffer (D) and sent (B).
  assign block_sent = warp_tvalid && warp_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
      beat <= '0;
      flow_gap <= 3'd7;
      unflowed <= '0;
      unreturned <= '0;
      taken <= '0;
      unsent <= '0;
    end else begin
      ready_seen <= {ready_seen[0], warp_tready};
      if (warp_tvalid) begin
        beat <= beat + 4'd1;
      end
      flow_gap <= flow_tvalid ? 3'd1 : ((flow_gap == 3'd7) ? 3'd7 : flow_gap + 3'd1);
      unflowed <= unflowed + 4'(block_start) - 4'(flow_tvalid);
      unreturned <= unreturned + 4'(rflow_tvalid) - 4'(take_block);
      taken <= taken + 2'(take_block) - 2'(block_done);
      unsent <= unsent + 2'(block_done) - 2'(block_sent);
    end
  end

  // Start in reset; the reset is free after the first edge. The shadow set never holds fewer than 2 bands.
  initial started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
    reset_qq <= reset_q;
  end

  // Count the frames taken and not yet started in the SAD array, as the tile's settings queue holds them
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      take_q <= 1'b0;
      frames_waiting <= '0;
    end else begin
      take_q <= cfg_take;
      frames_waiting <= frames_waiting + 3'(take_q) - 3'(block_start && block_frame_first);
    end
  end

  // Hold a core reset for two edges at least, as its synchronizer does. Start a frame in the SAD array only once its
  // settings are taken, because the top takes them before any row of that frame reaches a tile, and the rows here are
  // free. The array then takes a band count written at a take, never an entry that no take has written.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else if (!reset_q && reset_qq) begin
      assume (!rst_n);
    end
    assume (cfg_bands >= 9'd2);
    assume (!(block_start && block_frame_first && frames_waiting == 3'd0));
  end

  // Mark a block whose start is counted and whose flow word has not left: in the SAD array from its first pass to the
  // end of its second, in the lanes' last sum, or in the estimator from the scan of its second pass to its flow word
  assign in_array = front_pass || (pixel_active && current_pass);
  assign in_lanes = (difference_valid && difference_last && difference_pass_last) || (cost_valid && cost_last);
  assign in_estimator = (estimate_pass_last && (scan_busy || scan_valid_line != 3'd0)) || result_valid || estimate_busy
                     || flow_valid;

  // Check what the blend partition relies on, in two runs. F - B is (F - S) + (S - T) + (T - D) + (D - B), where S - T
  // is the tag count, so the flow words run at most 0 + 4 + 1 + 1 blocks ahead. F - B is also (F - R) + (R - T) +
  // (T - D) + (D - B), where F - R is at least 0 by the return rule, so it is never negative. The array run gives the
  // SAD array any warp credit, and the control run asks for an empty tag queue. The checks on the blocks in
  // each step and on the drain position are there to let the proofs close.
  always_comb begin
    if (started && rst_n) begin
`ifdef WARP
      if (warp_tvalid) begin
        assert (ready_seen[1]);
        assert (warp_tlast == (beat == 4'd15));
      end
      assert ({drain_row, drain_half} == beat + 4'(warp_tvalid));
      assert (!(take_block && !rflow_tvalid && unreturned == 4'd0));
      assert (unreturned == 4'(flow_count) + 4'(rflow_valid_q));
      assert (4'(tag_count) == flows_waiting + unreturned);
`ifdef CONTROL
      assert (tag_count == 3'd0);
`else
      assert (tag_count <= 3'd4);
`endif
      assert (taken == 2'(busy));
      assert (unsent <= 2'd1);
      assert (!(block_sent && !block_done && unsent == 2'd0));
      if (unsent == 2'd1 && !block_sent) begin
        assert (tele_full[7] && wide_full[7]);
      end
`else
      if (flow_tvalid) begin
        assert (flow_gap >= 3'd6);
      end
      assert (!(flow_tvalid && !block_start && unflowed == 4'd0));
      assert (unflowed >= 4'(in_array) + 4'(in_lanes) + 4'(in_estimator));
`endif
    end
  end

endmodule
