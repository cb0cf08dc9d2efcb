// SAD accumulator lanes

module zfb_tile_sad_lanes #(
  parameter int SAD_LANES = 40
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [SAD_LANES*10-1:0] lane_tele,
  input  logic [9:0]              lane_wide,
  input  logic                    pixel_valid,
  input  logic                    pixel_first,
  input  logic                    pixel_last,
  input  logic                    pass_first,
  input  logic                    pass_last,
  input  logic                    pass_frame_first,

  output logic                    cost_valid,
  output logic                    cost_first,
  output logic                    cost_last,
  output logic                    cost_frame_first,
  output logic [SAD_LANES*16-1:0] costs
);

  logic [9:0] difference [SAD_LANES];
  logic       negative [SAD_LANES];
  logic       difference_valid;
  logic       difference_first;
  logic       difference_last;
  logic       difference_pass_first;
  logic       difference_pass_last;
  logic       difference_frame_first;
  logic       sum_clock;

  // Take the difference against the broadcast wide pixel. A negative difference is
  // inverted here and its +1 is added as the carry into the sum.
  for (genvar lane = 0; lane < SAD_LANES; lane++) begin : g_difference
    logic [10:0] wide_minus_tele;

    assign wide_minus_tele = {1'b0, lane_wide} - {1'b0, lane_tele[10*lane +: 10]};

    always_ff @(posedge clk) begin
      difference[lane] <= wide_minus_tele[9:0] ^ {10{wide_minus_tele[10]}};
      negative[lane] <= wide_minus_tele[10];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    difference_first <= pixel_first;
    difference_last <= pixel_last;
    difference_pass_first <= pass_first;
    difference_pass_last <= pass_last;
    difference_frame_first <= pass_frame_first;
  end

  // Accumulate the pass, restarting at its first pixel
  zfb_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  for (genvar lane = 0; lane < SAD_LANES; lane++) begin : g_sum
    always_ff @(posedge sum_clock) begin
      costs[16*lane +: 16] <= (difference_first ? 16'd0 : costs[16*lane +: 16])
                            + {6'b000000, difference[lane]} + {15'd0, negative[lane]};
    end
  end

  // Mark the pass's last sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= difference_valid && difference_last;
    end
  end

  always_ff @(posedge clk) begin
    cost_first <= difference_pass_first;
    cost_last <= difference_pass_last;
    cost_frame_first <= difference_frame_first;
  end

endmodule
