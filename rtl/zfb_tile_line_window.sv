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
  localparam int INCOMING = 5;
  localparam int GROUPS = (LINE + 3) / 4;

  logic [9:0] tele_pixel [12];
  logic [9:0] wide_pixel [12];
  logic [9:0] tele_aligned [LINE];
  logic [GROUPS-1:0] tele_group;
  logic [9:0] wide_aligned [8];
  logic [1:0] wide_group;

  logic [9:0] loaded [6][LINE];
  logic [9:0] rows [5][LINE];
  logic [9:0] wide_next [8];
  logic [9:0] wide_row [8];

  logic       rows_clock;

  for (genvar pixel = 0; pixel < 12; pixel++) begin : g_pixel
    assign tele_pixel[pixel] = tele_data[10*pixel +: 10];
    assign wide_pixel[pixel] = wide_data[10*pixel +: 10];
  end

  // Align a tele word to the line, by the load's offset of 0, 4 or 8 pixels
  for (genvar position = 0; position < LINE; position++) begin : g_tele_align
    always_comb begin
      case (tele_capture_offset)
        2'd1: tele_aligned[position] = tele_pixel[(position + 4) % 12];
        2'd2: tele_aligned[position] = tele_pixel[(position + 8) % 12];
        default: tele_aligned[position] = tele_pixel[position % 12];
      endcase
    end
  end

  for (genvar position = 0; position < 8; position++) begin : g_wide_align
    always_comb begin
      case (wide_capture_offset)
        2'd1: wide_aligned[position] = wide_pixel[(position + 4) % 12];
        2'd2: wide_aligned[position] = wide_pixel[(position + 8) % 12];
        default: wide_aligned[position] = wide_pixel[position];
      endcase
    end
  end

  // Find the four-pixel groups that the word fills. Offsets and groups are
  // multiples of four pixels, so a group never spans two words.
  for (genvar group = 0; group < GROUPS; group++) begin : g_tele_group
    always_comb begin
      case (tele_capture_offset)
        2'd1: tele_group[group] = (tele_capture_word == 2'((4 * group + 4) / 12));
        2'd2: tele_group[group] = (tele_capture_word == 2'((4 * group + 8) / 12));
        default: tele_group[group] = (tele_capture_word == 2'((4 * group) / 12));
      endcase
    end
  end

  assign wide_group[0] = !wide_capture_word;
  assign wide_group[1] = (wide_capture_word == (wide_capture_offset == 2'd2));

  // Load the preload set and the incoming line, a group at a time
  for (genvar line = 0; line < 6; line++) begin : g_loaded
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int FIRST = 4 * group;
      localparam int LAST = (4 * group + 3 < LINE) ? 4 * group + 3 : LINE - 1;

      logic       group_clock;
      logic [9:0] storage [FIRST:LAST];

      zfb_clock_gate u_gate (
        .clk         (clk),
        .enable      (tele_capture && (tele_capture_target == 3'(line)) && tele_group[group]),
        .test_enable (scan_en),
        .gated_clk   (group_clock)
      );

      always_ff @(posedge group_clock) begin
        for (int position = FIRST; position <= LAST; position++) begin
          storage[position] <= tele_aligned[position];
        end
      end

      for (genvar position = FIRST; position <= LAST; position++) begin : g_position
        assign loaded[line][position] = storage[position];
      end
    end
  end

  // Load the next wide row
  for (genvar group = 0; group < 2; group++) begin : g_wide_next
    logic       group_clock;
    logic [9:0] storage [4];

    zfb_clock_gate u_gate (
      .clk         (clk),
      .enable      (wide_capture && wide_group[group]),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int position = 0; position < 4; position++) begin
        storage[position] <= wide_aligned[4 * group + position];
      end
    end

    for (genvar position = 0; position < 4; position++) begin : g_position
      assign wide_next[4 * group + position] = storage[position];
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
          rows[line][position] <= loaded[line][position];
        end else if (window_row) begin
          rows[line][position] <= (line == 4) ? loaded[INCOMING][position] : rows[(line + 1) % 5][(position + LINE - 7) % LINE];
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
