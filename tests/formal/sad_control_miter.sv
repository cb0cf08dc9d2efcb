// SAD sequencer against one of its mutants

module sad_control_miter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [8:0] cfg_bands,
  input  logic       tele_row_done,
  input  logic       wide_row_done,
  input  logic [1:0] tele_grant,
  input  logic       wide_grant,
  input  logic       block_credit
);

  localparam int WIDTH = 64;
  localparam int FRAME_FLAG = 54;

  logic [WIDTH-1:0] gold;
  logic [WIDTH-1:0] gate;
  logic             started;

  zfb_tile_sad_control u_gold (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_bands           (cfg_bands),
    .tele_row_done       (tele_row_done),
    .wide_row_done       (wide_row_done),
    .tele_request        (gold[1:0]),
    .tele_bank           (gold[3:2]),
    .tele_address        (gold[19:4]),
    .tele_grant          (tele_grant),
    .wide_request        (gold[20]),
    .wide_bank           (gold[21]),
    .wide_address        (gold[29:22]),
    .wide_grant          (wide_grant),
    .block_credit        (block_credit),
    .block_start         (gold[30]),
    .block_frame_first   (gold[31]),
    .block_band_first    (gold[32]),
    .block_band_last     (gold[33]),
    .tele_capture        (gold[34]),
    .tele_capture_target (gold[37:35]),
    .tele_capture_word   (gold[39:38]),
    .tele_capture_offset (gold[41:40]),
    .wide_capture        (gold[42]),
    .wide_capture_word   (gold[43]),
    .wide_capture_offset (gold[45:44]),
    .window_pass         (gold[46]),
    .window_row          (gold[47]),
    .window_step         (gold[48]),
    .pixel_valid         (gold[49]),
    .pixel_first         (gold[50]),
    .pixel_last          (gold[51]),
    .pass_first          (gold[52]),
    .pass_last           (gold[53]),
    .pass_frame_first    (gold[54]),
    .stat_band           (gold[63:55])
  );

  zfb_tile_sad_control_mutant u_gate (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_bands           (cfg_bands),
    .tele_row_done       (tele_row_done),
    .wide_row_done       (wide_row_done),
    .tele_request        (gate[1:0]),
    .tele_bank           (gate[3:2]),
    .tele_address        (gate[19:4]),
    .tele_grant          (tele_grant),
    .wide_request        (gate[20]),
    .wide_bank           (gate[21]),
    .wide_address        (gate[29:22]),
    .wide_grant          (wide_grant),
    .block_credit        (block_credit),
    .block_start         (gate[30]),
    .block_frame_first   (gate[31]),
    .block_band_first    (gate[32]),
    .block_band_last     (gate[33]),
    .tele_capture        (gate[34]),
    .tele_capture_target (gate[37:35]),
    .tele_capture_word   (gate[39:38]),
    .tele_capture_offset (gate[41:40]),
    .wide_capture        (gate[42]),
    .wide_capture_word   (gate[43]),
    .wide_capture_offset (gate[45:44]),
    .window_pass         (gate[46]),
    .window_row          (gate[47]),
    .window_step         (gate[48]),
    .pixel_valid         (gate[49]),
    .pixel_first         (gate[50]),
    .pixel_last          (gate[51]),
    .pass_first          (gate[52]),
    .pass_last           (gate[53]),
    .pass_frame_first    (gate[54]),
    .stat_band           (gate[63:55])
  );

  // Start in reset; every input is free after the first cycle, resets included
  initial started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Compare every port in every cycle. With FRAME_FLAG_AT_PASS_END the pass's frame flag is compared only in the
  // last pixel cycle of a pass, the one cycle whose flag the tile keeps (two registers on, at cost_valid and
  // cost_last in zfb_tile_sad_lanes and zfb_tile).
`ifdef FRAME_FLAG_AT_PASS_END
  always_comb begin
    assert ({gold[WIDTH-1:FRAME_FLAG+1], gold[FRAME_FLAG-1:0]} == {gate[WIDTH-1:FRAME_FLAG+1], gate[FRAME_FLAG-1:0]});
    if (gold[49] && gold[51]) begin
      assert (gold[FRAME_FLAG] == gate[FRAME_FLAG]);
    end
  end
`else
  always_comb begin
    assert (gold == gate);
  end
`endif

endmodule
