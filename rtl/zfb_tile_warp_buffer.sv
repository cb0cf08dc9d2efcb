// Bilinear warp and block buffer

module zfb_tile_warp_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [119:0] tele_data,
  input  logic [119:0] wide_data,
  input  logic        tele_capture,
  input  logic        tele_capture_word,
  input  logic [3:0]  tele_capture_row,
  input  logic        wide_capture,
  input  logic        wide_capture_word,
  input  logic        wide_capture_last,
  input  logic [2:0]  wide_capture_row,
  input  logic [3:0]  tele_offset,
  input  logic [1:0]  wide_offset,
  input  logic [2:0]  fraction_x,
  input  logic [2:0]  fraction_y,
  input  logic        frame_first,

  output logic [7:0]  tele_free,
  output logic [7:0]  wide_free,
  output logic        warped_write,

  input  logic        warp_ready,
  output logic [79:0] warp_tdata,
  output logic        warp_tvalid,
  output logic        warp_tuser,
  output logic        warp_tlast
);

  logic [239:0] tele_doubled;
  logic [159:0] tele_shift8;
  logic [119:0] tele_shift4;
  logic [99:0]  tele_shift2;
  logic [89:0]  tele_rotated;
  logic [8:0]   tele_enable;
  logic [9:0]   tele_line [9];
  logic         line_done;
  logic [3:0]   line_row;

  logic         horizontal_valid;
  logic         horizontal_second;
  logic [12:0]  horizontal_sum [4];
  logic         history_clock;
  logic [12:0]  lower [4];
  logic [12:0]  middle [4];
  logic [12:0]  upper [4];
  logic         lower_done;
  logic         lower_half;
  logic [3:0]   lower_row;

  logic         pair_load;
  logic         pair_clock;
  logic         pair_done;
  logic         pair_half;
  logic [2:0]   pair_row;
  logic [9:0]   warped_sum [4];

  logic [9:0]   wide_pixel [12];
  logic [9:0]   wide_aligned [8];
  logic [1:0]   wide_group;

  logic [9:0]   warped [8][8];
  logic [9:0]   wide [8][8];
  logic [7:0]   tele_full;
  logic [7:0]   wide_full;
  logic         row0_frame_first;

  logic [79:0]  row_beat [8];
  logic         beat_clock;
  logic [2:0]   drain_row;
  logic         drain_half;
  logic         send;
  logic         warped_ready;
  logic [2:0]   warped_row;

  // Align the tele word to the block's first column, by 8, 4, 2 and 1 pixels
  assign tele_doubled = {tele_data, tele_data};
  assign tele_shift8 = tele_offset[3] ? tele_doubled[80 +: 160] : tele_doubled[0 +: 160];
  assign tele_shift4 = tele_offset[2] ? tele_shift8[40 +: 120] : tele_shift8[0 +: 120];
  assign tele_shift2 = tele_offset[1] ? tele_shift4[20 +: 100] : tele_shift4[0 +: 100];
  assign tele_rotated = tele_offset[0] ? tele_shift2[10 +: 90] : tele_shift2[0 +: 90];

  // Move the second half down once the first half is interpolated
  for (genvar position = 0; position < 9; position++) begin : g_tele_line
    assign tele_enable[position] = tele_capture && (tele_capture_word == (({1'b0, tele_offset} + 5'(position)) >= 5'd12));

    always_ff @(posedge clk) begin
      if (tele_enable[position]) begin
        tele_line[position] <= tele_rotated[10*position +: 10];
      end else if (line_done && (position < 5)) begin
        tele_line[position] <= tele_line[(position + 4) % 9];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_done <= 1'b0;
    end else begin
      line_done <= tele_capture && tele_capture_word;
    end
  end

  always_ff @(posedge clk) begin
    if (tele_capture && tele_capture_word) begin
      line_row <= tele_capture_row;
    end
  end

  // Interpolate along the row four pixels a cycle, first half then second half.
  // The weights 8 - f and f are split into the bits of f, so
  // (8 - f) a + f b = a + sum over k of 2^k (f[k] ? b : a).
  assign horizontal_valid = line_done || horizontal_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      horizontal_second <= 1'b0;
      lower_done <= 1'b0;
    end else begin
      horizontal_second <= line_done;
      lower_done <= horizontal_valid;
    end
  end

  always_ff @(posedge clk) begin
    lower_half <= horizontal_second;
    if (line_done) begin
      lower_row <= line_row;
    end
  end

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_horizontal
    logic [9:0] left;
    logic [9:0] right;
    logic [9:0] pick0;
    logic [9:0] pick1;
    logic [9:0] pick2;

    assign left = tele_line[pixel];
    assign right = tele_line[pixel + 1];
    assign pick0 = fraction_x[0] ? right : left;
    assign pick1 = fraction_x[1] ? right : left;
    assign pick2 = fraction_x[2] ? right : left;
    assign horizontal_sum[pixel] = {3'b000, left} + {3'b000, pick0} + {2'b00, pick1, 1'b0} + {1'b0, pick2, 2'b00};
  end

  // Keep the last three half rows; the oldest is the same half of the previous row
  zfb_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (horizontal_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  always_ff @(posedge history_clock) begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      lower[pixel] <= horizontal_sum[pixel];
      middle[pixel] <= lower[pixel];
      upper[pixel] <= middle[pixel];
    end
  end

  // Interpolate between each row and the next in two additions
  assign pair_load = lower_done && (lower_row != 4'd0);

  zfb_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_vertical
    logic [12:0] below;
    logic [12:0] above;
    logic [12:0] pick0;
    logic [12:0] pick1;
    logic [12:0] pick2;
    logic [13:0] near_pair;
    logic [14:0] far_pair;
    logic [15:0] total;

    assign below = lower[pixel];
    assign above = upper[pixel];
    assign pick0 = fraction_y[0] ? below : above;
    assign pick1 = fraction_y[1] ? below : above;
    assign pick2 = fraction_y[2] ? below : above;

    always_ff @(posedge pair_clock) begin
      near_pair <= {1'b0, above} + {1'b0, pick0};
      far_pair <= {2'b00, pick1} + {1'b0, pick2, 1'b0};
    end

    assign total = {2'b00, near_pair} + {far_pair, 1'b0} + 16'd32;
    assign warped_sum[pixel] = total[15:6];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_done <= 1'b0;
    end else begin
      pair_done <= pair_load;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_load) begin
      pair_half <= lower_half;
      pair_row <= 3'(lower_row - 4'd1);
    end
  end

  // Write each half into the row that this step completes
  assign warped_ready = pair_done;
  assign warped_row = pair_row;
  assign warped_write = pair_done && pair_half;

  for (genvar row = 0; row < 8; row++) begin : g_warped_row
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic       half_clock;
      logic [9:0] storage [4];

      zfb_clock_gate u_gate (
        .clk         (clk),
        .enable      (warped_ready && (warped_row == 3'(row)) && (pair_half == 1'(half))),
        .test_enable (scan_en),
        .gated_clk   (half_clock)
      );

      always_ff @(posedge half_clock) begin
        for (int pixel = 0; pixel < 4; pixel++) begin
          storage[pixel] <= warped_sum[pixel];
        end
      end

      for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
        assign warped[row][4 * half + pixel] = storage[pixel];
      end
    end
  end

  // Align the wide row and write it beside the warped row
  for (genvar pixel = 0; pixel < 12; pixel++) begin : g_wide_pixel
    assign wide_pixel[pixel] = wide_data[10*pixel +: 10];
  end

  for (genvar position = 0; position < 8; position++) begin : g_wide_align
    always_comb begin
      case (wide_offset)
        2'd1: wide_aligned[position] = wide_pixel[(position + 4) % 12];
        2'd2: wide_aligned[position] = wide_pixel[(position + 8) % 12];
        default: wide_aligned[position] = wide_pixel[position];
      endcase
    end
  end

  // Write four pixels at a time; only the upper four can come from a second word
  assign wide_group[0] = !wide_capture_word;
  assign wide_group[1] = (wide_capture_word == (wide_offset == 2'd2));

  for (genvar row = 0; row < 8; row++) begin : g_wide_row
    for (genvar group = 0; group < 2; group++) begin : g_group
      logic       group_clock;
      logic [9:0] storage [4];

      zfb_clock_gate u_gate (
        .clk         (clk),
        .enable      (wide_capture && (wide_capture_row == 3'(row)) && wide_group[group]),
        .test_enable (scan_en),
        .gated_clk   (group_clock)
      );

      always_ff @(posedge group_clock) begin
        for (int pixel = 0; pixel < 4; pixel++) begin
          storage[pixel] <= wide_aligned[4 * group + pixel];
        end
      end

      for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
        assign wide[row][4 * group + pixel] = storage[pixel];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wide_capture && wide_capture_last && (wide_capture_row == 3'd0)) begin
      row0_frame_first <= frame_first;
    end
  end

  // Track which buffer rows hold data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tele_full <= '0;
      wide_full <= '0;
    end else begin
      for (int row = 0; row < 8; row++) begin
        if (warped_write && (warped_row == 3'(row))) begin
          tele_full[row] <= 1'b1;
        end else if (send && drain_half && (drain_row == 3'(row))) begin
          tele_full[row] <= 1'b0;
        end
        if (wide_capture && wide_capture_last && (wide_capture_row == 3'(row))) begin
          wide_full[row] <= 1'b1;
        end else if (send && drain_half && (drain_row == 3'(row))) begin
          wide_full[row] <= 1'b0;
        end
      end
    end
  end

  assign tele_free = ~tele_full;
  assign wide_free = ~wide_full;

  // Send the rows in order, two beats each, while the receiver is ready
  assign send = warp_ready && tele_full[drain_row] && wide_full[drain_row];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_row <= '0;
      drain_half <= 1'b0;
      warp_tvalid <= 1'b0;
      warp_tuser <= 1'b0;
      warp_tlast <= 1'b0;
    end else begin
      warp_tvalid <= send;
      warp_tuser <= send && (drain_row == 3'd0) && !drain_half && row0_frame_first;
      warp_tlast <= send && (drain_row == 3'd7) && drain_half;
      if (send) begin
        drain_half <= !drain_half;
        if (drain_half) begin
          drain_row <= drain_row + 3'd1;
        end
      end
    end
  end

  for (genvar row = 0; row < 8; row++) begin : g_beat
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      assign row_beat[row][20*pair +: 20] = drain_half ? {wide[row][pair + 4], warped[row][pair + 4]}
                                                       : {wide[row][pair], warped[row][pair]};
    end
  end

  zfb_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    warp_tdata <= row_beat[drain_row];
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

  // Check that no buffer row is written twice before it is sent
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(warped_ready && tele_full[warped_row]));
      assert (!(line_done && tele_capture));
      assert (!(wide_capture && wide_capture_last && wide_full[wide_capture_row]));
    end
  end
`endif

endmodule
