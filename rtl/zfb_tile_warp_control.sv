// Warp fetch and row release

module zfb_tile_warp_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rflow_valid,
  input  logic [12:0] rflow_data,

  input  logic        block_start,
  input  logic        block_frame_first,
  input  logic        block_band_first,
  input  logic        block_band_last,
  output logic        block_credit,

  output logic        tele_request,
  output logic        tele_bank,
  output logic [7:0]  tele_address,
  input  logic        tele_grant,
  output logic        wide_request,
  output logic        wide_bank,
  output logic [7:0]  wide_address,
  input  logic        wide_grant,

  output logic        tele_capture,
  output logic        tele_capture_word,
  output logic [3:0]  tele_capture_row,
  output logic        wide_capture,
  output logic        wide_capture_word,
  output logic        wide_capture_last,
  output logic [2:0]  wide_capture_row,
  output logic [3:0]  tele_offset,
  output logic [1:0]  wide_offset,
  output logic [2:0]  fraction_x,
  output logic [2:0]  fraction_y,
  output logic        frame_first,

  input  logic [7:0]  tele_free,
  input  logic [7:0]  wide_free,
  input  logic        warped_write,

  output logic [3:0]  tele_release_rows,
  output logic [3:0]  wide_release_rows
);

  localparam int DEPTH = 4;
  localparam int TELE_WORDS = 23;
  localparam int WIDE_WORDS = 22;
  localparam int SLOTS = 22;

  // Give the row offset from a band's first stored row. The ninth row of a block
  // whose dy is +2 pixels lies below the band's rows and has weight 0, so it
  // reads the band's last row instead.
  function automatic logic [3:0] row_offset(input logic band_first, input logic band_last, input logic [3:0] row);
    logic [3:0] band_row;
    band_row = (row > 4'd11) ? 4'd11 : row;
    if (band_first) begin
      row_offset = (band_row < 4'd2) ? 4'd0 : band_row - 4'd2;
    end else if (band_last) begin
      row_offset = (band_row > 4'd9) ? 4'd9 : band_row;
    end else begin
      row_offset = band_row;
    end
  endfunction

  function automatic logic [12:0] next_row(input logic [4:0] slot, input logic [7:0] address,
                                           input logic [4:0] first_word, input logic [7:0] words);
    if (slot == 5'(SLOTS - 1)) begin
      next_row = {5'd0, 3'b000, first_word};
    end else if (slot[0]) begin
      next_row = {slot + 5'd1, address + words};
    end else begin
      next_row = {slot + 5'd1, address};
    end
  endfunction

  logic [2:0]  tag_queue [DEPTH];
  logic [12:0] flow_queue [DEPTH];
  logic [1:0]  tag_head;
  logic [1:0]  tag_tail;
  logic [2:0]  tag_count;
  logic [1:0]  flow_head;
  logic [1:0]  flow_tail;
  logic [2:0]  flow_count;
  logic        take_block;

  logic        busy;
  logic [1:0]  block_age;
  logic        band_first;
  logic        band_last;
  logic [3:0]  origin_row;
  logic [4:0]  column;
  logic [4:0]  block_word;
  logic [3:0]  block_offset;
  logic [4:0]  tele_band_slot;
  logic [4:0]  wide_band_slot;
  logic [4:0]  tele_word_start;

  logic [3:0]  head_start;
  logic [4:0]  head_offset;

  logic [4:0]  tele_first_slot;
  logic [7:0]  tele_first_address;
  logic [4:0]  wide_first_slot;
  logic [7:0]  wide_first_address;

  logic        tele_started;
  logic [3:0]  tele_row;
  logic        tele_word;
  logic [4:0]  tele_slot;
  logic [7:0]  tele_row_address;
  logic        tele_row_free;
  logic        tele_row_gap;

  logic        wide_started;
  logic [3:0]  wide_row;
  logic        wide_word;
  logic [4:0]  wide_slot;
  logic [7:0]  wide_row_address;
  logic [1:0]  wide_words;

  logic [3:0]  warped_rows;
  logic [3:0]  wide_rows;
  logic        block_done;
  logic [3:0]  band_advance;

  logic        tele_stage_valid;
  logic        tele_stage_word;
  logic [3:0]  tele_stage_row;
  logic        wide_stage_valid;
  logic        wide_stage_word;
  logic        wide_stage_last;
  logic [2:0]  wide_stage_row;

  // Queue the tags of blocks in the array and their returned flows
  assign block_credit = (tag_count < 3'(DEPTH));
  assign take_block = !busy && (tag_count != 3'd0) && (flow_count != 3'd0);

  always_ff @(posedge clk) begin
    if (block_start) begin
      tag_queue[tag_tail] <= {block_frame_first, block_band_first, block_band_last};
    end
    if (rflow_valid) begin
      flow_queue[flow_tail] <= rflow_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_head <= '0;
      tag_tail <= '0;
      tag_count <= '0;
      flow_head <= '0;
      flow_tail <= '0;
      flow_count <= '0;
    end else begin
      tag_tail <= tag_tail + {1'b0, block_start};
      tag_head <= tag_head + {1'b0, take_block};
      tag_count <= tag_count + {2'b00, block_start} - {2'b00, take_block};
      flow_tail <= flow_tail + {1'b0, rflow_valid};
      flow_head <= flow_head + {1'b0, take_block};
      flow_count <= flow_count + {2'b00, rflow_valid} - {2'b00, take_block};
    end
  end

  // Split the flow into whole pixels and eighths
  assign head_start = flow_queue[flow_head][6:3] + 4'd8;
  assign head_offset = {1'b0, block_offset} + {1'b0, head_start};

  always_ff @(posedge clk) begin
    if (take_block) begin
      fraction_x <= flow_queue[flow_head][2:0];
      fraction_y <= flow_queue[flow_head][9:7];
      origin_row <= 4'({flow_queue[flow_head][12], flow_queue[flow_head][12:10]} + 4'd2);
      {frame_first, band_first, band_last} <= tag_queue[tag_head];
      if (head_offset >= 5'd12) begin
        tele_offset <= 4'(head_offset - 5'd12);
        tele_word_start <= block_word + 5'd1;
      end else begin
        tele_offset <= head_offset[3:0];
        tele_word_start <= block_word;
      end
    end
  end

  assign wide_words = (block_offset == 4'd8) ? 2'd2 : 2'd1;
  assign wide_offset = block_offset[3:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      block_age <= '0;
    end else begin
      if (take_block) begin
        busy <= 1'b1;
        block_age <= '0;
      end else if (block_done) begin
        busy <= 1'b0;
      end else if (block_age != 2'd2) begin
        block_age <= block_age + 2'd1;
      end
    end
  end

  // Prepare the first tele and wide rows of the block
  zfb_tile_row_address #(.WORDS(TELE_WORDS)) u_tele_first (
    .clk        (clk),
    .band_slot  (tele_band_slot),
    .row_offset (row_offset(band_first, band_last, origin_row)),
    .word       (tele_word_start),
    .slot       (tele_first_slot),
    .address    (tele_first_address)
  );

  zfb_tile_row_address #(.WORDS(WIDE_WORDS)) u_wide_first (
    .clk        (clk),
    .band_slot  (wide_band_slot),
    .row_offset (4'd0),
    .word       (block_word),
    .slot       (wide_first_slot),
    .address    (wide_first_address)
  );

  // Fetch nine rows of two words for every block, so that the warp takes the same
  // bank cycles whatever the flow. Words and rows that the fractions do not need
  // are read and weighted 0. Row r completes buffer row r - 1 and waits until
  // that row is free.
  assign tele_row_free = (tele_row == 4'd0) || tele_free[3'(tele_row - 4'd1)];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tele_started <= 1'b0;
      tele_row <= '0;
      tele_word <= 1'b0;
      tele_slot <= '0;
      tele_row_address <= '0;
    end else if (take_block) begin
      tele_started <= 1'b0;
      tele_row <= '0;
      tele_word <= 1'b0;
    end else if (busy && !tele_started) begin
      if (block_age == 2'd2) begin
        tele_started <= 1'b1;
        tele_slot <= tele_first_slot;
        tele_row_address <= tele_first_address;
      end
    end else if (tele_grant) begin
      if (tele_word) begin
        tele_word <= 1'b0;
        tele_row <= tele_row + 4'd1;
        if (row_offset(band_first, band_last, origin_row + tele_row + 4'd1)
            != row_offset(band_first, band_last, origin_row + tele_row)) begin
          {tele_slot, tele_row_address} <= next_row(tele_slot, tele_row_address, tele_word_start, 8'(TELE_WORDS));
        end
      end else begin
        tele_word <= 1'b1;
      end
    end
  end

  // Leave a cycle after each row, which the buffer needs to interpolate it in two halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tele_row_gap <= 1'b0;
    end else begin
      tele_row_gap <= tele_grant && tele_word;
    end
  end

  assign tele_request = busy && tele_started && !tele_row_gap && (tele_row < 4'd9) && tele_row_free;
  assign tele_bank = tele_slot[0];
  assign tele_address = tele_row_address + {7'b0000000, tele_word};

  // Fetch the wide rows into free buffer rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wide_started <= 1'b0;
      wide_row <= '0;
      wide_word <= 1'b0;
      wide_slot <= '0;
      wide_row_address <= '0;
    end else if (take_block) begin
      wide_started <= 1'b0;
      wide_row <= '0;
      wide_word <= 1'b0;
    end else if (busy && !wide_started) begin
      if (block_age == 2'd2) begin
        wide_started <= 1'b1;
        wide_slot <= wide_first_slot;
        wide_row_address <= wide_first_address;
      end
    end else if (wide_grant) begin
      if (wide_word == 1'(wide_words - 2'd1)) begin
        wide_word <= 1'b0;
        wide_row <= wide_row + 4'd1;
        {wide_slot, wide_row_address} <= next_row(wide_slot, wide_row_address, block_word, 8'(WIDE_WORDS));
      end else begin
        wide_word <= 1'b1;
      end
    end
  end

  assign wide_request = busy && wide_started && (wide_row < 4'd8) && wide_free[wide_row[2:0]];
  assign wide_bank = wide_slot[0];
  assign wide_address = wide_row_address + {7'b0000000, wide_word};

  // Carry the reads to the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tele_stage_valid <= 1'b0;
      tele_capture <= 1'b0;
      wide_stage_valid <= 1'b0;
      wide_capture <= 1'b0;
    end else begin
      tele_stage_valid <= tele_grant;
      tele_capture <= tele_stage_valid;
      wide_stage_valid <= wide_grant;
      wide_capture <= wide_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    tele_stage_word <= tele_word;
    tele_stage_row <= tele_row;
    tele_capture_word <= tele_stage_word;
    tele_capture_row <= tele_stage_row;
    wide_stage_word <= wide_word;
    wide_stage_last <= (wide_word == 1'(wide_words - 2'd1));
    wide_stage_row <= wide_row[2:0];
    wide_capture_word <= wide_stage_word;
    wide_capture_last <= wide_stage_last;
    wide_capture_row <= wide_stage_row;
  end

  // Finish the block when all its rows are in the buffer
  always_ff @(posedge clk) begin
    if (!rst_n || take_block) begin
      warped_rows <= '0;
      wide_rows <= '0;
    end else begin
      warped_rows <= warped_rows + {3'b000, warped_write};
      wide_rows <= wide_rows + {3'b000, wide_capture && wide_capture_last};
    end
  end

  assign block_done = busy && (warped_rows == 4'd8) && (wide_rows == 4'd8);

  // Release the band's rows after its last block, and step to the next block
  assign band_advance = band_first ? 4'd6 : (band_last ? 4'd10 : 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
      block_word <= '0;
      block_offset <= '0;
      tele_band_slot <= '0;
      wide_band_slot <= '0;
      tele_release_rows <= '0;
      wide_release_rows <= '0;
    end else begin
      tele_release_rows <= '0;
      wide_release_rows <= '0;
      if (block_done) begin
        column <= column + 5'd1;
        if (column == 5'd31) begin
          block_word <= '0;
          block_offset <= '0;
          tele_release_rows <= band_advance;
          wide_release_rows <= 4'd8;
          tele_band_slot <= (tele_band_slot + 5'(band_advance) >= 5'(SLOTS))
                          ? tele_band_slot + 5'(band_advance) - 5'(SLOTS)
                          : tele_band_slot + 5'(band_advance);
          wide_band_slot <= (wide_band_slot + 5'd8 >= 5'(SLOTS)) ? wide_band_slot + 5'd8 - 5'(SLOTS)
                                                                 : wide_band_slot + 5'd8;
        end else if (block_offset == 4'd0) begin
          block_offset <= 4'd8;
        end else begin
          block_offset <= block_offset - 4'd4;
          block_word <= block_word + 5'd1;
        end
      end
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

  // Check the queues
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(block_start && (tag_count == 3'(DEPTH))));
      assert (!(rflow_valid && !take_block && (flow_count == 3'(DEPTH))));
      assert (!(rflow_valid && (flow_count >= tag_count) && !block_start));
      assert (!(busy && (warped_rows > 4'd8)));
    end
  end
`endif

endmodule
