// Search tile unit bench

module zfb_tile_tb #(
  parameter int SAD_LANES = 40
);

  localparam int TELE_BEATS = 68;
  localparam int WIDE_BEATS = 64;
  localparam int LINE_CYCLES = 256;
  localparam int MAX_FRAMES = 4;
  localparam int RFLOW_DELAY = 8;
  localparam int MAX_LINES = 512;
  localparam int MAX_BLOCKS = MAX_LINES * 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic [39:0] tele_tdata;
  logic        tele_tvalid;
  logic        tele_tuser;
  logic        tele_tlast;
  logic        tele_tready;
  logic [39:0] wide_tdata;
  logic        wide_tvalid;
  logic        wide_tuser;
  logic        wide_tlast;
  logic        wide_tready;
  logic [20:0] flow_tdata;
  logic        flow_tvalid;
  logic        flow_tuser;
  logic [12:0] rflow_tdata;
  logic        rflow_tvalid;
  logic [79:0] warp_tdata;
  logic        warp_tvalid;
  logic        warp_tuser;
  logic        warp_tlast;
  logic        warp_tready;
  logic [8:0]  cfg_bands;
  logic        cfg_take;
  logic [8:0]  stat_band;
  logic [1:0]  scan_out;

  zfb_tile #(.SAD_LANES(SAD_LANES)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tele_tdata   (tele_tdata),
    .tele_tvalid  (tele_tvalid),
    .tele_tuser   (tele_tuser),
    .tele_tlast   (tele_tlast),
    .tele_tready  (tele_tready),
    .wide_tdata   (wide_tdata),
    .wide_tvalid  (wide_tvalid),
    .wide_tuser   (wide_tuser),
    .wide_tlast   (wide_tlast),
    .wide_tready  (wide_tready),
    .flow_tdata   (flow_tdata),
    .flow_tvalid  (flow_tvalid),
    .flow_tuser   (flow_tuser),
    .rflow_tdata  (rflow_tdata),
    .rflow_tvalid (rflow_tvalid),
    .warp_tdata   (warp_tdata),
    .warp_tvalid  (warp_tvalid),
    .warp_tuser   (warp_tuser),
    .warp_tlast   (warp_tlast),
    .warp_tready  (warp_tready),
    .cfg_bands    (cfg_bands),
    .cfg_take     (cfg_take),
    .stat_band    (stat_band),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out)
  );

  always #0.5 clk = ~clk;

  // Case files
  string       case_dir;
  int          tile;
  int          stall;
  int          paced;
  logic [31:0] settings [1 + 5 * MAX_FRAMES];
  logic [39:0] tele_beats [MAX_LINES * TELE_BEATS];
  logic [39:0] wide_beats [MAX_LINES * WIDE_BEATS];
  logic [23:0] flow_words [MAX_BLOCKS];
  logic [15:0] rflow_words [MAX_BLOCKS];
  logic [79:0] warp_beats [16 * MAX_BLOCKS];
  int          frames;
  int          frame_bands [MAX_FRAMES];
  int          frame_first_line [MAX_FRAMES + 1];
  int          frame_first_block [MAX_FRAMES + 1];
  int          lines;
  int          blocks;
  int          errors = 0;
  longint      cycle = 0;
  longint      run_cycle = 0;
  int          reset_at;

  function automatic int count_words(string path);
    int handle;
    int count;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    count = 0;
    while ($fgets(text, handle)) begin
      if ((text.len() > 1) && (text.substr(0, 1) != "//")) begin
        count++;
      end
    end
    $fclose(handle);
    return count;
  endfunction

  // Stream sources with the ready loop of the top: a repeater and a register each way
  logic tele_ready_repeat;
  logic tele_ready_seen;
  logic wide_ready_repeat;
  logic wide_ready_seen;
  int   tele_sent;
  int   wide_sent;
  logic [41:0] tele_source;
  logic        tele_source_valid;
  logic [41:0] wide_source;
  logic        wide_source_valid;

  function automatic int line_frame(int line);
    for (int frame = 0; frame < frames; frame++) begin
      if (line < frame_first_line[frame + 1]) begin
        return frame;
      end
    end
    return frames - 1;
  endfunction

  function automatic logic stream_may_send(int sent, int per_line);
    int line;
    line = sent / per_line;
    if (sent >= lines * per_line) begin
      return 1'b0;
    end
    if (paced && (run_cycle < longint'(line) * LINE_CYCLES)) begin
      return 1'b0;
    end
    if (stall && (($urandom % 8) == 0)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tele_ready_repeat <= 1'b0;
      tele_ready_seen <= 1'b0;
      wide_ready_repeat <= 1'b0;
      wide_ready_seen <= 1'b0;
      tele_source_valid <= 1'b0;
      wide_source_valid <= 1'b0;
      tele_tvalid <= 1'b0;
      wide_tvalid <= 1'b0;
      tele_sent <= 0;
      wide_sent <= 0;
    end else begin
      tele_ready_repeat <= tele_tready;
      tele_ready_seen <= tele_ready_repeat;
      wide_ready_repeat <= wide_tready;
      wide_ready_seen <= wide_ready_repeat;

      tele_source_valid <= 1'b0;
      if (tele_ready_seen && stream_may_send(tele_sent, TELE_BEATS)) begin
        tele_source_valid <= 1'b1;
        tele_source <= {(tele_sent % TELE_BEATS == 0) && (tele_sent / TELE_BEATS == frame_first_line[line_frame(tele_sent / TELE_BEATS)]),
                        (tele_sent % TELE_BEATS == TELE_BEATS - 1), tele_beats[tele_sent]};
        tele_sent <= tele_sent + 1;
      end
      wide_source_valid <= 1'b0;
      if (wide_ready_seen && stream_may_send(wide_sent, WIDE_BEATS)) begin
        wide_source_valid <= 1'b1;
        wide_source <= {(wide_sent % WIDE_BEATS == 0) && (wide_sent / WIDE_BEATS == frame_first_line[line_frame(wide_sent / WIDE_BEATS)]),
                        (wide_sent % WIDE_BEATS == WIDE_BEATS - 1), wide_beats[wide_sent]};
        wide_sent <= wide_sent + 1;
      end

      tele_tvalid <= tele_source_valid;
      {tele_tuser, tele_tlast, tele_tdata} <= tele_source;
      wide_tvalid <= wide_source_valid;
      {wide_tuser, wide_tlast, wide_tdata} <= wide_source;
    end
  end

  // Take each frame's band count into the shadow set at the first beat of either stream, one frame a cycle in order
  int frames_seen;
  int frames_seen_now;
  int frames_taken;

  always_comb begin
    frames_seen_now = frames_seen;
    if (tele_source_valid && tele_source[41] && line_frame((tele_sent - 1) / TELE_BEATS) >= frames_seen_now) begin
      frames_seen_now = line_frame((tele_sent - 1) / TELE_BEATS) + 1;
    end
    if (wide_source_valid && wide_source[41] && line_frame((wide_sent - 1) / WIDE_BEATS) >= frames_seen_now) begin
      frames_seen_now = line_frame((wide_sent - 1) / WIDE_BEATS) + 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_bands <= 9'(frame_bands[0]);
      cfg_take <= 1'b0;
      frames_seen <= 0;
      frames_taken <= 0;
    end else begin
      frames_seen <= frames_seen_now;
      cfg_take <= frames_taken < frames_seen_now;
      if (frames_taken < frames_seen_now) begin
        cfg_bands <= 9'(frame_bands[frames_taken]);
        frames_taken <= frames_taken + 1;
      end
    end
  end

  // Check the raw flow and return the regularized flow a few cycles later
  int          flow_count;
  longint      flow_cycle [MAX_BLOCKS];
  logic [12:0] rflow_line [RFLOW_DELAY];
  logic        rflow_line_valid [RFLOW_DELAY];

  function automatic logic block_frame_first(int block);
    for (int frame = 0; frame < frames; frame++) begin
      if (block == frame_first_block[frame]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < RFLOW_DELAY; stage++) begin
        rflow_line_valid[stage] <= 1'b0;
      end
      rflow_tvalid <= 1'b0;
      flow_count <= 0;
    end else begin
      rflow_line_valid[0] <= 1'b0;
      if (flow_tvalid) begin
        if (flow_count >= blocks) begin
          $display("BENCH FAIL flow word %0d beyond the %0d blocks", flow_count, blocks);
          errors++;
        end else begin
          if (flow_tdata != flow_words[flow_count][20:0]) begin
            if (errors < 20) begin
              $display("flow mismatch block %0d: got %06x expected %06x", flow_count, flow_tdata, flow_words[flow_count]);
            end
            errors++;
          end
          if (flow_tuser != block_frame_first(flow_count)) begin
            $display("flow_tuser mismatch block %0d: got %0d", flow_count, flow_tuser);
            errors++;
          end
          flow_cycle[flow_count] = run_cycle;
          rflow_line_valid[0] <= 1'b1;
          rflow_line[0] <= rflow_words[flow_count][12:0];
        end
        flow_count <= flow_count + 1;
      end
      for (int stage = 1; stage < RFLOW_DELAY; stage++) begin
        rflow_line_valid[stage] <= rflow_line_valid[stage - 1];
        rflow_line[stage] <= rflow_line[stage - 1];
      end
      rflow_tvalid <= rflow_line_valid[RFLOW_DELAY - 1];
      rflow_tdata <= rflow_line[RFLOW_DELAY - 1];
    end
  end

  // Receive the warp beats as the blend partition does
  logic        warp_valid_repeat;
  logic [81:0] warp_beat_repeat;
  logic        receive_ready;
  logic        receive_valid;
  logic [81:0] receive_beat;
  logic        receive_take;
  int          warp_count;
  int          stall_left = 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_valid_repeat <= 1'b0;
      warp_tready <= 1'b0;
    end else begin
      warp_valid_repeat <= warp_tvalid;
      warp_tready <= receive_ready;
    end
    warp_beat_repeat <= {warp_tuser, warp_tlast, warp_tdata};
  end

  zfb_skid_buffer #(.WIDTH(82), .DEPTH(8), .SLACK(6)) u_receive (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (warp_valid_repeat),
    .in_data   (warp_beat_repeat),
    .in_ready  (receive_ready),
    .out_valid (receive_valid),
    .out_data  (receive_beat),
    .out_ready (receive_take)
  );

  assign receive_take = (stall_left == 0);

  always_ff @(posedge clk) begin
    if (stall_left != 0) begin
      stall_left <= stall_left - 1;
    end else if (stall && (($urandom % 64) == 0)) begin
      stall_left <= 1 + ($urandom % 200);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_count <= 0;
    end else if (receive_valid && receive_take) begin
      if (warp_count >= 16 * blocks) begin
        $display("BENCH FAIL warp beat %0d beyond the %0d blocks", warp_count, blocks);
        errors++;
      end else begin
        if (receive_beat[79:0] != warp_beats[warp_count]) begin
          if (errors < 20) begin
            $display("warp mismatch block %0d beat %0d: got %020x expected %020x",
                     warp_count / 16, warp_count % 16, receive_beat[79:0], warp_beats[warp_count]);
          end
          errors++;
        end
        if (receive_beat[80] != (warp_count % 16 == 15)) begin
          $display("warp_tlast mismatch at beat %0d", warp_count);
          errors++;
        end
        if (receive_beat[81] != ((warp_count % 16 == 0) && block_frame_first(warp_count / 16))) begin
          $display("warp_tuser mismatch at beat %0d", warp_count);
          errors++;
        end
      end
      warp_count <= warp_count + 1;
    end
  end

  // Watch the cycle count
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    run_cycle <= rst_n ? run_cycle + 1 : 0;
  end

  // Run the case
  initial begin
    int     watchdog;
    int     block_cycles;
    int     intervals;
    int     interval_min;
    int     interval_max;
    longint span;
    int     off_target;

    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "build/tile/cases/workload";
    end
    if (!$value$plusargs("tile=%d", tile)) begin
      tile = 0;
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (!$value$plusargs("paced=%d", paced)) begin
      paced = 1;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end

    $readmemh({case_dir, "/settings.hex"}, settings);
    frames = int'(settings[0]);
    if ((frames < 1) || (frames > MAX_FRAMES)) begin
      $display("BENCH FAIL settings give %0d frames", frames);
      $finish;
    end
    lines = 0;
    blocks = 0;
    for (int frame = 0; frame < frames; frame++) begin
      frame_bands[frame] = int'(settings[1 + 5 * frame]);
      frame_first_line[frame] = lines;
      frame_first_block[frame] = blocks;
      lines += 8 * frame_bands[frame];
      blocks += 32 * frame_bands[frame];
    end
    frame_first_line[frames] = lines;
    frame_first_block[frames] = blocks;

    if (lines > MAX_LINES) begin
      $display("BENCH FAIL %0d lines exceed the bench's %0d", lines, MAX_LINES);
      $finish;
    end
    $readmemh($sformatf("%s/tile%0d_tele.hex", case_dir, tile), tele_beats);
    $readmemh($sformatf("%s/tile%0d_wide.hex", case_dir, tile), wide_beats);
    $readmemh($sformatf("%s/tile%0d_flow.hex", case_dir, tile), flow_words);
    $readmemh($sformatf("%s/tile%0d_rflow.hex", case_dir, tile), rflow_words);
    $readmemh($sformatf("%s/tile%0d_warp.hex", case_dir, tile), warp_beats);
    if ((count_words($sformatf("%s/tile%0d_tele.hex", case_dir, tile)) != lines * TELE_BEATS)
        || (count_words($sformatf("%s/tile%0d_warp.hex", case_dir, tile)) != 16 * blocks)) begin
      $display("BENCH FAIL case files do not match the settings");
      $finish;
    end
    $display("case %s tile %0d: %0d frames, %0d lines, %0d blocks, %0d lanes, stall %0d, paced %0d",
             case_dir, tile, frames, lines, blocks, SAD_LANES, stall, paced);

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // Reset the core once in mid-traffic, then run the case again from its start
    if (reset_at > 0) begin
      while (run_cycle < longint'(reset_at)) begin
        @(posedge clk);
      end
      $display("core reset at cycle %0d with %0d flow words and %0d warp beats out", run_cycle, flow_count, warp_count);
      rst_n = 1'b0;
      repeat (10) @(posedge clk);
      rst_n = 1'b1;
    end

    watchdog = 40 * lines * LINE_CYCLES + 100000;
    while (((flow_count < blocks) || (warp_count < 16 * blocks)) && (cycle < longint'(watchdog))) begin
      @(posedge clk);
      if ((cycle % 20000) == 0) begin
        $display("cycle %0d: %0d flow words, %0d warp beats, band %0d", cycle, flow_count, warp_count, stat_band);
      end
    end
    repeat (200) @(posedge clk);

    // Measure the block rate after the first block
    block_cycles = 5120 / SAD_LANES;
    intervals = 0;
    interval_min = 1 << 30;
    interval_max = 0;
    off_target = 0;
    for (int block = 1; block < flow_count && block < blocks; block++) begin
      int interval;
      interval = int'(flow_cycle[block] - flow_cycle[block - 1]);
      intervals++;
      interval_min = (interval < interval_min) ? interval : interval_min;
      interval_max = (interval > interval_max) ? interval : interval_max;
      if (interval != block_cycles) begin
        off_target++;
        if (off_target <= 5) begin
          $display("block %0d came %0d cycles after block %0d", block, interval, block - 1);
        end
      end
    end
    span = (flow_count >= 2) ? flow_cycle[flow_count - 1] - flow_cycle[0] : 0;
    $display("cycles per block: mean %0.3f, min %0d, max %0d, %0d of %0d intervals off %0d",
             (intervals > 0) ? real'(span) / real'(intervals) : 0.0, interval_min, interval_max,
             off_target, intervals, block_cycles);
    $display("checked %0d of %0d flow words and %0d of %0d warp beats, %0d mismatches",
             flow_count, blocks, warp_count, 16 * blocks, errors);
    if ((flow_count != blocks) || (warp_count != 16 * blocks)) begin
      $display("BENCH FAIL run ended at cycle %0d before every block came out", cycle);
    end else if (errors != 0) begin
      $display("BENCH FAIL %0d mismatches", errors);
    end else if (!stall && (!paced || (SAD_LANES < 80)) && (off_target != 0)) begin
      $display("BENCH FAIL the SAD array missed its block rate");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
