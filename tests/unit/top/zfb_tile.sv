// Stand-in search tile for the top's unit bench

module zfb_tile (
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

  import zfb_unit_pkg::*;

  logic       reset_n;
  logic [2:0] tele_history;
  logic [2:0] wide_history;
  int         warp_pending;
  logic [79:0] warp_count;
  logic [3:0] warp_beat;
  int         flow_age;
  logic [20:0] flow_count;

  assign scan_out = scan_in;

  // Register the reset again
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Stall the streams at random and check the ready latency of three cycles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tele_tready <= 1'b0;
      wide_tready <= 1'b0;
      tele_history <= '0;
      wide_history <= '0;
    end else begin
      tele_tready <= $urandom_range(99) >= tile_stall_percent;
      wide_tready <= $urandom_range(99) >= tile_stall_percent;
      tele_history <= {tele_history[1:0], tele_tready};
      wide_history <= {wide_history[1:0], wide_tready};
      if (tele_tvalid && !tele_history[2]) begin
        fail($sformatf("%m tele beat without ready three cycles before"));
      end
      if (wide_tvalid && !wide_history[2]) begin
        fail($sformatf("%m wide beat without ready three cycles before"));
      end
    end
  end

  // Send a flow word and a warp block for every wide line
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      warp_pending <= 0;
      warp_count <= '0;
      warp_beat <= '0;
      warp_tvalid <= 1'b0;
      flow_tvalid <= 1'b0;
      flow_count <= '0;
      flow_age <= -1;
      stat_band <= '0;
    end else begin
      flow_tvalid <= wide_tvalid && wide_tlast;
      if (wide_tvalid && wide_tlast) begin
        stat_band <= stat_band + 9'd1;
        flow_count <= flow_count + 21'd1;
        flow_tdata <= flow_count + 21'd1;
        flow_tuser <= flow_count == '0;
      end
      warp_tvalid <= 1'b0;
      if (warp_pending > 0 && warp_tready) begin
        warp_tvalid <= 1'b1;
        warp_tdata <= warp_count;
        warp_tuser <= warp_count == '0;
        warp_tlast <= warp_beat == 4'd15;
        warp_count <= warp_count + 80'd1;
        warp_beat <= warp_beat + 4'd1;
      end
      warp_pending <= warp_pending + ((wide_tvalid && wide_tlast) ? 16 : 0) - ((warp_pending > 0 && warp_tready) ? 1 : 0);
      if (flow_tvalid) begin
        flow_age <= 0;
      end else if (flow_age >= 0) begin
        flow_age <= flow_age + 1;
      end
      if (rflow_tvalid) begin
        if (rflow_tdata != flow_tdata[12:0]) begin
          fail($sformatf("%m rflow %h against flow %h", rflow_tdata, flow_tdata));
        end
        if (flow_age > 9) begin
          fail($sformatf("%m flow round trip of %0d cycles", flow_age + 1));
        end
        flow_age <= -1;
      end else if (flow_age > 9) begin
        fail($sformatf("%m no rflow within 10 cycles"));
        flow_age <= -1;
      end
    end
  end

endmodule
