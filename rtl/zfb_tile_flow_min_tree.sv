// Pipelined lowest and second-lowest cost

module zfb_tile_flow_min_tree #(
  parameter int LANES = 4,
  localparam int LEVELS = $clog2(LANES)
) (
  input  logic                  clk,
  input  logic [LANES*16-1:0]   costs,
  output logic [15:0]           best,
  output logic [LEVELS-1:0]     best_lane,
  output logic [15:0]           second
);

  for (genvar level = 0; level < LEVELS; level++) begin : stage
    localparam int NODES = LANES >> (level + 1);

    logic [NODES*16-1:0]        best_next;
    logic [NODES*16-1:0]        second_next;
    logic [NODES*(level+1)-1:0] lane_next;
    logic [NODES*16-1:0]        node_best;
    logic [NODES*16-1:0]        node_second;
    logic [NODES*(level+1)-1:0] node_lane;

    if (level == 0) begin : pairs
      // Order each pair of lanes, keeping the lower lane on a tie
      always_comb begin
        for (int node = 0; node < NODES; node++) begin
          logic [15:0] left;
          logic [15:0] right;
          logic        left_wins;
          left = costs[32*node +: 16];
          right = costs[32*node + 16 +: 16];
          left_wins = left <= right;
          best_next[16*node +: 16] = left_wins ? left : right;
          second_next[16*node +: 16] = left_wins ? right : left;
          lane_next[node] = !left_wins;
        end
      end
    end else begin : joins
      // Merge two subtrees, comparing the runner-up candidates alongside the winners
      always_comb begin
        for (int node = 0; node < NODES; node++) begin
          logic [15:0]      left_best;
          logic [15:0]      left_second;
          logic [level-1:0] left_lane;
          logic [15:0]      right_best;
          logic [15:0]      right_second;
          logic [level-1:0] right_lane;
          logic             left_wins;
          logic             right_under_left;
          logic             left_under_right;
          left_best = stage[level-1].node_best[32*node +: 16];
          left_second = stage[level-1].node_second[32*node +: 16];
          left_lane = stage[level-1].node_lane[2*level*node +: level];
          right_best = stage[level-1].node_best[32*node + 16 +: 16];
          right_second = stage[level-1].node_second[32*node + 16 +: 16];
          right_lane = stage[level-1].node_lane[2*level*node + level +: level];
          left_wins = left_best <= right_best;
          right_under_left = right_best < left_second;
          left_under_right = left_best < right_second;
          best_next[16*node +: 16] = left_wins ? left_best : right_best;
          lane_next[(level+1)*node +: level+1] = left_wins ? {1'b0, left_lane} : {1'b1, right_lane};
          if (left_wins) begin
            second_next[16*node +: 16] = right_under_left ? right_best : left_second;
          end else begin
            second_next[16*node +: 16] = left_under_right ? left_best : right_second;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      node_best <= best_next;
      node_second <= second_next;
      node_lane <= lane_next;
    end
  end

  assign best = stage[LEVELS-1].node_best;
  assign best_lane = stage[LEVELS-1].node_lane;
  assign second = stage[LEVELS-1].node_second;

endmodule
