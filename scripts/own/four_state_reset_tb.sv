// Four-state reset bench for zfb_top

`timescale 1ns/1ps

module four_state_reset_tb;

  localparam int CONTROLS = 25;

  logic        clk;
  logic        rst_n;
  logic        axil_aresetn;
  logic        axil_phase;
  logic [39:0] s_wide_tdata;
  logic        s_wide_tvalid;
  logic [2:0]  s_wide_tuser;
  logic        s_wide_tlast;
  logic        s_wide_tready;
  logic [39:0] s_tele_tdata;
  logic        s_tele_tvalid;
  logic [2:0]  s_tele_tuser;
  logic        s_tele_tlast;
  logic        s_tele_tready;
  logic [39:0] m_fused_tdata;
  logic        m_fused_tvalid;
  logic        m_fused_tuser;
  logic        m_fused_tlast;
  logic        m_fused_tready;
  logic [31:0] m_flow_tdata;
  logic        m_flow_tvalid;
  logic        m_flow_tuser;
  logic        m_flow_tready;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  zfb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_aresetn   (axil_aresetn),
    .axil_phase     (axil_phase),
    .s_wide_tdata   (s_wide_tdata),
    .s_wide_tvalid  (s_wide_tvalid),
    .s_wide_tuser   (s_wide_tuser),
    .s_wide_tlast   (s_wide_tlast),
    .s_wide_tready  (s_wide_tready),
    .s_tele_tdata   (s_tele_tdata),
    .s_tele_tvalid  (s_tele_tvalid),
    .s_tele_tuser   (s_tele_tuser),
    .s_tele_tlast   (s_tele_tlast),
    .s_tele_tready  (s_tele_tready),
    .m_fused_tdata  (m_fused_tdata),
    .m_fused_tvalid (m_fused_tvalid),
    .m_fused_tuser  (m_fused_tuser),
    .m_fused_tlast  (m_fused_tlast),
    .m_fused_tready (m_fused_tready),
    .m_flow_tdata   (m_flow_tdata),
    .m_flow_tvalid  (m_flow_tvalid),
    .m_flow_tuser   (m_flow_tuser),
    .m_flow_tready  (m_flow_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Gather the control outputs, one bit each
  wire [CONTROLS-1:0] controls = {
    s_wide_tready, s_tele_tready,
    m_fused_tvalid, m_fused_tuser, m_fused_tlast,
    m_flow_tvalid, m_flow_tuser,
    s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
    axil_phase, scan_out
  };

  function automatic string control_name(int index);
    string names [13] = '{"s_wide_tready", "s_tele_tready", "m_fused_tvalid", "m_fused_tuser", "m_fused_tlast",
                          "m_flow_tvalid", "m_flow_tuser", "s_axil_awready", "s_axil_wready", "s_axil_arready",
                          "s_axil_bvalid", "s_axil_rvalid", "axil_phase"};
    if (index < 12) begin
      return $sformatf("scan_out[%0d]", index);
    end
    return names[CONTROLS - 1 - index];
  endfunction

  int unsigned idle_cycles;
  int unsigned cycle;
  int unsigned first_unknown [CONTROLS];
  int unsigned unknown_cycles [CONTROLS];
  bit checking;
  bit in_axil_reset;
  int unsigned handshake_cycles;

  // Gather the AXI4-Lite handshake outputs, which must be low during axil_aresetn
  wire [4:0] handshakes = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid};

  // Run the core clock at 1 GHz
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Count cycles and look for X or Z on every control output
  initial begin
    cycle = 0;
    checking = 1'b0;
    in_axil_reset = 1'b0;
    handshake_cycles = 0;
    forever begin
      @(negedge clk);
      cycle++;
      if (in_axil_reset && handshakes !== 5'b0) begin
        handshake_cycles++;
      end
      if (checking) begin
        for (int index = 0; index < CONTROLS; index++) begin
          if ($isunknown(controls[index])) begin
            if (unknown_cycles[index] == 0) begin
              first_unknown[index] = cycle;
            end
            unknown_cycles[index]++;
          end
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", idle_cycles)) begin
      idle_cycles = 400;
    end
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = 0;
      unknown_cycles[index] = 0;
    end

    // Hold every input idle, both resets high over an unknown state
    rst_n = 1'b1;
    axil_aresetn = 1'b1;
    s_wide_tdata = '0;
    s_wide_tvalid = 1'b0;
    s_wide_tuser = '0;
    s_wide_tlast = 1'b0;
    s_tele_tdata = '0;
    s_tele_tvalid = 1'b0;
    s_tele_tuser = '0;
    s_tele_tlast = 1'b0;
    m_fused_tready = 1'b1;
    m_flow_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (4) @(posedge clk);
    $display("four_state_reset: %0d controls unknown before reset", count_unknown());

    // Assert both resets between clock edges, and check from eight cycles on
    #0.25;
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    $display("four_state_reset: cycle %0d, both resets asserted", cycle);
    repeat (8) @(posedge clk);
    checking = 1'b1;
    in_axil_reset = 1'b1;
    $display("four_state_reset: cycle %0d, checking starts", cycle);
    repeat (8) @(posedge clk);
    in_axil_reset = 1'b0;

    // Release both resets and idle
    #0.25;
    rst_n = 1'b1;
    axil_aresetn = 1'b1;
    $display("four_state_reset: cycle %0d, both resets released", cycle);
    repeat (idle_cycles) @(posedge clk);
    @(negedge clk);
    report();
    $finish;
  end

  function automatic int count_unknown();
    int count = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      count += $isunknown(controls[index]);
    end
    return count;
  endfunction

  // Report every control output that was unknown after reset had acted
  task automatic report();
    int missed = 0;
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown_cycles[index] != 0) begin
        missed++;
        $display("four_state_reset: miss: %s is X or Z in %0d cycles, first in cycle %0d, last value %b",
                 control_name(index), unknown_cycles[index], first_unknown[index], controls[index]);
      end
    end
    if (handshake_cycles != 0) begin
      missed++;
      $display("four_state_reset: miss: an AXI4-Lite handshake output is high or unknown during axil_aresetn in %0d cycles",
               handshake_cycles);
    end
    $display("four_state_reset: checked %0d control outputs up to cycle %0d, %0d missed", CONTROLS, cycle, missed);
    $display("four_state_reset: %s", missed == 0 ? "PASS" : "FAIL");
  endtask

endmodule
