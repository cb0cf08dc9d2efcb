// Bilinear warp and block buffer

module zfb_tile_warp_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [119:0] tele_data,
  input  logic [119:0] wide_data,
  input  logic        tele_capture,
  input  logic        tele_capture_word,
  input  logic        tele_capture_last,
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
  logic [89:0]  tele_rotated;
  logic [8:0]   tele_enable;
  logic [9:0]   tele_line [9];
  logic         line_done;
  logic [3:0]   line_row;

  logic [12:0]  lower [8];
  logic [12:0]  upper [8];
  logic         lower_done;
  logic [3:0]   lower_row;

  logic [15:0]  upper_part [8];
  logic [15:0]  lower_part [8];
  logic         part_done;
  logic [2:0]   part_row;

  logic [9:0]   wide_pixel [12];
  logic [9:0]   wide_aligned [8];
  logic [7:0]   wide_enable;

  logic [9:0]   warped [8][8];
  logic [9:0]   wide [8][8];
  logic [7:0]   tele_full;
  logic [7:0]   wide_full;
  logic [7:0]   warped_clock;
  logic [7:0]   wide_clock;
  logic         row0_frame_first;

  logic [2:0]   drain_row;
  logic         drain_half;
  logic         send;
  logic         warped_ready;
  logic [2:0]   warped_row;

  // Align the tele word to the block's first column
  assign tele_doubled = {tele_data, tele_data};
  assign tele_rotated = tele_doubled[10*tele_offset +: 90];

  for (genvar position = 0; position < 9; position++) begin : g_tele_line
    assign tele_enable[position] = tele_capture && (tele_capture_word == (({1'b0, tele_offset} + 5'(position)) >= 5'd12));

    always_ff @(posedge clk) begin
      if (tele_enable[position]) begin
        tele_line[position] <= tele_rotated[10*position +: 10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_done <= 1'b0;
    end else begin
      line_done <= tele_capture && tele_capture_last;
    end
  end

  always_ff @(posedge clk) begin
    if (tele_capture && tele_capture_last) begin
      line_row <= tele_capture_row;
    end
  end

  // Interpolate along the row, keeping the previous row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_done <= 1'b0;
    end else begin
      lower_done <= line_done;
    end
  end

  for (genvar pixel = 0; pixel < 8; pixel++) begin : g_horizontal
    always_ff @(posedge clk) begin
      if (line_done) begin
        lower[pixel] <= {3'b000, tele_line[pixel]} * (13'd8 - {10'd0, fraction_x})
                      + {3'b000, tele_line[pixel + 1]} * {10'd0, fraction_x};
        upper[pixel] <= lower[pixel];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_done) begin
      lower_row <= line_row;
    end
  end

  // Weight the two rows; without a fraction the lower row alone is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_done <= 1'b0;
    end else begin
      part_done <= lower_done && ((fraction_y == 3'd0) || (lower_row != 4'd0));
    end
  end

  for (genvar pixel = 0; pixel < 8; pixel++) begin : g_vertical
    always_ff @(posedge clk) begin
      if (lower_done) begin
        upper_part[pixel] <= {3'b000, (fraction_y == 3'd0) ? lower[pixel] : upper[pixel]} * (16'd8 - {13'd0, fraction_y});
        lower_part[pixel] <= {3'b000, lower[pixel]} * {13'd0, fraction_y};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lower_done) begin
      part_row <= (fraction_y == 3'd0) ? lower_row[2:0] : 3'(lower_row - 4'd1);
    end
  end

  // Round the weighted sum into the buffer row
  assign warped_ready = part_done;
  assign warped_row = part_row;
  assign warped_write = warped_ready;

  for (genvar row = 0; row < 8; row++) begin : g_warped_row
    zfb_clock_gate u_warped_gate (
      .clk         (clk),
      .enable      (warped_ready && (warped_row == 3'(row))),
      .test_enable (scan_en),
      .gated_clk   (warped_clock[row])
    );

    logic [9:0] storage [8];

    always_ff @(posedge warped_clock[row]) begin
      for (int pixel = 0; pixel < 8; pixel++) begin
        storage[pixel] <= 10'(({1'b0, upper_part[pixel]} + {1'b0, lower_part[pixel]} + 17'd32) >> 6);
      end
    end

    assign warped[row] = storage;
  end

  // Align the wide row and write it beside the warped row
  for (genvar pixel = 0; pixel < 12; pixel++) begin : g_wide_pixel
    assign wide_pixel[pixel] = wide_data[10*pixel +: 10];
  end

  for (genvar position = 0; position < 8; position++) begin : g_wide_align
    always_comb begin
      case (wide_offset)
        2'd1: begin
          wide_aligned[position] = wide_pixel[(position + 4) % 12];
          wide_enable[position] = (wide_capture_word == 1'((position + 4) / 12));
        end
        2'd2: begin
          wide_aligned[position] = wide_pixel[(position + 8) % 12];
          wide_enable[position] = (wide_capture_word == 1'((position + 8) / 12));
        end
        default: begin
          wide_aligned[position] = wide_pixel[position];
          wide_enable[position] = !wide_capture_word;
        end
      endcase
    end
  end

  for (genvar row = 0; row < 8; row++) begin : g_wide_row
    zfb_clock_gate u_wide_gate (
      .clk         (clk),
      .enable      (wide_capture && (wide_capture_row == 3'(row))),
      .test_enable (scan_en),
      .gated_clk   (wide_clock[row])
    );

    logic [9:0] storage [8];

    always_ff @(posedge wide_clock[row]) begin
      for (int pixel = 0; pixel < 8; pixel++) begin
        if (wide_enable[pixel]) begin
          storage[pixel] <= wide_aligned[pixel];
        end
      end
    end

    assign wide[row] = storage;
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
        if (warped_ready && (warped_row == 3'(row))) begin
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

  always_ff @(posedge clk) begin
    if (send) begin
      for (int pair = 0; pair < 4; pair++) begin
        warp_tdata[20*pair +: 10] <= warped[drain_row][4*drain_half + pair];
        warp_tdata[20*pair + 10 +: 10] <= wide[drain_row][4*drain_half + pair];
      end
    end
  end

  // Check that no buffer row is written twice before it is sent
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(warped_ready && tele_full[warped_row]));
      assert (!(wide_capture && wide_capture_last && wide_full[wide_capture_row]));
    end
  end

endmodule
