// Input stage, frame pairing and line splitter

module zfb_splitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic [39:0] s_wide_tdata,
  input  logic        s_wide_tvalid,
  input  logic [2:0]  s_wide_tuser,
  input  logic        s_wide_tlast,
  output logic        s_wide_tready,

  input  logic [39:0] s_tele_tdata,
  input  logic        s_tele_tvalid,
  input  logic [2:0]  s_tele_tuser,
  input  logic        s_tele_tlast,
  output logic        s_tele_tready,

  output logic [3:0]  wide_valid,
  output logic [39:0] wide_data,
  output logic        wide_user,
  output logic        wide_last,
  input  logic [3:0]  wide_ready,

  output logic [3:0]  tele_valid,
  output logic [39:0] tele_data,
  output logic [3:0]  tele_user,
  output logic [3:0]  tele_last,
  input  logic [3:0]  tele_ready,

  output logic        frame_start,
  output logic        pairing
);

  logic        wide_head_valid;
  logic [39:0] wide_head_data;
  logic        wide_head_sof;
  logic        wide_head_last;
  logic        wide_split_pop;
  logic        wide_waiting;
  logic        wide_offers_start;
  logic        wide_offers_other;
  logic        wide_held;
  logic [1:0]  wide_number;
  logic        wide_drop;
  logic        wide_seek_ready;

  logic        tele_head_valid;
  logic [39:0] tele_head_data;
  logic        tele_head_sof;
  logic        tele_head_last;
  logic        tele_split_pop;
  logic        tele_waiting;
  logic        tele_offers_start;
  logic        tele_offers_other;
  logic        tele_held;
  logic [1:0]  tele_number;
  logic        tele_drop;
  logic        tele_seek_ready;

  logic        both_held;
  logic [1:0]  wide_lead;
  logic        pair_taken;

  // Look at each beat that waits at the port with tready low, which AXI4-Stream keeps stable
  assign wide_waiting = s_wide_tvalid && !s_wide_tready;
  assign wide_offers_start = pairing && wide_waiting && s_wide_tuser[0];
  assign wide_offers_other = wide_waiting && !s_wide_tuser[0];
  assign tele_waiting = s_tele_tvalid && !s_tele_tready;
  assign tele_offers_start = pairing && tele_waiting && s_tele_tuser[0];
  assign tele_offers_other = tele_waiting && !s_tele_tuser[0];

  // Compare frame numbers once both streams hold a start of frame
  assign both_held = wide_held && tele_held;
  assign wide_lead = wide_number - tele_number;
  assign pair_taken = both_held && wide_lead == 2'd0;
  assign tele_drop = both_held && wide_lead == 2'd1;
  assign wide_drop = both_held && wide_lead[1];

  // Raise tready for one cycle to discard a beat, to drop a start of frame that lost, or to take the pair
  assign wide_seek_ready = pair_taken || wide_drop || (!wide_held && wide_offers_other);
  assign tele_seek_ready = pair_taken || tele_drop || (!tele_held && tele_offers_other);

  // Hold a start of frame at the port until the comparison
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wide_held <= 1'b0;
      wide_number <= 2'd0;
      tele_held <= 1'b0;
      tele_number <= 2'd0;
    end else begin
      wide_held <= !pair_taken && !wide_drop && (wide_held || wide_offers_start);
      tele_held <= !pair_taken && !tele_drop && (tele_held || tele_offers_start);
      if (wide_offers_start) begin
        wide_number <= s_wide_tuser[2:1];
      end
      if (tele_offers_start) begin
        tele_number <= s_tele_tuser[2:1];
      end
    end
  end

  // Seek until the pair is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairing <= 1'b1;
    end else if (pair_taken) begin
      pairing <= 1'b0;
    end
  end

  // Register both streams at the edge, at full rate once paired
  zfb_top_input_buffer #(
    .WIDTH (42)
  ) u_wide_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .seek       (pairing),
    .seek_ready (wide_seek_ready),
    .in_valid   (s_wide_tvalid),
    .in_data    ({s_wide_tuser[0], s_wide_tlast, s_wide_tdata}),
    .in_ready   (s_wide_tready),
    .out_valid  (wide_head_valid),
    .out_data   ({wide_head_sof, wide_head_last, wide_head_data}),
    .out_ready  (wide_split_pop)
  );

  zfb_top_input_buffer #(
    .WIDTH (42)
  ) u_tele_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .seek       (pairing),
    .seek_ready (tele_seek_ready),
    .in_valid   (s_tele_tvalid),
    .in_data    ({s_tele_tuser[0], s_tele_tlast, s_tele_tdata}),
    .in_ready   (s_tele_tready),
    .out_valid  (tele_head_valid),
    .out_data   ({tele_head_sof, tele_head_last, tele_head_data}),
    .out_ready  (tele_split_pop)
  );

  // Split the lines
  zfb_splitter_wide u_wide (
    .clk         (clk),
    .rst_n       (rst_n),
    .head_valid  (wide_head_valid),
    .head_data   (wide_head_data),
    .head_sof    (wide_head_sof),
    .head_last   (wide_head_last),
    .head_pop    (wide_split_pop),
    .tile_valid  (wide_valid),
    .tile_data   (wide_data),
    .tile_user   (wide_user),
    .tile_last   (wide_last),
    .tile_ready  (wide_ready),
    .frame_start (frame_start)
  );

  zfb_splitter_tele u_tele (
    .clk        (clk),
    .rst_n      (rst_n),
    .head_valid (tele_head_valid),
    .head_data  (tele_head_data),
    .head_sof   (tele_head_sof),
    .head_last  (tele_head_last),
    .head_pop   (tele_split_pop),
    .tile_valid (tele_valid),
    .tile_data  (tele_data),
    .tile_user  (tele_user),
    .tile_last  (tele_last),
    .tile_ready (tele_ready)
  );

endmodule
