// Block order and feather nodes

module zfb_blend_order (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      record_valid,
  input  logic [3:0][35:0] record_data,
  output logic [3:0]      record_pop,

  input  logic [3:0]      warp_valid,
  input  logic [3:0]      warp_first,
  input  logic [3:0]      warp_last,
  output logic [3:0]      warp_pop,
  output logic [1:0]      stripe,

  input  logic [8:0]      bands,
  input  logic            advance,
  input  logic            word_space,

  output logic            word_push,
  output logic [29:0]     word_data,

  output logic            issue,
  output logic            half,
  output logic [9:0]      row_left,
  output logic [9:0]      row_right,
  output logic            beat_first,
  output logic            beat_last,
  output logic            beat_frame_end
);

  logic        block_open;
  logic        preparing;
  logic [3:0]  beat;
  logic [4:0]  next_column;
  logic        next_top;
  logic [8:0]  next_bands_left;
  logic        block_first;
  logic        block_frame_end;

  logic [6:0]  node_center;
  logic [6:0]  node_left;
  logic [6:0]  node_up;
  logic [6:0]  node_up_left;

  logic [6:0]  last_weight [4];
  logic [6:0]  last_up_weight [4];
  logic [6:0]  seam_weight [3];
  logic [6:0]  seam_up_weight [3];

  logic        open;
  logic [35:0] record;
  logic [6:0]  record_weight;
  logic [6:0]  record_up_weight;
  logic        first_now;
  logic [4:0]  column_now;
  logic        top_now;
  logic [8:0]  bands_left_now;
  logic        seam_now;
  logic [6:0]  center_now;
  logic [6:0]  up_seam;
  logic [6:0]  up_now;
  logic [6:0]  left_now;
  logic [6:0]  up_left_top;
  logic [6:0]  up_left_now;

  logic signed [7:0] step_left;
  logic signed [7:0] step_right;

  // Open the next block when its record, its first beat and a word slot are there
  assign record = record_data[stripe];
  assign record_weight = record[28:22];
  assign record_up_weight = record[35:29];
  assign open = !block_open && !preparing && record_valid[stripe] && warp_valid[stripe] && word_space;
  assign first_now = warp_first[stripe];

  // Place the block, restarting at the first block of a frame
  assign column_now = first_now ? 5'd0 : next_column;
  assign top_now = first_now || next_top;
  assign bands_left_now = first_now ? bands - 9'd1 : next_bands_left;

  // Take the nodes, then replace them at the stripe edge, in band 0 and in column 0
  assign seam_now = (column_now == 5'd31) && (stripe != 2'd3);
  assign center_now = seam_now ? seam_weight[stripe] : record_weight;
  assign up_seam = seam_now ? seam_up_weight[stripe] : record_up_weight;
  assign up_now = top_now ? center_now : up_seam;
  assign up_left_top = top_now ? last_weight[stripe] : last_up_weight[stripe];
  assign left_now = (column_now == 5'd0) ? center_now : last_weight[stripe];
  assign up_left_now = (column_now == 5'd0) ? up_now : up_left_top;

  always_ff @(posedge clk) begin
    if (open) begin
      node_center <= center_now;
      node_left <= left_now;
      node_up <= up_now;
      node_up_left <= up_left_now;
      last_weight[stripe] <= record_weight;
      last_up_weight[stripe] <= record_up_weight;
      if (column_now == 5'd0 && stripe != 2'd0) begin
        seam_weight[stripe - 2'd1] <= record_weight;
        seam_up_weight[stripe - 2'd1] <= record_up_weight;
      end
    end
  end

  // Advance the position at every open and the stripe at every block end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      preparing <= 1'b0;
      beat <= 4'd0;
      stripe <= 2'd0;
      next_column <= 5'd0;
      next_top <= 1'b1;
      next_bands_left <= 9'd0;
      block_first <= 1'b0;
      block_frame_end <= 1'b0;
    end else if (open) begin
      preparing <= 1'b1;
      beat <= 4'd0;
      block_first <= first_now && (stripe == 2'd0);
      block_frame_end <= (bands_left_now == 9'd0) && (column_now == 5'd31) && (stripe == 2'd3);
      if (stripe == 2'd3) begin
        next_column <= column_now + 5'd1;
        next_top <= top_now && (column_now != 5'd31);
        next_bands_left <= (column_now == 5'd31) ? bands_left_now - 9'd1 : bands_left_now;
      end else begin
        next_column <= column_now;
        next_top <= top_now;
        next_bands_left <= bands_left_now;
      end
    end else if (preparing) begin
      preparing <= 1'b0;
      block_open <= 1'b1;
    end else if (issue) begin
      beat <= beat + 4'd1;
      if (warp_last[stripe]) begin
        block_open <= 1'b0;
        stripe <= stripe + 2'd1;
      end
    end
  end

  assign record_pop = open ? (4'b0001 << stripe) : 4'b0000;

  // Send the flow-and-weight word as the block opens
  assign word_push = open;
  assign word_data = {first_now && (stripe == 2'd0), record[21], record[20:13], record_weight, record[12:0]};

  // Issue a beat whenever the pipeline moves and the stripe has one
  assign issue = block_open && advance && warp_valid[stripe];
  assign warp_pop = issue ? (4'b0001 << stripe) : 4'b0000;
  assign half = beat[0];
  assign beat_first = block_first && (beat == 4'd0);
  assign beat_last = warp_last[stripe];
  assign beat_frame_end = block_frame_end && warp_last[stripe];

  // Interpolate the nodes down the block's columns at x = -1 and x = 7, one row at a time
  always_ff @(posedge clk) begin
    if (preparing) begin
      row_left <= 10'(7 * node_up_left) + 10'(node_left);
      row_right <= 10'(7 * node_up) + 10'(node_center);
      step_left <= $signed({1'b0, node_left}) - $signed({1'b0, node_up_left});
      step_right <= $signed({1'b0, node_center}) - $signed({1'b0, node_up});
    end else if (issue && beat[0]) begin
      row_left <= row_left + 10'(step_left);
      row_right <= row_right + 10'(step_right);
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

  // Check the block framing against the beat count
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && issue) begin
      assert (warp_last[stripe] == (beat == 4'd15));
      assert (!warp_first[stripe] || beat == 4'd0);
    end
    if (checks_armed && rst_n && open && first_now) begin
      assert (stripe == 2'd0 || (next_column == 5'd0 && next_top));
    end
  end
`endif

endmodule
