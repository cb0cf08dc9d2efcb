// Per-pixel weight and fusion pipeline

module zfb_blend_feather (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        advance,
  input  logic        issue,
  input  logic [79:0] pairs,
  input  logic        half,
  input  logic [9:0]  row_left,
  input  logic [9:0]  row_right,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic        beat_frame_end,

  output logic [39:0] fused_tdata,
  output logic        fused_tvalid,
  output logic        fused_tuser,
  output logic        fused_tlast,
  output logic        frame_done
);

  // Control bits: valid, first beat of a frame, last beat of a block, last beat of a frame
  logic [3:0] control [5];

  logic        pipeline_clk;

  logic [79:0] beat_pairs;
  logic        beat_half;
  logic [9:0]  beat_row_left;
  logic [9:0]  beat_row_right;

  logic signed [10:0] slope;
  logic [12:0]        start_weight;
  logic [39:0]        fused;

  // Move every stage together while the output may send
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        control[s] <= 4'b0000;
      end
    end else if (advance) begin
      control[0] <= {beat_frame_end, beat_last, beat_first, issue};
      for (int s = 1; s < 5; s++) begin
        control[s] <= control[s - 1];
      end
    end
  end

  zfb_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Take the beat
  always_ff @(posedge pipeline_clk) begin
    beat_pairs <= pairs;
    beat_half <= half;
    beat_row_left <= row_left;
    beat_row_right <= row_right;
  end

  // Find the weight of the beat's first pixel and the step between pixels
  always_ff @(posedge pipeline_clk) begin
    slope <= $signed({1'b0, beat_row_right}) - $signed({1'b0, beat_row_left});
    if (beat_half) begin
      start_weight <= 13'(3 * beat_row_left) + 13'(5 * beat_row_right);
    end else begin
      start_weight <= 13'(7 * beat_row_left) + 13'(beat_row_right);
    end
  end

  // Blend each pixel as the wide pixel plus the weighted difference, which equals the weighted sum
  for (genvar p = 0; p < 4; p++) begin : g_pixel
    logic [10:0]        difference;
    logic [9:0]         wide;
    logic [12:0]        pixel_weight;
    logic [10:0]        weight_difference;
    logic [9:0]         weight_wide;
    logic [13:0]        part [4];
    logic [9:0]         product_wide;
    logic [17:0]        sum_low;
    logic [24:0]        sum_high;
    logic [24:0]        total;

    // Take the difference of the warped and the wide pixel
    always_ff @(posedge pipeline_clk) begin
      difference <= {1'b0, beat_pairs[20 * p +: 10]} - {1'b0, beat_pairs[20 * p + 10 +: 10]};
      wide <= beat_pairs[20 * p + 10 +: 10];
    end

    // Step the weight to the pixel, modulo 2^13 because the result lies in 0 to 4096
    always_ff @(posedge pipeline_clk) begin
      pixel_weight <= start_weight + 13'(p) * 13'(slope);
      weight_difference <= difference;
      weight_wide <= wide;
    end

    // Multiply the weight into the difference in parts of three bits
    always_ff @(posedge pipeline_clk) begin
      part[0] <= $signed({1'b0, pixel_weight[2:0]}) * $signed(weight_difference);
      part[1] <= $signed({1'b0, pixel_weight[5:3]}) * $signed(weight_difference);
      part[2] <= $signed({1'b0, pixel_weight[8:6]}) * $signed(weight_difference);
      // Bit 12 is set only for a weight of 4096, whose lower bits are all 0.
      if (pixel_weight[12]) begin
        part[3] <= 14'($signed(weight_difference)) <<< 3;
      end else begin
        part[3] <= $signed({1'b0, pixel_weight[11:9]}) * $signed(weight_difference);
      end
      product_wide <= weight_wide;
    end

    // Add the parts in two halves, the upper one with the wide pixel and the rounding
    always_ff @(posedge pipeline_clk) begin
      sum_low <= 18'($signed(part[0])) + (18'($signed(part[1])) << 3);
      sum_high <= {2'b00, product_wide, 12'h800} + (25'($signed(part[2])) << 6) + (25'($signed(part[3])) << 9);
    end

    // Add the halves
    assign total = 25'($signed(sum_low)) + sum_high;
    assign fused[10 * p +: 10] = total[21:12];
  end

  always_ff @(posedge pipeline_clk) begin
    fused_tdata <= fused;
  end

  // Send only while the output stage is ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fused_tvalid <= 1'b0;
      fused_tuser <= 1'b0;
      fused_tlast <= 1'b0;
    end else begin
      fused_tvalid <= advance && control[4][0];
      if (advance) begin
        fused_tuser <= control[4][0] && control[4][1];
        fused_tlast <= control[4][0] && control[4][2];
      end
    end
  end

  assign frame_done = advance && control[4][0] && control[4][3];

endmodule
