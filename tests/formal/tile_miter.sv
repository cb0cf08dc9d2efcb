// Search tile against one of its mutants

module tile_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  tele_tdata,
  input  logic         tele_offer,
  input  logic         tele_tuser,
  input  logic [39:0]  wide_tdata,
  input  logic         wide_offer,
  input  logic         wide_tuser,
  input  logic [12:0]  rflow_tdata,
  input  logic         rflow_offer,
  input  logic         warp_tready,
  input  logic [8:0]   cfg_bands,
  input  logic         cfg_take,
  input  logic [127:0] gold_tele_read0,
  input  logic [127:0] gold_tele_read1,
  input  logic [127:0] gold_wide_read0,
  input  logic [127:0] gold_wide_read1,
  input  logic [127:0] gate_tele_read0,
  input  logic [127:0] gate_tele_read1,
  input  logic [127:0] gate_wide_read0,
  input  logic [127:0] gate_wide_read1,
  input  logic [20:0]  gold_flow_word,
  input  logic [20:0]  gate_flow_word,
  input  logic [639:0] gold_warp_rows,
  input  logic [639:0] gate_warp_rows
);

  localparam int WIDTH = 128;

  logic [WIDTH-1:0] gold;
  logic [WIDTH-1:0] gate;
  logic             started;

  logic             tele_tvalid;
  logic             tele_tlast;
  logic             wide_tvalid;
  logic             wide_tlast;
  logic             rflow_tvalid;
  logic [2:0]       tele_ready_seen;
  logic [2:0]       wide_ready_seen;
  logic [6:0]       tele_beat;
  logic [5:0]       wide_beat;
  logic [3:0]       flows_waiting;
  logic             reset_q;
  logic             take_q;
  logic [2:0]       gold_frames_waiting;
  logic [2:0]       gate_frames_waiting;

  // Frame starts inside each tile, connected by the setup script
  logic             gold_block_start;
  logic             gold_block_frame_first;
  logic             gate_block_start;
  logic             gate_block_frame_first;

  // Send a beat only where the tready that the top's splitter sees allows it, three edges after the tile's own
  assign tele_tvalid = tele_offer && tele_ready_seen[2];
  assign wide_tvalid = wide_offer && wide_ready_seen[2];
  assign tele_tlast = (tele_beat == 7'd67);
  assign wide_tlast = (wide_beat == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tele_ready_seen <= '0;
      wide_ready_seen <= '0;
      tele_beat <= '0;
      wide_beat <= '0;
    end else begin
      tele_ready_seen <= {tele_ready_seen[1:0], gold[0]};
      wide_ready_seen <= {wide_ready_seen[1:0], gold[1]};
      if (tele_tvalid) begin
        tele_beat <= tele_tlast ? 7'd0 : tele_beat + 7'd1;
      end
      if (wide_tvalid) begin
        wide_beat <= wide_tlast ? 6'd0 : wide_beat + 6'd1;
      end
    end
  end

  // Return a regularized flow only for a raw flow that has left
  assign rflow_tvalid = rflow_offer && (flows_waiting != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flows_waiting <= '0;
    end else begin
      flows_waiting <= flows_waiting + 4'(gold[2]) - 4'(rflow_tvalid);
    end
  end

  zfb_tile u_gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .tele_tdata  (tele_tdata),
    .tele_tvalid (tele_tvalid),
    .tele_tuser  (tele_tuser),
    .tele_tlast  (tele_tlast),
    .tele_tready (gold[0]),
    .wide_tdata  (wide_tdata),
    .wide_tvalid (wide_tvalid),
    .wide_tuser  (wide_tuser),
    .wide_tlast  (wide_tlast),
    .wide_tready (gold[1]),
    .flow_tdata  (gold[23:3]),
    .flow_tvalid (gold[2]),
    .flow_tuser  (gold[24]),
    .rflow_tdata (rflow_tdata),
    .rflow_tvalid(rflow_tvalid),
    .warp_tdata  (gold[104:25]),
    .warp_tvalid (gold[105]),
    .warp_tuser  (gold[106]),
    .warp_tlast  (gold[107]),
    .warp_tready (warp_tready),
    .cfg_bands   (cfg_bands),
    .cfg_take    (cfg_take),
    .stat_band   (gold[116:108]),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (gold[118:117])
  );

  zfb_tile u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .tele_tdata  (tele_tdata),
    .tele_tvalid (tele_tvalid),
    .tele_tuser  (tele_tuser),
    .tele_tlast  (tele_tlast),
    .tele_tready (gate[0]),
    .wide_tdata  (wide_tdata),
    .wide_tvalid (wide_tvalid),
    .wide_tuser  (wide_tuser),
    .wide_tlast  (wide_tlast),
    .wide_tready (gate[1]),
    .flow_tdata  (gate[23:3]),
    .flow_tvalid (gate[2]),
    .flow_tuser  (gate[24]),
    .rflow_tdata (rflow_tdata),
    .rflow_tvalid(rflow_tvalid),
    .warp_tdata  (gate[104:25]),
    .warp_tvalid (gate[105]),
    .warp_tuser  (gate[106]),
    .warp_tlast  (gate[107]),
    .warp_tready (warp_tready),
    .cfg_bands   (cfg_bands),
    .cfg_take    (cfg_take),
    .stat_band   (gate[116:108]),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (gate[118:117])
  );

  assign gold[WIDTH-1:119] = '0;
  assign gate[WIDTH-1:119] = '0;

  // Count the frames taken and not yet started in each SAD array, as each tile's settings queue holds them
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      take_q <= 1'b0;
      gold_frames_waiting <= '0;
      gate_frames_waiting <= '0;
    end else begin
      take_q <= cfg_take;
      gold_frames_waiting <= gold_frames_waiting + 3'(take_q) - 3'(gold_block_start && gold_block_frame_first);
      gate_frames_waiting <= gate_frames_waiting + 3'(take_q) - 3'(gate_block_start && gate_block_frame_first);
    end
  end

  // Start in reset; the reset is free after the first edge. The shadow set never holds fewer than 2 bands. Start a
  // frame in either SAD array only once its settings are taken, because the top takes them before any row of that
  // frame reaches a tile, and nothing here ties the takes to the streams.
  initial started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (cfg_bands >= 9'd2);
    assume (!(gold_block_start && gold_block_frame_first && gold_frames_waiting == 3'd0));
    assume (!(gate_block_start && gate_block_frame_first && gate_frames_waiting == 3'd0));
  end

  // Compare every port in every cycle
  always_comb begin
    assert (gold == gate);
  end

endmodule
