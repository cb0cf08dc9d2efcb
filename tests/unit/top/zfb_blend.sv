// Stand-in blend partition for the top's unit bench

module zfb_blend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [20:0] flow0_tdata,
  input  logic        flow0_tvalid,
  input  logic        flow0_tuser,
  output logic [12:0] rflow0_tdata,
  output logic        rflow0_tvalid,
  input  logic [79:0] warp0_tdata,
  input  logic        warp0_tvalid,
  input  logic        warp0_tuser,
  input  logic        warp0_tlast,
  output logic        warp0_tready,
  input  logic [20:0] flow1_tdata,
  input  logic        flow1_tvalid,
  input  logic        flow1_tuser,
  output logic [12:0] rflow1_tdata,
  output logic        rflow1_tvalid,
  input  logic [79:0] warp1_tdata,
  input  logic        warp1_tvalid,
  input  logic        warp1_tuser,
  input  logic        warp1_tlast,
  output logic        warp1_tready,
  input  logic [20:0] flow2_tdata,
  input  logic        flow2_tvalid,
  input  logic        flow2_tuser,
  output logic [12:0] rflow2_tdata,
  output logic        rflow2_tvalid,
  input  logic [79:0] warp2_tdata,
  input  logic        warp2_tvalid,
  input  logic        warp2_tuser,
  input  logic        warp2_tlast,
  output logic        warp2_tready,
  input  logic [20:0] flow3_tdata,
  input  logic        flow3_tvalid,
  input  logic        flow3_tuser,
  output logic [12:0] rflow3_tdata,
  output logic        rflow3_tvalid,
  input  logic [79:0] warp3_tdata,
  input  logic        warp3_tvalid,
  input  logic        warp3_tuser,
  input  logic        warp3_tlast,
  output logic        warp3_tready,
  output logic [39:0] fused_tdata,
  output logic        fused_tvalid,
  output logic        fused_tuser,
  output logic        fused_tlast,
  input  logic        fused_tready,
  output logic [31:0] fw_tdata,
  output logic        fw_tvalid,
  output logic        fw_tuser,
  input  logic        fw_tready,
  input  logic [8:0]  cfg_bands,
  input  logic [6:0]  cfg_occ_step,
  input  logic [7:0]  cfg_conf_offset,
  input  logic [7:0]  cfg_conf_gain,
  input  logic        cfg_take,
  output logic [15:0] stat_frames,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  import zfb_unit_pkg::*;

  logic             reset_n;
  logic [3:0]       flow_valid;
  logic [3:0][20:0] flow_data;
  logic [3:0]       rflow_valid;
  logic [3:0][12:0] rflow_data;
  logic [3:0]       warp_valid;
  logic [3:0][79:0] warp_data;
  logic [3:0]       warp_last;
  logic [3:0]       warp_ready;
  logic [3:0][2:0]  warp_history;
  logic [3:0][79:0] warp_expected;
  int               fused_credit;
  int               fw_credit;
  logic [39:0]      fused_count;
  logic [31:0]      fw_count;
  int               arrivals;
  int               fw_arrivals;

  assign flow_valid[0] = flow0_tvalid;
  assign flow_data[0] = flow0_tdata;
  assign rflow0_tvalid = rflow_valid[0];
  assign rflow0_tdata = rflow_data[0];
  assign warp_valid[0] = warp0_tvalid;
  assign warp_data[0] = warp0_tdata;
  assign warp_last[0] = warp0_tlast;
  assign warp0_tready = warp_ready[0];
  assign flow_valid[1] = flow1_tvalid;
  assign flow_data[1] = flow1_tdata;
  assign rflow1_tvalid = rflow_valid[1];
  assign rflow1_tdata = rflow_data[1];
  assign warp_valid[1] = warp1_tvalid;
  assign warp_data[1] = warp1_tdata;
  assign warp_last[1] = warp1_tlast;
  assign warp1_tready = warp_ready[1];
  assign flow_valid[2] = flow2_tvalid;
  assign flow_data[2] = flow2_tdata;
  assign rflow2_tvalid = rflow_valid[2];
  assign rflow2_tdata = rflow_data[2];
  assign warp_valid[2] = warp2_tvalid;
  assign warp_data[2] = warp2_tdata;
  assign warp_last[2] = warp2_tlast;
  assign warp2_tready = warp_ready[2];
  assign flow_valid[3] = flow3_tvalid;
  assign flow_data[3] = flow3_tdata;
  assign rflow3_tvalid = rflow_valid[3];
  assign rflow3_tdata = rflow_data[3];
  assign warp_valid[3] = warp3_tvalid;
  assign warp_data[3] = warp3_tdata;
  assign warp_last[3] = warp3_tlast;
  assign warp3_tready = warp_ready[3];

  assign scan_out = scan_in;

  // Register the reset again
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Return the flow at once
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rflow_valid <= '0;
    end else begin
      rflow_valid <= flow_valid;
    end
    for (int k = 0; k < 4; k++) begin
      rflow_data[k] <= flow_data[k][12:0];
    end
  end

  // Take warp beats with random stalls, in order and within the ready latency
  always_comb begin
    arrivals = 0;
    fw_arrivals = 0;
    for (int k = 0; k < 4; k++) begin
      arrivals += int'(warp_valid[k]);
      fw_arrivals += int'(warp_valid[k] && warp_last[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      warp_ready <= '0;
      warp_history <= '0;
      warp_expected <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        warp_ready[k] <= $urandom_range(99) >= blend_stall_percent;
        warp_history[k] <= {warp_history[k][1:0], warp_ready[k]};
        if (warp_valid[k]) begin
          if (!warp_history[k][2]) begin
            fail($sformatf("%m warp beat from tile %0d without ready three cycles before", k));
          end
          if (warp_data[k] != warp_expected[k]) begin
            fail($sformatf("%m warp beat %0d from tile %0d, expected %0d", warp_data[k], k, warp_expected[k]));
          end
          warp_expected[k] <= warp_data[k] + 80'd1;
        end
      end
    end
  end

  // Send a fused beat for every warp beat and a word for every block
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fused_credit <= 0;
      fw_credit <= 0;
      fused_count <= '0;
      fw_count <= '0;
      fused_tvalid <= 1'b0;
      fw_tvalid <= 1'b0;
      stat_frames <= '0;
    end else begin
      fused_tvalid <= 1'b0;
      fw_tvalid <= 1'b0;
      if (fused_credit > 0 && fused_tready) begin
        fused_tvalid <= 1'b1;
        fused_tdata <= fused_count;
        fused_tuser <= fused_count == '0;
        fused_tlast <= fused_count[3:0] == 4'd15;
        fused_count <= fused_count + 40'd1;
      end
      if (fw_credit > 0 && fw_tready) begin
        fw_tvalid <= 1'b1;
        fw_tdata <= fw_count;
        fw_tuser <= fw_count == '0;
        fw_count <= fw_count + 32'd1;
        stat_frames <= stat_frames + 16'd1;
      end
      fused_credit <= fused_credit + arrivals - ((fused_credit > 0 && fused_tready) ? 1 : 0);
      fw_credit <= fw_credit + fw_arrivals - ((fw_credit > 0 && fw_tready) ? 1 : 0);
    end
  end

endmodule
