// Tele and wide line registers of the SAD array

module zfb_tile_line_window #(
  parameter int SAD_LANES = 40
) (
  input  logic                    clk,
  input  logic                    scan_en,

  input  logic [119:0]            tele_data,
  input  logic                    tele_capture,
  input  logic [2:0]              tele_capture_target,
  input  logic [1:0]              tele_capture_word,
  input  logic [1:0]              tele_capture_offset,
  input  logic [119:0]            wide_data,
  input  logic                    wide_capture,
  input  logic                    wide_capture_word,
  input  logic [1:0]              wide_capture_offset,

  input  logic                    window_pass,
  input  logic                    window_row,
  input  logic                    window_step,

  output logic [SAD_LANES*10-1:0] lane_tele,
  output logic [9:0]              lane_wide
);

  localparam int PIXELS = SAD_LANES / 5;
  localparam int LINE = PIXELS + 7;
  localparam int NEAR = 5;

  logic [9:0] tele_pixel [12];
  logic [9:0] wide_pixel [12];
  logic [9:0] tele_aligned [LINE];
  logic [LINE-1:0] tele_enable;
  logic [9:0] wide_aligned [8];
  logic [7:0] wide_enable;

  logic [9:0] near [LINE];
  logic [9:0] preload [5][LINE];
  logic [9:0] rows [5][LINE];
  logic [9:0] wide_next [8];
  logic [9:0] wide_row [8];

  logic       near_clock;
  logic [4:0] preload_clock;
  logic       rows_clock;
  logic       wide_next_clock;

  for (genvar pixel = 0; pixel < 12; pixel++) begin : g_pixel
    assign tele_pixel[pixel] = tele_data[10*pixel +: 10];
    assign wide_pixel[pixel] = wide_data[10*pixel +: 10];
  end

  // Align a tele word to the line, by the load's offset of 0, 4 or 8 pixels
  for (genvar position = 0; position < LINE; position++) begin : g_tele_align
    always_comb begin
      case (tele_capture_offset)
        2'd1: begin
          tele_aligned[position] = tele_pixel[(position + 4) % 12];
          tele_enable[position] = (tele_capture_word == 2'((position + 4) / 12));
        end
        2'd2: begin
          tele_aligned[position] = tele_pixel[(position + 8) % 12];
          tele_enable[position] = (tele_capture_word == 2'((position + 8) / 12));
        end
        default: begin
          tele_aligned[position] = tele_pixel[position % 12];
          tele_enable[position] = (tele_capture_word == 2'(position / 12));
        end
      endcase
    end
  end

  for (genvar position = 0; position < 8; position++) begin : g_wide_align
    always_comb begin
      case (wide_capture_offset)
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

  // Load the near line and the preload set
  zfb_clock_gate u_near_gate (
    .clk         (clk),
    .enable      (tele_capture && (tele_capture_target == 3'(NEAR))),
    .test_enable (scan_en),
    .gated_clk   (near_clock)
  );

  always_ff @(posedge near_clock) begin
    for (int position = 0; position < LINE; position++) begin
      if (tele_enable[position]) begin
        near[position] <= tele_aligned[position];
      end
    end
  end

  for (genvar line = 0; line < 5; line++) begin : g_preload
    zfb_clock_gate u_preload_gate (
      .clk         (clk),
      .enable      (tele_capture && (tele_capture_target == 3'(line))),
      .test_enable (scan_en),
      .gated_clk   (preload_clock[line])
    );

    logic [9:0] storage [LINE];

    always_ff @(posedge preload_clock[line]) begin
      for (int position = 0; position < LINE; position++) begin
        if (tele_enable[position]) begin
          storage[position] <= tele_aligned[position];
        end
      end
    end

    assign preload[line] = storage;
  end

  // Load the next wide row
  zfb_clock_gate u_wide_next_gate (
    .clk         (clk),
    .enable      (wide_capture),
    .test_enable (scan_en),
    .gated_clk   (wide_next_clock)
  );

  always_ff @(posedge wide_next_clock) begin
    for (int position = 0; position < 8; position++) begin
      if (wide_enable[position]) begin
        wide_next[position] <= wide_aligned[position];
      end
    end
  end

  // Rotate the active lines by one pixel a cycle. A new pixel row takes the next
  // line turned back by the seven steps that it made in the previous row.
  zfb_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (window_pass || window_row || window_step),
    .test_enable (scan_en),
    .gated_clk   (rows_clock)
  );

  for (genvar line = 0; line < 5; line++) begin : g_rows
    always_ff @(posedge rows_clock) begin
      for (int position = 0; position < LINE; position++) begin
        if (window_pass) begin
          rows[line][position] <= preload[line][position];
        end else if (window_row) begin
          rows[line][position] <= (line == 4) ? near[position] : rows[(line + 1) % 5][(position + LINE - 7) % LINE];
        end else begin
          rows[line][position] <= rows[line][(position + 1) % LINE];
        end
      end
    end
  end

  always_ff @(posedge rows_clock) begin
    for (int position = 0; position < 8; position++) begin
      if (window_pass || window_row) begin
        wide_row[position] <= wide_next[position];
      end else if (position < 7) begin
        wide_row[position] <= wide_row[position + 1];
      end
    end
  end

  // Feed lane dy * PIXELS + dx with pixel dx of line dy
  for (genvar line = 0; line < 5; line++) begin : g_lane_line
    for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_lane_pixel
      assign lane_tele[10*(line*PIXELS + pixel) +: 10] = rows[line][pixel];
    end
  end

  assign lane_wide = wide_row[0];

endmodule
