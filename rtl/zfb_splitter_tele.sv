// Tele line splitter with overlap and edge replication

module zfb_splitter_tele (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [39:0] head_data,
  input  logic        head_sof,
  input  logic        head_last,
  output logic        head_pop,

  output logic [3:0]  tile_valid,
  output logic [39:0] tile_data,
  output logic [3:0]  tile_user,
  output logic [3:0]  tile_last,
  input  logic [3:0]  tile_ready
);

  logic [7:0] count;
  logic [7:0] index;
  logic [1:0] group;
  logic [5:0] offset;
  logic [1:0] step;
  logic       first_row;
  logic       first_row_now;
  logic       left_edge;
  logic       right_edge;
  logic       replicate_left;
  logic       replicate_right;
  logic       final_step;
  logic       share_right;
  logic       share_left;
  logic [3:0] home;
  logic [3:0] targets;
  logic [3:0] user_next;
  logic [3:0] last_next;
  logic       send;

  // Place the head beat in its line
  assign index = head_sof ? 8'd0 : count;
  assign group = index[7:6];
  assign offset = index[5:0];
  assign first_row_now = head_sof || first_row;

  // Hold the edge beats for three steps, two of them replicated pixels
  assign left_edge = index == 8'd0;
  assign right_edge = index == 8'd255;
  assign replicate_left = left_edge && step != 2'd2;
  assign replicate_right = right_edge && step != 2'd0;
  assign final_step = !(left_edge || right_edge) || step == 2'd2;

  // Copy the overlap beats to the neighbor tile
  assign home = 4'b0001 << group;
  assign share_right = offset >= 6'd62 && group != 2'd3;
  assign share_left = offset <= 6'd1 && group != 2'd0;
  assign targets = home | (share_right ? home << 1 : 4'b0000) | (share_left ? home >> 1 : 4'b0000);

  // Mark each tile's first beat of a frame and last beat of a line
  assign user_next[0] = first_row_now && left_edge && step == 2'd0;
  assign user_next[3:1] = (first_row_now && share_right && offset == 6'd62) ? home[2:0] : 3'b000;
  assign last_next[2:0] = (share_left && offset == 6'd1) ? home[3:1] : 3'b000;
  assign last_next[3] = right_edge && step == 2'd2;

  // Send only when every tile that takes the beat is ready
  assign send = head_valid && (targets & ~tile_ready) == 4'b0000;
  assign head_pop = send && final_step;

  // Count beats, steps and rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 8'd0;
      step <= 2'd0;
      first_row <= 1'b0;
      tile_valid <= 4'b0000;
    end else begin
      if (send) begin
        step <= final_step ? 2'd0 : step + 2'd1;
      end
      if (head_pop) begin
        count <= head_last ? 8'd0 : index + 8'd1;
        first_row <= first_row_now && !head_last;
      end
      tile_valid <= send ? targets : 4'b0000;
    end
  end

  // Register the beat for the tiles
  always_ff @(posedge clk) begin
    if (replicate_left) begin
      tile_data <= {4{head_data[9:0]}};
    end else if (replicate_right) begin
      tile_data <= {4{head_data[39:30]}};
    end else begin
      tile_data <= head_data;
    end
    tile_user <= user_next;
    tile_last <= last_next;
  end

endmodule
