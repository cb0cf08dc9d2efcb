// Search tile

module zfb_tile #(
  parameter int SAD_LANES = 40
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [39:0] tele_tdata,
  input  logic        tele_tvalid,
  input  logic        tele_tuser,
  input  logic        tele_tlast,
  output logic        tele_tready,

  input  logic [39:0] wide_tdata,
  input  logic        wide_tvalid,
  input  logic        wide_tuser,
  input  logic        wide_tlast,
  output logic        wide_tready,

  output logic [20:0] flow_tdata,
  output logic        flow_tvalid,
  output logic        flow_tuser,

  input  logic [12:0] rflow_tdata,
  input  logic        rflow_tvalid,

  output logic [79:0] warp_tdata,
  output logic        warp_tvalid,
  output logic        warp_tuser,
  output logic        warp_tlast,
  input  logic        warp_tready,

  input  logic [8:0]  cfg_bands,
  input  logic        cfg_take,
  output logic [8:0]  stat_band,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic        rst_n_q;
  logic [8:0]  cfg_bands_q;
  logic        cfg_take_q;
  logic [8:0]  frame_bands;
  logic        rflow_valid_q;
  logic [12:0] rflow_data_q;
  logic        warp_ready_q;

  logic        tele_beat_valid;
  logic [41:0] tele_beat;
  logic        tele_beat_ready;
  logic        wide_beat_valid;
  logic [41:0] wide_beat;
  logic        wide_beat_ready;

  logic [2:0]       tele_request;
  logic [2:0]       tele_bank;
  logic [2:0][7:0]  tele_address;
  logic [2:0]       tele_grant;
  logic [119:0]     tele_read_data;
  logic             tele_row_done;
  logic [3:0]       tele_release_rows;
  logic [1:0]       wide_request;
  logic [1:0]       wide_bank;
  logic [1:0][7:0]  wide_address;
  logic [1:0]       wide_grant;
  logic [119:0]     wide_read_data;
  logic             wide_row_done;
  logic [3:0]       wide_release_rows;

  logic       block_credit;
  logic       block_start;
  logic       block_frame_first;
  logic       block_band_first;
  logic       block_band_last;

  logic       line_tele_capture;
  logic [2:0] line_tele_target;
  logic [1:0] line_tele_word;
  logic [1:0] line_tele_offset;
  logic       line_wide_capture;
  logic       line_wide_word;
  logic [1:0] line_wide_offset;
  logic       window_pass;
  logic       window_row;
  logic       window_step;

  logic       pixel_valid;
  logic       pixel_first;
  logic       pixel_last;
  logic       pass_first;
  logic       pass_last;
  logic       pass_frame_first;
  logic [SAD_LANES*10-1:0] lane_tele;
  logic [9:0] lane_wide;

  logic                    cost_valid;
  logic                    cost_first;
  logic                    cost_last;
  logic                    cost_frame_first;
  logic [SAD_LANES*16-1:0] costs;
  logic                    flow_valid;
  logic [20:0]             flow_word;
  logic                    flow_frame_first;

  logic       warp_tele_capture;
  logic       warp_tele_word;
  logic [3:0] warp_tele_row;
  logic       warp_wide_capture;
  logic       warp_wide_word;
  logic       warp_wide_last;
  logic [2:0] warp_wide_row;
  logic [3:0] warp_tele_offset;
  logic [1:0] warp_wide_offset;
  logic [2:0] warp_fraction_x;
  logic [2:0] warp_fraction_y;
  logic       warp_frame_first;
  logic [7:0] warp_tele_free;
  logic [7:0] warp_wide_free;
  logic       warp_written;

  // Register the reset and the partition inputs
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    cfg_bands_q <= cfg_bands;
    rflow_data_q <= rflow_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cfg_take_q <= 1'b0;
    end else begin
      cfg_take_q <= cfg_take;
    end
  end

  // Keep each taken frame's band count until the SAD array starts that frame
  zfb_frame_settings #(.WIDTH(9), .READERS(1)) u_frame_settings (
    .clk      (clk),
    .rst_n    (rst_n_q),
    .take     (cfg_take_q),
    .settings (cfg_bands_q),
    .advance  (block_start && block_frame_first),
    .current  (frame_bands)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      rflow_valid_q <= 1'b0;
      warp_ready_q <= 1'b0;
    end else begin
      rflow_valid_q <= rflow_tvalid;
      warp_ready_q <= warp_tready;
    end
  end

  // Receive the stripe streams
  zfb_skid_buffer #(.WIDTH(42), .DEPTH(8), .SLACK(6)) u_tele_receive (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .in_valid  (tele_tvalid),
    .in_data   ({tele_tuser, tele_tlast, tele_tdata}),
    .in_ready  (tele_tready),
    .out_valid (tele_beat_valid),
    .out_data  (tele_beat),
    .out_ready (tele_beat_ready)
  );

  zfb_skid_buffer #(.WIDTH(42), .DEPTH(8), .SLACK(6)) u_wide_receive (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .in_valid  (wide_tvalid),
    .in_data   ({wide_tuser, wide_tlast, wide_tdata}),
    .in_ready  (wide_tready),
    .out_valid (wide_beat_valid),
    .out_data  (wide_beat),
    .out_ready (wide_beat_ready)
  );

  // Row caches
  zfb_tile_row_cache #(.WORDS(23), .READERS(3)) u_tele_cache (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .beat_valid   (tele_beat_valid),
    .beat_data    (tele_beat[39:0]),
    .beat_first   (tele_beat[41]),
    .beat_last    (tele_beat[40]),
    .beat_ready   (tele_beat_ready),
    .read_request (tele_request),
    .read_bank    (tele_bank),
    .read_address (tele_address),
    .read_grant   (tele_grant),
    .read_data    (tele_read_data),
    .row_done     (tele_row_done),
    .release_rows (tele_release_rows)
  );

  zfb_tile_row_cache #(.WORDS(22), .READERS(2)) u_wide_cache (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .beat_valid   (wide_beat_valid),
    .beat_data    (wide_beat[39:0]),
    .beat_first   (wide_beat[41]),
    .beat_last    (wide_beat[40]),
    .beat_ready   (wide_beat_ready),
    .read_request (wide_request),
    .read_bank    (wide_bank),
    .read_address (wide_address),
    .read_grant   (wide_grant),
    .read_data    (wide_read_data),
    .row_done     (wide_row_done),
    .release_rows (wide_release_rows)
  );

  // SAD array
  zfb_tile_sad_control #(.SAD_LANES(SAD_LANES)) u_sad_control (
    .clk                 (clk),
    .rst_n               (rst_n_q),
    .cfg_bands           (frame_bands),
    .tele_row_done       (tele_row_done),
    .wide_row_done       (wide_row_done),
    .tele_request        (tele_request[1:0]),
    .tele_bank           (tele_bank[1:0]),
    .tele_address        (tele_address[1:0]),
    .tele_grant          (tele_grant[1:0]),
    .wide_request        (wide_request[0]),
    .wide_bank           (wide_bank[0]),
    .wide_address        (wide_address[0]),
    .wide_grant          (wide_grant[0]),
    .block_credit        (block_credit),
    .block_start         (block_start),
    .block_frame_first   (block_frame_first),
    .block_band_first    (block_band_first),
    .block_band_last     (block_band_last),
    .tele_capture        (line_tele_capture),
    .tele_capture_target (line_tele_target),
    .tele_capture_word   (line_tele_word),
    .tele_capture_offset (line_tele_offset),
    .wide_capture        (line_wide_capture),
    .wide_capture_word   (line_wide_word),
    .wide_capture_offset (line_wide_offset),
    .window_pass         (window_pass),
    .window_row          (window_row),
    .window_step         (window_step),
    .pixel_valid         (pixel_valid),
    .pixel_first         (pixel_first),
    .pixel_last          (pixel_last),
    .pass_first          (pass_first),
    .pass_last           (pass_last),
    .pass_frame_first    (pass_frame_first),
    .stat_band           (stat_band)
  );

  zfb_tile_line_window #(.SAD_LANES(SAD_LANES)) u_line_window (
    .clk                 (clk),
    .scan_en             (scan_en),
    .tele_data           (tele_read_data),
    .tele_capture        (line_tele_capture),
    .tele_capture_target (line_tele_target),
    .tele_capture_word   (line_tele_word),
    .tele_capture_offset (line_tele_offset),
    .wide_data           (wide_read_data),
    .wide_capture        (line_wide_capture),
    .wide_capture_word   (line_wide_word),
    .wide_capture_offset (line_wide_offset),
    .window_pass         (window_pass),
    .window_row          (window_row),
    .window_step         (window_step),
    .lane_tele           (lane_tele),
    .lane_wide           (lane_wide)
  );

  zfb_tile_sad_lanes #(.SAD_LANES(SAD_LANES)) u_sad_lanes (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .lane_tele        (lane_tele),
    .lane_wide        (lane_wide),
    .pixel_valid      (pixel_valid),
    .pixel_first      (pixel_first),
    .pixel_last       (pixel_last),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .pass_frame_first (pass_frame_first),
    .cost_valid       (cost_valid),
    .cost_first       (cost_first),
    .cost_last        (cost_last),
    .cost_frame_first (cost_frame_first),
    .costs            (costs)
  );

  // Flow estimate
  zfb_tile_flow_estimator #(.SAD_LANES(SAD_LANES)) u_flow_estimator (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .cost_valid (cost_valid),
    .cost_first (cost_first),
    .cost_last  (cost_last),
    .costs      (costs),
    .flow_valid (flow_valid),
    .flow_word  (flow_word)
  );

  // Keep the frame flag of the block in the estimator
  always_ff @(posedge clk) begin
    if (cost_valid && cost_last) begin
      flow_frame_first <= cost_frame_first;
    end
  end

  // Register the raw flow out
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      flow_tvalid <= 1'b0;
      flow_tuser <= 1'b0;
    end else begin
      flow_tvalid <= flow_valid;
      flow_tuser <= flow_valid && flow_frame_first;
    end
  end

  always_ff @(posedge clk) begin
    if (flow_valid) begin
      flow_tdata <= flow_word;
    end
  end

  // Warp
  zfb_tile_warp_control u_warp_control (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .rflow_valid       (rflow_valid_q),
    .rflow_data        (rflow_data_q),
    .block_start       (block_start),
    .block_frame_first (block_frame_first),
    .block_band_first  (block_band_first),
    .block_band_last   (block_band_last),
    .block_credit      (block_credit),
    .tele_request      (tele_request[2]),
    .tele_bank         (tele_bank[2]),
    .tele_address      (tele_address[2]),
    .tele_grant        (tele_grant[2]),
    .wide_request      (wide_request[1]),
    .wide_bank         (wide_bank[1]),
    .wide_address      (wide_address[1]),
    .wide_grant        (wide_grant[1]),
    .tele_capture      (warp_tele_capture),
    .tele_capture_word (warp_tele_word),
    .tele_capture_row  (warp_tele_row),
    .wide_capture      (warp_wide_capture),
    .wide_capture_word (warp_wide_word),
    .wide_capture_last (warp_wide_last),
    .wide_capture_row  (warp_wide_row),
    .tele_offset       (warp_tele_offset),
    .wide_offset       (warp_wide_offset),
    .fraction_x        (warp_fraction_x),
    .fraction_y        (warp_fraction_y),
    .frame_first       (warp_frame_first),
    .tele_free         (warp_tele_free),
    .wide_free         (warp_wide_free),
    .warped_write      (warp_written),
    .tele_release_rows (tele_release_rows),
    .wide_release_rows (wide_release_rows)
  );

  zfb_tile_warp_buffer u_warp_buffer (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .tele_data         (tele_read_data),
    .wide_data         (wide_read_data),
    .tele_capture      (warp_tele_capture),
    .tele_capture_word (warp_tele_word),
    .tele_capture_row  (warp_tele_row),
    .wide_capture      (warp_wide_capture),
    .wide_capture_word (warp_wide_word),
    .wide_capture_last (warp_wide_last),
    .wide_capture_row  (warp_wide_row),
    .tele_offset       (warp_tele_offset),
    .wide_offset       (warp_wide_offset),
    .fraction_x        (warp_fraction_x),
    .fraction_y        (warp_fraction_y),
    .frame_first       (warp_frame_first),
    .tele_free         (warp_tele_free),
    .wide_free         (warp_wide_free),
    .warped_write      (warp_written),
    .warp_ready        (warp_ready_q),
    .warp_tdata        (warp_tdata),
    .warp_tvalid       (warp_tvalid),
    .warp_tuser        (warp_tuser),
    .warp_tlast        (warp_tlast)
  );

  // Leave the scan chains to the flow
  assign scan_out = 2'b00;

endmodule
