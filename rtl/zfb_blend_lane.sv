// Median lane of one stripe

module zfb_blend_lane #(
  parameter int STRIPE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [20:0] flow_tdata,
  input  logic        flow_tvalid,
  input  logic        flow_tuser,

  output logic [12:0] rflow_tdata,
  output logic        rflow_tvalid,

  input  logic [6:0]  occ_step,
  input  logic [7:0]  conf_offset,
  input  logic [7:0]  conf_gain,

  input  logic [12:0] next_up_flow,
  input  logic [6:0]  next_rdx,
  input  logic        next_parity,
  output logic [12:0] seam_up_flow,
  output logic [6:0]  seam_rdx,
  output logic        seam_parity,

  output logic        record_valid,
  output logic [35:0] record_data,
  input  logic        record_pop
);

  logic        flow_valid;
  logic        flow_first;
  logic [20:0] flow_word;

  logic [4:0]  next_column;
  logic        next_left;
  logic        next_right;
  logic        next_top;
  logic        next_band_parity;
  logic [4:0]  column_now;
  logic        top_now;
  logic        left_now;
  logic        right_now;
  logic        parity_now;

  logic        window_clk;
  logic [19:0] up_entry;
  logic [19:0] up_right_entry;
  logic [12:0] up_left_flow;
  logic [12:0] left_flow;
  logic [12:0] right_neighbor_flow;

  logic [12:0] center_point;
  logic [12:0] left_point;
  logic [12:0] up_left_point;
  logic [12:0] up_point;
  logic [12:0] up_right_point;

  logic        candidate_clk;
  logic [6:0]  center_dx;
  logic [5:0]  center_dy;
  logic [6:0]  median_dx;
  logic [5:0]  median_dy;
  logic [7:0]  conf;
  logic [4:0]  block_column;
  logic        block_left;
  logic        block_right;
  logic [6:0]  up_weight;
  logic [6:0]  occ_setting;
  logic [7:0]  offset_setting;
  logic [7:0]  gain_setting;

  logic [5:1]  stage;

  logic        store_enable;
  logic        store_write;
  logic [4:0]  store_address;
  logic [20:0] store_read;

  logic signed [8:0]  centered;
  logic signed [12:0] product_low;
  logic signed [12:0] product_high;
  logic signed [16:0] scaled;
  logic [6:0]         last_rdx;
  logic signed [7:0]  left_difference;
  logic signed [7:0]  right_difference;
  logic [6:0]         left_step;
  logic [6:0]         right_step;
  logic               occluded;
  logic [6:0]         weight;

  logic [2:0]         return_wait;

  // Register the flow at the edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_valid <= 1'b0;
    end else begin
      flow_valid <= flow_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    flow_first <= flow_tuser;
    flow_word <= flow_tdata;
  end

  // Place the arriving block, restarting at the first block of a frame
  assign column_now = flow_first ? 5'd0 : next_column;
  assign top_now = flow_first || next_top;
  assign parity_now = !flow_first && next_band_parity;
  assign left_now = flow_first || next_left;
  assign right_now = !flow_first && next_right;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_column <= 5'd0;
      next_left <= 1'b1;
      next_right <= 1'b0;
      next_top <= 1'b1;
      next_band_parity <= 1'b0;
    end else if (flow_valid) begin
      next_column <= column_now + 5'd1;
      next_left <= right_now;
      next_right <= (column_now == 5'd30);
      next_top <= top_now && !right_now;
      next_band_parity <= parity_now ^ right_now;
    end
  end

  // Take the up-right point of column 31 from the next stripe
  generate
    if (STRIPE == 3) begin : g_image_edge
      assign right_neighbor_flow = flow_word[12:0];
    end else begin : g_stripe_edge
      assign right_neighbor_flow = next_up_flow;
    end
  endgenerate

  // Replace the missing neighbors by the block itself
  assign center_point = flow_word[12:0];
  assign left_point = left_now ? center_point : left_flow;
  assign up_left_point = (top_now || left_now) ? center_point : up_left_flow;
  assign up_point = top_now ? center_point : up_entry[12:0];
  always_comb begin
    if (top_now) begin
      up_right_point = center_point;
    end else if (right_now) begin
      up_right_point = right_neighbor_flow;
    end else begin
      up_right_point = up_right_entry[12:0];
    end
  end

  // Hold the block's points while the lane works on it
  zfb_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (flow_valid),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  zfb_blend_median #(.WIDTH(7)) u_median_dx (
    .clk    (candidate_clk),
    .points ({up_right_point[6:0], up_point[6:0], up_left_point[6:0], left_point[6:0], center_point[6:0]}),
    .center (center_dx),
    .median (median_dx)
  );

  zfb_blend_median #(.WIDTH(6)) u_median_dy (
    .clk    (candidate_clk),
    .points ({up_right_point[12:7], up_point[12:7], up_left_point[12:7], left_point[12:7], center_point[12:7]}),
    .center (center_dy),
    .median (median_dy)
  );

  always_ff @(posedge candidate_clk) begin
    conf <= flow_word[20:13];
    block_column <= column_now;
    up_weight <= up_entry[19:13];
    if (flow_first) begin
      occ_setting <= occ_step;
      offset_setting <= conf_offset;
      gain_setting <= conf_gain;
    end
  end

  assign block_left = (block_column == 5'd0);
  assign block_right = (block_column == 5'd31);

  // Step through the block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[4:1], flow_valid};
    end
  end

  // Return the regularized flow
  always_ff @(posedge clk) begin
    if (stage[1]) begin
      rflow_tdata <= {median_dy, median_dx};
    end
  end

  assign rflow_tvalid = stage[2];

  // Write column j - 1 behind and read column j + 2 ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_enable <= 1'b0;
      store_write <= 1'b0;
    end else begin
      store_enable <= flow_valid || stage[1];
      store_write <= flow_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flow_valid) begin
      store_address <= column_now - 5'd1;
    end else if (stage[1]) begin
      store_address <= block_column + 5'd2;
    end
  end

  zfb_sram_64x21 u_store (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    ({1'b0, store_address}),
    .write_data ({1'b0, weight, left_flow}),
    .read_data  (store_read)
  );

  // Slide the previous band's entries by one column
  zfb_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    up_left_flow <= up_entry[12:0];
    up_entry <= up_right_entry;
    up_right_entry <= store_read[19:0];
  end

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      left_flow <= {center_dy, center_dx};
    end
  end

  // Keep column 0 for the stripe on the left
  generate
    if (STRIPE == 0) begin : g_no_left_stripe
      assign seam_up_flow = '0;
      assign seam_rdx = '0;
      assign seam_parity = 1'b0;
    end else begin : g_left_stripe
      always_ff @(posedge clk) begin
        if (flow_valid && left_now) begin
          seam_up_flow <= up_entry[12:0];
          seam_parity <= parity_now;
        end
        if (stage[3] && block_left) begin
          seam_rdx <= rflow_tdata[6:0];
        end
      end
    end
  endgenerate

  // Scale the confidence into a weight
  always_ff @(posedge clk) begin
    centered <= $signed({1'b0, conf}) - $signed({1'b0, offset_setting});
    product_low <= centered * $signed({1'b0, gain_setting[3:0]});
    product_high <= centered * $signed({1'b0, gain_setting[7:4]});
    scaled <= 17'(product_low) + (17'(product_high) <<< 4);
  end

  // Flag a step in dx against the left block and, at a stripe edge, the right one
  always_ff @(posedge clk) begin
    if (flow_valid) begin
      last_rdx <= rflow_tdata[6:0];
    end
  end

  assign left_difference = $signed(rflow_tdata[6:0]) - $signed(last_rdx);
  assign right_difference = $signed(rflow_tdata[6:0]) - $signed(next_rdx);

  always_ff @(posedge clk) begin
    left_step <= left_difference[7] ? 7'(-left_difference) : left_difference[6:0];
    right_step <= right_difference[7] ? 7'(-right_difference) : right_difference[6:0];
  end

  generate
    if (STRIPE == 3) begin : g_no_right_step
      always_ff @(posedge clk) begin
        occluded <= !block_left && (left_step > occ_setting);
      end
    end else begin : g_right_step
      always_ff @(posedge clk) begin
        occluded <= (!block_left && (left_step > occ_setting)) || (block_right && (right_step > occ_setting));
      end
    end
  endgenerate

  // Clamp the weight to 0 to 64, which a scaled value of 2080 reaches
  always_ff @(posedge clk) begin
    if (stage[4]) begin
      if (occluded || scaled[16]) begin
        weight <= 7'd0;
      end else if (scaled >= 17'sd2080) begin
        weight <= 7'd64;
      end else begin
        weight <= scaled[11:5];
      end
    end
  end

  // Queue the block for the output stage: up weight, weight, occlusion, conf, rdy and rdx
  // Hold six records, because a stalled tile's flows run six blocks ahead of the blocks that open here.
  // Four wait in its tag queue, one in its warp fetch and one in its warp buffer, which cannot pass
  // the whole block on while the receive buffer here takes only half a block.
  zfb_blend_fifo #(.WIDTH(36), .DEPTH(6)) u_records (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (stage[5]),
    .push_data ({up_weight, weight, occluded, conf, rflow_tdata}),
    .space     (),
    .pop       (record_pop),
    .valid     (record_valid),
    .data      (record_data)
  );

  // Check the block spacing, the seam order and the return time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_wait <= 3'd0;
    end else if (flow_tvalid) begin
      return_wait <= 3'd1;
    end else if (rflow_tvalid) begin
      return_wait <= 3'd0;
    end else if (return_wait != 3'd0) begin
      return_wait <= return_wait + 3'd1;
    end
  end

`ifndef SYNTHESIS
  // Simulation only: the checks below start once the reset has been seen low, because before it the registers hold
  // no defined state (a gate-level run starts them random or all ones)
  logic checks_armed;
  initial checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      if (return_wait == 3'd5) begin
        assert (rflow_tvalid);
      end
      if (flow_valid) begin
        assert (stage == '0);
      end
      if (STRIPE != 3 && flow_valid && right_now) begin
        assert (next_parity == parity_now);
      end
    end
  end
`endif

endmodule
