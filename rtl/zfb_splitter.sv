// Input stage, frame pairing and line splitter

module zfb_splitter (
  input  logic        clk,
  input  logic        rst_n,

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
  logic [1:0]  wide_head_number;
  logic        wide_head_sof;
  logic        wide_head_last;
  logic        wide_head_pop;
  logic        wide_split_pop;
  logic        wide_discard;

  logic        tele_head_valid;
  logic [39:0] tele_head_data;
  logic [1:0]  tele_head_number;
  logic        tele_head_sof;
  logic        tele_head_last;
  logic        tele_head_pop;
  logic        tele_split_pop;
  logic        tele_discard;

  logic        both_held;
  logic [1:0]  wide_lead;

  // Register both streams at the edge
  zfb_top_input_buffer #(
    .WIDTH (44)
  ) u_wide_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s_wide_tvalid),
    .in_data   ({s_wide_tuser, s_wide_tlast, s_wide_tdata}),
    .in_ready  (s_wide_tready),
    .out_valid (wide_head_valid),
    .out_data  ({wide_head_number, wide_head_sof, wide_head_last, wide_head_data}),
    .out_ready (wide_head_pop)
  );

  zfb_top_input_buffer #(
    .WIDTH (44)
  ) u_tele_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s_tele_tvalid),
    .in_data   ({s_tele_tuser, s_tele_tlast, s_tele_tdata}),
    .in_ready  (s_tele_tready),
    .out_valid (tele_head_valid),
    .out_data  ({tele_head_number, tele_head_sof, tele_head_last, tele_head_data}),
    .out_ready (tele_head_pop)
  );

  // Compare frame numbers once both streams hold a start of frame
  assign both_held = wide_head_valid && wide_head_sof && tele_head_valid && tele_head_sof;
  assign wide_lead = wide_head_number - tele_head_number;

  // Discard up to a start of frame, then the frame that is behind
  assign wide_discard = wide_head_valid && (!wide_head_sof || (both_held && wide_lead[1]));
  assign tele_discard = tele_head_valid && (!tele_head_sof || (both_held && wide_lead == 2'd1));
  assign wide_head_pop = pairing ? wide_discard : wide_split_pop;
  assign tele_head_pop = pairing ? tele_discard : tele_split_pop;

  // Pair until both frame numbers match
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairing <= 1'b1;
    end else if (both_held && wide_lead == 2'd0) begin
      pairing <= 1'b0;
    end
  end

  // Split the lines
  zfb_splitter_wide u_wide (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (!pairing),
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
    .enable     (!pairing),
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
