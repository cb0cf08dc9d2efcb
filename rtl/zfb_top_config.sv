// Configuration shadow set and status capture

module zfb_top_config (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            axil_run_n,
  input  logic            axil_rst_n,
  input  logic            axil_phase,

  input  logic            frame_start,
  input  logic            commit_pending,
  input  logic            commit_written,
  output logic            commit_clear,
  input  logic [8:0]      frame_bands,
  input  logic [6:0]      occ_step,
  input  logic [7:0]      conf_offset,
  input  logic [7:0]      conf_gain,

  output logic [8:0]      cfg_bands,
  output logic [6:0]      cfg_occ_step,
  output logic [7:0]      cfg_conf_offset,
  output logic [7:0]      cfg_conf_gain,
  output logic            cfg_take,

  input  logic            pairing,
  input  logic [15:0]     stat_frames,
  input  logic [3:0][8:0] stat_band,
  output logic            status_pairing,
  output logic [15:0]     status_frames,
  output logic [3:0][8:0] status_band
);

  logic axil_released;
  logic loaded;
  logic taken;
  logic taken_next;
  logic taken_on_edge;
  logic rewritten;
  logic consume;
  logic load;

  // Take no commit until the AXI4-Lite reset has ended on clk, because axil_clk stops in that reset and the pending flag clears only at its first edge after release
  always_ff @(posedge clk) begin
    axil_released <= axil_rst_n;
  end

  // Load at the edge after a start of frame, so that a write at the start-of-frame edge counts
  assign consume = frame_start && commit_pending && axil_released && !taken;
  assign load = frame_start && (consume || !loaded);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (load) begin
      loaded <= 1'b1;
    end
  end

  // Copy the settings into the shadow set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_bands <= 9'd0;
      cfg_occ_step <= 7'd0;
      cfg_conf_offset <= 8'd0;
      cfg_conf_gain <= 8'd0;
    end else if (load) begin
      cfg_bands <= (frame_bands < 9'd2) ? 9'd2 : frame_bands;
      cfg_occ_step <= occ_step;
      cfg_conf_offset <= conf_offset;
      cfg_conf_gain <= conf_gain;
    end
  end

  // Mark the cycle in which the shadow set holds the new frame's settings, whether or not it took a commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_take <= 1'b0;
    end else begin
      cfg_take <= frame_start;
    end
  end

  // Hide a taken commit until an AXI4-Lite edge has cleared it; a core reset leaves the hand-shake alone
  always_ff @(posedge clk) begin
    if (!axil_run_n) begin
      taken <= 1'b0;
      taken_on_edge <= 1'b0;
    end else begin
      taken <= taken_next;
      taken_on_edge <= consume && axil_phase;
    end
  end

  // Withdraw the clear when COMMIT was written at the AXI4-Lite edge that took the commit, since that write came after the start of frame
  assign rewritten = taken_on_edge && commit_written;
  assign taken_next = consume || (taken && !(axil_phase && commit_clear) && !rewritten);

  // Change the signals that axil_clk samples only between its edges, so that they are stable at every one
  always_ff @(posedge clk) begin
    if (!axil_run_n) begin
      commit_clear <= 1'b0;
    end else if (!axil_phase) begin
      commit_clear <= taken_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!axil_phase) begin
      status_pairing <= pairing;
      status_frames <= stat_frames;
      status_band <= stat_band;
    end
  end

endmodule
