// SAD array sequencer and line loaders

module zfb_tile_sad_control #(
  parameter int SAD_LANES = 40
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [8:0] cfg_bands,
  input  logic       tele_row_done,
  input  logic       wide_row_done,

  output logic [1:0]      tele_request,
  output logic [1:0]      tele_bank,
  output logic [1:0][7:0] tele_address,
  input  logic [1:0]      tele_grant,
  output logic            wide_request,
  output logic            wide_bank,
  output logic [7:0]      wide_address,
  input  logic            wide_grant,

  input  logic       block_credit,
  output logic       block_start,
  output logic       block_frame_first,
  output logic       block_band_first,
  output logic       block_band_last,

  output logic       tele_capture,
  output logic [2:0] tele_capture_target,
  output logic [1:0] tele_capture_word,
  output logic [1:0] tele_capture_offset,
  output logic       wide_capture,
  output logic       wide_capture_word,
  output logic [1:0] wide_capture_offset,

  output logic       window_pass,
  output logic       window_row,
  output logic       window_step,

  output logic       pixel_valid,
  output logic       pixel_first,
  output logic       pixel_last,
  output logic       pass_first,
  output logic       pass_last,
  output logic       pass_frame_first,

  output logic [8:0] stat_band
);

  localparam int PIXELS = SAD_LANES / 5;
  localparam int PASSES = 80 / SAD_LANES;
  localparam int LINE = PIXELS + 7;
  localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1;
  localparam int TELE_WORDS = 23;
  localparam int WIDE_WORDS = 22;
  localparam int SLOTS = 22;
  localparam int INCOMING = 5;

  // Give the row offset from a band's first stored row
  function automatic logic [3:0] row_offset(input logic band_first, input logic band_last, input logic [3:0] row);
    if (band_first) begin
      row_offset = (row < 4'd2) ? 4'd0 : row - 4'd2;
    end else if (band_last) begin
      row_offset = (row > 4'd9) ? 4'd9 : row;
    end else begin
      row_offset = row;
    end
  endfunction

  // Count the words that a line load reads
  function automatic logic [1:0] tele_words(input logic [3:0] offset);
    tele_words = 2'((int'(offset) + LINE - 1) / 12 + 1);
  endfunction

  function automatic logic [1:0] wide_words(input logic [3:0] offset);
    wide_words = (offset == 4'd8) ? 2'd2 : 2'd1;
  endfunction

  // Step a row address to the next slot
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

  // Front pass, whose first rows are preloaded
  logic [PASS_BITS-1:0] front_pass;
  logic [4:0] front_column;
  logic [8:0] front_band;
  logic [8:0] front_bands;
  logic       front_band_first;
  logic       front_band_last;
  logic [4:0] front_tele_slot;
  logic [4:0] front_wide_slot;
  logic [4:0] front_block_word;
  logic [3:0] front_block_offset;
  logic [4:0] front_pass_word;
  logic [3:0] front_pass_offset;
  logic [4:0] front_pass_next_offset;
  logic [1:0] front_age;
  logic       front_frame_first;
  logic       front_admitted;
  logic       front_band_end;
  logic [3:0] front_band_advance;
  logic [4:0] tele_rows_ready;
  logic [4:0] wide_rows_ready;

  logic [4:0] front_row0_slot;
  logic [7:0] front_row0_address;
  logic [4:0] front_row5_slot;
  logic [7:0] front_row5_address;
  logic [4:0] front_wide_row_slot;
  logic [7:0] front_wide_row_address;

  // Current pass in the array
  logic [PASS_BITS-1:0] current_pass;
  logic [8:0] current_band;
  logic       current_band_first;
  logic       current_band_last;
  logic       current_frame_first;
  logic [4:0] current_pass_word;
  logic [3:0] current_pass_offset;

  logic       pixel_active;
  logic [2:0] pixel_row;
  logic [2:0] pixel_column;
  logic       row_end;
  logic       pass_end;
  logic       pass_start;
  logic       row_step;
  logic       pixel_step;

  logic [3:0] incoming_row;
  logic [1:0] incoming_word;
  logic [4:0] incoming_slot;
  logic [7:0] incoming_address;
  logic       incoming_full;
  logic       incoming_request;

  logic [2:0] preload_row;
  logic [1:0] preload_word;
  logic [4:0] preload_slot;
  logic [7:0] preload_address;
  logic       preload_started;
  logic       preload_full;
  logic       preload_request;

  logic       wide_front;
  logic       wide_started;
  logic [1:0] wide_word;
  logic [4:0] wide_slot;
  logic [7:0] wide_row_address;
  logic [4:0] wide_block_word;
  logic [3:0] wide_offset;
  logic       wide_full;

  logic       tele_stage_valid;
  logic [2:0] tele_stage_target;
  logic [1:0] tele_stage_word;
  logic [1:0] tele_stage_offset;
  logic       tele_stage_last;
  logic       tele_capture_last;
  logic       wide_stage_valid;
  logic       wide_stage_word;
  logic [1:0] wide_stage_offset;
  logic       wide_stage_last;
  logic       wide_capture_last;

  // Admit a pass once all rows of its band are written
  assign front_frame_first = front_band_first && (front_column == 5'd0);
  assign front_admitted = (tele_rows_ready >= ((front_band_first || front_band_last) ? 5'd10 : 5'd12))
                       && (wide_rows_ready >= 5'd8);
  assign front_band_end = pass_start && (front_pass == PASS_BITS'(PASSES - 1)) && (front_column == 5'd31);
  assign front_band_advance = front_band_first ? 4'd6 : (front_band_last ? 4'd10 : 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tele_rows_ready <= '0;
      wide_rows_ready <= '0;
    end else begin
      tele_rows_ready <= tele_rows_ready + {4'b0000, tele_row_done} - (front_band_end ? {1'b0, front_band_advance} : 5'd0);
      wide_rows_ready <= wide_rows_ready + {4'b0000, wide_row_done} - (front_band_end ? 5'd8 : 5'd0);
    end
  end

  assign front_pass_next_offset = {1'b0, front_pass_offset} + 5'(PIXELS);

  // Take the band count at the frame's first pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_bands <= 9'd2;
    end else if (front_frame_first && (front_pass == '0)) begin
      front_bands <= cfg_bands;
    end
  end

  // Step the front through passes, blocks, bands and frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_pass <= '0;
      front_column <= '0;
      front_band <= '0;
      front_band_first <= 1'b1;
      front_band_last <= 1'b0;
      front_tele_slot <= '0;
      front_wide_slot <= '0;
      front_block_word <= '0;
      front_block_offset <= '0;
      front_pass_word <= '0;
      front_pass_offset <= '0;
    end else if (pass_start) begin
      if (front_pass != PASS_BITS'(PASSES - 1)) begin
        front_pass <= front_pass + 1'b1;
        if (front_pass_next_offset >= 5'd12) begin
          front_pass_offset <= 4'(front_pass_next_offset - 5'd12);
          front_pass_word <= front_pass_word + 5'd1;
        end else begin
          front_pass_offset <= 4'(front_pass_next_offset);
        end
      end else begin
        front_pass <= '0;
        if (front_column != 5'd31) begin
          front_column <= front_column + 5'd1;
          if (front_block_offset == 4'd0) begin
            front_block_offset <= 4'd8;
            front_pass_offset <= 4'd8;
            front_pass_word <= front_block_word;
          end else begin
            front_block_offset <= front_block_offset - 4'd4;
            front_block_word <= front_block_word + 5'd1;
            front_pass_offset <= front_block_offset - 4'd4;
            front_pass_word <= front_block_word + 5'd1;
          end
        end else begin
          front_column <= '0;
          front_block_word <= '0;
          front_block_offset <= '0;
          front_pass_word <= '0;
          front_pass_offset <= '0;
          front_tele_slot <= (front_tele_slot + 5'(front_band_advance) >= 5'(SLOTS))
                           ? front_tele_slot + 5'(front_band_advance) - 5'(SLOTS)
                           : front_tele_slot + 5'(front_band_advance);
          front_wide_slot <= (front_wide_slot + 5'd8 >= 5'(SLOTS)) ? front_wide_slot + 5'd8 - 5'(SLOTS)
                                                                   : front_wide_slot + 5'd8;
          if (front_band_last) begin
            front_band <= '0;
            front_band_first <= 1'b1;
            front_band_last <= 1'b0;
          end else begin
            front_band <= front_band + 9'd1;
            front_band_first <= 1'b0;
            front_band_last <= (front_band + 9'd2 == front_bands);
          end
        end
      end
    end
  end

  // Count cycles since the front moved
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_age <= '0;
    end else if (pass_start) begin
      front_age <= '0;
    end else if (front_age != 2'd2) begin
      front_age <= front_age + 2'd1;
    end
  end

  // Prepare the front's first addresses
  zfb_tile_row_address #(.WORDS(TELE_WORDS)) u_front_row0 (
    .clk        (clk),
    .band_slot  (front_tele_slot),
    .row_offset (row_offset(front_band_first, front_band_last, 4'd0)),
    .word       (front_pass_word),
    .slot       (front_row0_slot),
    .address    (front_row0_address)
  );

  zfb_tile_row_address #(.WORDS(TELE_WORDS)) u_front_row5 (
    .clk        (clk),
    .band_slot  (front_tele_slot),
    .row_offset (row_offset(front_band_first, front_band_last, 4'd5)),
    .word       (front_pass_word),
    .slot       (front_row5_slot),
    .address    (front_row5_address)
  );

  zfb_tile_row_address #(.WORDS(WIDE_WORDS)) u_front_wide_row (
    .clk        (clk),
    .band_slot  (front_wide_slot),
    .row_offset (4'd0),
    .word       (front_block_word),
    .slot       (front_wide_row_slot),
    .address    (front_wide_row_address)
  );

  // Start a pass when its preloads are in and the warp has room
  assign row_end = pixel_active && (pixel_column == 3'd7);
  assign pass_end = row_end && (pixel_row == 3'd7);
  assign pass_start = (!pixel_active || pass_end) && preload_full && wide_full
                   && ((front_pass != '0) || block_credit);
  assign row_step = row_end && !pass_end;
  assign pixel_step = pixel_active && !row_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_active <= 1'b0;
      pixel_row <= '0;
      pixel_column <= '0;
    end else if (pass_start) begin
      pixel_active <= 1'b1;
      pixel_row <= '0;
      pixel_column <= '0;
    end else if (pass_end) begin
      pixel_active <= 1'b0;
    end else if (row_step) begin
      pixel_row <= pixel_row + 3'd1;
      pixel_column <= '0;
    end else if (pixel_step) begin
      pixel_column <= pixel_column + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_pass <= '0;
      current_band <= '0;
      current_band_first <= 1'b0;
      current_band_last <= 1'b0;
      current_frame_first <= 1'b0;
      current_pass_word <= '0;
      current_pass_offset <= '0;
    end else if (pass_start) begin
      current_pass <= front_pass;
      current_band <= front_band;
      current_band_first <= front_band_first;
      current_band_last <= front_band_last;
      current_frame_first <= front_frame_first;
      current_pass_word <= front_pass_word;
      current_pass_offset <= front_pass_offset;
    end
  end

  // Load rows 5 to 11 into the incoming line, one each pixel row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_row <= 4'd12;
      incoming_word <= '0;
      incoming_slot <= '0;
      incoming_address <= '0;
    end else if (pass_start) begin
      incoming_row <= 4'd5;
      incoming_word <= '0;
      incoming_slot <= front_row5_slot;
      incoming_address <= front_row5_address;
    end else if (row_step) begin
      incoming_row <= incoming_row + 4'd1;
      incoming_word <= '0;
      if (row_offset(current_band_first, current_band_last, incoming_row + 4'd1)
          != row_offset(current_band_first, current_band_last, incoming_row)) begin
        {incoming_slot, incoming_address} <= next_row(incoming_slot, incoming_address, current_pass_word, 8'(TELE_WORDS));
      end
    end else if (tele_grant[0]) begin
      incoming_word <= incoming_word + 2'd1;
    end
  end

  assign incoming_request = pixel_active && (incoming_row <= 4'd11) && (incoming_word < tele_words(current_pass_offset));
  assign tele_request[0] = incoming_request;
  assign tele_bank[0] = incoming_slot[0];
  assign tele_address[0] = incoming_address + {6'b000000, incoming_word};

  // Preload rows 0 to 4 of the front pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preload_row <= '0;
      preload_word <= '0;
      preload_started <= 1'b0;
      preload_slot <= '0;
      preload_address <= '0;
    end else if (pass_start) begin
      preload_row <= '0;
      preload_word <= '0;
      preload_started <= 1'b0;
    end else if (!preload_started) begin
      if ((front_age == 2'd2) && front_admitted) begin
        preload_started <= 1'b1;
        preload_slot <= front_row0_slot;
        preload_address <= front_row0_address;
      end
    end else if (tele_grant[1]) begin
      if (preload_word == tele_words(front_pass_offset) - 2'd1) begin
        preload_word <= '0;
        preload_row <= preload_row + 3'd1;
        if (row_offset(front_band_first, front_band_last, {1'b0, preload_row} + 4'd1)
            != row_offset(front_band_first, front_band_last, {1'b0, preload_row})) begin
          {preload_slot, preload_address} <= next_row(preload_slot, preload_address, front_pass_word, 8'(TELE_WORDS));
        end
      end else begin
        preload_word <= preload_word + 2'd1;
      end
    end
  end

  assign preload_request = preload_started && (preload_row < 3'd5);
  assign tele_request[1] = preload_request;
  assign tele_bank[1] = preload_slot[0];
  assign tele_address[1] = preload_address + {6'b000000, preload_word};

  // Carry each tele read to its line register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tele_stage_valid <= 1'b0;
      tele_capture <= 1'b0;
    end else begin
      tele_stage_valid <= tele_grant[0] || tele_grant[1];
      tele_capture <= tele_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tele_grant[0]) begin
      tele_stage_target <= 3'(INCOMING);
      tele_stage_word <= incoming_word;
      tele_stage_offset <= current_pass_offset[3:2];
      tele_stage_last <= (incoming_word == tele_words(current_pass_offset) - 2'd1);
    end else begin
      tele_stage_target <= preload_row;
      tele_stage_word <= preload_word;
      tele_stage_offset <= front_pass_offset[3:2];
      tele_stage_last <= (preload_row == 3'd4) && (preload_word == tele_words(front_pass_offset) - 2'd1);
    end
    tele_capture_target <= tele_stage_target;
    tele_capture_word <= tele_stage_word;
    tele_capture_offset <= tele_stage_offset;
    tele_capture_last <= tele_stage_last;
  end

  // Mark the incoming line and the preload set full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_full <= 1'b0;
      preload_full <= 1'b0;
    end else begin
      if (tele_capture && tele_capture_last && (tele_capture_target == 3'(INCOMING))) begin
        incoming_full <= 1'b1;
      end else if (row_step) begin
        incoming_full <= 1'b0;
      end
      if (tele_capture && tele_capture_last && (tele_capture_target != 3'(INCOMING))) begin
        preload_full <= 1'b1;
      end else if (pass_start) begin
        preload_full <= 1'b0;
      end
    end
  end

  // Load the next wide row, or the front's row 0 during row 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wide_front <= 1'b1;
      wide_started <= 1'b0;
      wide_word <= '0;
      wide_slot <= '0;
      wide_row_address <= '0;
      wide_block_word <= '0;
      wide_offset <= '0;
    end else if (pass_start) begin
      wide_front <= 1'b0;
      wide_word <= '0;
      {wide_slot, wide_row_address} <= next_row(wide_slot, wide_row_address, wide_block_word, 8'(WIDE_WORDS));
    end else if (row_step) begin
      wide_word <= '0;
      if (pixel_row == 3'd6) begin
        wide_front <= 1'b1;
        wide_started <= 1'b0;
      end else begin
        {wide_slot, wide_row_address} <= next_row(wide_slot, wide_row_address, wide_block_word, 8'(WIDE_WORDS));
      end
    end else if (wide_front && !wide_started) begin
      if ((front_age == 2'd2) && front_admitted) begin
        wide_started <= 1'b1;
        wide_slot <= front_wide_row_slot;
        wide_row_address <= front_wide_row_address;
        wide_block_word <= front_block_word;
        wide_offset <= front_block_offset;
      end
    end else if (wide_grant) begin
      wide_word <= wide_word + 2'd1;
    end
  end

  assign wide_request = wide_started && (wide_word < wide_words(wide_offset));
  assign wide_bank = wide_slot[0];
  assign wide_address = wide_row_address + {6'b000000, wide_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wide_stage_valid <= 1'b0;
      wide_capture <= 1'b0;
    end else begin
      wide_stage_valid <= wide_grant;
      wide_capture <= wide_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    wide_stage_word <= wide_word[0];
    wide_stage_offset <= wide_offset[3:2];
    wide_stage_last <= (wide_word == wide_words(wide_offset) - 2'd1);
    wide_capture_word <= wide_stage_word;
    wide_capture_offset <= wide_stage_offset;
    wide_capture_last <= wide_stage_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wide_full <= 1'b0;
    end else if (wide_capture && wide_capture_last) begin
      wide_full <= 1'b1;
    end else if (pass_start || row_step) begin
      wide_full <= 1'b0;
    end
  end

  // Tell the warp about each new block
  assign block_start = pass_start && (front_pass == '0);
  assign block_frame_first = front_frame_first;
  assign block_band_first = front_band_first;
  assign block_band_last = front_band_last;

  // Drive the window and the lanes
  assign window_pass = pass_start;
  assign window_row = row_step;
  assign window_step = pixel_step;

  assign pixel_valid = pixel_active;
  assign pixel_first = (pixel_row == 3'd0) && (pixel_column == 3'd0);
  assign pixel_last = pass_end;
  assign pass_first = (current_pass == '0);
  assign pass_last = (current_pass == PASS_BITS'(PASSES - 1));
  assign pass_frame_first = current_frame_first;

  assign stat_band = current_band;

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

  // Check that every line is in place when the array needs it
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(row_step && !(incoming_full && wide_full)));
      assert (!(tele_capture && tele_capture_last && (tele_capture_target == 3'(INCOMING)) && incoming_full));
      assert (!(wide_capture && wide_capture_last && wide_full));
      assert (!(pass_start && (front_age != 2'd2)));
      assert (int'(tele_rows_ready) <= SLOTS);
      assert (int'(wide_rows_ready) <= SLOTS);
    end
  end
`endif

endmodule
