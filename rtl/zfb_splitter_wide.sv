// Wide line splitter

module zfb_splitter_wide (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [39:0] head_data,
  input  logic        head_sof,
  input  logic        head_last,
  output logic        head_pop,

  output logic [3:0]  tile_valid,
  output logic [39:0] tile_data,
  output logic        tile_user,
  output logic        tile_last,
  input  logic [3:0]  tile_ready,

  output logic        frame_start
);

  logic [7:0] count;
  logic [7:0] index;
  logic [1:0] target;
  logic       first_row;
  logic       first_row_now;
  logic       send;

  // Place the head beat in its line
  assign index = head_sof ? 8'd0 : count;
  assign target = index[7:6];
  assign first_row_now = head_sof || first_row;

  // Send when the one tile that takes the beat is ready
  assign send = head_valid && tile_ready[target];
  assign head_pop = send;

  // Count beats and rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 8'd0;
      first_row <= 1'b0;
      tile_valid <= 4'b0000;
      frame_start <= 1'b0;
    end else begin
      if (send) begin
        count <= head_last ? 8'd0 : index + 8'd1;
        first_row <= first_row_now && !head_last;
      end
      tile_valid <= send ? 4'b0001 << target : 4'b0000;
      frame_start <= send && head_sof;
    end
  end

  // Register the beat for the tiles
  always_ff @(posedge clk) begin
    tile_data <= head_data;
    tile_user <= first_row_now && index[5:0] == 6'd0;
    tile_last <= index[5:0] == 6'd63;
  end

endmodule
