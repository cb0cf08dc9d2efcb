// Unit bench of the top level with stand-in partitions

`timescale 1ns/1ps

module zfb_top_unit_tb;

  import zfb_unit_pkg::*;

  typedef struct packed {
    logic [2:0]  user;
    logic        last;
    logic [39:0] data;
  } beat_t;

  typedef struct packed {
    logic        user;
    logic        last;
    logic [39:0] data;
  } tile_beat_t;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h004;
  localparam logic [11:0] ADDRESS_FRAME_BANDS = 12'h008;
  localparam logic [11:0] ADDRESS_OCC_STEP = 12'h00C;
  localparam logic [11:0] ADDRESS_CONF_OFFSET = 12'h010;
  localparam logic [11:0] ADDRESS_CONF_GAIN = 12'h014;
  localparam logic [11:0] ADDRESS_STATUS = 12'h018;
  localparam logic [11:0] ADDRESS_TILE_BAND01 = 12'h01C;
  localparam logic [11:0] ADDRESS_TILE_BAND23 = 12'h020;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axil_aresetn = 1'b0;
  logic        axil_phase;
  logic [39:0] s_wide_tdata = '0;
  logic        s_wide_tvalid = 1'b0;
  logic [2:0]  s_wide_tuser = '0;
  logic        s_wide_tlast = 1'b0;
  logic        s_wide_tready;
  logic [39:0] s_tele_tdata = '0;
  logic        s_tele_tvalid = 1'b0;
  logic [2:0]  s_tele_tuser = '0;
  logic        s_tele_tlast = 1'b0;
  logic        s_tele_tready;
  logic [39:0] m_fused_tdata;
  logic        m_fused_tvalid;
  logic        m_fused_tuser;
  logic        m_fused_tlast;
  logic        m_fused_tready = 1'b0;
  logic [31:0] m_flow_tdata;
  logic        m_flow_tvalid;
  logic        m_flow_tuser;
  logic        m_flow_tready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  zfb_top dut (.*);

  always #0.5 clk = !clk;

  // Stream sources, output sinks and tile monitors
  beat_t      wide_queue[$];
  beat_t      tele_queue[$];
  tile_beat_t wide_expected[4][$];
  tile_beat_t tele_expected[4][$];
  bit         stream_gaps = 1'b0;
  int         sink_stall_percent = 0;
  bit         check_tiles = 1'b1;
  bit         check_outputs = 1'b1;
  bit         wide_transfer;
  bit         tele_transfer;
  logic [39:0] fused_next = '0;
  logic [31:0] flow_next = '0;
  int         fused_received = 0;
  int         flow_received = 0;
  bit         fused_waiting = 1'b0;
  bit         flow_waiting = 1'b0;
  logic [41:0] fused_held;
  logic [32:0] flow_held;
  bit         core_reset_watch = 1'b0;
  string      test_name;

  // Sample handshakes in the middle of the cycle
  always @(negedge clk) begin
    wide_transfer = s_wide_tvalid && s_wide_tready;
    tele_transfer = s_tele_tvalid && s_tele_tready;
  end

  // Present the queued beats after each rising edge
  initial begin
    forever begin
      @(posedge clk);
      if (wide_transfer && wide_queue.size() > 0) begin
        void'(wide_queue.pop_front());
      end
      if (tele_transfer && tele_queue.size() > 0) begin
        void'(tele_queue.pop_front());
      end
      #0.1;
      if (!(s_wide_tvalid && !wide_transfer)) begin
        s_wide_tvalid = wide_queue.size() > 0 && !(stream_gaps && $urandom_range(3) == 0);
      end
      if (wide_queue.size() > 0) begin
        {s_wide_tuser, s_wide_tlast, s_wide_tdata} = wide_queue[0];
      end
      if (!(s_tele_tvalid && !tele_transfer)) begin
        s_tele_tvalid = tele_queue.size() > 0 && !(stream_gaps && $urandom_range(3) == 0);
      end
      if (tele_queue.size() > 0) begin
        {s_tele_tuser, s_tele_tlast, s_tele_tdata} = tele_queue[0];
      end
      m_fused_tready = $urandom_range(99) >= sink_stall_percent;
      m_flow_tready = $urandom_range(99) >= sink_stall_percent;
    end
  end

  // Check the output streams: order, and no change while a beat waits
  always @(negedge clk) begin
    if (check_outputs && m_fused_tvalid) begin
      if (fused_waiting && {m_fused_tlast, m_fused_tuser, m_fused_tdata} != fused_held) begin
        fail("m_fused changed while waiting");
      end
      if (m_fused_tdata != fused_next || m_fused_tlast != (fused_next[3:0] == 4'd15) || m_fused_tuser != (fused_next == '0)) begin
        fail($sformatf("m_fused beat %0d, expected %0d", m_fused_tdata, fused_next));
      end
      if (m_fused_tready) begin
        fused_next = fused_next + 40'd1;
        fused_received++;
      end
    end
    fused_waiting = m_fused_tvalid && !m_fused_tready;
    fused_held = {m_fused_tlast, m_fused_tuser, m_fused_tdata};
    if (check_outputs && m_flow_tvalid) begin
      if (flow_waiting && {m_flow_tuser, m_flow_tdata} != flow_held) begin
        fail("m_flow changed while waiting");
      end
      if (m_flow_tdata != flow_next || m_flow_tuser != (flow_next == '0)) begin
        fail($sformatf("m_flow word %0d, expected %0d", m_flow_tdata, flow_next));
      end
      if (m_flow_tready) begin
        flow_next = flow_next + 32'd1;
        flow_received++;
      end
    end
    flow_waiting = m_flow_tvalid && !m_flow_tready;
    flow_held = {m_flow_tuser, m_flow_tdata};
  end

  // Check the stream handshakes in every cycle of a core reset
  always @(negedge clk) begin
    if (core_reset_watch) begin
      expect_stream_handshakes_low("in core reset");
    end
  end

  // Check that stream ready moves only at clock edges, whatever the offered beat does
  always @(posedge clk) begin
    bit wide_ready_at_edge;
    bit tele_ready_at_edge;
    #0.05;
    wide_ready_at_edge = s_wide_tready;
    tele_ready_at_edge = s_tele_tready;
    #0.4;
    if (rst_n && dut.core_rst_n && (s_wide_tready != wide_ready_at_edge || s_tele_tready != tele_ready_at_edge)) begin
      fail("stream ready changed between clock edges");
    end
  end

  // Follow the pairing rules at the ports after every core reset
  localparam int PAIR_SEEK = 0;
  localparam int PAIR_HOLD = 1;
  localparam int PAIR_DROP = 2;
  int         pair_mode[2];
  logic [1:0] pair_number[2];
  bit         pair_taken = 1'b0;
  bit         seek_transfer_before[2];
  int         seek_transfers[2];
  int         pairs_taken = 0;
  int         frames_dropped[2];

  always @(negedge clk) begin
    bit         offers_start[2];
    bit         transfer[2];
    logic [1:0] number[2];
    logic [1:0] lead;
    offers_start[0] = s_wide_tvalid && s_wide_tuser[0];
    offers_start[1] = s_tele_tvalid && s_tele_tuser[0];
    transfer[0] = s_wide_tvalid && s_wide_tready;
    transfer[1] = s_tele_tvalid && s_tele_tready;
    number[0] = s_wide_tuser[2:1];
    number[1] = s_tele_tuser[2:1];
    if (!dut.core_rst_n) begin
      pair_taken = 1'b0;
      for (int stream = 0; stream < 2; stream++) begin
        pair_mode[stream] = PAIR_SEEK;
        seek_transfer_before[stream] = 1'b0;
      end
    end else if (!pair_taken) begin

      // Note a start of frame as it is offered
      for (int stream = 0; stream < 2; stream++) begin
        if (pair_mode[stream] == PAIR_SEEK && offers_start[stream]) begin
          pair_mode[stream] = PAIR_HOLD;
          pair_number[stream] = number[stream];
        end
      end

      // Compare the numbers once both streams hold
      if (pair_mode[0] == PAIR_HOLD && pair_mode[1] == PAIR_HOLD) begin
        lead = pair_number[0] - pair_number[1];
        if (lead == 2'd0) begin
          pair_taken = 1'b1;
          pairs_taken++;
        end else begin
          pair_mode[lead == 2'd1 ? 1 : 0] = PAIR_DROP;
        end
      end

      // Take no held start of frame, discard at most every other cycle, and seek again after a drop
      for (int stream = 0; stream < 2; stream++) begin
        if (!pair_taken && pair_mode[stream] == PAIR_HOLD && transfer[stream]) begin
          fail($sformatf("%s start of frame taken at the port while it waits for the other stream", stream == 0 ? "wide" : "tele"));
        end
        if (!pair_taken && transfer[stream] && seek_transfer_before[stream]) begin
          fail($sformatf("%s stream took two beats in a row while seeking", stream == 0 ? "wide" : "tele"));
        end
        if (pair_mode[stream] == PAIR_DROP && transfer[stream]) begin
          pair_mode[stream] = PAIR_SEEK;
          frames_dropped[stream]++;
        end
        seek_transfers[stream] += int'(!pair_taken && transfer[stream]);
        seek_transfer_before[stream] = !pair_taken && transfer[stream];
      end
    end
  end

  // Compare every tile's streams with the expected beats
  always @(negedge clk) begin
    if (check_tiles) begin
      for (int k = 0; k < 4; k++) begin
        tile_beat_t seen;
        tile_beat_t expected;
        if (dut.tile_wide_valid[k]) begin
          seen = {dut.tile_wide_user[k], dut.tile_wide_last[k], dut.tile_wide_data[k]};
          if (wide_expected[k].size() == 0) begin
            fail($sformatf("tile %0d wide beat %h not expected", k, seen));
          end else begin
            expected = wide_expected[k].pop_front();
            if (seen != expected) begin
              fail($sformatf("tile %0d wide beat %h, expected %h", k, seen, expected));
            end
          end
        end
        if (dut.tile_tele_valid[k]) begin
          seen = {dut.tile_tele_user[k], dut.tile_tele_last[k], dut.tile_tele_data[k]};
          if (tele_expected[k].size() == 0) begin
            fail($sformatf("tile %0d tele beat %h not expected", k, seen));
          end else begin
            expected = tele_expected[k].pop_front();
            if (seen != expected) begin
              fail($sformatf("tile %0d tele beat %h, expected %h", k, seen, expected));
            end
          end
        end
      end
    end
  end

  // Make a pixel that names its frame, line and column
  function automatic logic [9:0] pixel(int frame, int line, int column);
    return 10'((column * 5 + line * 97 + frame * 331) % 1024);
  endfunction

  function automatic logic [39:0] beat_data(int frame, int line, int beat);
    logic [39:0] data;
    for (int p = 0; p < 4; p++) begin
      data[10 * p +: 10] = pixel(frame, line, 4 * beat + p);
    end
    return data;
  endfunction

  // Queue one line, from a given beat, of a frame on one stream
  task automatic queue_line(bit tele, int frame, int number, int line, int first_beat);
    for (int b = first_beat; b < 256; b++) begin
      beat_t beat;
      beat.data = beat_data(frame, line, b);
      beat.last = b == 255;
      beat.user = {2'(number), line == 0 && b == 0};
      if (tele) begin
        tele_queue.push_back(beat);
      end else begin
        wide_queue.push_back(beat);
      end
    end
  endtask

  task automatic queue_frame(bit tele, int frame, int number, int lines);
    for (int line = 0; line < lines; line++) begin
      queue_line(tele, frame, number, line, 0);
    end
  endtask

  // Expect the beats of one frame at every tile
  task automatic expect_frame(bit tele, int frame, int lines);
    for (int line = 0; line < lines; line++) begin
      for (int k = 0; k < 4; k++) begin
        if (tele) begin
          for (int j = 64 * k - 2; j <= 64 * k + 65; j++) begin
            tile_beat_t beat;
            if (j < 0) begin
              beat.data = {4{pixel(frame, line, 0)}};
            end else if (j > 255) begin
              beat.data = {4{pixel(frame, line, 1023)}};
            end else begin
              beat.data = beat_data(frame, line, j);
            end
            beat.user = line == 0 && j == 64 * k - 2;
            beat.last = j == 64 * k + 65;
            tele_expected[k].push_back(beat);
          end
        end else begin
          for (int j = 64 * k; j <= 64 * k + 63; j++) begin
            tile_beat_t beat;
            beat.data = beat_data(frame, line, j);
            beat.user = line == 0 && j == 64 * k;
            beat.last = j == 64 * k + 63;
            wide_expected[k].push_back(beat);
          end
        end
      end
    end
  endtask

  task automatic clear_expected();
    for (int k = 0; k < 4; k++) begin
      wide_expected[k].delete();
      tele_expected[k].delete();
    end
  endtask

  // Wait for rising edges of clk and step past them
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  // Wait until both sources are empty and the tiles have everything
  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (waited < limit && (wide_queue.size() > 0 || tele_queue.size() > 0)) begin
      cycles(1);
      waited++;
    end
    cycles(40);
    if (wide_queue.size() > 0 || tele_queue.size() > 0) begin
      fail($sformatf("sources not drained: %0d wide and %0d tele beats left", wide_queue.size(), tele_queue.size()));
    end
    for (int k = 0; k < 4; k++) begin
      if (wide_expected[k].size() != 0 || tele_expected[k].size() != 0) begin
        fail($sformatf("tile %0d still expects %0d wide and %0d tele beats", k, wide_expected[k].size(), tele_expected[k].size()));
      end
    end
  endtask

  // Go to the middle of the cycle that ends with a rising edge of axil_clk
  task automatic axil_sample();
    @(negedge clk);
    while (!axil_phase) begin
      @(negedge clk);
    end
  endtask

  task automatic axil_step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    bit taken;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do begin
      axil_sample();
      taken = s_axil_awready && s_axil_wready;
      if (s_axil_awready != s_axil_wready) begin
        fail("awready and wready differ");
      end
      axil_step();
    end while (!taken);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    axil_sample();
    if (!s_axil_bvalid || s_axil_bresp != 2'b00) begin
      fail($sformatf("write to %h: no OKAY response in the next cycle", address));
    end
    axil_step();
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data);
    bit taken;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      axil_sample();
      taken = s_axil_arready;
      axil_step();
    end while (!taken);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    axil_sample();
    if (!s_axil_rvalid || s_axil_rresp != 2'b00) begin
      fail($sformatf("read of %h: no OKAY response in the next cycle", address));
    end
    data = s_axil_rdata;
    axil_step();
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    axil_read(address, data);
    if (data !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    end
  endtask

  // Check the pairing flag in STATUS
  task automatic expect_pairing(bit expected);
    logic [31:0] data;
    axil_read(ADDRESS_STATUS, data);
    if (data[16] != expected || data[31:17] != '0) begin
      fail($sformatf("STATUS reads %h, expected pairing %b", data, expected));
    end
  endtask

  // Check the shadow set that the partitions see
  task automatic expect_shadow(int bands, int occ_step, int conf_offset, int conf_gain);
    if (dut.u_blend.cfg_bands != 9'(bands) || dut.u_blend.cfg_occ_step != 7'(occ_step) ||
        dut.u_blend.cfg_conf_offset != 8'(conf_offset) || dut.u_blend.cfg_conf_gain != 8'(conf_gain) ||
        dut.u_tile0.cfg_bands != 9'(bands) || dut.u_tile3.cfg_bands != 9'(bands)) begin
      fail($sformatf("shadow set %0d %0d %0d %0d, expected %0d %0d %0d %0d", dut.u_blend.cfg_bands,
                     dut.u_blend.cfg_occ_step, dut.u_blend.cfg_conf_offset, dut.u_blend.cfg_conf_gain,
                     bands, occ_step, conf_offset, conf_gain));
    end
  endtask

  // Check every handshake output that a reset must hold low
  task automatic expect_stream_handshakes_low(string when);
    if (s_wide_tready || s_tele_tready || m_fused_tvalid || m_flow_tvalid) begin
      fail($sformatf("stream handshake high %s: %b%b%b%b", when, s_wide_tready, s_tele_tready, m_fused_tvalid, m_flow_tvalid));
    end
  endtask

  task automatic expect_axil_handshakes_low(string when);
    if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
      fail($sformatf("AXI4-Lite handshake high %s: %b%b%b%b%b", when, s_axil_awready, s_axil_wready,
                     s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end
  endtask

  // Stop both sources at once, as the clients do when they are reset
  task automatic stop_sources();
    wide_queue.delete();
    tele_queue.delete();
    s_wide_tvalid = 1'b0;
    s_tele_tvalid = 1'b0;
  endtask

  // Reset the core once the outputs have drained
  task automatic core_reset();
    cycles(300);
    rst_n = 1'b0;
    cycles(3);
    fused_next = '0;
    flow_next = '0;
    rst_n = 1'b1;
    cycles(3);
  endtask

  // Release the resets from power-up
  task automatic start();
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    cycles(4);
    #0.2;
    rst_n = 1'b1;
    axil_aresetn = 1'b1;
    cycles(12);
  endtask

  // Run one frame of the given lines on both streams and check the tiles
  task automatic pass_frame(int frame, int number, int lines);
    queue_frame(1'b0, frame, number, lines);
    queue_frame(1'b1, frame, number, lines);
    expect_frame(1'b0, frame, lines);
    expect_frame(1'b1, frame, lines);
    drain(lines * 2000);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    $display("registers: defaults");
    start();
    expect_register(ADDRESS_ID, 32'h5A46_4201);
    expect_register(ADDRESS_COMMIT, 32'd0);
    expect_register(ADDRESS_FRAME_BANDS, 32'd135);
    expect_register(ADDRESS_OCC_STEP, 32'd16);
    expect_register(ADDRESS_CONF_OFFSET, 32'd32);
    expect_register(ADDRESS_CONF_GAIN, 32'd32);
    expect_register(ADDRESS_STATUS, 32'h0001_0000);
    expect_register(ADDRESS_TILE_BAND01, 32'd0);
    expect_register(ADDRESS_TILE_BAND23, 32'd0);

    $display("registers: writes, byte strobes and unused bits");
    axil_write(ADDRESS_FRAME_BANDS, 32'hFFFF_FFFF, 4'b0001);
    expect_register(ADDRESS_FRAME_BANDS, 32'h0000_00FF);
    axil_write(ADDRESS_FRAME_BANDS, 32'h0000_0100, 4'b0010);
    expect_register(ADDRESS_FRAME_BANDS, 32'h0000_01FF);
    axil_write(ADDRESS_FRAME_BANDS, 32'h0000_0000, 4'b0000);
    expect_register(ADDRESS_FRAME_BANDS, 32'h0000_01FF);
    axil_write(ADDRESS_FRAME_BANDS, 32'h0000_0021, 4'b1111);
    expect_register(ADDRESS_FRAME_BANDS, 32'h0000_0021);
    axil_write(ADDRESS_OCC_STEP, 32'hFFFF_FFFF, 4'b1111);
    expect_register(ADDRESS_OCC_STEP, 32'h0000_007F);
    axil_write(ADDRESS_CONF_OFFSET, 32'h1234_56A5, 4'b1110);
    expect_register(ADDRESS_CONF_OFFSET, 32'd32);
    axil_write(ADDRESS_CONF_OFFSET, 32'h1234_56A5, 4'b0001);
    expect_register(ADDRESS_CONF_OFFSET, 32'h0000_00A5);
    axil_write(ADDRESS_CONF_GAIN, 32'h0000_005A, 4'b1111);
    expect_register(ADDRESS_CONF_GAIN, 32'h0000_005A);

    $display("registers: read-only and unmapped addresses");
    axil_write(ADDRESS_ID, 32'd0, 4'b1111);
    axil_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'b1111);
    axil_write(ADDRESS_TILE_BAND01, 32'hFFFF_FFFF, 4'b1111);
    axil_write(12'h024, 32'hFFFF_FFFF, 4'b1111);
    axil_write(12'hFFC, 32'hFFFF_FFFF, 4'b1111);
    axil_write(12'h808, 32'hFFFF_FFFF, 4'b1111);
    expect_register(ADDRESS_ID, 32'h5A46_4201);
    expect_register(ADDRESS_STATUS, 32'h0001_0000);
    expect_register(ADDRESS_TILE_BAND01, 32'd0);
    expect_register(12'h024, 32'd0);
    expect_register(12'hFFC, 32'd0);
    expect_register(12'h808, 32'd0);
    expect_register(ADDRESS_FRAME_BANDS, 32'h0000_0021);
    expect_register(ADDRESS_OCC_STEP, 32'h0000_007F);
    expect_register(12'h00B, 32'h0000_0021);
    axil_write(ADDRESS_COMMIT, 32'hFFFF_FFFE, 4'b1111);
    expect_register(ADDRESS_COMMIT, 32'd0);

    $display("registers: address and data are taken together");
    s_axil_awaddr = ADDRESS_CONF_GAIN;
    s_axil_awvalid = 1'b1;
    repeat (3) begin
      axil_sample();
      if (s_axil_awready || s_axil_wready) begin
        fail("write taken without data");
      end
      axil_step();
    end
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'h11;
    s_axil_wstrb = 4'b1111;
    s_axil_wvalid = 1'b1;
    repeat (3) begin
      axil_sample();
      if (s_axil_awready || s_axil_wready) begin
        fail("write taken without address");
      end
      axil_step();
    end
    s_axil_wvalid = 1'b0;
    expect_register(ADDRESS_CONF_GAIN, 32'h0000_005A);

    $display("registers: one write and one read outstanding");
    s_axil_awaddr = ADDRESS_CONF_GAIN;
    s_axil_wdata = 32'h22;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    axil_sample();
    if (!s_axil_awready) begin
      fail("idle slave does not take a write");
    end
    axil_step();
    s_axil_wdata = 32'h33;
    repeat (4) begin
      axil_sample();
      if (!s_axil_bvalid || s_axil_awready || s_axil_wready) begin
        fail("second write taken while a response waits");
      end
      axil_step();
    end
    s_axil_bready = 1'b1;
    axil_sample();
    if (s_axil_awready) begin
      fail("write taken in the cycle that takes the response");
    end
    axil_step();
    s_axil_bready = 1'b0;
    axil_sample();
    if (!s_axil_awready || s_axil_bvalid) begin
      fail("write not taken after the response");
    end
    axil_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    axil_step();
    axil_step();
    s_axil_bready = 1'b0;
    expect_register(ADDRESS_CONF_GAIN, 32'h0000_0033);

    s_axil_araddr = ADDRESS_CONF_GAIN;
    s_axil_arvalid = 1'b1;
    axil_sample();
    axil_step();
    s_axil_araddr = ADDRESS_ID;
    repeat (4) begin
      axil_sample();
      if (!s_axil_rvalid || s_axil_arready || s_axil_rdata != 32'h33) begin
        fail("second read taken while a response waits");
      end
      axil_step();
    end
    s_axil_rready = 1'b1;
    axil_sample();
    axil_step();
    s_axil_rready = 1'b0;
    axil_sample();
    if (!s_axil_arready) begin
      fail("read not taken after the response");
    end
    axil_step();
    s_axil_arvalid = 1'b0;
    axil_sample();
    if (s_axil_rdata != 32'h5A46_4201) begin
      fail("second read returned the wrong data");
    end
    s_axil_rready = 1'b1;
    axil_step();
    s_axil_rready = 1'b0;

    $display("registers: a read at the edge of a write returns the old value");
    s_axil_awaddr = ADDRESS_OCC_STEP;
    s_axil_wdata = 32'h05;
    s_axil_wstrb = 4'b0001;
    s_axil_araddr = ADDRESS_OCC_STEP;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    axil_sample();
    if (!s_axil_awready || !s_axil_arready) begin
      fail("write and read not taken together");
    end
    axil_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    axil_sample();
    if (s_axil_rdata != 32'h7F) begin
      fail($sformatf("read at the write edge returned %h, expected the old 7f", s_axil_rdata));
    end
    axil_step();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    expect_register(ADDRESS_OCC_STEP, 32'h05);
    axil_read(ADDRESS_ID, data);
  endtask

  task automatic test_traffic();
    logic [31:0] data;
    $display("traffic: two frames with gaps and random stalls on every link");
    start();
    stream_gaps = 1'b1;
    tile_stall_percent = 30;
    blend_stall_percent = 30;
    sink_stall_percent = 40;
    pass_frame(0, 0, 3);
    pass_frame(1, 1, 2);
    cycles(400);
    $display("traffic: %0d fused beats and %0d flow words received", fused_received, flow_received);
    if (fused_received != 5 * 64 || flow_received != 5 * 4) begin
      fail($sformatf("received %0d fused beats and %0d flow words, expected %0d and %0d",
                     fused_received, flow_received, 5 * 64, 5 * 4));
    end
    expect_register(ADDRESS_STATUS, 32'd20);
    expect_register(ADDRESS_TILE_BAND01, {7'd0, 9'd5, 7'd0, 9'd5});
    expect_register(ADDRESS_TILE_BAND23, {7'd0, 9'd5, 7'd0, 9'd5});

    $display("traffic: full rate without stalls");
    stream_gaps = 1'b0;
    tile_stall_percent = 0;
    blend_stall_percent = 0;
    sink_stall_percent = 0;
    begin
      int wide_beats;
      int begin_cycle;
      int cycle;
      wide_beats = 0;
      queue_frame(1'b0, 2, 2, 4);
      queue_frame(1'b1, 2, 2, 4);
      expect_frame(1'b0, 2, 4);
      expect_frame(1'b1, 2, 4);
      cycles(20);
      for (cycle = 0; cycle < 800; cycle++) begin
        @(negedge clk);
        wide_beats += int'(s_wide_tvalid && s_wide_tready);
      end
      $display("traffic: %0d wide beats in 800 cycles", wide_beats);
      if (wide_beats < 790) begin
        fail("wide stream below full rate");
      end
      cycles(1);
      drain(20000);
    end

    $display("traffic: output stage at full rate after a long stall");
    sink_stall_percent = 100;
    pass_frame(3, 3, 4);
    cycles(200);
    sink_stall_percent = 0;
    begin
      int fused_beats;
      while (!(m_fused_tvalid && m_fused_tready)) begin
        cycles(1);
      end
      cycles(20);
      fused_beats = 0;
      for (int cycle = 0; cycle < 160; cycle++) begin
        @(negedge clk);
        fused_beats += int'(m_fused_tvalid && m_fused_tready);
      end
      $display("traffic: %0d fused beats in 160 cycles", fused_beats);
      if (fused_beats < 160) begin
        fail("fused output below full rate");
      end
    end
    cycles(400);
  endtask

  // Pair after a core reset, with wide frames ahead of tele frames by a given count
  task automatic test_pairing();
    logic [31:0] data;
    start();
    check_tiles = 1'b1;
    stream_gaps = 1'b1;
    tile_stall_percent = 10;

    $display("pairing: equal frame numbers, both streams entering mid-frame");
    queue_line(1'b0, 9, 3, 1, 100);
    queue_line(1'b1, 9, 3, 2, 17);
    queue_line(1'b1, 9, 3, 3, 0);
    queue_frame(1'b0, 10, 1, 2);
    queue_frame(1'b1, 10, 1, 2);
    expect_frame(1'b0, 10, 2);
    expect_frame(1'b1, 10, 2);
    drain(6000);
    expect_pairing(1'b0);
    pass_frame(11, 2, 1);

    $display("pairing: wide one ahead, tele frame discarded");
    core_reset();
    expect_pairing(1'b1);
    queue_frame(1'b0, 20, 2, 2);
    queue_frame(1'b1, 19, 1, 2);
    queue_frame(1'b1, 20, 2, 2);
    expect_frame(1'b0, 20, 2);
    expect_frame(1'b1, 20, 2);
    cycles(200);
    expect_pairing(1'b1);
    drain(8000);
    expect_pairing(1'b0);

    $display("pairing: wide two and then three ahead, wide frames discarded");
    core_reset();
    queue_frame(1'b0, 30, 3, 1);
    queue_frame(1'b0, 31, 0, 1);
    queue_frame(1'b0, 32, 1, 2);
    queue_frame(1'b1, 32, 1, 2);
    expect_frame(1'b0, 32, 2);
    expect_frame(1'b1, 32, 2);
    drain(8000);
    expect_pairing(1'b0);

    $display("pairing: numbers are not compared again after a pair");
    pass_frame(33, 3, 1);
    queue_frame(1'b0, 34, 0, 1);
    queue_frame(1'b1, 34, 2, 1);
    expect_frame(1'b0, 34, 1);
    expect_frame(1'b1, 34, 1);
    drain(4000);

    $display("pairing: tele discards at half rate while wide holds its start of frame");
    stream_gaps = 1'b0;
    tile_stall_percent = 0;
    core_reset();
    queue_frame(1'b0, 40, 1, 2);
    queue_line(1'b1, 39, 0, 1, 0);
    queue_frame(1'b1, 40, 1, 2);
    expect_frame(1'b0, 40, 2);
    expect_frame(1'b1, 40, 2);
    cycles(20);
    begin
      int wide_beats;
      int tele_beats;
      wide_beats = 0;
      tele_beats = 0;
      for (int cycle = 0; cycle < 200; cycle++) begin
        @(negedge clk);
        wide_beats += int'(s_wide_tvalid && s_wide_tready);
        tele_beats += int'(s_tele_tvalid && s_tele_tready);
      end
      $display("pairing: %0d wide and %0d tele beats taken in 200 cycles", wide_beats, tele_beats);
      if (wide_beats != 0 || tele_beats != 100) begin
        fail("seeking streams not at 0 beats (held) and half rate (discarding)");
      end
    end
    expect_pairing(1'b1);

    $display("pairing: a core reset while wide holds its start of frame leaves that beat at the port");
    begin
      int wide_left;
      int edge_count;
      wide_left = wide_queue.size();
      @(posedge clk);
      #0.2;
      rst_n = 1'b0;
      cycles(3);
      fused_next = '0;
      flow_next = '0;
      @(posedge clk);
      #0.2;
      rst_n = 1'b1;
      for (edge_count = 0; edge_count <= 5; edge_count++) begin
        @(negedge clk);
        if (s_wide_tready || s_tele_tready != (edge_count == 3 || edge_count == 5)) begin
          fail($sformatf("stream ready %b%b after %0d rising edges from the core release, expected wide held and tele discarding",
                         s_wide_tready, s_tele_tready, edge_count));
        end
      end
      if (wide_queue.size() != wide_left || !wide_queue[0].user[0]) begin
        fail($sformatf("held wide start of frame lost in the core reset: %0d of %0d beats left", wide_queue.size(), wide_left));
      end
    end
    drain(8000);
    expect_pairing(1'b0);
    $display("pairing: %0d pairs taken, %0d wide and %0d tele frames dropped at the ports", pairs_taken,
             frames_dropped[0], frames_dropped[1]);
  endtask

  task automatic test_commit();
    logic [31:0] data;
    $display("commit: the first frame after a core reset loads without a commit");
    start();
    axil_write(ADDRESS_FRAME_BANDS, 32'd5, 4'b1111);
    axil_write(ADDRESS_OCC_STEP, 32'd6, 4'b1111);
    axil_write(ADDRESS_CONF_OFFSET, 32'd7, 4'b1111);
    axil_write(ADDRESS_CONF_GAIN, 32'd8, 4'b1111);
    expect_shadow(0, 0, 0, 0);
    pass_frame(0, 0, 1);
    expect_shadow(5, 6, 7, 8);

    $display("commit: settings without a commit stay out of the shadow set");
    axil_write(ADDRESS_FRAME_BANDS, 32'd40, 4'b1111);
    pass_frame(1, 1, 1);
    expect_shadow(5, 6, 7, 8);

    $display("commit: a commit loads at the next start of frame, with writes made after it");
    axil_write(ADDRESS_COMMIT, 32'd1, 4'b0001);
    expect_register(ADDRESS_COMMIT, 32'd1);
    axil_write(ADDRESS_CONF_GAIN, 32'd9, 4'b1111);
    cycles(50);
    expect_shadow(5, 6, 7, 8);
    expect_register(ADDRESS_COMMIT, 32'd1);
    pass_frame(2, 2, 1);
    expect_shadow(40, 6, 7, 9);
    expect_register(ADDRESS_COMMIT, 32'd0);
    axil_write(ADDRESS_FRAME_BANDS, 32'd41, 4'b1111);
    pass_frame(3, 3, 1);
    expect_shadow(40, 6, 7, 9);

    $display("commit: FRAME_BANDS below 2 loads as 2");
    axil_write(ADDRESS_FRAME_BANDS, 32'd1, 4'b1111);
    axil_write(ADDRESS_COMMIT, 32'd1, 4'b1111);
    pass_frame(4, 0, 1);
    expect_shadow(2, 6, 7, 9);
    axil_write(ADDRESS_FRAME_BANDS, 32'd0, 4'b1111);
    axil_write(ADDRESS_COMMIT, 32'd1, 4'b1111);
    pass_frame(5, 1, 1);
    expect_shadow(2, 6, 7, 9);
    axil_write(ADDRESS_FRAME_BANDS, 32'd3, 4'b1111);
    axil_write(ADDRESS_COMMIT, 32'd1, 4'b1111);
    pass_frame(6, 2, 1);
    expect_shadow(3, 6, 7, 9);

    $display("commit: an AXI4-Lite reset clears a pending commit and keeps the shadow set");
    axil_write(ADDRESS_FRAME_BANDS, 32'd77, 4'b1111);
    axil_write(ADDRESS_COMMIT, 32'd1, 4'b1111);
    cycles(3);
    #0.2;
    axil_aresetn = 1'b0;
    cycles(5);
    #0.2;
    axil_aresetn = 1'b1;
    cycles(12);
    expect_register(ADDRESS_COMMIT, 32'd0);
    expect_register(ADDRESS_FRAME_BANDS, 32'd135);
    pass_frame(7, 3, 1);
    expect_shadow(3, 6, 7, 9);

    $display("commit: a frame that starts in an AXI4-Lite reset, or before its registers are back at their defaults, takes no commit");
    begin
      bit covered_in_reset;
      bit covered_after_release;
      covered_in_reset = 1'b0;
      covered_after_release = 1'b0;
      for (int delay = 0; delay < 14; delay++) begin
        bit seen;
        bit reset_low;
        bit pending;
        axil_write(ADDRESS_FRAME_BANDS, 32'(80 + delay), 4'b1111);
        axil_write(ADDRESS_COMMIT, 32'd1, 4'b0001);
        cycles(3);
        #0.2;
        axil_aresetn = 1'b0;
        seen = 1'b0;
        fork
          begin
            cycles(delay);
            queue_frame(1'b0, 70 + delay, delay, 1);
            queue_frame(1'b1, 70 + delay, delay, 1);
            expect_frame(1'b0, 70 + delay, 1);
            expect_frame(1'b1, 70 + delay, 1);
          end
          begin
            cycles(6);
            #0.2;
            axil_aresetn = 1'b1;
          end
          begin
            while (!seen) begin
              @(negedge clk);
              if (dut.u_config.frame_start) begin
                seen = 1'b1;
                reset_low = !axil_aresetn;
                pending = dut.u_axil_slave.commit_pending;
              end
            end
          end
        join
        drain(3000);
        $display("commit: frame start with axil_aresetn %0d and the old commit %0s", !reset_low,
                 pending ? "still pending" : "cleared");
        covered_in_reset |= reset_low && pending;
        covered_after_release |= !reset_low && pending;
        expect_shadow(3, 6, 7, 9);
        expect_register(ADDRESS_COMMIT, 32'd0);
        expect_register(ADDRESS_FRAME_BANDS, 32'd135);
      end
      if (!covered_in_reset || !covered_after_release) begin
        fail("no frame started with the old commit still pending, in the AXI4-Lite reset and after its release");
      end
    end

    $display("commit: a core reset keeps the registers and loads them at the first frame");
    core_reset();
    expect_shadow(0, 0, 0, 0);
    pass_frame(8, 0, 1);
    expect_shadow(135, 16, 32, 32);

    $display("commit: a commit at the start-of-frame edge applies to that frame");
    begin
      bit matched;
      int offset_before;
      matched = 1'b0;
      offset_before = 32;
      for (int delay = 0; delay < 8; delay++) begin
        int commit_edge;
        int start_edge;
        int edge_count;
        bit expect_new;
        axil_write(ADDRESS_CONF_OFFSET, 32'(100 + delay), 4'b1111);
        cycles(20);
        commit_edge = -1;
        start_edge = -1;
        edge_count = 0;
        fork
          begin
            cycles(delay);
            queue_frame(1'b0, 10 + delay, delay + 1, 1);
            queue_frame(1'b1, 10 + delay, delay + 1, 1);
            expect_frame(1'b0, 10 + delay, 1);
            expect_frame(1'b1, 10 + delay, 1);
          end
          begin
            cycles(4);
            axil_write(ADDRESS_COMMIT, 32'd1, 4'b0001);
          end
          begin
            while (commit_edge < 0 || start_edge < 0) begin
              @(negedge clk);
              edge_count++;
              if (dut.u_axil_slave.commit_write && axil_phase) begin
                commit_edge = edge_count;
              end
              if (dut.u_splitter.u_wide.send && dut.u_splitter.u_wide.head_sof) begin
                start_edge = edge_count;
              end
            end
          end
        join
        drain(3000);
        expect_new = commit_edge <= start_edge;
        matched |= commit_edge == start_edge;
        $display("commit: commit taken at edge %0d, start of frame at edge %0d", commit_edge, start_edge);
        expect_shadow(135, 16, expect_new ? 100 + delay : offset_before, 32);
        if (!expect_new) begin
          pass_frame(30 + delay, delay + 1, 1);
          expect_shadow(135, 16, 100 + delay, 32);
        end
        offset_before = 100 + delay;
        expect_register(ADDRESS_COMMIT, 32'd0);
      end
      if (!matched) begin
        fail("no commit met the start of frame at one edge");
      end
    end

    $display("commit: a second commit around the start of frame, with one already pending");
    begin
      bit covered_edge;
      bit covered_after;
      covered_edge = 1'b0;
      covered_after = 1'b0;
      for (int delay = 0; delay < 12; delay++) begin
        int offset_edge;
        int commit_edge;
        int start_edge;
        int edge_count;
        int offset_expected;
        logic [31:0] data;
        axil_write(ADDRESS_CONF_OFFSET, 32'(150 + 2 * delay), 4'b1111);
        axil_write(ADDRESS_COMMIT, 32'd1, 4'b0001);
        cycles(20);
        offset_edge = -1;
        commit_edge = -1;
        start_edge = -1;
        edge_count = 0;
        fork
          begin
            cycles(delay);
            queue_frame(1'b0, 40 + delay, delay, 1);
            queue_frame(1'b1, 40 + delay, delay, 1);
            expect_frame(1'b0, 40 + delay, 1);
            expect_frame(1'b1, 40 + delay, 1);
          end
          begin
            cycles(4);
            axil_write(ADDRESS_CONF_OFFSET, 32'(151 + 2 * delay), 4'b1111);
            axil_write(ADDRESS_COMMIT, 32'd1, 4'b0001);
          end
          begin
            while (offset_edge < 0 || commit_edge < 0 || start_edge < 0) begin
              @(negedge clk);
              edge_count++;
              if (s_axil_awvalid && s_axil_awready && axil_phase) begin
                if (s_axil_awaddr == ADDRESS_CONF_OFFSET) begin
                  offset_edge = edge_count;
                end else begin
                  commit_edge = edge_count;
                end
              end
              if (dut.u_splitter.u_wide.send && dut.u_splitter.u_wide.head_sof) begin
                start_edge = edge_count;
              end
            end
          end
        join
        drain(3000);
        $display("commit: settings written at edge %0d, second commit at edge %0d, start of frame at edge %0d",
                 offset_edge, commit_edge, start_edge);
        covered_edge |= commit_edge == start_edge + 1 || commit_edge == start_edge + 2;
        covered_after |= commit_edge == start_edge;
        offset_expected = offset_edge <= start_edge ? 151 + 2 * delay : 150 + 2 * delay;
        expect_shadow(135, 16, offset_expected, 32);
        axil_read(ADDRESS_COMMIT, data);
        if (data != 32'(commit_edge > start_edge)) begin
          fail($sformatf("COMMIT reads %0d after a second commit at edge %0d and a start of frame at edge %0d",
                         data, commit_edge, start_edge));
        end
        if (data[0]) begin
          pass_frame(60 + delay, delay, 1);
          expect_shadow(135, 16, 151 + 2 * delay, 32);
          expect_register(ADDRESS_COMMIT, 32'd0);
        end
      end
      if (!covered_edge || !covered_after) begin
        fail("the second commit did not meet the start of frame and the edges after it");
      end
    end
  endtask

  task automatic test_resets();
    int edge_count;
    logic [31:0] data;
    $display("resets: every handshake low while both resets are asserted");
    stream_gaps = 1'b0;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    s_axil_awaddr = ADDRESS_CONF_GAIN;
    s_axil_wdata = 32'h44;
    s_axil_wstrb = 4'b1111;
    s_axil_araddr = ADDRESS_CONF_GAIN;
    check_tiles = 1'b0;
    queue_line(1'b0, 50, 0, 3, 0);
    queue_line(1'b1, 50, 0, 3, 0);
    repeat (6) begin
      @(negedge clk);
      expect_stream_handshakes_low("in reset");
      expect_axil_handshakes_low("in reset");
      if (axil_phase) begin
        fail("axil_phase high while the divider is stopped");
      end
    end

    $display("resets: core reset release, beats offered from the first cycle discarded at half rate");
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    for (edge_count = 0; edge_count <= 7; edge_count++) begin
      @(negedge clk);
      if (s_wide_tready != (edge_count >= 3 && edge_count % 2 == 1) || s_tele_tready != (edge_count >= 3 && edge_count % 2 == 1)) begin
        fail($sformatf("stream ready %b%b after %0d rising edges from the core release", s_wide_tready, s_tele_tready, edge_count));
      end
      if (edge_count == 3 && !(s_wide_tvalid && s_wide_tready && s_tele_tvalid && s_tele_tready)) begin
        fail("no beat taken at the fourth rising edge after the core release");
      end
      expect_axil_handshakes_low("in AXI4-Lite reset");
      if (axil_phase) begin
        fail("axil_phase high while the divider is stopped");
      end
    end

    $display("resets: AXI4-Lite reset release with an access waiting");
    @(posedge clk);
    #0.2;
    axil_aresetn = 1'b1;
    for (edge_count = 0; edge_count <= 9; edge_count++) begin
      @(negedge clk);
      if (axil_phase != (edge_count >= 3 && edge_count % 2 == 1)) begin
        fail($sformatf("axil_phase %b after %0d rising edges from the AXI4-Lite release", axil_phase, edge_count));
      end
      if (s_axil_arready != (edge_count == 6 || edge_count == 7)) begin
        fail($sformatf("arready %b after %0d rising edges from the AXI4-Lite release", s_axil_arready, edge_count));
      end
      if (s_axil_awready != (edge_count == 6 || edge_count == 7)) begin
        fail($sformatf("awready %b after %0d rising edges from the AXI4-Lite release", s_axil_awready, edge_count));
      end
      if (s_axil_rvalid != (edge_count >= 8) || s_axil_bvalid != (edge_count >= 8)) begin
        fail($sformatf("responses %b%b after %0d rising edges from the AXI4-Lite release", s_axil_bvalid, s_axil_rvalid, edge_count));
      end
      if (edge_count == 8) begin
        if (s_axil_rdata != 32'd32) begin
          fail("first read after the AXI4-Lite reset returned the wrong data");
        end
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
      end
    end
    axil_sample();
    axil_step();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    expect_register(ADDRESS_CONF_GAIN, 32'h44);
    stop_sources();
    cycles(20);

    $display("resets: core reset in mid-traffic, with AXI4-Lite going on");
    tile_stall_percent = 20;
    sink_stall_percent = 70;
    core_reset();
    check_tiles = 1'b1;
    queue_frame(1'b0, 60, 0, 3);
    queue_frame(1'b1, 60, 0, 3);
    expect_frame(1'b0, 60, 3);
    expect_frame(1'b1, 60, 3);
    while (!m_fused_tvalid || !m_flow_tvalid || !s_wide_tready || !s_tele_tready) begin
      cycles(1);
    end
    #0.2;
    rst_n = 1'b0;
    check_tiles = 1'b0;
    check_outputs = 1'b0;
    #0.01;
    expect_stream_handshakes_low("at the core reset");
    core_reset_watch = 1'b1;
    begin
      bit phase_before;
      @(negedge clk);
      phase_before = axil_phase;
      for (edge_count = 1; edge_count <= 12; edge_count++) begin
        @(negedge clk);
        if (axil_phase == phase_before) begin
          fail("axil_phase stopped alternating in a core reset");
        end
        phase_before = axil_phase;
      end
    end
    cycles(1);
    axil_write(ADDRESS_CONF_OFFSET, 32'h55, 4'b0001);
    expect_register(ADDRESS_CONF_OFFSET, 32'h55);
    stop_sources();
    clear_expected();
    core_reset_watch = 1'b0;
    rst_n = 1'b1;
    cycles(40);
    fused_next = '0;
    flow_next = '0;
    check_tiles = 1'b1;
    check_outputs = 1'b1;
    pass_frame(61, 1, 2);

    $display("resets: AXI4-Lite reset with both responses waiting, in mid-traffic");
    queue_frame(1'b0, 62, 2, 3);
    queue_frame(1'b1, 62, 2, 3);
    expect_frame(1'b0, 62, 3);
    expect_frame(1'b1, 62, 3);
    s_axil_awaddr = ADDRESS_OCC_STEP;
    s_axil_wdata = 32'h9;
    s_axil_araddr = ADDRESS_ID;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    axil_sample();
    axil_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    axil_sample();
    if (!s_axil_bvalid || !s_axil_rvalid) begin
      fail("responses not waiting before the AXI4-Lite reset");
    end
    axil_step();
    #0.2;
    axil_aresetn = 1'b0;
    #0.01;
    expect_axil_handshakes_low("at the AXI4-Lite reset");
    if (axil_phase) begin
      fail("axil_phase high at the AXI4-Lite reset");
    end
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_awaddr = ADDRESS_CONF_OFFSET;
    s_axil_wdata = 32'h66;
    s_axil_araddr = ADDRESS_CONF_OFFSET;
    repeat (20) begin
      @(negedge clk);
      expect_axil_handshakes_low("in AXI4-Lite reset");
      if (axil_phase) begin
        fail("axil_phase high in AXI4-Lite reset");
      end
    end
    @(posedge clk);
    #0.2;
    axil_aresetn = 1'b1;
    for (edge_count = 0; edge_count <= 8; edge_count++) begin
      @(negedge clk);
      if (edge_count < 6) begin
        expect_axil_handshakes_low("before the AXI4-Lite domain leaves reset");
      end
      if (edge_count == 8) begin
        if (!s_axil_rvalid || s_axil_rdata != 32'd32) begin
          fail("access in the first cycle after the AXI4-Lite reset not served from defaults");
        end
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
      end
    end
    axil_sample();
    axil_step();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    expect_register(ADDRESS_CONF_OFFSET, 32'h66);
    expect_register(ADDRESS_OCC_STEP, 32'd16);
    drain(12000);
  endtask

  // Run the chosen test
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "registers";
    end
    $display("zfb_top unit bench: %s", test_name);
    case (test_name)
      "registers": test_registers();
      "traffic": test_traffic();
      "pairing": test_pairing();
      "commit": test_commit();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(20);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
