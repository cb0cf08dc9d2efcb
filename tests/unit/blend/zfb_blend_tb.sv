// Blend partition unit testbench

`timescale 1ns/1ps

module zfb_blend_tb;

  localparam int MAX_BLOCKS = 512;
  localparam int MAX_WARP = MAX_BLOCKS * 16;
  localparam int MAX_WORDS = MAX_BLOCKS * 4;
  localparam int MAX_FUSED = MAX_WORDS * 16;
  localparam int MAX_FRAMES = 8;
  localparam int SLACK = 6;
  localparam int OUTPUT_DEPTH = 8;
  localparam int WATCHDOG = 20000;

  // Run options
  string case_dir;
  int    flow_period;
  int    warp_delay;
  int    blocks_ahead;
  int    stall_percent;
  int    word_stall_percent;
  int    skew;
  int    reset_at;
  int    seed;

  // Case data
  logic [31:0] settings [1 + 5 * MAX_FRAMES];
  logic [31:0] flow_file [4][MAX_BLOCKS + 1];
  logic [15:0] rflow_file [4][MAX_BLOCKS + 1];
  logic [80:0] warp_file [4][MAX_WARP + 1];
  logic [40:0] fused_file [MAX_FUSED + 1];
  logic [31:0] word_file [MAX_WORDS + 1];
  logic [31:0] flow_load [MAX_BLOCKS + 1];
  logic [15:0] rflow_load [MAX_BLOCKS + 1];
  logic [80:0] warp_load [MAX_WARP + 1];

  int frames;
  int frame_bands [MAX_FRAMES];
  int frame_start [MAX_FRAMES + 1];
  int tile_blocks;
  int total_words;
  int total_fused;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Partition ports
  logic [3:0][20:0] flow_tdata;
  logic [3:0]       flow_tvalid;
  logic [3:0]       flow_tuser;
  logic [3:0][12:0] rflow_tdata;
  logic [3:0]       rflow_tvalid;
  logic [3:0][79:0] warp_tdata;
  logic [3:0]       warp_tvalid;
  logic [3:0]       warp_tuser;
  logic [3:0]       warp_tlast;
  logic [3:0]       warp_tready;
  logic [39:0]      fused_tdata;
  logic             fused_tvalid;
  logic             fused_tuser;
  logic             fused_tlast;
  logic             fused_tready;
  logic [31:0]      fw_tdata;
  logic             fw_tvalid;
  logic             fw_tuser;
  logic             fw_tready;
  logic [8:0]       cfg_bands;
  logic [6:0]       cfg_occ_step;
  logic [7:0]       cfg_conf_offset;
  logic [7:0]       cfg_conf_gain;
  logic             cfg_take = 1'b0;
  logic [15:0]      stat_frames;
  logic [1:0]       scan_out;

  zfb_blend dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .flow0_tdata     (flow_tdata[0]),
    .flow0_tvalid    (flow_tvalid[0]),
    .flow0_tuser     (flow_tuser[0]),
    .flow1_tdata     (flow_tdata[1]),
    .flow1_tvalid    (flow_tvalid[1]),
    .flow1_tuser     (flow_tuser[1]),
    .flow2_tdata     (flow_tdata[2]),
    .flow2_tvalid    (flow_tvalid[2]),
    .flow2_tuser     (flow_tuser[2]),
    .flow3_tdata     (flow_tdata[3]),
    .flow3_tvalid    (flow_tvalid[3]),
    .flow3_tuser     (flow_tuser[3]),
    .rflow0_tdata    (rflow_tdata[0]),
    .rflow0_tvalid   (rflow_tvalid[0]),
    .rflow1_tdata    (rflow_tdata[1]),
    .rflow1_tvalid   (rflow_tvalid[1]),
    .rflow2_tdata    (rflow_tdata[2]),
    .rflow2_tvalid   (rflow_tvalid[2]),
    .rflow3_tdata    (rflow_tdata[3]),
    .rflow3_tvalid   (rflow_tvalid[3]),
    .warp0_tdata     (warp_tdata[0]),
    .warp0_tvalid    (warp_tvalid[0]),
    .warp0_tuser     (warp_tuser[0]),
    .warp0_tlast     (warp_tlast[0]),
    .warp0_tready    (warp_tready[0]),
    .warp1_tdata     (warp_tdata[1]),
    .warp1_tvalid    (warp_tvalid[1]),
    .warp1_tuser     (warp_tuser[1]),
    .warp1_tlast     (warp_tlast[1]),
    .warp1_tready    (warp_tready[1]),
    .warp2_tdata     (warp_tdata[2]),
    .warp2_tvalid    (warp_tvalid[2]),
    .warp2_tuser     (warp_tuser[2]),
    .warp2_tlast     (warp_tlast[2]),
    .warp2_tready    (warp_tready[2]),
    .warp3_tdata     (warp_tdata[3]),
    .warp3_tvalid    (warp_tvalid[3]),
    .warp3_tuser     (warp_tuser[3]),
    .warp3_tlast     (warp_tlast[3]),
    .warp3_tready    (warp_tready[3]),
    .fused_tdata     (fused_tdata),
    .fused_tvalid    (fused_tvalid),
    .fused_tuser     (fused_tuser),
    .fused_tlast     (fused_tlast),
    .fused_tready    (fused_tready),
    .fw_tdata        (fw_tdata),
    .fw_tvalid       (fw_tvalid),
    .fw_tuser        (fw_tuser),
    .fw_tready       (fw_tready),
    .cfg_bands       (cfg_bands),
    .cfg_occ_step    (cfg_occ_step),
    .cfg_conf_offset (cfg_conf_offset),
    .cfg_conf_gain   (cfg_conf_gain),
    .cfg_take        (cfg_take),
    .stat_frames     (stat_frames),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out)
  );

  // Results
  int rflow_checked;
  int rflow_mismatches;
  int fused_checked;
  int fused_mismatches;
  int word_checked;
  int word_mismatches;
  int framing_errors;
  int protocol_errors;
  int round_trip_max;
  int warp_time_max;
  longint last_progress;
  longint first_fused_cycle;
  longint last_fused_cycle;

  task automatic fail_note(input string text);
    if (protocol_errors + framing_errors < 20) begin
      $display("tb: %0d: %s", cycle, text);
    end
  endtask

  // Read the case
  task automatic load_case();
    string name;
    logic [31:0] sentinel32;
    sentinel32 = 32'hdead_beef;
    for (int i = 0; i < $size(settings); i++) begin
      settings[i] = sentinel32;
    end
    $readmemh({case_dir, "/settings.hex"}, settings);
    frames = int'(settings[0]);
    if (frames < 1 || frames > MAX_FRAMES) begin
      $display("tb: cannot read %s/settings.hex (frames %0d)", case_dir, frames);
      $display("BENCH FAIL");
      $finish;
    end
    frame_start[0] = 0;
    for (int f = 0; f < frames; f++) begin
      frame_bands[f] = int'(settings[1 + 5 * f]);
      frame_start[f + 1] = frame_start[f] + 32 * frame_bands[f];
    end
    tile_blocks = frame_start[frames];
    total_words = 4 * tile_blocks;
    total_fused = 16 * total_words;
    if (tile_blocks > MAX_BLOCKS) begin
      $display("tb: case too long (%0d blocks a tile)", tile_blocks);
      $display("BENCH FAIL");
      $finish;
    end

    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i <= MAX_BLOCKS; i++) begin
        flow_load[i] = sentinel32;
        rflow_load[i] = 16'hbeef;
      end
      for (int i = 0; i <= MAX_WARP; i++) begin
        warp_load[i] = {1'b1, 80'd0};
      end
      $sformat(name, "%s/tile%0d_flow.hex", case_dir, k);
      $readmemh(name, flow_load);
      $sformat(name, "%s/tile%0d_rflow.hex", case_dir, k);
      $readmemh(name, rflow_load);
      $sformat(name, "%s/tile%0d_warp.hex", case_dir, k);
      $readmemh(name, warp_load);
      check_length($sformatf("tile%0d_flow", k), flow_load[tile_blocks - 1] == sentinel32,
                   flow_load[tile_blocks] != sentinel32);
      check_length($sformatf("tile%0d_rflow", k), rflow_load[tile_blocks - 1] == 16'hbeef,
                   rflow_load[tile_blocks] != 16'hbeef);
      check_length($sformatf("tile%0d_warp", k), warp_load[16 * tile_blocks - 1][80],
                   !warp_load[16 * tile_blocks][80]);
      for (int i = 0; i <= MAX_BLOCKS; i++) begin
        flow_file[k][i] = flow_load[i];
        rflow_file[k][i] = rflow_load[i];
      end
      for (int i = 0; i <= MAX_WARP; i++) begin
        warp_file[k][i] = warp_load[i];
      end
    end

    for (int i = 0; i <= MAX_FUSED; i++) begin
      fused_file[i] = {1'b1, 40'd0};
    end
    for (int i = 0; i <= MAX_WORDS; i++) begin
      word_file[i] = sentinel32;
    end
    $readmemh({case_dir, "/fused.hex"}, fused_file);
    $readmemh({case_dir, "/flow.hex"}, word_file);
    check_length("fused", fused_file[total_fused - 1][40], !fused_file[total_fused][40]);
    check_length("flow", word_file[total_words - 1] == sentinel32, word_file[total_words] != sentinel32);
    $display("tb: case %s: %0d frame(s), %0d blocks a tile, %0d fused beats, %0d words",
             case_dir, frames, tile_blocks, total_fused, total_words);
  endtask

  task automatic check_length(input string name, input logic short_file, input logic long_file);
    if (short_file || long_file) begin
      $display("tb: %s.hex does not hold the number of entries that settings.hex gives", name);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic int frame_of_block(input int block);
    for (int f = 0; f < frames; f++) begin
      if (block < frame_start[f + 1]) begin
        return f;
      end
    end
    return frames - 1;
  endfunction

  // Drive the shadow settings of a frame
  int settings_driven;
  int settings_taken;
  int edges_out_of_reset = 0;

  task automatic drive_settings(input int f);
    cfg_bands <= 9'(settings[1 + 5 * f]);
    cfg_occ_step <= 7'(settings[2 + 5 * f]);
    cfg_conf_offset <= 8'(settings[3 + 5 * f]);
    cfg_conf_gain <= 8'(settings[4 + 5 * f]);
    settings_driven = f + 1;
  endtask

  // Pulse cfg_take once for each frame driven, in order. Wait four edges after a reset, so that the partition, which
  // registers its reset once more, is out of reset at the take; the first flow word comes 20 cycles later.
  always @(posedge clk) begin
    edges_out_of_reset <= !rst_n ? 0 : (edges_out_of_reset < 4 ? edges_out_of_reset + 1 : 4);
    cfg_take <= 1'b0;
    if (rst_n && edges_out_of_reset == 4 && settings_taken < settings_driven) begin
      cfg_take <= 1'b1;
      settings_taken = settings_taken + 1;
    end
  end

  // Tile models, in lockstep, with a repeater each way
  int          flow_next;
  longint      flow_time;
  int          settings_frame;
  int          emit_wait [4];
  int          emit_block [4];
  logic [3:0]  tile_flow_valid;
  logic [3:0]  tile_flow_user;
  logic [20:0] tile_flow_data [4];
  longint      tile_flow_cycle [4][MAX_BLOCKS];
  int          rflow_next [4];
  logic [3:0]  return_valid;
  logic [12:0] return_data [4];
  logic [3:0]  tile_return_valid;
  logic [12:0] tile_return_data [4];
  longint      warp_ready_cycle [4][MAX_BLOCKS];
  int          send_block [4];
  int          send_beat [4];
  logic [3:0]  ready_repeat;
  logic [3:0]  tile_ready;
  logic [3:0]  tile_warp_valid;
  logic [3:0]  tile_warp_user;
  logic [3:0]  tile_warp_last;
  logic [79:0] tile_warp_data [4];

  function automatic logic all_sent_up_to(input int block);
    for (int k = 0; k < 4; k++) begin
      if (send_block[k] <= block) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic reset_tiles();
    flow_next = 0;
    flow_time = cycle + 20;
    settings_frame = 0;
    settings_taken = 0;
    drive_settings(0);
    for (int k = 0; k < 4; k++) begin
      emit_wait[k] = -1;
      rflow_next[k] = 0;
      send_block[k] = 0;
      send_beat[k] = 0;
      for (int n = 0; n < MAX_BLOCKS; n++) begin
        warp_ready_cycle[k][n] = -1;
      end
    end
    tile_flow_valid <= '0;
    tile_warp_valid <= '0;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      // Start the next block in every tile once the earlier warps have gone
      if (flow_next < tile_blocks && cycle >= flow_time
          && (flow_next < blocks_ahead || all_sent_up_to(flow_next - blocks_ahead))) begin
        for (int k = 0; k < 4; k++) begin
          emit_wait[k] = (skew >= 0) ? k * skew : (k - 3) * skew;
          emit_block[k] = flow_next;
        end
        last_progress = cycle;

        // Switch the shadow set when the SAD array starts the frame's last band
        if (settings_frame + 1 < frames
            && flow_next == frame_start[settings_frame] + 32 * (frame_bands[settings_frame] - 1)) begin
          settings_frame = settings_frame + 1;
          drive_settings(settings_frame);
        end
        flow_next = flow_next + 1;
        flow_time = cycle + flow_period;
      end

      // Send the flow word from the tile's flow register
      for (int k = 0; k < 4; k++) begin
        tile_flow_valid[k] <= 1'b0;
        if (emit_wait[k] == 0) begin
          tile_flow_valid[k] <= 1'b1;
          tile_flow_user[k] <= (emit_block[k] == frame_start[frame_of_block(emit_block[k])]);
          tile_flow_data[k] <= flow_file[k][emit_block[k]][20:0];
          tile_flow_cycle[k][emit_block[k]] = cycle + 1;
        end
        if (emit_wait[k] >= 0) begin
          emit_wait[k] = emit_wait[k] - 1;
        end
      end

      // Take the regularized flow in the tile's input register
      for (int k = 0; k < 4; k++) begin
        if (tile_return_valid[k]) begin
          int trip;
          trip = int'(cycle - tile_flow_cycle[k][rflow_next[k]]);
          if (trip > round_trip_max) begin
            round_trip_max = trip;
          end
          rflow_checked = rflow_checked + 1;
          if (rflow_next[k] >= tile_blocks) begin
            rflow_mismatches = rflow_mismatches + 1;
            fail_note($sformatf("tile %0d: extra rflow %04x", k, tile_return_data[k]));
          end else if (tile_return_data[k] !== rflow_file[k][rflow_next[k]][12:0]) begin
            rflow_mismatches = rflow_mismatches + 1;
            if (rflow_mismatches <= 10) begin
              $display("tb: tile %0d block %0d: rflow %04x, expected %04x", k, rflow_next[k],
                       tile_return_data[k], rflow_file[k][rflow_next[k]][12:0]);
            end
          end
          if (rflow_next[k] < tile_blocks) begin
            warp_ready_cycle[k][rflow_next[k]] = cycle + longint'(warp_delay);
          end
          rflow_next[k] = rflow_next[k] + 1;
        end
      end

      // Send warp beats while the registered ready is high
      for (int k = 0; k < 4; k++) begin
        tile_warp_valid[k] <= 1'b0;
        if (tile_ready[k] && send_block[k] < tile_blocks && warp_ready_cycle[k][send_block[k]] >= 0
            && cycle >= warp_ready_cycle[k][send_block[k]]) begin
          tile_warp_valid[k] <= 1'b1;
          tile_warp_data[k] <= warp_file[k][16 * send_block[k] + send_beat[k]][79:0];
          tile_warp_user[k] <= (send_beat[k] == 0)
                               && (send_block[k] == frame_start[frame_of_block(send_block[k])]);
          tile_warp_last[k] <= (send_beat[k] == 15);
          if (send_beat[k] == 15) begin
            if (int'(cycle - warp_ready_cycle[k][send_block[k]]) > warp_time_max) begin
              warp_time_max = int'(cycle - warp_ready_cycle[k][send_block[k]]);
            end
            send_beat[k] = 0;
            send_block[k] = send_block[k] + 1;
          end else begin
            send_beat[k] = send_beat[k] + 1;
          end
        end
      end
    end else begin
      tile_flow_valid <= '0;
      tile_warp_valid <= '0;
    end
  end

  // Top repeaters and the tiles' input registers
  always @(posedge clk) begin
    flow_tvalid <= rst_n ? tile_flow_valid : '0;
    flow_tuser <= tile_flow_user;
    for (int k = 0; k < 4; k++) begin
      flow_tdata[k] <= tile_flow_data[k];
      return_data[k] <= rflow_tdata[k];
      tile_return_data[k] <= return_data[k];
      warp_tdata[k] <= tile_warp_data[k];
    end
    return_valid <= rflow_tvalid;
    tile_return_valid <= return_valid;
    ready_repeat <= warp_tready;
    tile_ready <= ready_repeat;
    warp_tvalid <= rst_n ? tile_warp_valid : '0;
    warp_tuser <= tile_warp_user;
    warp_tlast <= tile_warp_last;
  end

  // Output stage model: repeater each way, input register and a buffer with six beats of slack
  logic        fused_repeat_valid;
  logic [41:0] fused_repeat_data;
  logic        fused_input_valid;
  logic [41:0] fused_input_data;
  logic        fused_ready_register;
  logic        fused_ready_repeat;
  logic [41:0] fused_queue [$];
  int          fused_next;
  int          fused_arrived;
  int          fused_stall;
  logic        fused_drain;

  logic        word_repeat_valid;
  logic [32:0] word_repeat_data;
  logic        word_input_valid;
  logic [32:0] word_input_data;
  logic        word_ready_register;
  logic        word_ready_repeat;
  logic [32:0] word_queue [$];
  int          word_next;
  int          word_stall;
  logic        word_drain;

  assign fused_tready = fused_ready_repeat;
  assign fw_tready = word_ready_repeat;

  // Drain the buffer unless a stall is running, and start stalls at random
  task automatic drain_now(input int percent, inout int stall, output logic drain);
    drain = 1'b0;
    if (stall > 0) begin
      stall = stall - 1;
    end else if (int'($urandom_range(99)) < percent) begin
      stall = int'($urandom_range(40));
    end else begin
      drain = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    fused_repeat_valid <= fused_tvalid;
    fused_repeat_data <= {fused_tuser, fused_tlast, fused_tdata};
    fused_input_valid <= fused_repeat_valid;
    fused_input_data <= fused_repeat_data;
    fused_ready_repeat <= fused_ready_register;

    word_repeat_valid <= fw_tvalid;
    word_repeat_data <= {fw_tuser, fw_tdata};
    word_input_valid <= word_repeat_valid;
    word_input_data <= word_repeat_data;
    word_ready_repeat <= word_ready_register;

    if (!rst_n) begin
      fused_queue.delete();
      word_queue.delete();
      fused_arrived = 0;
      fused_ready_register <= 1'b0;
      word_ready_register <= 1'b0;
    end else begin
      // Take the fused beats and check them in order
      if (fused_input_valid) begin
        check_frame_count(fused_arrived);
        fused_arrived = fused_arrived + 1;
        fused_queue.push_back(fused_input_data);
        if (fused_queue.size() > OUTPUT_DEPTH) begin
          protocol_errors = protocol_errors + 1;
          fail_note("fused beat arrived at a full output buffer");
        end
      end
      drain_now(stall_percent, fused_stall, fused_drain);
      if (fused_queue.size() > 0 && fused_drain) begin
        check_fused(fused_queue.pop_front());
      end
      fused_ready_register <= (fused_queue.size() + SLACK <= OUTPUT_DEPTH);

      // Take the flow-and-weight words and check them in order
      if (word_input_valid) begin
        word_queue.push_back(word_input_data);
        if (word_queue.size() > OUTPUT_DEPTH) begin
          protocol_errors = protocol_errors + 1;
          fail_note("flow-and-weight word arrived at a full output buffer");
        end
      end
      drain_now(word_stall_percent, word_stall, word_drain);
      if (word_queue.size() > 0 && word_drain) begin
        check_word(word_queue.pop_front());
      end
      word_ready_register <= (word_queue.size() + SLACK <= OUTPUT_DEPTH);
    end
  end

  // Count the frames whose last beat lies at or before a beat
  function automatic int frames_done(input int beat);
    int done;
    done = 0;
    for (int f = 0; f < frames; f++) begin
      if (64 * frame_start[f + 1] - 1 <= beat) begin
        done = done + 1;
      end
    end
    return done;
  endfunction

  // Check the frame count as a beat arrives; the two beats behind it may have left too
  task automatic check_frame_count(input int beat);
    if (int'(stat_frames) < frames_done(beat) || int'(stat_frames) > frames_done(beat + 2)) begin
      framing_errors = framing_errors + 1;
      fail_note($sformatf("stat_frames %0d as fused beat %0d arrives", stat_frames, beat));
    end
  endtask

  task automatic check_fused(input logic [41:0] beat);
    logic expect_first;
    logic expect_last;
    int   frame;
    last_progress = cycle;
    if (fused_next >= total_fused) begin
      fused_mismatches = fused_mismatches + 1;
      fail_note("extra fused beat");
      return;
    end
    if (fused_next == 0) begin
      first_fused_cycle = cycle;
    end
    last_fused_cycle = cycle;
    frame = frame_of_block(fused_next / 64);
    expect_first = 1'b0;
    for (int f = 0; f < frames; f++) begin
      if (fused_next == 64 * frame_start[f]) begin
        expect_first = 1'b1;
      end
    end
    expect_last = (fused_next % 16 == 15);
    fused_checked = fused_checked + 1;
    if (beat[39:0] !== fused_file[fused_next][39:0]) begin
      fused_mismatches = fused_mismatches + 1;
      if (fused_mismatches <= 10) begin
        $display("tb: fused beat %0d (frame %0d, block %0d, beat %0d): %010x, expected %010x", fused_next,
                 frame, fused_next / 16, fused_next % 16, beat[39:0], fused_file[fused_next][39:0]);
      end
    end
    if (beat[41] !== expect_first || beat[40] !== expect_last) begin
      framing_errors = framing_errors + 1;
      fail_note($sformatf("fused beat %0d: tuser %b tlast %b", fused_next, beat[41], beat[40]));
    end

    fused_next = fused_next + 1;
  endtask

  task automatic check_word(input logic [32:0] word);
    logic expect_first;
    expect_first = 1'b0;
    for (int f = 0; f < frames; f++) begin
      if (word_next == 4 * frame_start[f]) begin
        expect_first = 1'b1;
      end
    end
    if (word_next >= total_words) begin
      word_mismatches = word_mismatches + 1;
      fail_note("extra flow-and-weight word");
      return;
    end
    word_checked = word_checked + 1;
    if (word[31:0] !== word_file[word_next]) begin
      word_mismatches = word_mismatches + 1;
      if (word_mismatches <= 10) begin
        $display("tb: word %0d (block %0d of stripe %0d): %08x, expected %08x", word_next, word_next / 4,
                 word_next % 4, word[31:0], word_file[word_next]);
      end
    end
    if (word[32] !== expect_first) begin
      framing_errors = framing_errors + 1;
      fail_note($sformatf("word %0d: tuser %b", word_next, word[32]));
    end
    word_next = word_next + 1;
  endtask

  // Check that nothing moves while the partition is in reset, and that no control output is unknown
  logic [2:0] reset_history = 3'b111;
  logic       reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst_n};
    if (reset_history == 3'b000) begin
      reset_seen <= 1'b1;
      if (warp_tready != '0 || rflow_tvalid != '0 || fused_tvalid || fw_tvalid) begin
        protocol_errors = protocol_errors + 1;
        fail_note("a ready or valid output is high during reset");
      end
    end
    if (reset_seen && $isunknown({warp_tready, rflow_tvalid, fused_tvalid, fused_tuser, fused_tlast, fw_tvalid,
                                  fw_tuser, stat_frames, scan_out})) begin
      protocol_errors = protocol_errors + 1;
      fail_note("a control output is unknown");
    end
  end

  // Run the case
  initial begin
    if (!$value$plusargs("dir=%s", case_dir)) begin
      $display("tb: no +dir=CASE_FOLDER given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("period=%d", flow_period)) flow_period = 128;
    if (!$value$plusargs("warp_delay=%d", warp_delay)) warp_delay = 24;
    if (!$value$plusargs("ahead=%d", blocks_ahead)) blocks_ahead = 2;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("word_stall=%d", word_stall_percent)) word_stall_percent = stall_percent;
    if (!$value$plusargs("skew=%d", skew)) skew = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("tb: period %0d, warp delay %0d, blocks ahead %0d, stall %0d%% fused and %0d%% words, skew %0d",
             flow_period, warp_delay, blocks_ahead, stall_percent, word_stall_percent, skew);
    $display("tb: reset at %0d, seed %0d", reset_at, seed);
    load_case();

    tile_flow_valid = '0;
    tile_flow_user = '0;
    tile_warp_valid = '0;
    tile_warp_user = '0;
    tile_warp_last = '0;
    for (int k = 0; k < 4; k++) begin
      tile_flow_data[k] = '0;
      tile_warp_data[k] = '0;
    end
    fused_ready_repeat = 1'b0;
    word_ready_repeat = 1'b0;
    reset_tiles();

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    reset_tiles();
    last_progress = cycle;

    // Reset once in mid-traffic on request, then run the case again from its start
    if (reset_at > 0) begin
      wait (cycle >= longint'(reset_at));
      @(posedge clk);
      $display("tb: %0d: reset in mid-traffic after %0d fused beats", cycle, fused_next);
      rst_n <= 1'b0;
      repeat (6) @(posedge clk);
      rst_n <= 1'b1;
      reset_tiles();
      fused_next = 0;
      word_next = 0;
      last_progress = cycle;
    end

    while ((fused_next < total_fused || word_next < total_words) && cycle - last_progress < WATCHDOG) begin
      @(posedge clk);
      if (cycle % 8192 == 0) begin
        $display("tb: %0d: %0d of %0d fused beats, %0d of %0d words", cycle, fused_next, total_fused,
                 word_next, total_words);
      end
    end
    repeat (200) @(posedge clk);

    if (fused_next < total_fused || word_next < total_words) begin
      $display("tb: stalled at %0d of %0d fused beats and %0d of %0d words", fused_next, total_fused,
               word_next, total_words);
      framing_errors = framing_errors + 1;
    end
    if (int'(stat_frames) != frames) begin
      $display("tb: stat_frames %0d, expected %0d", stat_frames, frames);
      framing_errors = framing_errors + 1;
    end
    $display("tb: rflow %0d checked, %0d mismatches; round trip at most %0d cycles", rflow_checked,
             rflow_mismatches, round_trip_max);
    $display("tb: fused %0d checked, %0d mismatches; words %0d checked, %0d mismatches", fused_checked,
             fused_mismatches, word_checked, word_mismatches);
    $display("tb: framing errors %0d, protocol errors %0d", framing_errors, protocol_errors);
    $display("tb: a tile's warp block took at most %0d cycles to leave", warp_time_max + 1);
    if (fused_next > 0) begin
      $display("tb: %0d fused beats in %0d cycles", fused_next, last_fused_cycle - first_fused_cycle + 1);
    end
    if (rflow_mismatches + fused_mismatches + word_mismatches + framing_errors + protocol_errors == 0
        && rflow_next[0] + rflow_next[1] + rflow_next[2] + rflow_next[3] == 4 * tile_blocks
        && round_trip_max <= 10) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
