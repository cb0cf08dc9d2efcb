// Zoom fusion block top-level testbench

`timescale 1ns / 1ps

module zfb_tb;

  // Case sizes
  localparam int MAX_FRAMES = 8;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_FLOWS = MAX_BEATS / 16;
  localparam int BEATS_PER_BAND = 2048;
  localparam int BLOCKS_PER_BAND = 128;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h004;
  localparam logic [11:0] ADDRESS_FRAME_BANDS = 12'h008;
  localparam logic [11:0] ADDRESS_OCC_STEP = 12'h00C;
  localparam logic [11:0] ADDRESS_CONF_OFFSET = 12'h010;
  localparam logic [11:0] ADDRESS_CONF_GAIN = 12'h014;
  localparam logic [11:0] ADDRESS_STATUS = 12'h018;
  localparam logic [11:0] ADDRESS_TILE_BAND01 = 12'h01C;
  localparam logic [11:0] ADDRESS_TILE_BAND23 = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5A46_4201;

  // Stream and sink indices
  localparam int WIDE = 0;
  localparam int TELE = 1;
  localparam int FUSED = 0;
  localparam int FLOW = 1;

  // Clock and resets
  real period_ns = 1.0;
  real drive_delay = 0.25;
  int cycle = 0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  // High at first, so that start_bench can give the AXI4-Lite reset a falling edge (see there)
  logic axil_aresetn = 1'b1;
  wire axil_phase;

  // Input streams
  logic [39:0] source_data [2];
  logic [2:0] source_user [2];
  logic source_last [2];
  logic source_valid [2];
  wire s_wide_tready;
  wire s_tele_tready;

  // Source positions and controls
  int source_position [2];
  int source_stop [2];
  int source_accepted [2];
  bit source_enable [2];
  int source_gap_percent [2];
  bit source_jump [2];
  int source_jump_position [2];
  logic [1:0] source_number [2][MAX_FRAMES];
  int wide_start_edge = 0;

  // Output streams
  logic sink_ready [2];
  wire [39:0] m_fused_tdata;
  wire m_fused_tvalid;
  wire m_fused_tuser;
  wire m_fused_tlast;
  wire [31:0] m_flow_tdata;
  wire m_flow_tvalid;
  wire m_flow_tuser;

  // AXI4-Lite
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  // Scan
  wire [11:0] scan_out;

  zfb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_aresetn(axil_aresetn),
    .axil_phase(axil_phase),
    .s_wide_tdata(source_data[WIDE]),
    .s_wide_tvalid(source_valid[WIDE]),
    .s_wide_tuser(source_user[WIDE]),
    .s_wide_tlast(source_last[WIDE]),
    .s_wide_tready(s_wide_tready),
    .s_tele_tdata(source_data[TELE]),
    .s_tele_tvalid(source_valid[TELE]),
    .s_tele_tuser(source_user[TELE]),
    .s_tele_tlast(source_last[TELE]),
    .s_tele_tready(s_tele_tready),
    .m_fused_tdata(m_fused_tdata),
    .m_fused_tvalid(m_fused_tvalid),
    .m_fused_tuser(m_fused_tuser),
    .m_fused_tlast(m_fused_tlast),
    .m_fused_tready(sink_ready[FUSED]),
    .m_flow_tdata(m_flow_tdata),
    .m_flow_tvalid(m_flow_tvalid),
    .m_flow_tuser(m_flow_tuser),
    .m_flow_tready(sink_ready[FLOW]),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  // Make the clock and count its rising edges
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    drive_delay = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Run state and reporting

  string test_name = "";
  int errors = 0;
  int watchdog_limit = 200000;
  bit checks_on = 1'b0;

  task automatic end_run();
    if (errors != 0) begin
      $display("%s: state at the end: wide beat %0d (%0d taken), tele beat %0d (%0d taken), fused slot %0d beat %0d, flow slot %0d word %0d",
               test_name, source_position[WIDE], source_accepted[WIDE], source_position[TELE], source_accepted[TELE],
               fused_slot, fused_beat, flow_slot, flow_word);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("%s: all checks passed at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic report_error(input string message);
    errors = errors + 1;
    if (errors <= 30) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    end
  endtask

  // Report an error and end the run at the next clock edge
  bit stopping = 1'b0;

  task automatic stop_now(input string message);
    report_error(message);
    stopping = 1'b1;
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Draw from one of several xorshift sequences
  logic [31:0] random_state [4];

  function automatic int unsigned next_random(input int which);
    logic [31:0] value;
    value = random_state[which];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[which] = value;
    return value;
  endfunction

  // Case files

  string case_root = "tests/cases";
  string case_name = "";
  logic [43:0] wide_memory [MAX_BEATS + 1];
  logic [43:0] tele_memory [MAX_BEATS + 1];
  logic [43:0] fused_memory [MAX_BEATS + 1];
  logic [35:0] flow_memory [MAX_FLOWS + 1];
  logic [35:0] settings_memory [5 * MAX_FRAMES + 2];
  int frames = 0;
  int total_beats = 0;
  int frame_bands [MAX_FRAMES];
  int frame_start [MAX_FRAMES];
  int frame_flow_start [MAX_FRAMES];
  logic [31:0] frame_setting [MAX_FRAMES][4];
  logic [1:0] frame_number [MAX_FRAMES];

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      stop_now($sformatf("cannot open the case file %s", path));
    end
    $fclose(handle);
  endtask

  // Check that a file filled exactly the entries that the settings ask for
  task automatic check_length(input string file, input int used, input bit [3:0] top []);
    int filled;
    filled = 0;
    while (filled < top.size() && top[filled] == 4'h0) begin
      filled = filled + 1;
    end
    if (filled != used) begin
      stop_now($sformatf("%s/%s has %0d entries, the settings ask for %0d", case_name, file, filled, used));
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    bit [3:0] top [];
    int bands;
    case_name = name;
    folder = {case_root, "/", name};
    require_file({folder, "/settings.hex"});
    require_file({folder, "/wide.hex"});
    require_file({folder, "/tele.hex"});
    require_file({folder, "/fused.hex"});
    require_file({folder, "/flow.hex"});
    if (stopping) begin
      return;
    end

    // Mark every entry so that short and long files show
    for (int index = 0; index <= MAX_BEATS; index++) begin
      wide_memory[index] = 44'hF00_0000_0000;
      tele_memory[index] = 44'hF00_0000_0000;
      fused_memory[index] = 44'hF00_0000_0000;
    end
    for (int index = 0; index <= MAX_FLOWS; index++) begin
      flow_memory[index] = 36'hF_0000_0000;
    end
    for (int index = 0; index < 5 * MAX_FRAMES + 2; index++) begin
      settings_memory[index] = 36'hF_0000_0000;
    end

    // Read the settings and place the frames
    $readmemh({folder, "/settings.hex"}, settings_memory);
    if (settings_memory[0][35:32] != 4'h0 || settings_memory[0][31:0] < 1 || settings_memory[0][31:0] > MAX_FRAMES) begin
      stop_now($sformatf("%s/settings.hex gives %0d frames, expected 1 to %0d", name, settings_memory[0], MAX_FRAMES));
      return;
    end
    frames = int'(settings_memory[0]);
    total_beats = 0;
    for (int frame = 0; frame < frames; frame++) begin
      for (int word = 0; word < 5; word++) begin
        if (settings_memory[1 + 5 * frame + word][35:32] != 4'h0) begin
          stop_now($sformatf("%s/settings.hex ends inside frame %0d", name, frame));
        end
      end
      for (int word = 0; word < 4; word++) begin
        frame_setting[frame][word] = settings_memory[1 + 5 * frame + word][31:0];
      end
      frame_number[frame] = settings_memory[5 + 5 * frame][1:0];
      bands = int'(frame_setting[frame][0] & 32'h1FF);
      frame_bands[frame] = bands < 2 ? 2 : bands;
      frame_start[frame] = total_beats;
      frame_flow_start[frame] = total_beats / 16;
      total_beats = total_beats + BEATS_PER_BAND * frame_bands[frame];
    end
    if (total_beats > MAX_BEATS) begin
      stop_now($sformatf("case %s has %0d beats a stream, more than the bench holds (%0d)", name, total_beats, MAX_BEATS));
    end

    // Read the streams and the expected outputs
    $readmemh({folder, "/wide.hex"}, wide_memory);
    $readmemh({folder, "/tele.hex"}, tele_memory);
    $readmemh({folder, "/fused.hex"}, fused_memory);
    $readmemh({folder, "/flow.hex"}, flow_memory);
    top = new[MAX_BEATS + 1];
    foreach (top[index]) top[index] = wide_memory[index][43:40];
    check_length("wide.hex", total_beats, top);
    foreach (top[index]) top[index] = tele_memory[index][43:40];
    check_length("tele.hex", total_beats, top);
    foreach (top[index]) top[index] = fused_memory[index][43:40];
    check_length("fused.hex", total_beats, top);
    top = new[MAX_FLOWS + 1];
    foreach (top[index]) top[index] = flow_memory[index][35:32];
    check_length("flow.hex", total_beats / 16, top);

    for (int frame = 0; frame < frames; frame++) begin
      source_number[WIDE][frame] = frame_number[frame];
      source_number[TELE][frame] = frame_number[frame];
      $display("%s: case %s frame %0d: number %0d, FRAME_BANDS %0d, OCC_STEP %0d, CONF_OFFSET %0d, CONF_GAIN %0d",
               test_name, name, frame, frame_number[frame], frame_setting[frame][0], frame_setting[frame][1],
               frame_setting[frame][2], frame_setting[frame][3]);
    end
  endtask

  // Input stream sources

  function automatic int frame_of(input int position);
    for (int frame = frames - 1; frame > 0; frame--) begin
      if (position >= frame_start[frame]) begin
        return frame;
      end
    end
    return 0;
  endfunction

  task automatic offer_beat(input int which);
    int position;
    int frame;
    position = source_position[which];
    if (!source_enable[which] || position >= source_stop[which]) begin
      source_valid[which] = 1'b0;
      return;
    end
    if (source_gap_percent[which] > 0 && next_random(which) % 100 < source_gap_percent[which]) begin
      source_valid[which] = 1'b0;
      return;
    end
    frame = frame_of(position);
    source_data[which] = which == WIDE ? wide_memory[position][39:0] : tele_memory[position][39:0];
    source_user[which] = {source_number[which][frame], position == frame_start[frame]};
    source_last[which] = (position - frame_start[frame]) % 256 == 255;
    source_valid[which] = 1'b1;
  endtask

  // Offer beats in order, holding each one until it is taken
  task automatic run_source(input int which);
    bit accepted;
    forever begin
      @(posedge clk);
      accepted = source_valid[which] && (which == WIDE ? s_wide_tready : s_tele_tready);
      if (accepted) begin
        if (which == WIDE && source_user[WIDE][0]) begin
          wide_start_edge = cycle;
        end
        source_position[which] = source_position[which] + 1;
        source_accepted[which] = source_accepted[which] + 1;
      end
      #(drive_delay);

      // Restart the source elsewhere, which a run does only during a core reset
      if (source_jump[which]) begin
        source_jump[which] = 1'b0;
        source_position[which] = source_jump_position[which];
        source_valid[which] = 1'b0;
      end
      if (!source_valid[which] || accepted) begin
        offer_beat(which);
      end
    end
  endtask

  task automatic start_sources();
    source_stop[WIDE] = total_beats;
    source_stop[TELE] = total_beats;
    source_enable[WIDE] = 1'b1;
    source_enable[TELE] = 1'b1;
  endtask

  // Wait until either source has reached a beat, seen after the sources moved
  task automatic wait_leading_position(input int position);
    forever begin
      @(posedge clk);
      #(drive_delay / 2.0);
      if (source_position[WIDE] >= position || source_position[TELE] >= position) begin
        return;
      end
    end
  endtask

  // Output sinks

  bit sink_bursts [2];
  bit sink_held = 1'b0;
  int sink_on_max [2];
  int sink_off_max [2];

  // Drive tready, in random on and off bursts when asked
  task automatic run_sink(input int which);
    int remaining;
    remaining = 0;
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (sink_held) begin
        sink_ready[which] = 1'b0;
      end else if (sink_bursts[which]) begin
        if (remaining == 0) begin
          sink_ready[which] = !sink_ready[which];
          remaining = 1 + int'(next_random(2 + which) % (sink_ready[which] ? sink_on_max[which] : sink_off_max[which]));
        end
        remaining = remaining - 1;
      end else begin
        sink_ready[which] = 1'b1;
      end
    end
  endtask

  // Output checkers

  int fused_frames [$];
  int fused_slot = 0;
  int fused_beat = 0;
  int flow_frames [$];
  int flow_slot = 0;
  int flow_word = 0;
  int fused_total = 0;
  int flow_total = 0;
  int band1_cycle = 0;
  int last_band_cycle = 0;
  bit fused_waiting = 1'b0;
  logic [41:0] fused_held;
  bit flow_waiting = 1'b0;
  logic [32:0] flow_held;

  task automatic expect_frame(input int frame);
    fused_frames.push_back(frame);
    flow_frames.push_back(frame);
  endtask

  // Drop what is left of the expected output, as a core reset does
  task automatic forget_expected();
    fused_frames.delete();
    flow_frames.delete();
    fused_slot = 0;
    fused_beat = 0;
    flow_slot = 0;
    flow_word = 0;
  endtask

  function automatic bit outputs_done();
    return fused_slot >= fused_frames.size() && flow_slot >= flow_frames.size();
  endfunction

  function automatic string block_name(input int frame, input int block);
    int band;
    int order;
    band = block / BLOCKS_PER_BAND;
    order = block % BLOCKS_PER_BAND;
    return $sformatf("frame %0d band %0d stripe %0d column %0d (block column %0d)", frame, band, order % 4, order / 4,
                     32 * (order % 4) + order / 4);
  endfunction

  task automatic check_fused(input bit quiet);
    int frame;
    logic [39:0] expected;
    bit expected_user;
    bit expected_last;

    // Hold tvalid and the beat until it is taken
    if (fused_waiting && !quiet) begin
      if (!m_fused_tvalid) begin
        report_error("m_fused_tvalid fell before the beat was taken");
      end else if ({m_fused_tuser, m_fused_tlast, m_fused_tdata} != fused_held) begin
        report_error($sformatf("m_fused beat changed before it was taken: held %h, now %h", fused_held,
                               {m_fused_tuser, m_fused_tlast, m_fused_tdata}));
      end
    end
    fused_waiting = m_fused_tvalid && !sink_ready[FUSED] && !quiet;
    fused_held = {m_fused_tuser, m_fused_tlast, m_fused_tdata};
    if (!(m_fused_tvalid && sink_ready[FUSED])) begin
      return;
    end

    // Compare the beat
    fused_total = fused_total + 1;
    if (fused_slot >= fused_frames.size()) begin
      report_error($sformatf("m_fused beat %h with no beat expected", m_fused_tdata));
      return;
    end
    frame = fused_frames[fused_slot];
    expected = fused_memory[frame_start[frame] + fused_beat][39:0];
    expected_user = fused_beat == 0;
    expected_last = fused_beat % 16 == 15;
    if (m_fused_tdata != expected || m_fused_tuser != expected_user || m_fused_tlast != expected_last) begin
      report_error($sformatf("m_fused %s beat %0d (row %0d, pixels %0d-%0d), beat %0d of the frame: expected data %h user %0d last %0d, seen data %h user %0d last %0d",
                             block_name(frame, fused_beat / 16), fused_beat % 16, (fused_beat % 16) / 2,
                             4 * (fused_beat % 2), 4 * (fused_beat % 2) + 3, fused_beat, expected, expected_user,
                             expected_last, m_fused_tdata, m_fused_tuser, m_fused_tlast));
    end

    // Time the steady state between band 1 and the last band of the first frame
    if (fused_slot == 0 && fused_beat == BEATS_PER_BAND) begin
      band1_cycle = cycle;
    end
    if (fused_slot == 0 && fused_beat == BEATS_PER_BAND * (frame_bands[frame] - 1)) begin
      last_band_cycle = cycle;
    end

    // Step to the next beat, band and frame
    fused_beat = fused_beat + 1;
    if (fused_beat % BEATS_PER_BAND == 0) begin
      $display("%s: cycle %0d: frame %0d band %0d of %0d fused and compared", test_name, cycle, frame,
               fused_beat / BEATS_PER_BAND - 1, frame_bands[frame]);
    end
    if (fused_beat == BEATS_PER_BAND * frame_bands[frame]) begin
      fused_beat = 0;
      fused_slot = fused_slot + 1;
    end
  endtask

  task automatic check_flow(input bit quiet);
    int frame;
    logic [31:0] expected;
    bit expected_user;

    // Hold tvalid and the word until it is taken
    if (flow_waiting && !quiet) begin
      if (!m_flow_tvalid) begin
        report_error("m_flow_tvalid fell before the word was taken");
      end else if ({m_flow_tuser, m_flow_tdata} != flow_held) begin
        report_error($sformatf("m_flow word changed before it was taken: held %h, now %h", flow_held,
                               {m_flow_tuser, m_flow_tdata}));
      end
    end
    flow_waiting = m_flow_tvalid && !sink_ready[FLOW] && !quiet;
    flow_held = {m_flow_tuser, m_flow_tdata};
    if (!(m_flow_tvalid && sink_ready[FLOW])) begin
      return;
    end

    // Compare the word
    flow_total = flow_total + 1;
    if (flow_slot >= flow_frames.size()) begin
      report_error($sformatf("m_flow word %h with no word expected", m_flow_tdata));
      return;
    end
    frame = flow_frames[flow_slot];
    expected = flow_memory[frame_flow_start[frame] + flow_word][31:0];
    expected_user = flow_word == 0;
    if (m_flow_tdata != expected || m_flow_tuser != expected_user) begin
      report_error($sformatf("m_flow %s, word %0d of the frame: expected %h user %0d, seen %h user %0d",
                             block_name(frame, flow_word), flow_word, expected, expected_user, m_flow_tdata,
                             m_flow_tuser));
    end

    // Step to the next word and frame
    flow_word = flow_word + 1;
    if (flow_word == BLOCKS_PER_BAND * frame_bands[frame]) begin
      $display("%s: cycle %0d: frame %0d flow words compared", test_name, cycle, frame);
      flow_word = 0;
      flow_slot = flow_slot + 1;
    end
  endtask

  // Reset monitors

  bit core_fell = 1'b0;
  int core_hold = 0;
  bit core_quiet = 1'b0;
  bit axil_fell = 1'b0;
  bit axil_quiet = 1'b0;
  bit axil_quiet_before = 1'b0;
  bit axil_first_edge = 1'b0;
  int axil_edges_since_release = 0;
  int axil_marked_edge [2] = '{0, 0};
  int axil_marked_count = 0;

  always @(negedge rst_n) core_fell = 1'b1;
  always @(negedge axil_aresetn) axil_fell = 1'b1;

  // Mark the edges that end a cycle of core or AXI4-Lite reset
  task automatic update_reset_state();

    // Keep the core in reset up to the second edge after rst_n rises
    if (!rst_n || core_fell) begin
      core_quiet = 1'b1;
      core_hold = 2;
      core_fell = 1'b0;
    end else if (core_hold > 0) begin
      core_quiet = 1'b1;
      core_hold = core_hold - 1;
    end else begin
      core_quiet = 1'b0;
    end

    axil_quiet_before = axil_quiet;
    if (!axil_aresetn || axil_fell) begin
      axil_first_edge = axil_fell && !axil_quiet_before;
      axil_quiet = 1'b1;
      axil_fell = 1'b0;
      axil_edges_since_release = 0;
      axil_marked_count = 0;
    end else begin
      axil_first_edge = 1'b0;
      axil_quiet = 1'b0;
      if (axil_edges_since_release < 1000) begin
        axil_edges_since_release = axil_edges_since_release + 1;
      end

      // Note the first two AXI4-Lite edges after a release
      if (axil_phase && axil_marked_count < 2) begin
        axil_marked_edge[axil_marked_count] = cycle;
        axil_marked_count = axil_marked_count + 1;
      end
    end
  endtask

  // Keep every stream handshake low while the core is in reset
  task automatic check_core_reset();
    if (!core_quiet) begin
      return;
    end
    if (s_wide_tready || s_tele_tready || m_fused_tvalid || m_flow_tvalid) begin
      report_error($sformatf("stream handshake high during the core reset: s_wide_tready %0d s_tele_tready %0d m_fused_tvalid %0d m_flow_tvalid %0d",
                             s_wide_tready, s_tele_tready, m_fused_tvalid, m_flow_tvalid));
    end
  endtask

  // Frame pairing after a core reset

  localparam int PAIR_SEEK = 0;
  localparam int PAIR_HOLD = 1;
  localparam int PAIR_DISCARD = 2;
  int pair_mode [2];
  bit pair_discard_left [2];
  logic [1:0] pair_number [2];
  int pair_frame [2];
  bit pair_done = 1'b0;

  function automatic string stream_name(input int which);
    return which == WIDE ? "wide" : "tele";
  endfunction

  // Follow the pairing rules on the offered beats, and keep a waiting start of frame untaken
  task automatic check_pairing();
    bit ready [2];
    bit offers_start [2];
    logic [1:0] ahead;
    int loser;
    ready[WIDE] = s_wide_tready;
    ready[TELE] = s_tele_tready;
    if (core_quiet) begin
      pair_done = 1'b0;
      pair_mode[WIDE] = PAIR_SEEK;
      pair_mode[TELE] = PAIR_SEEK;
      return;
    end
    if (pair_done) begin
      return;
    end

    // Note a start of frame as it is offered
    for (int which = 0; which < 2; which++) begin
      offers_start[which] = source_valid[which] && source_user[which][0];
      if (offers_start[which] && (pair_mode[which] == PAIR_SEEK ||
                                  (pair_mode[which] == PAIR_DISCARD && pair_discard_left[which]))) begin
        pair_mode[which] = PAIR_HOLD;
        pair_number[which] = source_user[which][2:1];
        pair_frame[which] = frame_of(source_position[which]);
      end
    end

    // Compare the numbers once both wait
    if (pair_mode[WIDE] == PAIR_HOLD && pair_mode[TELE] == PAIR_HOLD) begin
      ahead = pair_number[WIDE] - pair_number[TELE];
      if (ahead == 2'd0) begin
        pair_done = 1'b1;
        $display("%s: cycle %0d: pairing rules take wide frame %0d and tele frame %0d (number %0d)", test_name, cycle,
                 pair_frame[WIDE], pair_frame[TELE], pair_number[WIDE]);
        if (fused_slot < fused_frames.size() && fused_beat == 0 && fused_frames[fused_slot] != pair_frame[WIDE]) begin
          report_error($sformatf("the pairing rules take frame %0d, the run expects frame %0d", pair_frame[WIDE],
                                 fused_frames[fused_slot]));
        end
        return;
      end
      loser = ahead == 2'd1 ? TELE : WIDE;
      pair_mode[loser] = PAIR_DISCARD;
      pair_discard_left[loser] = !offers_start[loser];
      $display("%s: cycle %0d: pairing rules drop %s frame %0d (wide number %0d, tele number %0d)", test_name, cycle,
               stream_name(loser), pair_frame[loser], pair_number[WIDE], pair_number[TELE]);
    end

    // Take no waiting start of frame, and leave a dropped one behind once taken
    for (int which = 0; which < 2; which++) begin
      if (pair_mode[which] == PAIR_HOLD && offers_start[which] && ready[which]) begin
        report_error($sformatf("s_%s_tready high while its start of frame (frame %0d, number %0d) must wait for the other stream's",
                               stream_name(which), pair_frame[which], pair_number[which]));
      end
      if (pair_mode[which] == PAIR_DISCARD && offers_start[which] && ready[which]) begin
        pair_discard_left[which] = 1'b1;
      end
    end
  endtask

  // AXI4-Lite monitor

  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;
  bit phase_before = 1'b0;
  logic [36:0] axil_outputs_before = '0;
  bit response_b_waiting = 1'b0;
  bit response_r_waiting = 1'b0;
  logic [31:0] response_r_held;

  function automatic logic [36:0] axil_outputs();
    return {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
            s_axil_rvalid ? s_axil_rdata : 32'h0};
  endfunction

  task automatic check_axil();
    logic [36:0] outputs;
    outputs = axil_outputs();

    // Keep every AXI4-Lite valid and ready low, and axil_phase 0, in reset
    if (axil_quiet) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
        report_error($sformatf("AXI4-Lite handshake high during axil_aresetn: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                               s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
      // Allow axil_phase one edge to fall, because it is registered on clk
      if (axil_phase && !axil_first_edge) begin
        report_error("axil_phase is 1 during axil_aresetn");
      end
    end

    // Check that axil_phase marks every other cycle
    if (axil_phase && phase_before) begin
      report_error("axil_phase is 1 in two cycles in a row");
    end
    if (!axil_phase && !phase_before && !axil_quiet && axil_edges_since_release > 8) begin
      report_error("axil_phase is 0 in two cycles in a row outside an AXI4-Lite reset");
    end

    // Let the AXI4-Lite outputs move only after an edge that axil_phase marks
    if (!phase_before && !axil_quiet && !axil_quiet_before && outputs != axil_outputs_before) begin
      report_error($sformatf("AXI4-Lite outputs changed after a clk edge that axil_phase does not mark: awready wready arready bvalid rvalid %b, then %b",
                             axil_outputs_before[36:32], outputs[36:32]));
    end

    // Check the responses at the edges that the master samples
    if (axil_phase && !axil_quiet) begin
      if (s_axil_bvalid && s_axil_bresp != 2'b00) begin
        report_error($sformatf("write response %0d, expected OKAY", s_axil_bresp));
      end
      if (s_axil_rvalid && s_axil_rresp != 2'b00) begin
        report_error($sformatf("read response %0d, expected OKAY", s_axil_rresp));
      end
      if (s_axil_bvalid && !write_outstanding) begin
        report_error("bvalid with no write outstanding");
      end
      if (s_axil_rvalid && !read_outstanding) begin
        report_error("rvalid with no read outstanding");
      end
      if (s_axil_awready != s_axil_wready) begin
        report_error($sformatf("awready %0d and wready %0d differ", s_axil_awready, s_axil_wready));
      end
      if (response_b_waiting && !s_axil_bvalid) begin
        report_error("bvalid fell before bready took the write response");
      end
      if (response_r_waiting && (!s_axil_rvalid || s_axil_rdata != response_r_held)) begin
        report_error($sformatf("read response changed before rready took it: held %h, now rvalid %0d rdata %h",
                               response_r_held, s_axil_rvalid, s_axil_rdata));
      end
      response_b_waiting = s_axil_bvalid && !s_axil_bready;
      response_r_waiting = s_axil_rvalid && !s_axil_rready;
      response_r_held = s_axil_rdata;
    end
    if (axil_quiet) begin
      response_b_waiting = 1'b0;
      response_r_waiting = 1'b0;
    end
  endtask

  // Check everything at each rising edge, in one fixed order
  always @(posedge clk) begin
    update_reset_state();
    if (checks_on) begin
      check_core_reset();
      check_pairing();
      check_fused(core_quiet);
      check_flow(core_quiet);
      check_axil();
    end
    phase_before = axil_phase;
    axil_outputs_before = axil_outputs();
    if (stopping) begin
      end_run();
    end
    if (errors >= 200) begin
      $display("%s: stopping after %0d errors", test_name, errors);
      end_run();
    end
    if (cycle >= watchdog_limit) begin
      stop_now($sformatf("watchdog: no end after %0d cycles; fused frame slot %0d beat %0d, flow slot %0d word %0d, wide beat %0d, tele beat %0d",
                         cycle, fused_slot, fused_beat, flow_slot, flow_word, source_position[WIDE],
                         source_position[TELE]));
    end
  end

  // AXI4-Lite master, driving and sampling on the edges that axil_phase marks

  task automatic axil_edge();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 200) begin
        stop_now("no AXI4-Lite clock edge: axil_phase stayed 0 for 200 cycles");
      end
    end while (axil_phase !== 1'b1);
  endtask

  task automatic axil_write_issue(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input bit respond);
    int waited;
    waited = 0;
    axil_edge();
    #(drive_delay);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    s_axil_bready = respond;
    forever begin
      axil_edge();
      if (s_axil_awready && s_axil_wready) begin
        break;
      end
      waited = waited + 1;
      if (waited > 64) begin
        stop_now($sformatf("write of %h to %h not taken in 64 AXI4-Lite cycles", data, address));
      end
    end
    write_outstanding = 1'b1;
    #(drive_delay);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
  endtask

  task automatic axil_write_finish();
    int waited;
    bit held;
    waited = 0;
    held = !s_axil_bready;
    if (held) begin
      axil_edge();
      #(drive_delay);
      s_axil_bready = 1'b1;
    end
    forever begin
      axil_edge();
      if (s_axil_bvalid) begin
        break;
      end
      waited = waited + 1;
      if (waited > 64) begin
        stop_now("write response missing after 64 AXI4-Lite cycles");
      end
    end
    if (waited > 0 && !held) begin
      report_error($sformatf("bvalid came %0d AXI4-Lite cycles after the cycle that follows the address", waited));
    end
    #(drive_delay);
    s_axil_bready = 1'b0;
    write_outstanding = 1'b0;
  endtask

  task automatic axil_read_issue(input logic [11:0] address, input bit respond);
    int waited;
    waited = 0;
    axil_edge();
    #(drive_delay);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = respond;
    forever begin
      axil_edge();
      if (s_axil_arready) begin
        break;
      end
      waited = waited + 1;
      if (waited > 64) begin
        stop_now($sformatf("read of %h not taken in 64 AXI4-Lite cycles", address));
      end
    end
    read_outstanding = 1'b1;
    #(drive_delay);
    s_axil_arvalid = 1'b0;
  endtask

  task automatic axil_read_finish(output logic [31:0] data);
    int waited;
    bit held;
    waited = 0;
    held = !s_axil_rready;
    if (held) begin
      axil_edge();
      #(drive_delay);
      s_axil_rready = 1'b1;
    end
    forever begin
      axil_edge();
      if (s_axil_rvalid) begin
        data = s_axil_rdata;
        break;
      end
      waited = waited + 1;
      if (waited > 64) begin
        stop_now("read response missing after 64 AXI4-Lite cycles");
      end
    end
    if (waited > 0 && !held) begin
      report_error($sformatf("rvalid came %0d AXI4-Lite cycles after the cycle that follows the address", waited));
    end
    #(drive_delay);
    s_axil_rready = 1'b0;
    read_outstanding = 1'b0;
  endtask

  // Present a write and a read of one register together, and return what the read saw
  task automatic master_together(input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] seen);
    int waited;
    bit written;
    bit read;
    written = 1'b0;
    read = 1'b0;
    waited = 0;
    axil_edge();
    #(drive_delay);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    axil_edge();
    written = s_axil_awready && s_axil_wready;
    read = s_axil_arready;
    if (!(written && read)) begin
      stop_now($sformatf("write and read of %h presented together to an idle slave were not both taken at the first edge (write %0d, read %0d)",
                         address, written, read));
    end
    write_outstanding = 1'b1;
    read_outstanding = 1'b1;
    #(drive_delay);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    axil_edge();
    if (!(s_axil_bvalid && s_axil_rvalid)) begin
      stop_now($sformatf("responses to the write and read taken together missing: bvalid %0d rvalid %0d", s_axil_bvalid,
                         s_axil_rvalid));
    end
    seen = s_axil_rdata;
    #(drive_delay);
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
  endtask

  // Serve every transfer from one process. Verilator copies a timed task into each caller, and with a
  // call per register the bench took minutes to compile.
  localparam int OP_NONE = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_WRITE_HELD = 3;
  localparam int OP_WRITE_FINISH = 4;
  localparam int OP_READ_HELD = 5;
  localparam int OP_READ_FINISH = 6;
  localparam int OP_TOGETHER = 7;
  localparam int OP_EDGE = 8;
  int master_op = OP_NONE;
  logic [11:0] master_address = '0;
  logic [31:0] master_data = '0;
  logic [3:0] master_strobe = '0;
  logic [31:0] master_result = '0;

  task automatic run_master();
    logic [31:0] data;
    forever begin
      wait (master_op != OP_NONE);
      data = '0;
      case (master_op)
        OP_WRITE: begin
          axil_write_issue(master_address, master_data, master_strobe, 1'b1);
          axil_write_finish();
        end
        OP_READ: begin
          axil_read_issue(master_address, 1'b1);
          axil_read_finish(data);
        end
        OP_WRITE_HELD: axil_write_issue(master_address, master_data, master_strobe, 1'b0);
        OP_WRITE_FINISH: axil_write_finish();
        OP_READ_HELD: axil_read_issue(master_address, 1'b0);
        OP_READ_FINISH: axil_read_finish(data);
        OP_TOGETHER: master_together(master_address, master_data, data);
        OP_EDGE: axil_edge();
        default: stop_now($sformatf("unknown master request %0d", master_op));
      endcase
      master_result = data;
      master_op = OP_NONE;
    end
  endtask

  task automatic master_call(input int op, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    master_address = address;
    master_data = data;
    master_strobe = strobe;
    master_op = op;
    wait (master_op == OP_NONE);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    master_call(OP_WRITE, address, data, strobe);
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    master_call(OP_READ, address, 32'h0, 4'h0);
    data = master_result;
  endtask

  task automatic axil_expect(input logic [11:0] address, input logic [31:0] expected, input string what,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    master_call(OP_READ, address, 32'h0, 4'h0);
    if ((master_result & mask) != (expected & mask)) begin
      report_error($sformatf("read of %h (%s): expected %h under mask %h, seen %h", address, what, expected, mask,
                             master_result));
    end
  endtask

  task automatic axil_write_read_together(input logic [11:0] address, input logic [31:0] data,
                                          output logic [31:0] seen);
    master_call(OP_TOGETHER, address, data, 4'hF);
    seen = master_result;
  endtask

  // Put the master's outputs in reset, as axil_aresetn does
  task automatic reset_master();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
  endtask

  // Common steps

  task automatic start_bench();

    // Assert the AXI4-Lite reset with a falling edge, after the clock has run 12 edges with it high. The domain's
    // second synchronizer is clocked by the divided clock, which stops in reset, and is cleared only asynchronously.
    // An event-driven simulation clears a register's asynchronous reset on its edge, not on its level, so a reset
    // held low from time 0 left that synchronizer, and the AXI4-Lite registers behind it, at their random power-on
    // values whenever the first synchronizer also started low (sign-off's gate-level runs from a random start).
    // Each synchronizer holds 1 before this edge, so the edge passes down the whole chain. The core reset is low
    // from time 0; its synchronizers run on clk and clear at the first edge. No output is judged before checks_on.
    wait_edges(12);
    #(period_ns * 0.3);
    axil_aresetn = 1'b0;

    // Hold both resets, then release them away from a clock edge
    wait_edges(4);
    checks_on = 1'b1;
    wait_edges(6);
    #(period_ns * 0.3);
    axil_aresetn = 1'b1;
    wait_edges(2);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    $display("%s: cycle %0d: resets released", test_name, cycle);
    axil_expect(ADDRESS_ID, ID_VALUE, "ID");
  endtask

  task automatic program_frame(input int frame);
    axil_write(ADDRESS_FRAME_BANDS, frame_setting[frame][0]);
    axil_write(ADDRESS_OCC_STEP, frame_setting[frame][1]);
    axil_write(ADDRESS_CONF_OFFSET, frame_setting[frame][2]);
    axil_write(ADDRESS_CONF_GAIN, frame_setting[frame][3]);
    axil_write(ADDRESS_COMMIT, 32'h1);
  endtask

  // Poll COMMIT until the splitter has taken the pending commit
  task automatic wait_commit_taken(input string what);
    logic [31:0] data;
    for (int poll = 0; poll < 4000; poll++) begin
      axil_read(ADDRESS_COMMIT, data);
      if (data[0] == 1'b0) begin
        $display("%s: cycle %0d: commit taken (%s)", test_name, cycle, what);
        return;
      end
      wait_edges(16);
    end
    stop_now($sformatf("COMMIT still pending after 4000 polls (%s)", what));
  endtask

  task automatic wait_outputs_done();
    while (!outputs_done()) begin
      @(posedge clk);
    end

    // Watch a while longer for stray beats
    wait_edges(400);
    if (fused_total != expected_fused_total() || flow_total != expected_flow_total()) begin
      report_error($sformatf("%0d fused beats and %0d flow words left, expected %0d and %0d", fused_total,
                             flow_total, expected_fused_total(), expected_flow_total()));
    end
  endtask

  int fused_counted_before = 0;
  int flow_counted_before = 0;

  function automatic int expected_fused_total();
    int total;
    total = fused_counted_before;
    foreach (fused_frames[slot]) total += BEATS_PER_BAND * frame_bands[fused_frames[slot]];
    return total;
  endfunction

  function automatic int expected_flow_total();
    int total;
    total = flow_counted_before;
    foreach (flow_frames[slot]) total += BLOCKS_PER_BAND * frame_bands[flow_frames[slot]];
    return total;
  endfunction

  // Reset the core alone, away from a clock edge
  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    $display("%s: cycle %0d: rst_n asserted; wide at beat %0d (frame %0d), tele at beat %0d (frame %0d)", test_name,
             cycle, source_position[WIDE], frame_of(source_position[WIDE]), source_position[TELE],
             frame_of(source_position[TELE]));
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    $display("%s: cycle %0d: rst_n released", test_name, cycle);
  endtask

  // Count what was already compared, then expect only the listed frames
  task automatic restart_expectation();
    fused_counted_before = fused_total;
    flow_counted_before = flow_total;
    forget_expected();
  endtask

  task automatic check_frame_count(input int count);
    axil_expect(ADDRESS_STATUS, count, "STATUS frames completed", 32'h0000_FFFF);
  endtask

  // Runs

  // Run one case at full rate, with optional input gaps and output stalls
  task automatic run_case(input int gap_percent, input bit output_bursts);
    watchdog_limit = 60000;
    source_gap_percent[WIDE] = gap_percent;
    source_gap_percent[TELE] = gap_percent;
    if (output_bursts) begin
      sink_bursts[FUSED] = 1'b1;
      sink_on_max[FUSED] = 40;
      sink_off_max[FUSED] = 12;
      sink_bursts[FLOW] = 1'b1;
      sink_on_max[FLOW] = 60;
      sink_off_max[FLOW] = 40;
    end
    program_frame(0);
    axil_expect(ADDRESS_COMMIT, 32'h1, "COMMIT pending before the first frame");
    for (int frame = 0; frame < frames; frame++) begin
      expect_frame(frame);
    end
    start_sources();
    wait_commit_taken("first frame");
    wait_outputs_done();
    check_frame_count(frames);
  endtask

  // Hold tele at row 4 of a 2-band frame until the next frame is taken. No tile can match band 0 before tele row 9
  // is in, so every stage starts the 2-band frame with the next frame's settings already in the shadow set. With
  // both streams at full rate the stages would start it before that take.
  localparam int SEQUENCE_TELE_ROW = 4;
  int sequence_taken = 0;

  function automatic bit sequence_frame_in(input int frame);
    return sequence_taken > frame && source_position[WIDE] >= frame_start[frame + 1] &&
           source_position[TELE] >= frame_start[frame + 1];
  endfunction

  // Hold both outputs over the last block of the frame before a 2-band frame
  task automatic hold_outputs_over(input int frame);
    int waited;
    while (fused_slot < frame - 1 || (fused_slot == frame - 1 &&
                                      fused_beat < BEATS_PER_BAND * frame_bands[frame - 1] - 16)) begin
      @(posedge clk);
    end
    sink_held = 1'b1;
    $display("%s: cycle %0d: outputs held at fused beat %0d of frame %0d", test_name, cycle, fused_beat, fused_slot);
    if (fused_slot != frame - 1) begin
      report_error($sformatf("frame %0d had left before the outputs were held", frame - 1));
    end
    waited = 0;
    while (!sequence_frame_in(frame) && waited < 40000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (!sequence_frame_in(frame)) begin
      report_error($sformatf("frame %0d was not in whole and frame %0d not taken in 40000 cycles with the outputs held",
                             frame, frame + 1));
    end
    $display("%s: cycle %0d: outputs released with frame %0d in whole and frame %0d taken, %0d beats of frame %0d still to leave",
             test_name, cycle, frame, frame + 1, BEATS_PER_BAND * frame_bands[frame - 1] - fused_beat, frame - 1);
    sink_held = 1'b0;
  endtask

  // Run 4-band and 2-band frames, each committed once the frame before is taken
  task automatic run_frame_sequence();
    bit tele_held;
    int waited;
    watchdog_limit = 80000;
    if (frames < 3) begin
      stop_now($sformatf("case %s has %0d frames, expected 3 or more", case_name, frames));
    end
    sink_bursts[FUSED] = 1'b1;
    sink_on_max[FUSED] = 40;
    sink_off_max[FUSED] = 12;
    sink_bursts[FLOW] = 1'b1;
    sink_on_max[FLOW] = 60;
    sink_off_max[FLOW] = 40;
    program_frame(0);
    for (int frame = 0; frame < frames; frame++) begin
      expect_frame(frame);
    end
    start_sources();
    wait_commit_taken("frame 0");
    sequence_taken = 1;
    tele_held = 1'b0;
    for (int frame = 1; frame < frames && !stopping; frame++) begin

      // Commit the frame while the one before is in the pipeline
      program_frame(frame);
      if (source_position[WIDE] > frame_start[frame]) begin
        stop_now($sformatf("frame %0d's wide start of frame was transferred before its settings were committed", frame));
      end
      axil_expect(ADDRESS_COMMIT, 32'h1, $sformatf("COMMIT pending before frame %0d", frame));
      wait_commit_taken($sformatf("frame %0d", frame));
      sequence_taken = frame + 1;
      $display("%s: cycle %0d: frame %0d taken with tele at beat %0d of frame %0d, fused output in frame %0d, flow output in frame %0d",
               test_name, cycle, frame, source_position[TELE] - frame_start[frame_of(source_position[TELE])],
               frame_of(source_position[TELE]), fused_frames[fused_slot], flow_frames[flow_slot]);

      // Let tele go on once the next frame is taken
      if (tele_held) begin
        if (source_position[TELE] > frame_start[frame - 1] + 256 * SEQUENCE_TELE_ROW) begin
          report_error($sformatf("tele passed row %0d of frame %0d before frame %0d was taken", SEQUENCE_TELE_ROW,
                                 frame - 1, frame));
        end
        source_stop[TELE] = total_beats;
        tele_held = 1'b0;
        $display("%s: cycle %0d: tele released at row %0d of frame %0d", test_name, cycle, SEQUENCE_TELE_ROW,
                 frame - 1);
      end

      // Hold tele inside a 2-band frame, and the outputs at the end of the frame before
      if (frame_bands[frame] == 2 && frame + 1 < frames) begin
        if (source_position[TELE] > frame_start[frame] + 256 * SEQUENCE_TELE_ROW) begin
          stop_now($sformatf("tele passed row %0d of frame %0d before it could be held", SEQUENCE_TELE_ROW, frame));
        end
        source_stop[TELE] = frame_start[frame] + 256 * SEQUENCE_TELE_ROW;
        fork
          hold_outputs_over(frame);
        join_none
        waited = 0;
        while (source_position[TELE] < source_stop[TELE] && waited < 40000) begin
          @(posedge clk);
          waited = waited + 1;
        end
        if (source_position[TELE] < source_stop[TELE]) begin
          stop_now($sformatf("tele did not reach row %0d of frame %0d", SEQUENCE_TELE_ROW, frame));
        end
        tele_held = 1'b1;
        $display("%s: cycle %0d: tele held at row %0d of frame %0d until frame %0d is taken", test_name, cycle,
                 SEQUENCE_TELE_ROW, frame, frame + 1);
      end
    end
    wait_outputs_done();
    check_frame_count(frames);
  endtask

  task automatic run_workload();
    longint pixels;
    longint span;
    run_case(0, 1'b0);

    // Count whole bands from the first beat of band 1 to the first beat of the last band
    pixels = longint'(frame_bands[0] - 2) * longint'(BEATS_PER_BAND * 4);
    span = longint'(last_band_cycle) - longint'(band1_cycle);
    if (frame_bands[0] < 3 || span <= 0) begin
      report_error("the workload case has too few bands to time the steady state");
    end else begin
      $display("%s: %0d pixels in %0d cycles between band 1 and band %0d", test_name, pixels, span,
               frame_bands[0] - 1);
      $display("FIGURE fused_px_per_kcycle %0d", pixels * 1000 / span);
      $display("FIGURE workload_steady_from_ns %0d", longint'(real'(band1_cycle) * period_ns));
      $display("FIGURE workload_steady_to_ns %0d", longint'(real'(last_band_cycle) * period_ns));
    end
  endtask

  task automatic run_backpressure();
    watchdog_limit = 80000;

    // Stall both outputs in long independent bursts
    sink_bursts[FUSED] = 1'b1;
    sink_on_max[FUSED] = 600;
    sink_off_max[FUSED] = 400;
    sink_bursts[FLOW] = 1'b1;
    sink_on_max[FLOW] = 3000;
    sink_off_max[FLOW] = 1500;
    program_frame(0);
    expect_frame(0);
    start_sources();
    wait_outputs_done();
    check_frame_count(1);
  endtask

  task automatic run_two_frames();
    watchdog_limit = 60000;
    if (frames != 2) begin
      stop_now($sformatf("case two_frames has %0d frames, expected 2", frames));
    end
    program_frame(0);
    expect_frame(0);
    expect_frame(1);
    start_sources();
    wait_commit_taken("frame 0");

    // Write the second frame's settings, two of them after its commit
    axil_write(ADDRESS_FRAME_BANDS, frame_setting[1][0]);
    axil_write(ADDRESS_OCC_STEP, frame_setting[1][1]);
    axil_write(ADDRESS_COMMIT, 32'h1);
    axil_write(ADDRESS_CONF_OFFSET, frame_setting[1][2]);
    axil_write(ADDRESS_CONF_GAIN, frame_setting[1][3]);
    if (source_position[WIDE] >= frame_start[1] || source_position[TELE] >= frame_start[1]) begin
      stop_now("the second frame started before its settings were written");
    end
    axil_expect(ADDRESS_COMMIT, 32'h1, "COMMIT pending before frame 1");
    wait_commit_taken("frame 1");
    wait_outputs_done();
    check_frame_count(2);
  endtask

  task automatic run_core_reset();
    watchdog_limit = 120000;
    if (frames != 3) begin
      stop_now($sformatf("case pairing has %0d frames, expected 3", frames));
    end
    program_frame(0);
    for (int frame = 0; frame < 3; frame++) begin
      expect_frame(frame);
    end
    start_sources();

    // Hold the inputs short of frame 2 until frame 0 has left, and count it
    source_stop[WIDE] = frame_start[2] - 200;
    source_stop[TELE] = frame_start[2] - 200;
    while (fused_slot < 1 || flow_slot < 1) begin
      @(posedge clk);
    end
    check_frame_count(1);

    // Leave a commit pending and a write response waiting in the master
    axil_write(ADDRESS_COMMIT, 32'h1);
    master_call(OP_WRITE_HELD, ADDRESS_CONF_GAIN, frame_setting[0][3], 4'hF);
    source_stop[WIDE] = total_beats;
    source_stop[TELE] = total_beats;

    // Reset the core when a source offers the start of frame 2
    wait_leading_position(frame_start[2]);
    #(period_ns * 0.05);
    rst_n = 1'b0;
    $display("%s: cycle %0d: rst_n asserted; wide at beat %0d, tele at beat %0d, frame 2 starts at beat %0d",
             test_name, cycle, source_position[WIDE], source_position[TELE], frame_start[2]);
    restart_expectation();
    expect_frame(2);

    // Read the AXI4-Lite registers during the core reset, with the write response still held
    axil_expect(ADDRESS_ID, ID_VALUE, "ID during the core reset");
    axil_expect(ADDRESS_COMMIT, 32'h1, "COMMIT still pending during the core reset");
    axil_expect(ADDRESS_OCC_STEP, frame_setting[0][1], "OCC_STEP during the core reset");
    axil_expect(ADDRESS_STATUS, 32'h0, "STATUS frames completed during the core reset", 32'h0000_FFFF);
    wait_edges(20);
    release_core_reset();

    // Take the held write response after the reset
    master_call(OP_WRITE_FINISH, 12'h0, 32'h0, 4'h0);
    axil_expect(ADDRESS_CONF_GAIN, frame_setting[0][3], "CONF_GAIN written across the core reset");
    axil_write(ADDRESS_OCC_STEP, 32'h7F);
    axil_expect(ADDRESS_OCC_STEP, 32'h7F, "OCC_STEP written after the core reset");
    axil_write(ADDRESS_OCC_STEP, frame_setting[0][1]);
    check_frame_count(0);
    wait_commit_taken("first frame after the core reset");
    wait_outputs_done();
    check_frame_count(1);
    axil_expect(ADDRESS_STATUS, 32'h0, "STATUS pairing bit after the pair was taken", 32'h0001_0000);
    check_commits_across_resets();
  endtask

  // Give COMMIT as a core reset leaves it when a commit was pending at a wide start of frame. The splitter takes the
  // start of frame at the edge after the one that transfers it at the port, when tile 0 has room, and takes the
  // pending commit with it only if the core is out of reset at that edge.
  function automatic logic [31:0] commit_after_reset(input int transfer_edge, input int last_edge_before_reset);
    return (last_edge_before_reset < transfer_edge + 1) ? 32'h1 : 32'h0;
  endfunction

  // Assert rst_n 0.3 cycles after the edge that transfers the wide start of frame, or after a later edge
  task automatic reset_after_wide_start(input int edges_after, output int transfer_edge, output int reset_edge);
    wait (wide_start_edge != 0 || stopping);
    transfer_edge = wide_start_edge;
    if (edges_after > 0) begin
      wait_edges(edges_after);
    end
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_edge = cycle;
    $display("%s: cycle %0d: rst_n asserted %0d edges after the edge that transferred the wide start of frame (cycle %0d)",
             test_name, cycle, reset_edge - transfer_edge, transfer_edge);
    if (reset_edge - transfer_edge != edges_after) begin
      stop_now($sformatf("rst_n asserted %0d edges after the wide start of frame, expected %0d", reset_edge - transfer_edge,
                         edges_after));
    end
  endtask

  // Reset the core around a wide start of frame with a commit pending, first so that rst_n is low at the edge that
  // would take it, then so that rst_n falls just after that edge, and last so that it falls as the take reaches the
  // partitions. The run starts with every frame of the case sent.
  task automatic check_commits_across_resets();
    int transfer_edge;
    int reset_edge;
    logic [31:0] expected;

    // Restart both sources at frame 0 during a core reset, and commit the registers as they are
    axil_write(ADDRESS_COMMIT, 32'h1);
    axil_expect(ADDRESS_COMMIT, 32'h1, "COMMIT pending before the resets around a start of frame");
    assert_core_reset();
    source_jump_position[WIDE] = frame_start[0];
    source_jump_position[TELE] = frame_start[0];
    source_jump[WIDE] = 1'b1;
    source_jump[TELE] = 1'b1;
    source_stop[WIDE] = frame_start[2];
    source_stop[TELE] = frame_start[2];
    restart_expectation();
    wait_edges(20);
    wide_start_edge = 0;
    release_core_reset();

    // Reset the core in the cycle after frame 0's wide start of frame transfers, so that it is dropped untaken
    reset_after_wide_start(0, transfer_edge, reset_edge);
    expected = commit_after_reset(transfer_edge, reset_edge);
    restart_expectation();
    expect_frame(1);
    wait_edges(8);
    axil_expect(ADDRESS_COMMIT, expected, "COMMIT during a core reset that falls before the splitter takes the start of frame");
    wait_edges(12);
    release_core_reset();
    wait_commit_taken("frame 1, the first after the core reset");
    wait_outputs_done();
    check_frame_count(1);

    // Commit again and offer frame 2 to idle tiles, then reset the core one edge later than before
    axil_write(ADDRESS_COMMIT, 32'h1);
    axil_expect(ADDRESS_COMMIT, 32'h1, "COMMIT pending before frame 2");
    wide_start_edge = 0;
    source_stop[WIDE] = total_beats;
    source_stop[TELE] = total_beats;
    reset_after_wide_start(1, transfer_edge, reset_edge);
    source_stop[WIDE] = frame_start[1];
    source_stop[TELE] = frame_start[1];
    expected = commit_after_reset(transfer_edge, reset_edge);
    restart_expectation();
    expect_frame(0);
    source_jump_position[WIDE] = frame_start[0];
    source_jump_position[TELE] = frame_start[0];
    source_jump[WIDE] = 1'b1;
    source_jump[TELE] = 1'b1;
    wait_edges(8);
    axil_expect(ADDRESS_COMMIT, expected, "COMMIT during a core reset that falls after the splitter takes the start of frame");
    wait_edges(12);
    release_core_reset();

    // Let frame 0 run on the registers, which the first frame after a core reset loads
    wait_outputs_done();
    check_frame_count(1);
    axil_expect(ADDRESS_COMMIT, 32'h0, "COMMIT after the frame that follows the resets");

    // Commit again and offer frame 1 to idle tiles, then reset the core two edges after its wide start of frame
    // transfers. The splitter takes the start of frame and the commit at the next edge, the shadow set marks the take
    // at the edge after that, and the partitions register the take at the edge at which their own reset begins. No
    // frame's settings may stay queued from that take: the first frame after the reset must run on the registers.
    axil_write(ADDRESS_COMMIT, 32'h1);
    axil_expect(ADDRESS_COMMIT, 32'h1, "COMMIT pending before frame 1");
    wide_start_edge = 0;
    source_stop[WIDE] = frame_start[2];
    source_stop[TELE] = frame_start[2];
    reset_after_wide_start(2, transfer_edge, reset_edge);
    expected = commit_after_reset(transfer_edge, reset_edge);
    restart_expectation();
    expect_frame(1);
    source_jump_position[WIDE] = frame_start[1];
    source_jump_position[TELE] = frame_start[1];
    source_jump[WIDE] = 1'b1;
    source_jump[TELE] = 1'b1;
    wait_edges(8);
    axil_expect(ADDRESS_COMMIT, expected, "COMMIT during a core reset that falls two edges after the wide start of frame");
    wait_edges(12);
    release_core_reset();
    wait_outputs_done();
    check_frame_count(1);
  endtask

  // Wait until both sources have offered every beat up to a position
  task automatic wait_sources_at(input int position);
    while (source_position[WIDE] < position || source_position[TELE] < position) begin
      @(posedge clk);
    end
  endtask

  // Keep both AXI4-Lite responses low while the master asks for nothing
  task automatic expect_no_response(input int count, input string what);
    for (int index = 0; index < count; index++) begin
      @(posedge clk);
      if (s_axil_rvalid || s_axil_bvalid) begin
        report_error($sformatf("%s: rvalid %0d bvalid %0d with no request made since the reset", what, s_axil_rvalid,
                               s_axil_bvalid));
      end
    end
  endtask

  task automatic run_axil_reset();
    int assert_cycle;
    int release_cycle;
    int waited;
    watchdog_limit = 70000;
    if (frames != 3) begin
      stop_now($sformatf("case pairing has %0d frames, expected 3", frames));
    end
    program_frame(0);
    for (int frame = 0; frame < 3; frame++) begin
      expect_frame(frame);
    end
    start_sources();
    source_stop[WIDE] = frame_start[1];
    source_stop[TELE] = frame_start[1];
    wait_commit_taken("frame 0");
    wait_sources_at(frame_start[1]);

    // Commit other settings, then leave a write and a read response waiting
    axil_write(ADDRESS_FRAME_BANDS, 32'h5);
    axil_write(ADDRESS_OCC_STEP, 32'h7F);
    axil_write(ADDRESS_CONF_OFFSET, 32'h0);
    axil_write(ADDRESS_COMMIT, 32'h1);
    axil_expect(ADDRESS_COMMIT, 32'h1, "COMMIT pending before the first AXI4-Lite reset");
    master_call(OP_WRITE_HELD, ADDRESS_CONF_GAIN, 32'hFF, 4'hF);
    master_call(OP_READ_HELD, ADDRESS_OCC_STEP, 32'h0, 4'h0);
    master_call(OP_EDGE, 12'h0, 32'h0, 4'h0);
    master_call(OP_EDGE, 12'h0, 32'h0, 4'h0);
    if (!(s_axil_bvalid && s_axil_rvalid)) begin
      stop_now($sformatf("responses not waiting before the AXI4-Lite reset: bvalid %0d rvalid %0d", s_axil_bvalid,
                         s_axil_rvalid));
    end else if (s_axil_rdata != 32'h7F) begin
      report_error($sformatf("waiting read of OCC_STEP returns %h, expected 7f", s_axil_rdata));
    end

    // Reset the AXI4-Lite domain, and let frame 1 start during the reset
    #(period_ns * 0.3);
    axil_aresetn = 1'b0;
    assert_cycle = cycle;
    reset_master();
    $display("%s: cycle %0d: axil_aresetn asserted with a commit pending and a read and a write response waiting",
             test_name, cycle);
    wide_start_edge = 0;
    source_stop[WIDE] = frame_start[2];
    source_stop[TELE] = frame_start[2];
    waited = 0;
    while (wide_start_edge == 0 && !stopping) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 2000) begin
        stop_now("frame 1's wide start of frame not taken in 2000 cycles of AXI4-Lite reset");
      end
    end
    wait_edges(16);
    #(period_ns * 0.5);
    axil_aresetn = 1'b1;
    release_cycle = cycle;
    $display("%s: cycle %0d: axil_aresetn released; frame 1's wide start of frame was taken %0d edges into the reset",
             test_name, cycle, wide_start_edge - assert_cycle);
    if (wide_start_edge <= assert_cycle || wide_start_edge > release_cycle) begin
      stop_now($sformatf("frame 1's wide start of frame taken at cycle %0d, outside the AXI4-Lite reset (cycles %0d to %0d)",
                         wide_start_edge, assert_cycle + 1, release_cycle));
    end

    // Let no response from before the reset appear, with bready and rready low
    expect_no_response(48, "after the first AXI4-Lite reset");
    axil_expect(ADDRESS_OCC_STEP, 32'd16, "OCC_STEP default, read after its waiting read was reset");
    axil_expect(ADDRESS_COMMIT, 32'h0, "COMMIT cleared by the first AXI4-Lite reset");
    axil_expect(ADDRESS_FRAME_BANDS, 32'd135, "FRAME_BANDS default after the first AXI4-Lite reset");
    axil_expect(ADDRESS_CONF_GAIN, 32'd32, "CONF_GAIN default after the first AXI4-Lite reset");

    // Commit other settings again, and hold frame 2 back
    axil_write(ADDRESS_FRAME_BANDS, 32'h3);
    axil_write(ADDRESS_OCC_STEP, 32'h0);
    axil_write(ADDRESS_CONF_OFFSET, 32'hFF);
    axil_write(ADDRESS_CONF_GAIN, 32'h80);
    axil_write(ADDRESS_COMMIT, 32'h1);
    axil_expect(ADDRESS_COMMIT, 32'h1, "COMMIT pending before the second AXI4-Lite reset");
    wait_sources_at(frame_start[2]);
    wait_edges(64);

    // Reset the AXI4-Lite domain again, and offer frame 2 so that it starts at the first edge after the release
    @(posedge clk);
    #(period_ns * 0.3);
    axil_aresetn = 1'b0;
    assert_cycle = cycle;
    reset_master();
    $display("%s: cycle %0d: axil_aresetn asserted with a commit pending", test_name, cycle);
    wait_edges(24);
    wide_start_edge = 0;
    source_stop[WIDE] = total_beats;
    source_stop[TELE] = total_beats;
    #(period_ns * 0.5);
    axil_aresetn = 1'b1;
    release_cycle = cycle;
    $display("%s: cycle %0d: axil_aresetn released", test_name, cycle);

    // Present a read at the first AXI4-Lite edge, then check every default
    axil_expect(ADDRESS_FRAME_BANDS, 32'd135, "FRAME_BANDS default after the second AXI4-Lite reset");
    axil_expect(ADDRESS_ID, ID_VALUE, "ID after the AXI4-Lite reset");
    axil_expect(ADDRESS_COMMIT, 32'h0, "COMMIT cleared by the second AXI4-Lite reset");
    axil_expect(ADDRESS_OCC_STEP, 32'd16, "OCC_STEP default after the second AXI4-Lite reset");
    axil_expect(ADDRESS_CONF_OFFSET, 32'd32, "CONF_OFFSET default after the second AXI4-Lite reset");
    axil_expect(ADDRESS_CONF_GAIN, 32'd32, "CONF_GAIN default after the second AXI4-Lite reset");

    // Check that frame 2 started between the release and the first AXI4-Lite edge. The registers clear only at
    // AXI4-Lite edges, so a frame that starts before that edge still sees the old commit pending.
    $display("%s: frame 2's wide start of frame taken %0d edges after the release; AXI4-Lite edges %0d and %0d after it",
             test_name, wide_start_edge - release_cycle, axil_marked_edge[0] - release_cycle,
             axil_marked_edge[1] - release_cycle);
    if (wide_start_edge <= release_cycle || axil_marked_count < 2 || wide_start_edge >= axil_marked_edge[0]) begin
      stop_now($sformatf("frame 2's wide start of frame taken at cycle %0d, not between the release at %0d and the first AXI4-Lite edge at %0d",
                         wide_start_edge, release_cycle, axil_marked_edge[0]));
    end

    // Let every frame run on with the settings loaded before the resets
    wait_outputs_done();
    check_frame_count(3);
    axil_expect(ADDRESS_COMMIT, 32'h0, "COMMIT after the last frame");
  endtask

  task automatic run_pairing();
    watchdog_limit = 90000;
    if (frames != 3) begin
      stop_now($sformatf("case pairing has %0d frames, expected 3", frames));
    end
    program_frame(0);

    // Start wide at frame 1 and tele at frame 0, so tele discards frame 0
    source_position[WIDE] = frame_start[1];
    source_position[TELE] = frame_start[0];
    expect_frame(1);
    expect_frame(2);
    start_sources();
    while (source_accepted[TELE] < 1500) begin
      @(posedge clk);
    end
    axil_expect(ADDRESS_STATUS, 32'h0001_0000, "STATUS pairing bit while tele discards", 32'h0001_0000);

    // Reset the core with wide in frame 1 and tele in frame 0
    assert_core_reset();
    wait_edges(20);
    release_core_reset();
    wait_commit_taken("frame 1 after the core reset");

    // Number tele's frame 2 wrongly, which must not matter once the pair is taken
    while (!pair_done) begin
      @(posedge clk);
    end
    if (source_position[TELE] >= frame_start[2]) begin
      stop_now("tele reached frame 2 before the pair was taken");
    end
    source_number[TELE][2] = frame_number[2] + 2'd1;
    while (fused_slot < 1) begin
      @(posedge clk);
    end
    axil_expect(ADDRESS_STATUS, 32'h0, "STATUS pairing bit after the pair was taken", 32'h0001_0000);
    wait_outputs_done();

    // Restart the sources with wide two frames behind tele, so wide discards twice
    assert_core_reset();
    source_number[TELE][2] = frame_number[2];
    source_jump_position[WIDE] = frame_start[0];
    source_jump_position[TELE] = frame_start[2];
    source_jump[WIDE] = 1'b1;
    source_jump[TELE] = 1'b1;
    source_accepted[WIDE] = 0;
    source_accepted[TELE] = 0;
    restart_expectation();
    expect_frame(2);
    wait_edges(20);
    release_core_reset();
    while (source_accepted[WIDE] < 1000) begin
      @(posedge clk);
    end
    axil_expect(ADDRESS_STATUS, 32'h0001_0000, "STATUS pairing bit while wide discards", 32'h0001_0000);
    wait_outputs_done();
    check_frame_count(1);
  endtask

  task automatic run_axil_regs();
    logic [31:0] data;
    logic [11:0] unmapped [6];
    logic [31:0] band01;
    logic [31:0] band23;
    watchdog_limit = 60000;

    // Read every default
    axil_expect(ADDRESS_ID, ID_VALUE, "ID default");
    axil_expect(ADDRESS_COMMIT, 32'h0, "COMMIT default");
    axil_expect(ADDRESS_FRAME_BANDS, 32'd135, "FRAME_BANDS default");
    axil_expect(ADDRESS_OCC_STEP, 32'd16, "OCC_STEP default");
    axil_expect(ADDRESS_CONF_OFFSET, 32'd32, "CONF_OFFSET default");
    axil_expect(ADDRESS_CONF_GAIN, 32'd32, "CONF_GAIN default");
    axil_expect(ADDRESS_STATUS, 32'h0, "STATUS frames completed default", 32'hFFFE_FFFF);
    axil_expect(ADDRESS_TILE_BAND01, 32'h0, "TILE_BAND01 default");
    axil_expect(ADDRESS_TILE_BAND23, 32'h0, "TILE_BAND23 default");

    // Write all ones and read back only the fields
    axil_write(ADDRESS_FRAME_BANDS, 32'hFFFF_FFFF);
    axil_write(ADDRESS_OCC_STEP, 32'hFFFF_FFFF);
    axil_write(ADDRESS_CONF_OFFSET, 32'hFFFF_FFFF);
    axil_write(ADDRESS_CONF_GAIN, 32'hFFFF_FFFF);
    axil_expect(ADDRESS_FRAME_BANDS, 32'h1FF, "FRAME_BANDS fields");
    axil_expect(ADDRESS_OCC_STEP, 32'h7F, "OCC_STEP fields");
    axil_expect(ADDRESS_CONF_OFFSET, 32'hFF, "CONF_OFFSET fields");
    axil_expect(ADDRESS_CONF_GAIN, 32'hFF, "CONF_GAIN fields");

    // Write single bytes with wstrb
    axil_write(ADDRESS_FRAME_BANDS, 32'h1234_5678, 4'b0000);
    axil_expect(ADDRESS_FRAME_BANDS, 32'h1FF, "FRAME_BANDS after a write with no strobe");
    axil_write(ADDRESS_FRAME_BANDS, 32'h0000_0000, 4'b0010);
    axil_expect(ADDRESS_FRAME_BANDS, 32'h0FF, "FRAME_BANDS after writing byte 1");
    axil_write(ADDRESS_FRAME_BANDS, 32'hAAAA_AA3C, 4'b0001);
    axil_expect(ADDRESS_FRAME_BANDS, 32'h03C, "FRAME_BANDS after writing byte 0");
    axil_write(ADDRESS_FRAME_BANDS, 32'hFFFF_0000, 4'b1100);
    axil_expect(ADDRESS_FRAME_BANDS, 32'h03C, "FRAME_BANDS after writing bytes 2 and 3");
    axil_write(ADDRESS_FRAME_BANDS, 32'h0000_0100, 4'b0010);
    axil_expect(ADDRESS_FRAME_BANDS, 32'h13C, "FRAME_BANDS after setting bit 8 alone");
    axil_write(ADDRESS_CONF_GAIN, 32'h0000_0012, 4'b1110);
    axil_expect(ADDRESS_CONF_GAIN, 32'hFF, "CONF_GAIN after a write without byte 0");

    // Ignore the low two address bits
    axil_write(ADDRESS_OCC_STEP + 12'd2, 32'h55);
    axil_expect(ADDRESS_OCC_STEP, 32'h55, "OCC_STEP written at an unaligned address");
    axil_expect(ADDRESS_OCC_STEP + 12'd3, 32'h55, "OCC_STEP read at an unaligned address");

    // Keep read-only registers as they are
    axil_write(ADDRESS_ID, 32'h0);
    axil_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    axil_write(ADDRESS_TILE_BAND01, 32'hFFFF_FFFF);
    axil_write(ADDRESS_TILE_BAND23, 32'hFFFF_FFFF);
    axil_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    axil_expect(ADDRESS_STATUS, 32'h0, "STATUS after a write", 32'hFFFE_FFFF);
    axil_expect(ADDRESS_TILE_BAND01, 32'h0, "TILE_BAND01 after a write");
    axil_expect(ADDRESS_TILE_BAND23, 32'h0, "TILE_BAND23 after a write");

    // Read 0 from unmapped addresses and let writes there change nothing
    unmapped = '{12'h024, 12'h03C, 12'h100, 12'h404, 12'h808, 12'hFFC};
    foreach (unmapped[index]) begin
      axil_write(unmapped[index], 32'hFFFF_FFFF);
      axil_expect(unmapped[index], 32'h0, "unmapped address");
    end
    axil_expect(ADDRESS_COMMIT, 32'h0, "COMMIT after writes to unmapped addresses");
    axil_expect(ADDRESS_FRAME_BANDS, 32'h13C, "FRAME_BANDS after writes to unmapped addresses");
    axil_expect(ADDRESS_OCC_STEP, 32'h55, "OCC_STEP after writes to unmapped addresses");
    axil_expect(ADDRESS_CONF_OFFSET, 32'hFF, "CONF_OFFSET after writes to unmapped addresses");
    axil_expect(ADDRESS_CONF_GAIN, 32'hFF, "CONF_GAIN after writes to unmapped addresses");

    // Take a write and a read of one register at one edge
    axil_write_read_together(ADDRESS_FRAME_BANDS, 32'h0AA, data);
    if (data != 32'h13C) begin
      report_error($sformatf("read taken with a write of FRAME_BANDS at one edge: expected the old 13c, seen %h", data));
    end
    axil_expect(ADDRESS_FRAME_BANDS, 32'h0AA, "FRAME_BANDS after the write taken with a read");

    // Ask for commits in ways that ask for none, then in the one that does
    axil_write(ADDRESS_COMMIT, 32'h0);
    axil_expect(ADDRESS_COMMIT, 32'h0, "COMMIT after writing 0");
    axil_write(ADDRESS_COMMIT, 32'h1, 4'b1110);
    axil_expect(ADDRESS_COMMIT, 32'h0, "COMMIT after writing 1 without byte 0");
    axil_write(ADDRESS_COMMIT, 32'hFFFF_FFFE);
    axil_expect(ADDRESS_COMMIT, 32'h0, "COMMIT after writing 0 in bit 0");
    axil_write(ADDRESS_COMMIT, 32'h1);
    axil_expect(ADDRESS_COMMIT, 32'h1, "COMMIT pending after writing 1");
    axil_write(ADDRESS_COMMIT, 32'h0);
    axil_expect(ADDRESS_COMMIT, 32'h1, "COMMIT still pending after writing 0");

    // Program the case with FRAME_BANDS 1, which loads as 2, in single bytes
    if (frame_bands[0] != 2) begin
      stop_now($sformatf("case flat_clip has %0d bands, expected 2", frame_bands[0]));
    end
    axil_write(ADDRESS_FRAME_BANDS, 32'hFFFF_FE01, 4'b0011);
    axil_write(ADDRESS_OCC_STEP, frame_setting[0][1], 4'b0001);
    axil_write(ADDRESS_CONF_OFFSET, frame_setting[0][2]);
    axil_write(ADDRESS_CONF_GAIN, frame_setting[0][3]);
    axil_expect(ADDRESS_FRAME_BANDS, 32'h1, "FRAME_BANDS written as 1");
    expect_frame(0);
    start_sources();
    wait_commit_taken("frame 0");
    axil_expect(ADDRESS_FRAME_BANDS, 32'h1, "FRAME_BANDS keeps the value written");

    // Read the tile bands during the frame
    for (int sample = 0; sample < 5; sample++) begin
      wait_edges(2000);
      axil_read(ADDRESS_TILE_BAND01, band01);
      axil_read(ADDRESS_TILE_BAND23, band23);
      $display("%s: cycle %0d: TILE_BAND01 %h TILE_BAND23 %h", test_name, cycle, band01, band23);
      if ((band01 & 32'hFE00_FE00) != 0 || (band23 & 32'hFE00_FE00) != 0) begin
        report_error($sformatf("TILE_BAND registers have unused bits set: %h %h", band01, band23));
      end
      if (band01[8:0] != band01[24:16] || band23[8:0] != band23[24:16] || band01[8:0] >= 2 || band23[8:0] >= 2) begin
        report_error($sformatf("tile bands of a 2-band frame in lockstep expected, seen %0d %0d %0d %0d",
                               band01[8:0], band01[24:16], band23[8:0], band23[24:16]));
      end
    end
    wait_outputs_done();
    check_frame_count(1);
    axil_expect(ADDRESS_STATUS, 32'h0, "STATUS pairing bit after the frame", 32'h0001_0000);
  endtask

  // Main

  initial begin
    for (int which = 0; which < 2; which++) begin
      source_position[which] = 0;
      source_stop[which] = 0;
      source_accepted[which] = 0;
      source_enable[which] = 1'b0;
      source_gap_percent[which] = 0;
      source_jump[which] = 1'b0;
      source_jump_position[which] = 0;
      source_valid[which] = 1'b0;
      source_data[which] = '0;
      source_user[which] = '0;
      source_last[which] = 1'b0;
      sink_bursts[which] = 1'b0;
      sink_on_max[which] = 1;
      sink_off_max[which] = 1;
      sink_ready[which] = 1'b1;
    end
    random_state[0] = 32'h1234_5678;
    random_state[1] = 32'h8765_4321;
    random_state[2] = 32'h0BAD_CAFE;
    random_state[3] = 32'h0DEC_AF00;
    void'($value$plusargs("cases=%s", case_root));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end

    fork
      run_source(WIDE);
      run_source(TELE);
      run_sink(FUSED);
      run_sink(FLOW);
      run_master();
    join_none

    $display("%s: start, clock period %0.3f ns, cases from %s", test_name, period_ns, case_root);
    case (test_name)
      "workload": case_name = "workload";
      "backpressure": case_name = "seams";
      "core_reset": case_name = "pairing";
      "axil_reset": case_name = "pairing";
      "two_frames": case_name = "two_frames";
      "seams": case_name = "seams";
      "flat_clip": case_name = "flat_clip";
      "range_edges": case_name = "range_edges";
      "occlusion": case_name = "occlusion";
      "axil_regs": case_name = "flat_clip";
      "pairing": case_name = "pairing";
      "frame_settings": case_name = "frame_settings";
      default: stop_now($sformatf("unknown test '%s'", test_name));
    endcase
    if (!stopping) begin
      load_case(case_name);
    end
    if (stopping) begin
      wait_edges(2);
    end
    start_bench();
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "axil_reset": run_axil_reset();
      "two_frames": run_two_frames();
      "seams": run_case(0, 1'b0);
      "flat_clip": run_case(10, 1'b0);
      "range_edges": run_case(0, 1'b1);
      "occlusion": run_case(20, 1'b1);
      "axil_regs": run_axil_regs();
      "pairing": run_pairing();
      "frame_settings": run_frame_sequence();
      default: stop_now($sformatf("unknown test '%s'", test_name));
    endcase
    end_run();
  end

endmodule
